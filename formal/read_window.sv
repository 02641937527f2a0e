// Cycles in which the spine may take an output buffer's rd_data: three edges after rd_en, with
// core_rst_n high at the first two of them
module read_window (
    input  logic clk,
    input  logic core_rst_n,
    input  logic rd_en,
    output logic open
);

    // Newest first. The proofs start with no read in flight.
    logic [2:0] read_q = 3'b000;
    logic [2:0] reset_free_q = 3'b000;

    always_ff @(posedge clk) begin
        read_q <= {read_q[1:0], rd_en};
        reset_free_q <= {reset_free_q[1:0], core_rst_n};
    end

    assign open = read_q[2] && reset_free_q[2] && reset_free_q[1];

endmodule
