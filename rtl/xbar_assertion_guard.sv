// Arms a module's assertions at its first reset. Every register, the reset chain's
// included, can start at random, so checks made before a reset has acted mean nothing.
// Only assertions read armed, and synthesis removes the flop.
module xbar_assertion_guard (
    input  logic clk,
    input  logic rst_n,
    output logic armed
);

    logic armed_q = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b1;
        end
    end

    assign armed = armed_q;

endmodule
