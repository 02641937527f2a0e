// Length of a core reset at the output of the reset chain in functional mode
module reset_chain (
    input  logic rst_n,
    input  logic axi_rst_n,
    input  logic test_mode
);

    logic clk;
    logic axi_clk;
    logic core_rst_n;
    logic axi_sync_rst_n;
    logic axi_output_enable;

    step_clock u_clock (
        .clk (clk)
    );

    xbar_clock_reset u_clock_reset (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_rst_n         (axi_rst_n),
        .test_mode         (test_mode),
        .axi_clk           (axi_clk),
        .core_rst_n        (core_rst_n),
        .axi_sync_rst_n    (axi_sync_rst_n),
        .axi_output_enable (axi_output_enable)
    );

    check_assume u_functional (
        .holds (!test_mode)
    );

    // core_rst_n at the last two edges
    logic [1:0] reset_history_q;
    logic [2:0] edges_q = 3'd0;

    always_ff @(posedge clk) begin
        reset_history_q <= {reset_history_q[0], core_rst_n};
        if (edges_q != 3'd7) begin
            edges_q <= edges_q + 3'd1;
        end
    end

    // The chain's flops start at random, so the first six edges are left out.
    check_assert u_two_edges (
        .holds (edges_q < 3'd6 || !(reset_history_q == 2'b10 && core_rst_n))
    );

endmodule
