// Unit bench of one input group with a small upstream link model and a small spine model
module xbar_group_tb #(
    parameter int SLOTS = 3
);

    localparam int CYCLE_LIMIT = 100000;

    // Latency of a lone cell from the ingress pins to rd_data. The arbiter sees a cell in cycle 2 at the
    // earliest, and the egress pins come two cycles after rd_data, where the limit is 16.
    localparam int LONE_LATENCY_MIN = 10;
    localparam int LONE_LATENCY_MAX = 14;

    // From the credit at the ingress pins to the word on rd_data, with the spine reading at once
    localparam int CREDIT_TO_READ_DATA = 7;

    logic             clk = 1'b0;
    logic             core_rst_n;
    logic [3:0]       ing_valid;
    logic [3:0][3:0]  ing_dest;
    logic [3:0][63:0] ing_data;
    logic [3:0]       ing_credit_valid;
    logic [3:0][3:0]  ing_credit_dest;
    logic [3:0]       ing_ready;
    logic [1023:0]    rd_data;
    logic [15:0]      rd_en;
    logic [15:0]      buf_wr;
    logic [3:0]       ing_accept;
    logic [3:0]       port_enable;
    logic [3:0]       scan_out;

    xbar_group #(
        .ARB_SLOTS (SLOTS)
    ) dut (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .ing0_valid         (ing_valid[0]),
        .ing0_dest          (ing_dest[0]),
        .ing0_data          (ing_data[0]),
        .ing0_credit_valid  (ing_credit_valid[0]),
        .ing0_credit_dest   (ing_credit_dest[0]),
        .ing0_ready         (ing_ready[0]),
        .ing1_valid         (ing_valid[1]),
        .ing1_dest          (ing_dest[1]),
        .ing1_data          (ing_data[1]),
        .ing1_credit_valid  (ing_credit_valid[1]),
        .ing1_credit_dest   (ing_credit_dest[1]),
        .ing1_ready         (ing_ready[1]),
        .ing2_valid         (ing_valid[2]),
        .ing2_dest          (ing_dest[2]),
        .ing2_data          (ing_data[2]),
        .ing2_credit_valid  (ing_credit_valid[2]),
        .ing2_credit_dest   (ing_credit_dest[2]),
        .ing2_ready         (ing_ready[2]),
        .ing3_valid         (ing_valid[3]),
        .ing3_dest          (ing_dest[3]),
        .ing3_data          (ing_data[3]),
        .ing3_credit_valid  (ing_credit_valid[3]),
        .ing3_credit_dest   (ing_credit_dest[3]),
        .ing3_ready         (ing_ready[3]),
        .rd_data            (rd_data),
        .rd_en              (rd_en),
        .buf_wr             (buf_wr),
        .ing_accept         (ing_accept),
        .port_enable        (port_enable),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out)
    );

    // Clock
    initial begin
        forever begin
            #5 clk = ~clk;
        end
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Bench state
    logic [3:0]  send_dest [4][$];
    logic [63:0] expected [4][16][$];
    int          sent_cycle [logic [63:0]];
    int          credits [4][16];
    int          uncredited [4][16];
    logic [3:0]  credit_late_valid;
    logic [3:0]  credit_late_dest [4];
    logic [3:0]  credit_now_valid;
    logic [3:0]  credit_now_dest [4];
    int          sequence_number [4];
    int          sent_count [4];
    int          accept_count [4];
    int          delivered;
    int          outstanding;

    int          mirror [16];
    logic [15:0] write_seen1;
    logic [15:0] write_seen2;
    int          read_due [16][$];
    int          write_count [16];
    int          read_count [16];
    int          drain_percent;
    int          gap_percent;

    bit          released;
    bit          offer_junk;
    bit          ignore_credits;
    bit          corrupt;
    bit          lone;
    bit          corrupted;
    int          lone_credit_cycle;
    int          lone_count [LONE_LATENCY_MAX + 1];
    int          latency_max;

    // Upstream, spine and checks, all at the falling edge
    always @(negedge clk) begin
        if (cycle > CYCLE_LIMIT) begin
            $fatal(1, "timeout in cycle %0d with %0d cells outstanding", cycle, outstanding);
        end

        // Ready and accept
        for (int i = 0; i < 4; i++) begin
            if (!core_rst_n && ing_ready[i] !== 1'b0) begin
                $fatal(1, "ing%0d_ready is %b during reset", i, ing_ready[i]);
            end
            if (released && ing_ready[i] !== 1'b1) begin
                $fatal(1, "ing%0d_ready is %b in cycle %0d after release", i, ing_ready[i], cycle);
            end
            if (ing_accept[i] === 1'b1) begin
                accept_count[i]++;
            end else if (ing_accept[i] !== 1'b0) begin
                $fatal(1, "ing_accept[%0d] is %b", i, ing_accept[i]);
            end
        end

        // Credits seen at the pins can be spent two cycles later
        for (int i = 0; i < 4; i++) begin
            if (credit_late_valid[i]) begin
                credits[i][credit_late_dest[i]]++;
            end
            credit_late_valid[i] = credit_now_valid[i];
            credit_late_dest[i] = credit_now_dest[i];
            credit_now_valid[i] = ing_credit_valid[i] === 1'b1;
            credit_now_dest[i] = ing_credit_dest[i];
            if (ing_credit_valid[i] !== 1'b0 && ing_credit_valid[i] !== 1'b1) begin
                $fatal(1, "ing%0d_credit_valid is %b", i, ing_credit_valid[i]);
            end
            if (credit_now_valid[i]) begin
                if (uncredited[i][credit_now_dest[i]] == 0) begin
                    $fatal(1, "credit for port %0d dest %0d without a cell", i, credit_now_dest[i]);
                end
                uncredited[i][credit_now_dest[i]]--;
                if (lone) begin
                    lone_credit_cycle = cycle;
                end
            end
        end

        // Read data, three cycles after rd_en
        for (int j = 0; j < 16; j++) begin
            if (read_due[j].size() > 0 && read_due[j][0] == cycle - 3) begin
                logic [63:0] word;
                int source;
                int latency;
                void'(read_due[j].pop_front());
                word = rd_data[64*j +: 64];
                // A flipped bit under +corrupt shows that the check can fail
                if (corrupt && !corrupted) begin
                    word[0] = ~word[0];
                    corrupted = 1'b1;
                end
                source = int'(word[63:56]);
                if (word[55:48] !== 8'(j) || source > 3) begin
                    $fatal(1, "buffer %0d returned stray word %h", j, word);
                end
                if (expected[source][j].size() == 0 || expected[source][j][0] !== word) begin
                    $fatal(1, "buffer %0d returned %h, expected %h from port %0d", j, word,
                           expected[source][j].size() > 0 ? expected[source][j][0] : 64'hx, source);
                end
                void'(expected[source][j].pop_front());
                latency = cycle - sent_cycle[word];
                sent_cycle.delete(word);
                delivered++;
                outstanding--;
                if (latency > latency_max) begin
                    latency_max = latency;
                end
                if (lone) begin
                    if (cycle - lone_credit_cycle != CREDIT_TO_READ_DATA) begin
                        $fatal(1, "lone cell from port %0d to buffer %0d: credit in cycle %0d, rd_data in cycle %0d",
                               source, j, lone_credit_cycle - (cycle - latency), latency);
                    end
                    if (latency < LONE_LATENCY_MIN || latency > LONE_LATENCY_MAX) begin
                        $fatal(1, "lone cell from port %0d to buffer %0d: rd_data in cycle %0d", source, j, latency);
                    end
                    lone_count[latency]++;
                end
            end
        end

        // Upstream link
        for (int i = 0; i < 4; i++) begin
            ing_valid[i] = 1'b0;
            ing_dest[i] = 4'($urandom);
            ing_data[i] = {$urandom, $urandom};
            if (offer_junk && ing_ready[i] === 1'b0) begin
                ing_valid[i] = 1'b1;
            end else if (ing_ready[i] === 1'b1 && send_dest[i].size() > 0 && $urandom_range(99) >= gap_percent) begin
                logic [3:0] dest;
                dest = send_dest[i][0];
                if (credits[i][dest] > 0 || ignore_credits) begin
                    void'(send_dest[i].pop_front());
                    credits[i][dest]--;
                    ing_valid[i] = 1'b1;
                    ing_dest[i] = dest;
                    ing_data[i] = {8'(i), 8'(dest), 16'(sequence_number[i]), 32'($urandom)};
                    sequence_number[i]++;
                    expected[i][dest].push_back(ing_data[i]);
                    sent_cycle[ing_data[i]] = cycle;
                    uncredited[i][dest]++;
                    sent_count[i]++;
                    outstanding++;
                end
            end
        end

        // Spine: buf_wr is registered there and the pick leaves in the next cycle
        for (int j = 0; j < 16; j++) begin
            if (buf_wr[j] !== 1'b0 && buf_wr[j] !== 1'b1) begin
                $fatal(1, "buf_wr[%0d] is %b", j, buf_wr[j]);
            end
            write_count[j] += int'(buf_wr[j]);
            mirror[j] += int'(write_seen2[j]);
            if (mirror[j] > 64) begin
                $fatal(1, "buffer %0d holds %0d cells", j, mirror[j]);
            end
            rd_en[j] = 1'b0;
            if (mirror[j] > 0 && $urandom_range(99) < drain_percent) begin
                rd_en[j] = 1'b1;
                mirror[j]--;
                read_count[j]++;
                read_due[j].push_back(cycle);
            end
        end
        write_seen2 = write_seen1;
        write_seen1 = buf_wr;
    end

    // Stimulus moves just after a rising edge, clear of the sampling edge
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 20) begin
            step();
            if (outstanding == 0 && send_dest[0].size() == 0 && send_dest[1].size() == 0
                && send_dest[2].size() == 0 && send_dest[3].size() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    // One cell into an empty group, sent when the cycle count is at the given phase of 16
    task automatic send_lone(int port, int dest, int phase);
        while (cycle % 16 != phase) begin
            step();
        end
        lone = 1'b1;
        send_dest[port].push_back(4'(dest));
        step();
        while (outstanding > 0 || send_dest[port].size() > 0) begin
            step();
        end
        step();
        lone = 1'b0;
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        core_rst_n = 1'b0;
        port_enable = 4'hf;
        rd_en = '0;
        ing_valid = '0;
        ing_dest = '0;
        ing_data = '0;
        write_seen1 = '0;
        write_seen2 = '0;
        credit_late_valid = '0;
        credit_now_valid = '0;
        drain_percent = 100;
        gap_percent = 0;
        for (int i = 0; i < 4; i++) begin
            for (int d = 0; d < 16; d++) begin
                credits[i][d] = 8;
            end
        end

        // Reset, with cells offered while ing_ready is low
        offer_junk = 1'b1;
        repeat (6) step();
        core_rst_n = 1'b1;
        step();
        offer_junk = 1'b0;
        released = 1'b1;

        // A cell in the first cycle with ing_ready high
        send_lone(1, 3, cycle % 16);

        // Nine cells for one paused VOQ, run alone. The ninth must be dropped and fire the assertion.
        if ($test$plusargs("overflow")) begin
            port_enable = 4'he;
            ignore_credits = 1'b1;
            repeat (9) begin
                send_dest[0].push_back(4'd0);
            end
            while (send_dest[0].size() > 0) begin
                step();
            end
            repeat (4) step();
            void'(expected[0][0].pop_back());
            uncredited[0][0]--;
            outstanding--;
            port_enable = 4'hf;
            wait_idle();
            if (accept_count[0] != 8 || expected[0][0].size() != 0) begin
                $fatal(1, "overflow run: %0d cells on ing_accept, %0d undelivered", accept_count[0],
                       expected[0][0].size());
            end
            $display("overflow run: %0d cells delivered, %0d on ing_accept", delivered - 1, accept_count[0]);
            $finish;
        end

        // Lone cells on every pair at every phase of the arbiter's rotation
        for (int phase = 0; phase < 16; phase++) begin
            for (int port = 0; port < 4; port++) begin
                for (int dest = 0; dest < 16; dest++) begin
                    send_lone(port, dest, (phase + dest) % 16);
                end
            end
        end

        // Uniform traffic with a slow spine
        drain_percent = 60;
        gap_percent = 20;
        for (int i = 0; i < 4; i++) begin
            repeat (150) begin
                send_dest[i].push_back(4'($urandom_range(15)));
            end
        end
        repeat (200) step();

        // Port 2 paused in mid-traffic
        port_enable = 4'hb;
        for (int i = 0; i < 4; i++) begin
            repeat (40) begin
                send_dest[i].push_back(4'($urandom_range(15)));
            end
        end
        repeat (60) step();
        port_enable = 4'hf;

        // Hot spot on buffer 7
        for (int i = 0; i < 4; i++) begin
            repeat (40) begin
                send_dest[i].push_back(4'd7);
            end
        end
        wait_idle();

        // Every cell delivered, counted and credited
        for (int i = 0; i < 4; i++) begin
            if (accept_count[i] != sent_count[i]) begin
                $fatal(1, "port %0d: %0d cells sent, %0d on ing_accept", i, sent_count[i], accept_count[i]);
            end
            for (int d = 0; d < 16; d++) begin
                if (credits[i][d] != 8 || uncredited[i][d] != 0 || expected[i][d].size() != 0) begin
                    $fatal(1, "port %0d dest %0d: %0d credits, %0d uncredited, %0d undelivered", i, d,
                           credits[i][d], uncredited[i][d], expected[i][d].size());
                end
            end
        end
        for (int j = 0; j < 16; j++) begin
            if (write_count[j] != read_count[j] || mirror[j] != 0) begin
                $fatal(1, "buffer %0d: %0d writes, %0d reads", j, write_count[j], read_count[j]);
            end
        end
        $display("cells sent %0d %0d %0d %0d, delivered %0d", sent_count[0], sent_count[1], sent_count[2],
                 sent_count[3], delivered);
        for (int latency = LONE_LATENCY_MIN; latency <= LONE_LATENCY_MAX; latency++) begin
            $display("lone cells with rd_data in cycle %0d: %0d", latency, lone_count[latency]);
        end
        $display("largest latency under load: %0d", latency_max);
        $display("PASS");
        $finish;
    end

endmodule
