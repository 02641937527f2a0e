// AXI clock divider, test clock mux and reset chains of the core.
// The AXI clock is clk divided by two in a toggle register, which is held
// while both reset pins are low. Every reset chain is clocked by clk, and
// the AXI chain is four stages longer than the hold chain, so the AXI
// registers always see two axi_clk edges in reset after the divider starts.
module xbar_clock_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic axi_rst_n,
    input  logic test_mode,
    output logic axi_clk,
    output logic core_rst_n,
    output logic axi_sync_rst_n,
    output logic axi_output_enable
);

    logic core_sync_rst_n;
    logic core_stage1_q;
    logic core_stage2_q;
    logic hold_rst_n;
    logic hold_sync_rst_n;
    logic hold_stage1_q;
    logic hold_stage2_q;
    logic divider_q;
    logic shift_clk;
    logic axi_chain_sync_rst_n;
    logic [5:0] axi_stage_q;

    // core reset chain
    xbar_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_sync_rst_n)
    );

    always_ff @(posedge clk) begin
        core_stage1_q <= core_sync_rst_n;
        core_stage2_q <= core_stage1_q;
    end

    // The bypass is a kit-cell mux, so case analysis on test_mode cuts the pin's path in func.
    xbar_test_mux u_core_reset_bypass (
        .when_low  (core_stage2_q),
        .when_high (rst_n),
        .select    (test_mode),
        .selected  (core_rst_n)
    );

    // divider hold chain
    // The hold ends as soon as either pin rises, so the AXI clock keeps
    // running through a reset of one domain alone.
    assign hold_rst_n = rst_n | axi_rst_n;

    xbar_reset_sync u_hold_reset_sync (
        .clk         (clk),
        .async_rst_n (hold_rst_n),
        .sync_rst_n  (hold_sync_rst_n)
    );

    always_ff @(posedge clk) begin
        hold_stage1_q <= hold_sync_rst_n;
        hold_stage2_q <= hold_stage1_q;
    end

    // divide by two
    // The divider takes a blocking assignment, so that in simulation axi_clk rises before the other
    // clk registers of the edge update and the AXI registers take their old values, as the
    // balanced trees give in silicon. Only the clock mux reads divider_q.
    always_ff @(posedge clk) begin
        if (!hold_stage2_q) begin
            divider_q = 1'b0;
        end else begin
            divider_q = !divider_q;
        end
    end

    // test clock mux
    // In shift the mux bypasses the divider, so clk is delayed by the
    // divider's clock-to-output to keep the AXI registers in their window.
    xbar_clock_delay u_shift_clock_delay (
        .clock_in  (clk),
        .clock_out (shift_clk)
    );

    xbar_test_mux u_test_clock_mux (
        .when_low  (divider_q),
        .when_high (shift_clk),
        .select    (test_mode),
        .selected  (axi_clk)
    );

    // AXI reset chain
    xbar_reset_sync u_axi_reset_sync (
        .clk         (clk),
        .async_rst_n (axi_rst_n),
        .sync_rst_n  (axi_chain_sync_rst_n)
    );

    always_ff @(posedge clk) begin
        axi_stage_q <= {axi_stage_q[4:0], axi_chain_sync_rst_n};
    end

    xbar_test_mux u_axi_reset_bypass (
        .when_low  (axi_stage_q[5]),
        .when_high (axi_rst_n),
        .select    (test_mode),
        .selected  (axi_sync_rst_n)
    );

    // AXI output gate
    // The pin clears this flop at once, even while the divider is held, and
    // it opens only on the first axi_clk edge after the AXI registers reset.
    xbar_reset_flop u_axi_output_gate (
        .clk         (axi_clk),
        .async_rst_n (axi_rst_n),
        .data_in     (axi_sync_rst_n),
        .data_out    (axi_output_enable)
    );

endmodule
