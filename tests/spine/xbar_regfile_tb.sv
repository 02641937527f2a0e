// Unit bench of the AXI4-Lite register file
module xbar_regfile_tb;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int CYCLE_LIMIT = 5000;

    logic              axi_clk = 1'b0;
    logic              axi_sync_rst_n;
    logic              output_enable;
    logic              axi_awvalid;
    logic              axi_awready;
    logic [11:0]       axi_awaddr;
    logic              axi_wvalid;
    logic              axi_wready;
    logic [31:0]       axi_wdata;
    logic [3:0]        axi_wstrb;
    logic              axi_bvalid;
    logic              axi_bready;
    logic [1:0]        axi_bresp;
    logic              axi_arvalid;
    logic              axi_arready;
    logic [11:0]       axi_araddr;
    logic              axi_rvalid;
    logic              axi_rready;
    logic [31:0]       axi_rdata;
    logic [1:0]        axi_rresp;
    logic [15:0][31:0] ing_cells;
    logic [15:0][31:0] egr_cells;
    logic [15:0]       port_enable;

    int cycle = 0;
    int errors = 0;

    xbar_regfile dut (
        .axi_clk        (axi_clk),
        .axi_sync_rst_n (axi_sync_rst_n),
        .output_enable  (output_enable),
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
        .ing_cells      (ing_cells),
        .egr_cells      (egr_cells),
        .port_enable    (port_enable)
    );

    // clock and watchdog
    initial begin
        forever begin
            #10 axi_clk = ~axi_clk;
        end
    end

    always @(posedge axi_clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL watchdog");
            $finish;
        end
    end

    task automatic fail(input string what);
        errors++;
        $error("%s (cycle %0d)", what, cycle);
    endtask

    // Every channel is driven and sampled at the falling edge. No output
    // depends on an input, so a ready seen there decides the next rising edge.
    task automatic send_aw(input logic [11:0] address, input int delay, output int accepted);
        repeat (delay) @(negedge axi_clk);
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        while (!axi_awready) begin
            @(negedge axi_clk);
        end
        accepted = cycle + 1;
        @(negedge axi_clk);
        axi_awvalid = 1'b0;
        axi_awaddr = 12'hxxx;
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay, output int accepted);
        repeat (delay) @(negedge axi_clk);
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
        while (!axi_wready) begin
            @(negedge axi_clk);
        end
        accepted = cycle + 1;
        @(negedge axi_clk);
        axi_wvalid = 1'b0;
        axi_wdata = 32'hxxxxxxxx;
        axi_wstrb = 4'hx;
    endtask

    task automatic take_b(input int delay, output logic [1:0] response, output int seen);
        while (!axi_bvalid) begin
            @(negedge axi_clk);
        end
        seen = cycle;
        repeat (delay) begin
            @(negedge axi_clk);
            if (!axi_bvalid) begin
                fail("BVALID dropped before BREADY");
            end
        end
        axi_bready = 1'b1;
        response = axi_bresp;
        @(negedge axi_clk);
        axi_bready = 1'b0;
    endtask

    task automatic send_ar(input logic [11:0] address, input int delay, output int accepted);
        repeat (delay) @(negedge axi_clk);
        axi_arvalid = 1'b1;
        axi_araddr = address;
        while (!axi_arready) begin
            @(negedge axi_clk);
        end
        accepted = cycle + 1;
        @(negedge axi_clk);
        axi_arvalid = 1'b0;
        axi_araddr = 12'hxxx;
    endtask

    task automatic take_r(input int delay, output logic [31:0] data, output logic [1:0] response, output int seen);
        while (!axi_rvalid) begin
            @(negedge axi_clk);
        end
        seen = cycle;
        repeat (delay) begin
            @(negedge axi_clk);
            if (!axi_rvalid) begin
                fail("RVALID dropped before RREADY");
            end
        end
        axi_rready = 1'b1;
        data = axi_rdata;
        response = axi_rresp;
        @(negedge axi_clk);
        axi_rready = 1'b0;
    endtask

    // write with AW and W delays, checks BVALID timing and the response
    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int aw_delay, input int w_delay, input logic [1:0] expected);
        int aw_cycle;
        int w_cycle;
        int b_cycle;
        logic [1:0] response;
        fork
            send_aw(address, aw_delay, aw_cycle);
            send_w(data, strobe, w_delay, w_cycle);
            take_b(0, response, b_cycle);
        join
        if (b_cycle != ((aw_cycle > w_cycle) ? aw_cycle : w_cycle) + 1) begin
            fail($sformatf("write 0x%03h: BVALID in cycle %0d, AW %0d, W %0d", address, b_cycle, aw_cycle, w_cycle));
        end
        if (response !== expected) begin
            fail($sformatf("write 0x%03h: BRESP %0d, expected %0d", address, response, expected));
        end
    endtask

    task automatic read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
        int ar_cycle;
        int r_cycle;
        logic [31:0] data;
        logic [1:0] response;
        fork
            send_ar(address, 0, ar_cycle);
            take_r(0, data, response, r_cycle);
        join
        if (r_cycle != ar_cycle) begin
            fail($sformatf("read 0x%03h: RVALID in cycle %0d, AR accepted at edge %0d", address, r_cycle, ar_cycle));
        end
        if (data !== expected_data || response !== expected) begin
            fail($sformatf("read 0x%03h: 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, expected_data, expected));
        end
    endtask

    task automatic expect_idle_outputs(input string when);
        if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
            fail($sformatf("ready or valid high %s", when));
        end
    endtask

    // counter values seen by the register file
    initial begin
        for (int port = 0; port < 16; port++) begin
            ing_cells[port] = 32'h1000_0000 + 32'(port * 32'h0101_0101);
            egr_cells[port] = 32'hA000_0000 + 32'(port * 32'h0002_0003);
        end
    end

    initial begin
        int aw_cycle;
        int w_cycle;
        int ar_cycle;
        int b_cycle;
        int r_cycle;
        logic [1:0] response;
        logic [31:0] data;

        axi_sync_rst_n = 1'b0;
        output_enable = 1'b0;
        axi_awvalid = 1'b1;
        axi_awaddr = 12'h000;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h0;
        axi_wstrb = 4'hF;
        axi_arvalid = 1'b1;
        axi_araddr = 12'h000;
        axi_bready = 1'b1;
        axi_rready = 1'b1;

        // gated outputs in reset and after it, with requests held
        repeat (4) begin
            @(negedge axi_clk);
            expect_idle_outputs("in reset");
        end
        axi_sync_rst_n = 1'b1;
        repeat (4) begin
            @(negedge axi_clk);
            expect_idle_outputs("while the output gate is closed");
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        @(negedge axi_clk);
        output_enable = 1'b1;
        repeat (3) @(negedge axi_clk);
        if (!axi_awready || !axi_wready || !axi_arready || axi_bvalid || axi_rvalid) begin
            fail("a request was taken while the output gate was closed");
        end

        // reset values and counters
        read(12'h000, 32'h00000000, OKAY);
        for (int port = 0; port < 16; port++) begin
            read(12'h100 + 12'(4 * port), ing_cells[port], OKAY);
            read(12'h200 + 12'(4 * port), egr_cells[port], OKAY);
        end
        read(12'h103, ing_cells[0], OKAY);
        read(12'h23E, egr_cells[15], OKAY);

        // unmapped reads, which set STATUS bit 0
        read(12'h004, 32'h0, OKAY);
        read(12'h008, 32'h0, SLVERR);
        read(12'h004, 32'h0000_0001, OKAY);
        write(12'h004, 32'h0000_0001, 4'h1, 0, 0, OKAY);
        read(12'h004, 32'h0, OKAY);
        read(12'h0FC, 32'h0, SLVERR);
        read(12'h140, 32'h0, SLVERR);
        read(12'h240, 32'h0, SLVERR);
        read(12'h300, 32'h0, SLVERR);
        read(12'hFFC, 32'h0, SLVERR);

        // byte strobes, and the upper half that reads 0
        write(12'h000, 32'hFFFF_1234, 4'hF, 0, 0, OKAY);
        read(12'h000, 32'h0000_1234, OKAY);
        write(12'h000, 32'h0000_00AB, 4'h1, 0, 0, OKAY);
        read(12'h000, 32'h0000_12AB, OKAY);
        write(12'h000, 32'h0000_CD00, 4'h2, 0, 0, OKAY);
        read(12'h000, 32'h0000_CDAB, OKAY);
        write(12'h000, 32'h5555_0000, 4'hC, 0, 0, OKAY);
        read(12'h000, 32'h0000_CDAB, OKAY);
        write(12'h002, 32'h0000_0F0F, 4'h3, 0, 0, OKAY);
        read(12'h000, 32'h0000_0F0F, OKAY);

        // AW and W in either order, with gaps
        write(12'h000, 32'h0000_0001, 4'hF, 0, 3, OKAY);
        read(12'h000, 32'h0000_0001, OKAY);
        write(12'h000, 32'h0000_0002, 4'hF, 4, 0, OKAY);
        read(12'h000, 32'h0000_0002, OKAY);
        write(12'h000, 32'h0000_0003, 4'hF, 1, 2, OKAY);
        read(12'h000, 32'h0000_0003, OKAY);

        // writes to read-only and unmapped addresses change nothing
        write(12'h100, 32'hFFFF_FFFF, 4'hF, 0, 0, SLVERR);
        write(12'h23C, 32'hFFFF_FFFF, 4'hF, 2, 0, SLVERR);
        write(12'h008, 32'hFFFF_FFFF, 4'hF, 0, 1, SLVERR);
        write(12'h800, 32'hFFFF_FFFF, 4'hF, 0, 0, SLVERR);
        read(12'h000, 32'h0000_0003, OKAY);
        read(12'h100, ing_cells[0], OKAY);
        read(12'h23C, egr_cells[15], OKAY);

        // STATUS clears only on a write of 1 with strobe 0
        read(12'h004, 32'h0000_0001, OKAY);
        write(12'h004, 32'hFFFF_FFFE, 4'hF, 0, 0, OKAY);
        read(12'h004, 32'h0000_0001, OKAY);
        write(12'h004, 32'hFFFF_FFFF, 4'hE, 1, 0, OKAY);
        read(12'h004, 32'h0000_0001, OKAY);
        write(12'h007, 32'h0000_0001, 4'h1, 0, 2, OKAY);
        read(12'h004, 32'h0000_0000, OKAY);
        write(12'h004, 32'hFFFF_FFFF, 4'hF, 0, 0, OKAY);
        read(12'h004, 32'h0000_0000, OKAY);
        write(12'h100, 32'h0, 4'h0, 0, 0, SLVERR);
        read(12'h004, 32'h0000_0001, OKAY);

        // A clear held behind a refused write executes at that write's B handshake, and the set
        // wins. Behind an accepted write the same clear takes effect.
        for (int refused = 1; refused >= 0; refused--) begin
            fork
                begin
                    send_aw(refused ? 12'h800 : 12'h000, 0, aw_cycle);
                    send_aw(12'h004, 0, aw_cycle);
                end
                begin
                    send_w(32'h0000_0003, 4'hF, 0, w_cycle);
                    send_w(32'h0000_0001, 4'h1, 0, w_cycle);
                end
                begin
                    take_b(3, response, b_cycle);
                    if (response !== (refused ? SLVERR : OKAY)) begin
                        fail("response of the write ahead of a STATUS clear");
                    end
                    @(negedge axi_clk);
                    if (!axi_bvalid) begin
                        fail("STATUS clear did not execute at the B handshake ahead of it");
                    end
                    take_b(0, response, b_cycle);
                    if (response !== OKAY) begin
                        fail("STATUS clear response");
                    end
                end
            join
            read(12'h004, 32'(refused), OKAY);
        end
        read(12'h000, 32'h0000_0003, OKAY);

        // a refused write sets STATUS at its B handshake, not while BVALID waits for BREADY
        fork
            send_aw(12'h300, 0, aw_cycle);
            send_w(32'h0, 4'hF, 0, w_cycle);
            take_b(6, response, b_cycle);
            begin
                repeat (3) @(negedge axi_clk);
                read(12'h004, 32'h0000_0000, OKAY);
            end
        join
        read(12'h004, 32'h0000_0001, OKAY);
        write(12'h004, 32'h0000_0001, 4'h1, 0, 0, OKAY);

        // read and write of PORT_ENABLE accepted in the same cycle: old value
        fork
            write(12'h000, 32'h0000_00F0, 4'hF, 0, 0, OKAY);
            read(12'h000, 32'h0000_0003, OKAY);
        join
        read(12'h000, 32'h0000_00F0, OKAY);

        // read accepted in the cycle the write is done: still the old value
        fork
            write(12'h000, 32'h0000_0F00, 4'hF, 0, 0, OKAY);
            begin
                @(negedge axi_clk);
                read(12'h000, 32'h0000_00F0, OKAY);
            end
        join
        read(12'h000, 32'h0000_0F00, OKAY);

        // read accepted one cycle later: the new value
        fork
            write(12'h000, 32'h0000_F000, 4'hF, 0, 0, OKAY);
            begin
                repeat (2) @(negedge axi_clk);
                read(12'h000, 32'h0000_F000, OKAY);
            end
        join

        // responses held until ready, and no second read while one is pending
        fork
            send_ar(12'h000, 0, ar_cycle);
            take_r(5, data, response, r_cycle);
            begin
                repeat (2) @(negedge axi_clk);
                for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
                    if (axi_arready) begin
                        fail("AR ready while a read response is pending");
                    end
                    @(negedge axi_clk);
                end
            end
        join
        if (data !== 32'h0000_F000 || response !== OKAY) begin
            fail("held read response");
        end

        // second write waits for the first response
        fork
            begin
                send_aw(12'h000, 0, aw_cycle);
                send_aw(12'h000, 0, aw_cycle);
            end
            begin
                send_w(32'h0000_0011, 4'hF, 0, w_cycle);
                send_w(32'h0000_0022, 4'hF, 0, w_cycle);
            end
            begin
                take_b(6, response, b_cycle);
                if (response !== OKAY) begin
                    fail("first held write response");
                end
                @(negedge axi_clk);
                if (!axi_bvalid) begin
                    fail("second write response missing");
                end
                take_b(0, response, b_cycle);
            end
        join
        read(12'h000, 32'h0000_0022, OKAY);

        // reset in the middle of a response, which also clears STATUS
        read(12'hFFC, 32'h0, SLVERR);
        fork
            send_ar(12'h000, 0, ar_cycle);
            begin
                repeat (2) @(negedge axi_clk);
                axi_sync_rst_n = 1'b0;
                output_enable = 1'b0;
                repeat (2) @(negedge axi_clk);
                axi_sync_rst_n = 1'b1;
                output_enable = 1'b1;
            end
        join
        @(negedge axi_clk);
        if (axi_rvalid || axi_bvalid) begin
            fail("response left after reset");
        end
        read(12'h000, 32'h0000_0000, OKAY);
        read(12'h004, 32'h0000_0000, OKAY);

        if (errors == 0) begin
            $display("cycles %0d", cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
