`timescale 1ns/1ps

// Four-state check of the RTL top from power-up: control outputs known after reset
module xbar_xstate_tb;

    localparam int PORTS = 16;

    // The interface's minimum reset pulse, and the cycles a core reset takes to act
    localparam int RESET_CYCLES = 8;
    localparam int RESET_EFFECT = 4;

    localparam int RELEASE_GAP = 6;
    localparam int READY_TIMEOUT = 32;
    localparam int ROUNDS = 4;
    localparam int DRAIN_CYCLES = 200;
    localparam int REPORT_LIMIT = 20;

    localparam logic [11:0] PORT_ENABLE = 12'h000;
    localparam logic [11:0] ING_CELLS = 12'h100;
    localparam logic [11:0] UNMAPPED = 12'h300;

    // Pins
    logic        clk;
    logic        rst_n;
    logic        axi_rst_n;
    logic        axi_clk_out;
    logic        scan_en;
    logic        test_mode;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    logic [15:0] ing_valid;
    logic [3:0]  ing_dest [PORTS];
    logic [63:0] ing_data [PORTS];
    logic [15:0] ing_credit_valid;
    logic [3:0]  ing_credit_dest [PORTS];
    logic [15:0] ing_ready;
    logic [15:0] egr_valid;
    logic [63:0] egr_data [PORTS];
    logic [15:0] egr_credit;

    logic        axi_awvalid;
    logic        axi_awready;
    logic [11:0] axi_awaddr;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [11:0] axi_araddr;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    xbar_core dut (
        .ing0_valid        (ing_valid[0]),
        .ing0_dest         (ing_dest[0]),
        .ing0_data         (ing_data[0]),
        .ing0_credit_valid (ing_credit_valid[0]),
        .ing0_credit_dest  (ing_credit_dest[0]),
        .ing0_ready        (ing_ready[0]),
        .ing1_valid        (ing_valid[1]),
        .ing1_dest         (ing_dest[1]),
        .ing1_data         (ing_data[1]),
        .ing1_credit_valid (ing_credit_valid[1]),
        .ing1_credit_dest  (ing_credit_dest[1]),
        .ing1_ready        (ing_ready[1]),
        .ing2_valid        (ing_valid[2]),
        .ing2_dest         (ing_dest[2]),
        .ing2_data         (ing_data[2]),
        .ing2_credit_valid (ing_credit_valid[2]),
        .ing2_credit_dest  (ing_credit_dest[2]),
        .ing2_ready        (ing_ready[2]),
        .ing3_valid        (ing_valid[3]),
        .ing3_dest         (ing_dest[3]),
        .ing3_data         (ing_data[3]),
        .ing3_credit_valid (ing_credit_valid[3]),
        .ing3_credit_dest  (ing_credit_dest[3]),
        .ing3_ready        (ing_ready[3]),
        .ing4_valid        (ing_valid[4]),
        .ing4_dest         (ing_dest[4]),
        .ing4_data         (ing_data[4]),
        .ing4_credit_valid (ing_credit_valid[4]),
        .ing4_credit_dest  (ing_credit_dest[4]),
        .ing4_ready        (ing_ready[4]),
        .ing5_valid        (ing_valid[5]),
        .ing5_dest         (ing_dest[5]),
        .ing5_data         (ing_data[5]),
        .ing5_credit_valid (ing_credit_valid[5]),
        .ing5_credit_dest  (ing_credit_dest[5]),
        .ing5_ready        (ing_ready[5]),
        .ing6_valid        (ing_valid[6]),
        .ing6_dest         (ing_dest[6]),
        .ing6_data         (ing_data[6]),
        .ing6_credit_valid (ing_credit_valid[6]),
        .ing6_credit_dest  (ing_credit_dest[6]),
        .ing6_ready        (ing_ready[6]),
        .ing7_valid        (ing_valid[7]),
        .ing7_dest         (ing_dest[7]),
        .ing7_data         (ing_data[7]),
        .ing7_credit_valid (ing_credit_valid[7]),
        .ing7_credit_dest  (ing_credit_dest[7]),
        .ing7_ready        (ing_ready[7]),
        .ing8_valid        (ing_valid[8]),
        .ing8_dest         (ing_dest[8]),
        .ing8_data         (ing_data[8]),
        .ing8_credit_valid (ing_credit_valid[8]),
        .ing8_credit_dest  (ing_credit_dest[8]),
        .ing8_ready        (ing_ready[8]),
        .ing9_valid        (ing_valid[9]),
        .ing9_dest         (ing_dest[9]),
        .ing9_data         (ing_data[9]),
        .ing9_credit_valid (ing_credit_valid[9]),
        .ing9_credit_dest  (ing_credit_dest[9]),
        .ing9_ready        (ing_ready[9]),
        .ing10_valid       (ing_valid[10]),
        .ing10_dest        (ing_dest[10]),
        .ing10_data        (ing_data[10]),
        .ing10_credit_valid(ing_credit_valid[10]),
        .ing10_credit_dest (ing_credit_dest[10]),
        .ing10_ready       (ing_ready[10]),
        .ing11_valid       (ing_valid[11]),
        .ing11_dest        (ing_dest[11]),
        .ing11_data        (ing_data[11]),
        .ing11_credit_valid(ing_credit_valid[11]),
        .ing11_credit_dest (ing_credit_dest[11]),
        .ing11_ready       (ing_ready[11]),
        .ing12_valid       (ing_valid[12]),
        .ing12_dest        (ing_dest[12]),
        .ing12_data        (ing_data[12]),
        .ing12_credit_valid(ing_credit_valid[12]),
        .ing12_credit_dest (ing_credit_dest[12]),
        .ing12_ready       (ing_ready[12]),
        .ing13_valid       (ing_valid[13]),
        .ing13_dest        (ing_dest[13]),
        .ing13_data        (ing_data[13]),
        .ing13_credit_valid(ing_credit_valid[13]),
        .ing13_credit_dest (ing_credit_dest[13]),
        .ing13_ready       (ing_ready[13]),
        .ing14_valid       (ing_valid[14]),
        .ing14_dest        (ing_dest[14]),
        .ing14_data        (ing_data[14]),
        .ing14_credit_valid(ing_credit_valid[14]),
        .ing14_credit_dest (ing_credit_dest[14]),
        .ing14_ready       (ing_ready[14]),
        .ing15_valid       (ing_valid[15]),
        .ing15_dest        (ing_dest[15]),
        .ing15_data        (ing_data[15]),
        .ing15_credit_valid(ing_credit_valid[15]),
        .ing15_credit_dest (ing_credit_dest[15]),
        .ing15_ready       (ing_ready[15]),
        .egr0_valid        (egr_valid[0]),
        .egr0_data         (egr_data[0]),
        .egr0_credit       (egr_credit[0]),
        .egr1_valid        (egr_valid[1]),
        .egr1_data         (egr_data[1]),
        .egr1_credit       (egr_credit[1]),
        .egr2_valid        (egr_valid[2]),
        .egr2_data         (egr_data[2]),
        .egr2_credit       (egr_credit[2]),
        .egr3_valid        (egr_valid[3]),
        .egr3_data         (egr_data[3]),
        .egr3_credit       (egr_credit[3]),
        .egr4_valid        (egr_valid[4]),
        .egr4_data         (egr_data[4]),
        .egr4_credit       (egr_credit[4]),
        .egr5_valid        (egr_valid[5]),
        .egr5_data         (egr_data[5]),
        .egr5_credit       (egr_credit[5]),
        .egr6_valid        (egr_valid[6]),
        .egr6_data         (egr_data[6]),
        .egr6_credit       (egr_credit[6]),
        .egr7_valid        (egr_valid[7]),
        .egr7_data         (egr_data[7]),
        .egr7_credit       (egr_credit[7]),
        .egr8_valid        (egr_valid[8]),
        .egr8_data         (egr_data[8]),
        .egr8_credit       (egr_credit[8]),
        .egr9_valid        (egr_valid[9]),
        .egr9_data         (egr_data[9]),
        .egr9_credit       (egr_credit[9]),
        .egr10_valid       (egr_valid[10]),
        .egr10_data        (egr_data[10]),
        .egr10_credit      (egr_credit[10]),
        .egr11_valid       (egr_valid[11]),
        .egr11_data        (egr_data[11]),
        .egr11_credit      (egr_credit[11]),
        .egr12_valid       (egr_valid[12]),
        .egr12_data        (egr_data[12]),
        .egr12_credit      (egr_credit[12]),
        .egr13_valid       (egr_valid[13]),
        .egr13_data        (egr_data[13]),
        .egr13_credit      (egr_credit[13]),
        .egr14_valid       (egr_valid[14]),
        .egr14_data        (egr_data[14]),
        .egr14_credit      (egr_credit[14]),
        .egr15_valid       (egr_valid[15]),
        .egr15_data        (egr_data[15]),
        .egr15_credit      (egr_credit[15]),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .axi_clk_out       (axi_clk_out),
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_rst_n         (axi_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    xbar_axi_master axi (
        .clk     (clk),
        .axi_clk (axi_clk_out),
        .awvalid (axi_awvalid),
        .awready (axi_awready),
        .awaddr  (axi_awaddr),
        .wvalid  (axi_wvalid),
        .wready  (axi_wready),
        .wdata   (axi_wdata),
        .wstrb   (axi_wstrb),
        .bvalid  (axi_bvalid),
        .bready  (axi_bready),
        .bresp   (axi_bresp),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp)
    );

    string release_order;
    int    cycle;
    int    findings;
    int    credits_seen;
    int    cells_delivered;
    int    axi_responses;
    bit    traffic_done;
    bit    netlist;
    bit    draining;
    int    scan_out_unknown_until;

    // clock and cycle count
    initial begin
        clk = 1'b0;
        forever #0.5 clk = !clk;
    end

    initial begin
        cycle = 0;
        forever begin
            @(posedge clk);
            cycle++;
        end
    end

    // findings, the first of each signal in full
    int samples [string];

    function automatic void report(string name, string state, string value);
        findings++;
        if (!samples.exists(name)) begin
            samples[name] = 0;
            if (samples.num() <= REPORT_LIMIT) begin
                $display("FINDING cycle %0d (%0.1f ns): %0s is %0s (%0s)", cycle, $realtime, name, value, state);
            end
        end
        samples[name]++;
    endfunction

    function automatic string reset_state();
        return $sformatf("rst_n %b, axi_rst_n %b", rst_n, axi_rst_n);
    endfunction

    // A control output must be known, and low while its own reset pin is low.
    function automatic void check_control(string name, logic value, bit in_reset);
        if ($isunknown(value)) begin
            report(name, reset_state(), $sformatf("%b", value));
        end else if (in_reset && value !== 1'b0) begin
            report(name, $sformatf("high in reset, %0s", reset_state()), "1");
        end
    endfunction

    function automatic void check_data(string name, logic [63:0] value, string valid);
        if ($isunknown(value)) begin
            report(name, $sformatf("with %0s high", valid), $sformatf("%h", value));
        end
    endfunction

    // AXI handshakes and the scan outputs are checked from time 0, the core's outputs
    // and the AXI clock from the cycle in which the power-up reset has taken effect.
    // In a laid-out netlist each scan output is the last flop of its chain, which is not
    // reset, so with +netlist the scan outputs are checked only from the drain on.
    task automatic check_pins();
        check_control("axi_awready", axi_awready, !axi_rst_n);
        check_control("axi_wready", axi_wready, !axi_rst_n);
        check_control("axi_bvalid", axi_bvalid, !axi_rst_n);
        check_control("axi_arready", axi_arready, !axi_rst_n);
        check_control("axi_rvalid", axi_rvalid, !axi_rst_n);
        if ($isunknown(scan_out) && (!netlist || draining)) begin
            report("scan_out", reset_state(), $sformatf("%b", scan_out));
        end else if ($isunknown(scan_out)) begin
            scan_out_unknown_until = cycle;
        end
        if (axi_bvalid === 1'b1) begin
            check_data("axi_bresp", 64'(axi_bresp), "axi_bvalid");
        end
        if (axi_rvalid === 1'b1) begin
            check_data("axi_rdata", 64'(axi_rdata), "axi_rvalid");
            check_data("axi_rresp", 64'(axi_rresp), "axi_rvalid");
        end
        if (cycle < RESET_EFFECT) begin
            return;
        end
        if ($isunknown(axi_clk_out)) begin
            report("axi_clk_out", reset_state(), $sformatf("%b", axi_clk_out));
        end
        for (int port = 0; port < PORTS; port++) begin
            check_control($sformatf("ing%0d_ready", port), ing_ready[port], !rst_n);
            check_control($sformatf("ing%0d_credit_valid", port), ing_credit_valid[port], !rst_n);
            check_control($sformatf("egr%0d_valid", port), egr_valid[port], !rst_n);
            if (ing_credit_valid[port] === 1'b1) begin
                check_data($sformatf("ing%0d_credit_dest", port), 64'(ing_credit_dest[port]),
                           $sformatf("ing%0d_credit_valid", port));
            end
            if (egr_valid[port] === 1'b1) begin
                check_data($sformatf("egr%0d_data", port), egr_data[port], $sformatf("egr%0d_valid", port));
            end
        end
    endtask

    // Outputs are sampled at the falling edge, half a cycle away from every active edge.
    initial begin
        #0.1;
        check_pins();
        forever begin
            @(negedge clk);
            check_pins();
            for (int port = 0; port < PORTS; port++) begin
                credits_seen += (ing_credit_valid[port] === 1'b1);
                cells_delivered += (egr_valid[port] === 1'b1);
            end
        end
    end

    // power-up and reset release
    initial begin
        findings = 0;
        credits_seen = 0;
        cells_delivered = 0;
        axi_responses = 0;
        traffic_done = 1'b0;
        draining = 1'b0;
        netlist = $test$plusargs("netlist");
        scan_out_unknown_until = -1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        ing_valid = '0;
        egr_credit = '0;
        for (int port = 0; port < PORTS; port++) begin
            ing_dest[port] = '0;
            ing_data[port] = '0;
        end
        if (!$value$plusargs("release=%s", release_order)) begin
            release_order = "together";
        end
        if (release_order != "together" && release_order != "core_first" && release_order != "axi_first") begin
            $error("unknown release order %0s", release_order);
            $finish;
        end
        $display("both resets low for %0d cycles from power-up, released %0s", RESET_CYCLES, release_order);

        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        case (release_order)
            "together": begin
                rst_n = 1'b1;
                axi_rst_n = 1'b1;
            end
            "core_first": begin
                rst_n = 1'b1;
                repeat (RELEASE_GAP) @(negedge clk);
                axi_rst_n = 1'b1;
            end
            default: begin
                axi_rst_n = 1'b1;
                repeat (RELEASE_GAP) @(negedge clk);
                rst_n = 1'b1;
            end
        endcase
        $display("cycle %0d: both reset pins high", cycle);

        fork
            send_cells();
            access_registers();
        join
        $display("cycle %0d: traffic and register accesses done", cycle);
        draining = 1'b1;
        repeat (DRAIN_CYCLES) @(negedge clk);
        finish_run();
    end

    // A few cells from every port, four to each egress port
    task automatic send_cells();
        int waited;
        waited = 0;
        while (ing_ready !== 16'hFFFF && waited < READY_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (ing_ready !== 16'hFFFF) begin
            $display("ing_ready is %b %0d cycles after the release", ing_ready, waited);
            return;
        end
        for (int round = 0; round < ROUNDS; round++) begin
            for (int port = 0; port < PORTS; port++) begin
                ing_valid[port] = 1'b1;
                ing_dest[port] = 4'((port + 1 + 4 * round) % PORTS);
                ing_data[port] = {8'(port), 8'(ing_dest[port]), 16'(round), 32'hC0DE_0000 + 32'(port)};
            end
            @(negedge clk);
        end
        ing_valid = '0;
        traffic_done = 1'b1;
    endtask

    task automatic access_registers();
        logic [31:0] data;
        logic [1:0]  response;
        axi.write(PORT_ENABLE, 32'h0000_FFFF, 4'hF, 0, 0, response);
        axi_responses += (response === 2'b00);
        axi.read(PORT_ENABLE, 0, data, response);
        axi_responses += (response === 2'b00 && data === 32'h0000_FFFF);
        wait (traffic_done);
        axi.read(ING_CELLS, 0, data, response);
        axi_responses += (response === 2'b00);
        axi.read(UNMAPPED, 1, data, response);
        axi_responses += (response === 2'b10);
        axi.write(ING_CELLS + 12'h4, 32'h1, 4'hF, 1, 2, response);
        axi_responses += (response === 2'b10);
    endtask

    // A run with too little traffic would leave the data checks without a valid to gate them.
    task automatic finish_run();
        int cells;
        cells = ROUNDS * PORTS;
        $display("%0d credits and %0d cells of %0d seen, %0d of 5 AXI responses as expected, %0d cycles",
                 credits_seen, cells_delivered, cells, axi_responses, cycle);
        if (netlist) begin
            $display("scan_out last unknown in cycle %0d, before the drain", scan_out_unknown_until);
        end
        if (credits_seen != cells || cells_delivered != cells || axi_responses != 5 || axi.errors != 0) begin
            findings++;
            $display("FINDING: the traffic after reset did not complete");
        end
        if (samples.num() > REPORT_LIMIT) begin
            $display("%0d more signals with findings not shown", samples.num() - REPORT_LIMIT);
        end
        foreach (samples[name]) begin
            $display("%0s: %0d samples", name, samples[name]);
        end
        if (findings != 0) begin
            $error("%0d findings", findings);
            $display("XSTATE FAIL");
        end else begin
            $display("XSTATE PASS");
        end
        $finish;
    endtask

endmodule
