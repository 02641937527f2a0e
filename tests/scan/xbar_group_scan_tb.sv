// Scan shift of the laid-out input group partition
module xbar_group_scan_tb;

    logic       clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    xbar_scan_checker #(.CHAINS(4)) u_checker (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Functional inputs stay open on purpose. With scan_en high every scan flop takes SI,
    // and test_mode holds the clock gates open, so an unknown there must not reach a chain.
    xbar_group dut (
        .clk        (clk),
        .core_rst_n (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
