// One flop that clears with the reset pin and follows data_in otherwise
module xbar_reset_flop (
    input  logic clk,
    input  logic async_rst_n,
    input  logic data_in,
    output logic data_out
);

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            data_out <= 1'b0;
        end else begin
            data_out <= data_in;
        end
    end

endmodule
