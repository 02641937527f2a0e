// Unit bench of the spine, with a model of the four groups' output buffers and the egress links
module xbar_spine_tb;

    localparam int LONE_LATENCY = 7;
    localparam int CREDITS = 16;
    localparam int BUFFER_LIMIT = 60;
    localparam int CYCLE_LIMIT = 40000;

    logic                 clk = 1'b0;
    logic                 core_rst_n;
    logic                 axi_sync_rst_n;
    // +gates_open runs every check with test_mode at 1, where every clock gate passes every edge.
    // A register whose gate is its only load enable then shows a wrong value.
    logic                 test_mode = $test$plusargs("gates_open") ? 1'b1 : 1'b0;
    logic [15:0]          register_port_enable;
    logic [3:0][15:0]     buf_wr;
    logic [3:0][3:0]      ing_accept;
    logic [3:0][1023:0]   rd_data;
    logic [3:0][15:0]     rd_en;
    logic [15:0]          port_enable;
    logic [15:0]          egress_credit;
    logic [15:0]          egress_valid;
    logic [15:0][63:0]    egress_data;
    logic [15:0][31:0]    ing_cells;
    logic [15:0][31:0]    egr_cells;

    xbar_spine dut (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .axi_sync_rst_n       (axi_sync_rst_n),
        .test_mode            (test_mode),
        .register_port_enable (register_port_enable),
        .buf_wr               (buf_wr),
        .ing_accept           (ing_accept),
        .rd_data              (rd_data),
        .rd_en                (rd_en),
        .port_enable          (port_enable),
        .egress_credit        (egress_credit),
        .egress_valid         (egress_valid),
        .egress_data          (egress_data),
        .ing_cells            (ing_cells),
        .egr_cells            (egr_cells)
    );

    // buffer model state
    logic [63:0] buffer [4][16][$];
    int          write_cycle [4][16][int];
    logic [3:0][15:0] partition_rd_en_q;
    logic [3:0][15:0] partition_read_q;
    logic [63:0] read_word [4][16];
    int          next_sequence [4][16];
    int          expected_sequence [4][16];
    int          occupancy [4][16];

    // traffic and link state
    logic        traffic_on = 1'b0;
    int          write_percent = 0;
    logic [3:0][15:0] write_request = '0;
    logic [15:0] credit_hold = '0;
    int          credit_delay_max = 4;
    int          credit_due [16][$];
    int          delivered [16];
    int          accepted_total [16];
    int          delivered_total [16];
    int          latency_min;
    int          latency_max;
    int          cycle = 0;
    logic        reset_done = 1'b0;
    int          errors = 0;
    int          streak [16];
    int          longest_streak [16];

    // counter gate model state, ingress counters 0-15 and egress counters 16-31
    logic [15:0]       accept_model = '0;
    logic [31:0][3:0]  low_model = '0;
    logic [31:0]       gate_expected = '0;
    logic              gate_check_on = 1'b0;
    int                gate_edges [32];
    int                gate_edges_seen [32];
    int                gate_edges_checked [32];
    int                gate_edges_expected [32];
    int                gate_first_difference [32];

    task automatic fail(input string what);
        errors++;
        $error("%s (cycle %0d)", what, cycle);
    endtask

    function automatic logic [63:0] make_word(input int group, input int egress, input int cell_number);
        return {2'(group), 4'(egress), 24'(cell_number), 34'(cell_number * 7919 + group * 131 + egress)};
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

    // groups: buffer writes, rd_en register, buffer read, read-data register
    always @(posedge clk) begin
        logic [3:0][15:0] next_write;
        next_write = '0;
        for (int group = 0; group < 4; group++) begin
            for (int egress = 0; egress < 16; egress++) begin
                if (partition_read_q[group][egress]) begin
                    rd_data[group][egress * 64 +: 64] <= read_word[group][egress];
                end
                partition_read_q[group][egress] <= partition_rd_en_q[group][egress];
                if (partition_rd_en_q[group][egress]) begin
                    if (buffer[group][egress].size() == 0) begin
                        fail($sformatf("read of an empty buffer, group %0d egress %0d", group, egress));
                    end else begin
                        read_word[group][egress] = buffer[group][egress].pop_front();
                    end
                end
                if (partition_rd_en_q[group][egress]) begin
                    occupancy[group][egress]--;
                end
                if (core_rst_n === 1'b1 && occupancy[group][egress] < BUFFER_LIMIT
                    && (write_request[group][egress]
                        || (traffic_on && $urandom_range(99) < write_percent))) begin
                    next_write[group][egress] = 1'b1;
                    occupancy[group][egress]++;
                    buffer[group][egress].push_back(make_word(group, egress, next_sequence[group][egress]));
                    write_cycle[group][egress][next_sequence[group][egress]] = cycle + 1;
                    next_sequence[group][egress]++;
                end
            end
        end
        partition_rd_en_q <= (core_rst_n === 1'b1) ? rd_en : '0;
        buf_wr <= next_write;
    end

    // ingress accept pulses
    always @(posedge clk) begin
        logic [3:0][3:0] pulses;
        for (int port = 0; port < 16; port++) begin
            pulses[port / 4][port % 4] = traffic_on && core_rst_n === 1'b1 && $urandom_range(3) == 0;
            if (pulses[port / 4][port % 4]) begin
                accepted_total[port]++;
            end
        end
        ing_accept <= pulses;
    end

    // egress links: check each word and return its credit later
    always @(posedge clk) begin
        logic [15:0] credits;
        credits = '0;
        for (int egress = 0; egress < 16; egress++) begin
            if (reset_done && egress_valid[egress] === 1'b1) begin
                int group;
                int cell_number;
                int latency;
                group = int'(egress_data[egress][63:62]);
                cell_number = int'(egress_data[egress][57:34]);
                latency = -1000;
                if (write_cycle[group][egress].exists(cell_number)) begin
                    latency = cycle - write_cycle[group][egress][cell_number];
                    write_cycle[group][egress].delete(cell_number);
                end
                if (int'(egress_data[egress][61:58]) != egress) begin
                    fail($sformatf("egress %0d got a word for egress %0d", egress, egress_data[egress][61:58]));
                end else if (cell_number != expected_sequence[group][egress]) begin
                    fail($sformatf("egress %0d group %0d: cell_number %0d, expected %0d", egress, group, cell_number,
                                   expected_sequence[group][egress]));
                end else if (egress_data[egress] !== make_word(group, egress, cell_number)) begin
                    fail($sformatf("egress %0d group %0d: word corrupted", egress, group));
                end
                expected_sequence[group][egress] = cell_number + 1;
                if (latency < latency_min) begin
                    latency_min = latency;
                end
                if (latency > latency_max) begin
                    latency_max = latency;
                end
                delivered[egress]++;
                delivered_total[egress]++;
                credit_due[egress].push_back(cycle + 1 + $urandom_range(credit_delay_max));
                streak[egress]++;
                if (streak[egress] > longest_streak[egress]) begin
                    longest_streak[egress] = streak[egress];
                end
            end else begin
                streak[egress] = 0;
            end
            if (!credit_hold[egress] && credit_due[egress].size() != 0 && credit_due[egress][0] <= cycle) begin
                credits[egress] = 1'b1;
                void'(credit_due[egress].pop_front());
            end
        end
        egress_credit <= credits;
    end

    // counter clock gates
    for (genvar port = 0; port < 16; port++) begin : gen_gate_edges
        always @(posedge dut.gen_counter[port].ing_high_clk) begin
            gate_edges[port]++;
        end

        always @(posedge dut.gen_counter[port].egr_high_clk) begin
            gate_edges[port + 16]++;
        end
    end

    // The gates are sampled 2 time units after the falling edge, because the bench releases
    // core_rst_n at the falling edge and the gated clocks rise with clk.
    always @(negedge clk) begin
        #2;

        // edges since the last sample against the prediction made there
        for (int counter = 0; counter < 32; counter++) begin
            int edges;
            edges = gate_edges[counter] - gate_edges_seen[counter];
            gate_edges_seen[counter] = gate_edges[counter];
            if (gate_check_on) begin
                gate_edges_checked[counter] += edges;
                gate_edges_expected[counter] += int'(gate_expected[counter]);
                if (edges != int'(gate_expected[counter]) && gate_first_difference[counter] < 0) begin
                    gate_first_difference[counter] = cycle;
                end
            end
        end

        // prediction for the next rising edge
        // With +gates_open every gate must pass every edge, so only test_enable is checked there.
        for (int port = 0; port < 16; port++) begin
            gate_expected[port] = test_mode || core_rst_n !== 1'b1
                                  || (accept_model[port] && low_model[port] == 4'hf);
            gate_expected[port + 16] = test_mode || core_rst_n !== 1'b1
                                       || (egress_valid[port] === 1'b1 && low_model[port + 16] == 4'hf);
        end

        // counters after that edge
        for (int port = 0; port < 16; port++) begin
            if (core_rst_n !== 1'b1) begin
                low_model[port] = 4'd0;
                low_model[port + 16] = 4'd0;
                accept_model[port] = 1'b0;
            end else begin
                low_model[port] = low_model[port] + 4'(accept_model[port]);
                low_model[port + 16] = low_model[port + 16] + 4'(egress_valid[port] === 1'b1);
                accept_model[port] = ing_accept[port / 4][port % 4] === 1'b1;
            end
        end
        gate_check_on = 1'b1;
    end

    task automatic check_gates();
        int total;
        total = 0;
        for (int counter = 0; counter < 32; counter++) begin
            string name;
            name = $sformatf("%s_CELLS[%0d]", (counter < 16) ? "ING" : "EGR", counter % 16);
            if (gate_first_difference[counter] >= 0) begin
                fail($sformatf("%s clock gate: %0d rising edges, expected %0d, first difference in cycle %0d", name,
                               gate_edges_checked[counter], gate_edges_expected[counter],
                               gate_first_difference[counter]));
            end
            total += gate_edges_checked[counter];
        end
        $display("counter gates: %0d rising edges on 32 gates", total);
    endtask

    task automatic wait_idle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while (waited < 400) begin
            logic empty;
            empty = 1'b1;
            for (int group = 0; group < 4; group++) begin
                for (int egress = 0; egress < 16; egress++) begin
                    if (occupancy[group][egress] != 0 || partition_read_q[group][egress]) begin
                        empty = 1'b0;
                    end
                end
            end
            if (empty && egress_valid == '0) begin
                break;
            end
            @(posedge clk);
            waited++;
        end
        wait_idle(12);
        for (int group = 0; group < 4; group++) begin
            for (int egress = 0; egress < 16; egress++) begin
                if (expected_sequence[group][egress] != next_sequence[group][egress]) begin
                    fail($sformatf("group %0d egress %0d: %0d of %0d cells delivered", group, egress,
                                   expected_sequence[group][egress], next_sequence[group][egress]));
                end
            end
        end
    endtask

    task automatic check_counters(input string when);
        for (int port = 0; port < 16; port++) begin
            if (ing_cells[port] !== 32'(accepted_total[port])) begin
                fail($sformatf("ING_CELLS[%0d] %0d, expected %0d %s", port, ing_cells[port], accepted_total[port], when));
            end
            if (egr_cells[port] !== 32'(delivered_total[port])) begin
                fail($sformatf("EGR_CELLS[%0d] %0d, expected %0d %s", port, egr_cells[port], delivered_total[port], when));
            end
        end
    endtask

    task automatic clear_model();
        for (int group = 0; group < 4; group++) begin
            for (int egress = 0; egress < 16; egress++) begin
                buffer[group][egress].delete();
                write_cycle[group][egress].delete();
                occupancy[group][egress] = 0;
                expected_sequence[group][egress] = next_sequence[group][egress];
            end
        end
        for (int egress = 0; egress < 16; egress++) begin
            credit_due[egress].delete();
            accepted_total[egress] = 0;
            delivered_total[egress] = 0;
        end
        partition_rd_en_q = '0;
        partition_read_q = '0;
    endtask

    initial begin
        int count_before;
        int cycles;
        real rate;

        core_rst_n = 1'b0;
        axi_sync_rst_n = 1'b0;
        register_port_enable = '0;
        buf_wr = '0;
        ing_accept = '0;
        egress_credit = '0;
        partition_rd_en_q = '0;
        partition_read_q = '0;
        for (int egress = 0; egress < 16; egress++) begin
            delivered[egress] = 0;
            delivered_total[egress] = 0;
            accepted_total[egress] = 0;
            streak[egress] = 0;
            longest_streak[egress] = 0;
        end
        for (int counter = 0; counter < 32; counter++) begin
            gate_edges[counter] = 0;
            gate_edges_seen[counter] = 0;
            gate_edges_checked[counter] = 0;
            gate_edges_expected[counter] = 0;
            gate_first_difference[counter] = -1;
        end
        for (int group = 0; group < 4; group++) begin
            for (int egress = 0; egress < 16; egress++) begin
                next_sequence[group][egress] = 0;
                expected_sequence[group][egress] = 0;
                occupancy[group][egress] = 0;
            end
        end

        // reset, with the AXI domain still in reset: enables at their reset value
        wait_idle(4);
        reset_done = 1'b1;
        if (port_enable !== 16'h0000 || rd_en !== '0 || egress_valid !== '0) begin
            fail("outputs in reset");
        end
        check_counters("in reset");
        // The design releases core_rst_n from a flop, so the bench does it away from the rising
        // edge, where it would race the gated counter clocks.
        @(negedge clk);
        core_rst_n = 1'b1;
        wait_idle(2);
        axi_sync_rst_n = 1'b1;
        register_port_enable = 16'hFFFF;

        // lone cells from every group to every egress port
        latency_min = 1000;
        latency_max = 0;
        for (int group = 0; group < 4; group++) begin
            for (int egress = 0; egress < 16; egress++) begin
                write_request[group][egress] = 1'b1;
                @(posedge clk);
                write_request[group][egress] = 1'b0;
                wait_idle(12);
            end
        end
        if (latency_min != LONE_LATENCY || latency_max != LONE_LATENCY) begin
            fail($sformatf("lone cell latency %0d to %0d, expected %0d", latency_min, latency_max, LONE_LATENCY));
        end
        drain();

        // back-to-back cells from one group, near and far
        for (int case_index = 0; case_index < 4; case_index++) begin
            int group;
            int egress;
            group = (case_index == 0) ? 0 : (case_index == 1) ? 1 : (case_index == 2) ? 3 : 2;
            egress = (case_index < 2) ? 2 : 13;
            longest_streak[egress] = 0;
            write_request[group][egress] = 1'b1;
            wait_idle(12);
            write_request[group][egress] = 1'b0;
            drain();
            if (longest_streak[egress] != 12) begin
                fail($sformatf("group %0d to egress %0d: longest run %0d of 12 cells", group, egress,
                               longest_streak[egress]));
            end
        end

        // uniform overload from all groups: every port must run at full rate
        latency_min = 1000;
        latency_max = 0;
        write_percent = 40;
        credit_delay_max = 4;
        traffic_on = 1'b1;
        wait_idle(300);
        for (int egress = 0; egress < 16; egress++) begin
            delivered[egress] = 0;
        end
        cycles = 2000;
        wait_idle(cycles);
        for (int egress = 0; egress < 16; egress++) begin
            rate = real'(delivered[egress]) / real'(cycles);
            if (rate < 0.999) begin
                fail($sformatf("egress %0d delivered %0.3f cells per cycle", egress, rate));
            end
        end
        $display("overload: latency %0d to %0d cycles, egress 0 at %0.3f cells per cycle", latency_min,
                 latency_max, real'(delivered[0]) / real'(cycles));

        // egress credits withheld: at most 16 cells leave
        credit_hold[3] = 1'b1;
        wait_idle(40);
        count_before = delivered[3];
        wait_idle(60);
        if (delivered[3] != count_before) begin
            fail("egress 3 sent without credit");
        end
        credit_hold[3] = 1'b0;

        // port enables: paused ports send nothing and lose nothing
        register_port_enable = 16'hEFDF;
        wait_idle(3);
        if (port_enable !== 16'hEFDF) begin
            fail("port enables not passed to the groups");
        end
        wait_idle(8);
        count_before = delivered[5] + delivered[12];
        wait_idle(100);
        if (delivered[5] + delivered[12] != count_before) begin
            fail("paused egress ports sent cells");
        end
        axi_sync_rst_n = 1'b0;
        wait_idle(2);
        if (port_enable !== 16'h0000) begin
            fail("port enables not at the reset value in an AXI reset");
        end
        axi_sync_rst_n = 1'b1;
        wait_idle(2);
        register_port_enable = 16'hFFFF;

        // counters after quiet traffic
        traffic_on = 1'b0;
        drain();
        wait_idle(4);
        check_counters("after traffic");

        // core reset in the middle of traffic
        write_percent = 25;
        traffic_on = 1'b1;
        wait_idle(200);
        core_rst_n = 1'b0;
        traffic_on = 1'b0;
        @(posedge clk);
        clear_model();
        wait_idle(3);
        if (egress_valid !== '0 || rd_en !== '0) begin
            fail("egress or rd_en active in a core reset");
        end
        check_counters("in a core reset");
        // The design releases core_rst_n from a flop, so the bench does it away from the rising
        // edge, where it would race the gated counter clocks.
        @(negedge clk);
        core_rst_n = 1'b1;
        traffic_on = 1'b1;
        wait_idle(500);
        traffic_on = 1'b0;
        drain();
        wait_idle(4);
        check_counters("after a core reset");
        check_gates();

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
