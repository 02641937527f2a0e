// VOQ store: the kit's 128x64 two-port register file, each port on its own gated core clock
module xbar_sram_128x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    logic write_clk;
    logic read_clk;

    // Clock gates
    // Each gate takes the enable that the macro samples at the same edge, so a port's clock
    // rises only in the cycles that access it.
    xbar_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    xbar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    fakeregfile_128x64 u_macro (
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
