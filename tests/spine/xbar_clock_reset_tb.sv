// Unit bench of the clock divider and reset chains, with the register file behind them
module xbar_clock_reset_tb;

    localparam int HOLD_TO_AXI_CYCLES = 4;
    localparam int CORE_RELEASE_CYCLES = 4;
    localparam int CYCLE_LIMIT = 3000;

    logic              clk = 1'b0;
    logic              rst_n;
    logic              axi_rst_n;
    logic              test_mode = 1'b0;
    logic              axi_clk;
    logic              core_rst_n;
    logic              axi_sync_rst_n;
    logic              axi_output_enable;
    logic              axi_awvalid = 1'b0;
    logic              axi_awready;
    logic [11:0]       axi_awaddr = 12'h000;
    logic              axi_wvalid = 1'b0;
    logic              axi_wready;
    logic [31:0]       axi_wdata = 32'h0;
    logic [3:0]        axi_wstrb = 4'hF;
    logic              axi_bvalid;
    logic              axi_bready = 1'b0;
    logic [1:0]        axi_bresp;
    logic              axi_arvalid = 1'b0;
    logic              axi_arready;
    logic [11:0]       axi_araddr = 12'h000;
    logic              axi_rvalid;
    logic              axi_rready = 1'b0;
    logic [31:0]       axi_rdata;
    logic [1:0]        axi_rresp;
    logic [15:0][31:0] counters = '0;
    logic [15:0][31:0] ing_counters;
    logic [31:0]       cell_count = 32'd5;
    logic              count_step = 1'b0;
    logic [15:0]       port_enable;

    int cycle = 0;
    int errors = 0;
    int hold_release_cycle = -1;
    int axi_release_cycle = -1;
    int core_release_cycle = -1;
    int reset_edges = 0;
    int axi_clk_edges = 0;
    logic gate_checked = 1'b0;
    logic powered = 1'b0;

    xbar_clock_reset dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_rst_n         (axi_rst_n),
        .test_mode         (test_mode),
        .axi_clk           (axi_clk),
        .core_rst_n        (core_rst_n),
        .axi_sync_rst_n    (axi_sync_rst_n),
        .axi_output_enable (axi_output_enable)
    );

    xbar_regfile u_regfile (
        .axi_clk        (axi_clk),
        .axi_sync_rst_n (axi_sync_rst_n),
        .output_enable  (axi_output_enable),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .ing_cells      (ing_counters),
        .egr_cells      (counters),
        .port_enable    (port_enable)
    );

    // one counter on clk, like the spine's, behind ING_CELLS[3]
    always @(posedge clk) begin
        if (count_step) begin
            cell_count <= cell_count + 1'b1;
        end
    end

    always_comb begin
        ing_counters = counters;
        ing_counters[3] = cell_count;
    end

    task automatic fail(input string what);
        errors++;
        $error("%s (cycle %0d)", what, cycle);
    endtask

    function automatic logic any_handshake_output();
        return (axi_awready !== 1'b0) || (axi_wready !== 1'b0) || (axi_arready !== 1'b0)
            || (axi_bvalid !== 1'b0) || (axi_rvalid !== 1'b0);
    endfunction

    // clock and watchdog
    initial begin
        forever begin
            #5 clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL watchdog");
            $finish;
        end
    end

    // release points of the chains, in clk cycles
    always @(posedge dut.hold_stage2_q) begin
        hold_release_cycle = cycle;
    end

    always @(posedge axi_sync_rst_n) begin
        axi_release_cycle = cycle;
    end

    always @(posedge core_rst_n) begin
        core_release_cycle = cycle;
    end

    // AXI registers reset since the pin last fell
    always @(negedge axi_rst_n) begin
        reset_edges = 0;
        gate_checked = 1'b0;
    end

    always @(posedge axi_clk) begin
        axi_clk_edges++;
        if (axi_sync_rst_n === 1'b0) begin
            reset_edges++;
        end
    end

    // The outputs must stay low until the registers behind them have been
    // reset twice. They are checked on both clk edges and just after every
    // fall of the pin.
    always @(clk) begin
        if (powered && any_handshake_output() && !gate_checked) begin
            gate_checked = 1'b1;
            if (reset_edges < 2) begin
                fail($sformatf("AXI outputs open after %0d reset edges", reset_edges));
            end
            if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1
                || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
                fail("AXI outputs open in a state other than reset");
            end
        end
    end

    always @(negedge axi_rst_n) begin
        #1;
        if (any_handshake_output()) begin
            fail("AXI outputs still open after the pin fell");
        end
    end

    // AXI accesses on the divided clock
    task automatic read(input logic [11:0] address, output logic [31:0] data);
        @(negedge axi_clk);
        axi_arvalid = 1'b1;
        axi_araddr = address;
        while (axi_arready !== 1'b1) begin
            @(negedge axi_clk);
        end
        @(negedge axi_clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        while (axi_rvalid !== 1'b1) begin
            @(negedge axi_clk);
        end
        data = axi_rdata;
        @(negedge axi_clk);
        axi_rready = 1'b0;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        @(negedge axi_clk);
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        while (axi_awready !== 1'b1) begin
            @(negedge axi_clk);
        end
        @(negedge axi_clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        while (axi_bvalid !== 1'b1) begin
            @(negedge axi_clk);
        end
        @(negedge axi_clk);
        axi_bready = 1'b0;
    endtask

    task automatic expect_port_enable(input logic [31:0] expected, input string when);
        logic [31:0] data;
        read(12'h000, data);
        if (data !== expected) begin
            fail($sformatf("PORT_ENABLE 0x%08h %s, expected 0x%08h", data, when, expected));
        end
    endtask

    // first access as soon as the port opens
    task automatic first_access(input string when);
        logic [31:0] data;
        while (axi_arready !== 1'b1) begin
            @(negedge axi_clk);
        end
        axi_arvalid = 1'b1;
        axi_araddr = 12'h000;
        @(negedge axi_clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h0000_0000) begin
            fail($sformatf("first read %s", when));
        end
        @(negedge axi_clk);
        axi_rready = 1'b0;
    endtask

    // Counter read around its increment
    // The counter steps at the clk edge `offset` edges from the one that ends the AR handshake. The
    // register file must return the count held in the cycle of the handshake, so an increment at
    // that same edge is not in it.
    task automatic read_at_increment(input int offset);
        logic [31:0] count_before;
        logic [31:0] expected;
        while (axi_arready !== 1'b1 || axi_clk !== 1'b1) begin
            @(negedge clk);
        end
        count_before = cell_count;
        expected = count_before + (offset < 0 ? 32'd1 : 32'd0);
        count_step = (offset == -1);
        @(negedge clk);
        axi_arvalid = 1'b1;
        axi_araddr = 12'h10C;
        count_step = (offset == 0);
        @(negedge clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        count_step = (offset == 1);
        @(negedge clk);
        count_step = 1'b0;
        while (axi_rvalid !== 1'b1) begin
            @(negedge clk);
        end
        if (axi_rdata !== expected) begin
            fail($sformatf("counter read with its increment %0d edges from the AR handshake: %0d, expected %0d",
                offset, axi_rdata, expected));
        end
        if (cell_count !== count_before + 32'd1) begin
            fail("counter did not step once");
        end
        while (axi_rvalid === 1'b1) begin
            @(negedge clk);
        end
        axi_rready = 1'b0;
    endtask

    // both pins low, then released in the given order
    task automatic joint_reset(input int rst_delay, input int axi_delay, input int phase, input string when);
        #(phase);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (12) @(posedge clk);
        hold_release_cycle = -1;
        axi_release_cycle = -1;
        #(phase);
        fork
            begin
                repeat (rst_delay) @(posedge clk);
                #(phase);
                rst_n = 1'b1;
            end
            begin
                repeat (axi_delay) @(posedge clk);
                #(phase);
                axi_rst_n = 1'b1;
            end
        join
        wait (axi_release_cycle >= 0);
        if (axi_delay <= rst_delay && axi_release_cycle - hold_release_cycle != HOLD_TO_AXI_CYCLES) begin
            fail($sformatf("%s: AXI reset released %0d cycles after the hold", when, axi_release_cycle - hold_release_cycle));
        end
        if (axi_release_cycle - hold_release_cycle < HOLD_TO_AXI_CYCLES) begin
            fail($sformatf("%s: AXI reset released %0d cycles after the hold", when, axi_release_cycle - hold_release_cycle));
        end
        $display("%s: hold released in cycle %0d, AXI reset in cycle %0d", when, hold_release_cycle, axi_release_cycle);
        first_access(when);
        expect_port_enable(32'h0000_0000, when);
    endtask

    initial begin
        int edges_before;
        int pin_cycle;

        // power-up with both pins low
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        powered = 1'b1;
        repeat (12) @(posedge clk);
        if (core_rst_n !== 1'b0 || axi_sync_rst_n !== 1'b0 || axi_output_enable !== 1'b0) begin
            fail("reset outputs after power-up");
        end
        edges_before = axi_clk_edges;
        repeat (4) @(posedge clk);
        if (axi_clk_edges != edges_before) begin
            fail("AXI clock runs while both pins are low");
        end
        hold_release_cycle = -1;
        axi_release_cycle = -1;
        core_release_cycle = -1;
        #3;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait (axi_release_cycle >= 0);
        if (axi_release_cycle - hold_release_cycle != HOLD_TO_AXI_CYCLES) begin
            fail($sformatf("power-up: AXI reset released %0d cycles after the hold", axi_release_cycle - hold_release_cycle));
        end
        if (core_release_cycle - hold_release_cycle != 0) begin
            fail("power-up: core reset and hold released apart");
        end
        $display("power-up: hold released in cycle %0d, AXI reset in cycle %0d", hold_release_cycle, axi_release_cycle);
        first_access("after power-up");
        write(12'h000, 32'h0000_1234);
        expect_port_enable(32'h0000_1234, "after a write");
        read_at_increment(-1);
        read_at_increment(0);
        read_at_increment(1);

        // core reset alone: AXI clock and port keep running
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        #1;
        if (core_rst_n !== 1'b1) begin
            fail("core reset asserted between clock edges");
        end
        edges_before = axi_clk_edges;
        core_release_cycle = -1;
        expect_port_enable(32'h0000_1234, "during a core reset");
        repeat (3) @(posedge clk);
        if (core_rst_n !== 1'b0) begin
            fail("core reset not asserted");
        end
        #2;
        rst_n = 1'b1;
        pin_cycle = cycle;
        wait (core_release_cycle >= 0);
        if (core_release_cycle - pin_cycle != CORE_RELEASE_CYCLES) begin
            fail($sformatf("core reset released %0d cycles after the pin", core_release_cycle - pin_cycle));
        end
        if (axi_clk_edges - edges_before < 4) begin
            fail("AXI clock stopped in a core reset");
        end
        expect_port_enable(32'h0000_1234, "after a core reset");

        // AXI reset alone: divider keeps running, port closed at once
        @(posedge clk);
        #4;
        axi_rst_n = 1'b0;
        #1;
        if (axi_sync_rst_n !== 1'b1) begin
            fail("AXI synchronous reset asserted between clock edges");
        end
        axi_release_cycle = -1;
        edges_before = axi_clk_edges;
        repeat (10) @(posedge clk);
        if (axi_clk_edges - edges_before < 4) begin
            fail("AXI clock stopped in an AXI reset");
        end
        if (core_rst_n !== 1'b1) begin
            fail("core reset follows the AXI pin");
        end
        #1;
        axi_rst_n = 1'b1;
        wait (axi_release_cycle >= 0);
        first_access("after an AXI reset");

        // AXI reset alone, released on the other phase of the divider
        write(12'h000, 32'h0000_0055);
        @(posedge clk);
        @(posedge clk);
        #4;
        axi_rst_n = 1'b0;
        axi_release_cycle = -1;
        repeat (11) @(posedge clk);
        #1;
        axi_rst_n = 1'b1;
        wait (axi_release_cycle >= 0);
        first_access("after an AXI reset on the other phase");

        // joint resets in every order and at several phases
        write(12'h000, 32'h0000_00AA);
        joint_reset(0, 0, 1, "both released together");
        write(12'h000, 32'h0000_00AA);
        joint_reset(7, 0, 3, "AXI pin first");
        write(12'h000, 32'h0000_00AA);
        joint_reset(0, 7, 2, "core pin first");
        write(12'h000, 32'h0000_00AA);
        joint_reset(1, 0, 4, "AXI pin one cycle first");
        write(12'h000, 32'h0000_00AA);
        joint_reset(0, 1, 1, "core pin one cycle first");
        joint_reset(0, 0, 4, "both released together, late phase");

        // test mode: resets from the pins, AXI clock from clk
        test_mode = 1'b1;
        #1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        #1;
        if (core_rst_n !== 1'b0 || axi_sync_rst_n !== 1'b0) begin
            fail("test mode reset bypass");
        end
        edges_before = axi_clk_edges;
        repeat (4) @(posedge clk);
        #1;
        if (axi_clk_edges - edges_before != 4) begin
            fail("test mode AXI clock is not clk");
        end
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        #1;
        if (core_rst_n !== 1'b1 || axi_sync_rst_n !== 1'b1) begin
            fail("test mode reset bypass release");
        end

        repeat (4) @(posedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
