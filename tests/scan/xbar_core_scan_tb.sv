// Scan shift of the laid-out top level, all twenty chains
module xbar_core_scan_tb;

    logic        clk;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    xbar_scan_checker #(.CHAINS(20)) u_checker (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Functional inputs stay open on purpose. With scan_en high every scan flop takes SI,
    // and test_mode holds the clock gates open, so an unknown there must not reach a chain.
    xbar_core dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .axi_rst_n (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
