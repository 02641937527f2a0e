diff -ruN a/tb/xbar_axi_master.sv b/tb/xbar_axi_master.sv
--- a/tb/xbar_axi_master.sv
+++ b/tb/xbar_axi_master.sv
@@ -33,6 +33,7 @@
     bit      write_busy;
     bit      read_busy;
     bit      monitor_on;
+    bit      abandon;
     realtime drive_time;
     int unsigned junk_state;
 
@@ -41,6 +42,7 @@
         write_busy = 1'b0;
         read_busy = 1'b0;
         monitor_on = 1'b0;
+        abandon = 1'b0;
         drive_time = -1.0;
         junk_state = 32'h2545F491;
         idle();
@@ -91,6 +93,8 @@
     endtask
 
     // Write, order 0 address and data together, 1 address first, 2 data first
+    // A transfer that an AXI reset cuts off is left with the bench's abandon flag, as the master
+    // drops it in reset, and its response stays unknown.
     task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input int order, input int bready_delay, output logic [1:0] response);
         bit aw_on;
@@ -129,6 +133,9 @@
             bready = (bready_delay == 0) || (b_seen && b_wait >= bready_delay);
 
             sample_point();
+            if (abandon) begin
+                break;
+            end
             if (b_seen && bvalid !== 1'b1) begin
                 error($sformatf("BVALID fell before BREADY, write to 0x%03h", address));
             end
@@ -209,6 +216,9 @@
             rready = (rready_delay == 0) || (r_seen && r_wait >= rready_delay);
 
             sample_point();
+            if (abandon) begin
+                break;
+            end
             if (r_seen && rvalid !== 1'b1) begin
                 error($sformatf("RVALID fell before RREADY, read of 0x%03h", address));
             end
diff -ruN a/tb/xbar_core_tb.sv b/tb/xbar_core_tb.sv
--- a/tb/xbar_core_tb.sv
+++ b/tb/xbar_core_tb.sv
@@ -25,6 +25,12 @@
     // An output buffer read reaches the egress pins this many cycles later at most.
     localparam int READ_LEAD = 4;
 
+    // A write that sets a bit acts within 8 cycles. A waiting cell's credit then leaves within
+    // ARB_SLOTS + 1 = 5 more cycles. A waiting word can take one turn of the 16 diagonals longer
+    // than a lone cell, because with full VOQs each row is granted in the order of the rotation.
+    localparam int RESUME_CREDIT_LIMIT = 8 + 5;
+    localparam int RESUME_WORD_LIMIT = 8 + 16 + LATENCY_LIMIT;
+
     localparam logic [11:0] PORT_ENABLE = 12'h000;
     localparam logic [11:0] ING_CELLS = 12'h100;
     localparam logic [11:0] EGR_CELLS = 12'h200;
@@ -353,6 +359,19 @@
     logic [15:0] pause_mask;
     int pause_from;
 
+    // Ports set running by a PORT_ENABLE write, timed from the edge at which axi_bvalid rose
+    bit bvalid_before;
+    bit resume_armed;
+    int resume_edge;
+    logic [15:0] resume_credit_watch;
+    logic [15:0] resume_word_watch;
+    int resume_credit_latest;
+    int resume_word_latest;
+    bit arrival_armed;
+    int arrival_offset [PORTS];
+    int arrival_dest [PORTS];
+    int arrival_cycle [PORTS];
+
     // VOQ store reads against credits
     bit read_check_on;
     logic [15:0] read_check_ports;
@@ -532,8 +551,8 @@
                         record_first[port] = 1'b1;
                         stray_block_until[port] = cycle + 100;
                     end
-                end else if (ing_ready[port] !== 1'b1 && ing_ready[port] !== 1'b0) begin
-                    error($sformatf("ing%0d_ready is %b", port, ing_ready[port]));
+                end else if (ing_ready[port] !== 1'b1) begin
+                    error($sformatf("ing%0d_ready is %b outside a core reset", port, ing_ready[port]));
                 end
             end
         end
@@ -811,6 +830,58 @@
         end
     endfunction
 
+    // Cells that arrive just as a write lets their port run are queued in the cycle in which
+    // axi_bvalid rises, which is the cycle in which the register changed, or a set number after it.
+    function automatic void watch_resume();
+        bit rise;
+        rise = (axi_bvalid === 1'b1) && !bvalid_before;
+        bvalid_before = (axi_bvalid === 1'b1);
+        if (rise && arrival_armed) begin
+            arrival_armed = 1'b0;
+            for (int port = 0; port < PORTS; port++) begin
+                if (arrival_offset[port] >= 0) begin
+                    arrival_cycle[port] = cycle + arrival_offset[port];
+                end
+            end
+        end
+        for (int port = 0; port < PORTS; port++) begin
+            if (cycle == arrival_cycle[port] && backlog[port][arrival_dest[port]] < BACKLOG_CAP) begin
+                backlog[port][arrival_dest[port]]++;
+                backlog_total++;
+            end
+        end
+
+        if (rise && resume_armed) begin
+            resume_armed = 1'b0;
+            resume_edge = cycle;
+        end
+        if (resume_armed || (resume_credit_watch == '0 && resume_word_watch == '0)) begin
+            return;
+        end
+        for (int port = 0; port < PORTS; port++) begin
+            if (resume_credit_watch[port] && ing_credit_valid[port] === 1'b1) begin
+                resume_credit_watch[port] = 1'b0;
+                if (cycle - resume_edge > resume_credit_latest) begin
+                    resume_credit_latest = cycle - resume_edge;
+                end
+            end else if (resume_credit_watch[port] && cycle - resume_edge >= RESUME_CREDIT_LIMIT) begin
+                resume_credit_watch[port] = 1'b0;
+                error($sformatf("ingress %0d returned no credit in the %0d cycles after its PORT_ENABLE bit was set",
+                                port, RESUME_CREDIT_LIMIT));
+            end
+            if (resume_word_watch[port] && egr_valid[port] === 1'b1) begin
+                resume_word_watch[port] = 1'b0;
+                if (cycle - resume_edge > resume_word_latest) begin
+                    resume_word_latest = cycle - resume_edge;
+                end
+            end else if (resume_word_watch[port] && cycle - resume_edge >= RESUME_WORD_LIMIT) begin
+                resume_word_watch[port] = 1'b0;
+                error($sformatf("egress %0d delivered no word in the %0d cycles after its PORT_ENABLE bit was set",
+                                port, RESUME_WORD_LIMIT));
+            end
+        end
+    endfunction
+
     function automatic void check_pause();
         if (cycle < pause_from) begin
             return;
@@ -1047,6 +1118,7 @@
             take_egress();
             check_buffer_reads();
             check_buffer_drained("after drain");
+            watch_resume();
             generate_cells();
             send_cells();
             return_egress_credits();
@@ -1191,6 +1263,51 @@
         write_expect(PORT_ENABLE, value, strobe, random_below(3), OKAY, "resume");
     endtask
 
+    // A resume that is also timed. Every port set running that holds cells must return a credit,
+    // and every such egress port with cells waiting for it must deliver, within the limits.
+    function automatic void arm_resume(input logic [15:0] ports, input logic [15:0] still_paused);
+        int waiting;
+        resume_credit_watch = '0;
+        resume_word_watch = '0;
+        resume_credit_latest = 0;
+        resume_word_latest = 0;
+        for (int port = 0; port < PORTS; port++) begin
+            if (!ports[port]) begin
+                continue;
+            end
+            waiting = 0;
+            for (int destination = 0; destination < PORTS; destination++) begin
+                waiting += unreturned[port][destination];
+            end
+            resume_credit_watch[port] = (waiting > 0);
+            waiting = 0;
+            for (int source = 0; source < PORTS; source++) begin
+                if (!still_paused[source]) begin
+                    waiting += expected[source][port].size();
+                end
+            end
+            resume_word_watch[port] = (waiting > 0 && !sink_bursty && credit_delay_max[port] <= 3);
+        end
+        resume_armed = 1'b1;
+    endfunction
+
+    task automatic enable_ports(input logic [31:0] value, input logic [3:0] strobe, input logic [15:0] still_paused,
+                                input string label);
+        logic [15:0] watched;
+        arm_resume(pause_mask & ~still_paused, still_paused);
+        watched = resume_credit_watch | resume_word_watch;
+        pause_mask = still_paused;
+        write_expect(PORT_ENABLE, value, strobe, random_below(3), OKAY, label);
+        wait_cycles(RESUME_WORD_LIMIT);
+        if (resume_armed) begin
+            error($sformatf("%s: axi_bvalid never rose for the PORT_ENABLE write", label));
+        end
+        if (watched != '0) begin
+            $display("%s: first credit %0d cycles and first word %0d cycles after the write, at most", label,
+                     resume_credit_latest, resume_word_latest);
+        end
+    endtask
+
     task automatic check_rates(input logic [15:0] ports, input int first[PORTS], input int window, input real floor,
                                input string label);
         real rate;
@@ -1224,9 +1341,19 @@
         repeat (12) @(negedge clk);
         rst_n = 1'b1;
         axi_rst_n = 1'b1;
+
+        // Offered at once, so the read is accepted in the first cycle of the AXI domain
+        read_expect(PORT_ENABLE, 32'h00000000, OKAY, "first read after power-up");
         wait_ready(200);
         axi.monitor_on = 1'b1;
-        read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "after power-up");
+        pause_mask = 16'hFFFF;
+        pause_from = cycle;
+    endtask
+
+    // Firmware lets every port run once the links are up
+    task automatic start_ports();
+        enable_ports(32'h0000FFFF, 4'b0011, '0, "ports enabled after power-up");
+        read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "ports enabled after power-up");
     endtask
 
     // Runs
@@ -1631,11 +1758,79 @@
         $display("cells without a credit: one on each of the 16 ports, none delivered, counted or credited");
     endtask
 
+    function automatic int sendable(input logic [15:0] ports);
+        int count;
+        count = 0;
+        for (int port = 0; port < PORTS; port++) begin
+            for (int destination = 0; destination < PORTS; destination++) begin
+                if (ports[port] && backlog[port][destination] > 0 && credits[port][destination] > 0) begin
+                    count++;
+                end
+            end
+        end
+        return count;
+    endfunction
+
+    // Paused ports go on taking cells until their credits run out, and the cells wait in the VOQs.
+    // The sources stop meanwhile, so that the paused ports' queues settle.
+    task automatic fill_paused(input logic [15:0] ports, input string label);
+        int saved [PORTS];
+        int count;
+        saved = source_permille;
+        stop_traffic();
+        count = 0;
+        while (sendable(ports) > 0 && count < 200) begin
+            @(posedge clk);
+            count++;
+        end
+        if (sendable(ports) > 0) begin
+            error($sformatf("%s: %0d queued cells still hold credits after %0d cycles", label, sendable(ports), count));
+        end
+        source_permille = saved;
+    endtask
+
     task automatic test_port_enable();
         int snapshot [PORTS];
         int credit_snapshot [PORTS];
+        int arrivals [4];
 
         sink_delays(1, 3);
+
+        // Every port comes up paused, and the even ports fill their VOQs
+        for (int port = 0; port < PORTS; port += 2) begin
+            source_permille[port] = 1000;
+            source_fixed[port] = 1'b0;
+            source_mask[port] = 16'hFFFF;
+            source_budget[port] = -1;
+        end
+        wait_cycles(300);
+        fill_paused(16'h5555, "paused after power-up");
+        stop_traffic();
+        wait_cycles(8);
+        foreach (credits_seen[port]) begin
+            if (credits_seen[port] != 0 || delivered_total[port] != 0) begin
+                error($sformatf("port %0d moved cells before any PORT_ENABLE write", port));
+            end
+        end
+        check_counters("paused after power-up");
+
+        // Ports 1, 7, 11 and 13 get their first cell in the cycle of the write or up to 3 after it
+        arrivals = '{1, 7, 11, 13};
+        foreach (arrivals[index]) begin
+            arrival_offset[arrivals[index]] = index;
+            arrival_dest[arrivals[index]] = (arrivals[index] + 3 + 4 * index) % PORTS;
+        end
+        arrival_armed = 1'b1;
+        enable_ports(32'h0000FFFF, 4'b0011, '0, "first PORT_ENABLE write");
+        if (arrival_armed) begin
+            error("cells timed to the first PORT_ENABLE write were never sent");
+        end
+        foreach (arrivals[index]) begin
+            arrival_offset[arrivals[index]] = -1;
+        end
+        drain(2000);
+        check_counters("after the first PORT_ENABLE write");
+
         uniform_traffic(1000);
         wait_cycles(400);
 
@@ -1652,8 +1847,8 @@
         end
         snapshot = delivered_total;
         credit_snapshot = credits_seen;
-        resume_ports(32'h0000FFFF, 4'b1111);
-        wait_cycles(80);
+        enable_ports(32'h0000FFFF, 4'b1111, '0, "ports 3 and 10 resumed");
+        wait_cycles(80 - RESUME_WORD_LIMIT);
         foreach (snapshot[port]) begin
             if ((port == 3 || port == 10) && (delivered_total[port] == snapshot[port] ||
                                               credits_seen[port] == credit_snapshot[port])) begin
@@ -1696,8 +1891,9 @@
         int edges_before;
 
         // Reset values
-        read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "reset value");
+        read_expect(PORT_ENABLE, 32'h00000000, OKAY, "reset value");
         check_counters("reset value");
+        start_ports();
 
         // Byte lanes and channel order
         write_expect(PORT_ENABLE, 32'hA5A51234, 4'b0001, 0, OKAY, "lane 0");
@@ -1791,7 +1987,7 @@
         @(negedge clk);
         axi_rst_n = 1'b1;
         wait_cycles(20);
-        read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "after test mode and an AXI reset");
+        read_expect(PORT_ENABLE, 32'h00000000, OKAY, "after test mode and an AXI reset");
     endtask
 
     task automatic test_core_reset();
@@ -1819,7 +2015,12 @@
         @(negedge clk);
         rst_n = 1'b1;
         wait_ready(100);
-        resume_ports(32'h0000FFFF, 4'b1111);
+
+        // The other ports run on the kept value with no new write, and port 14 stays paused
+        read_expect(PORT_ENABLE, 32'h0000BFFF, OKAY, "after core reset");
+        wait_cycles(150);
+        fill_paused(16'h4000, "port 14 paused across a core reset");
+        enable_ports(32'h0000FFFF, 4'b1111, '0, "port 14 resumed after core reset");
         wait_first_cells();
 
         // A core reset that lands on an AXI read
@@ -1865,45 +2066,73 @@
         end
     endtask
 
-    task automatic test_axi_reset();
-        int snapshot [PORTS];
-        int credit_snapshot [PORTS];
+    // An AXI reset alone pauses every port, as a write of 0 would
+    task automatic drop_axi_reset();
+        @(negedge clk);
+        axi_rst_n = 1'b0;
+        axi.abandon = 1'b1;
+        pause_mask = 16'hFFFF;
+        pause_from = cycle + PAUSE_GRACE;
+    endtask
+
+    task automatic release_axi_reset_and_read(input string label);
+        axi.abandon = 1'b0;
+        axi.align();
+        axi_rst_n = 1'b1;
+        read_expect(PORT_ENABLE, 32'h00000000, OKAY, label);
+    endtask
 
+    // The write is cut off before its handshake (delay 0), between the handshake and the edge at
+    // which it executes (1), and just after that edge (3), and must leave every port paused.
+    task automatic axi_reset_in_write(input int delay);
+        logic [1:0] response;
+        fork
+            axi.write(PORT_ENABLE, 32'h0000FFFF, 4'b0011, 0, 0, response);
+            begin
+                do begin
+                    @(posedge clk);
+                end while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1));
+                repeat (delay) @(posedge clk);
+                drop_axi_reset();
+            end
+        join
+        wait_cycles(40);
+        release_axi_reset_and_read($sformatf("first read after an AXI reset %0d cycles into a write", delay));
+        wait_cycles(60);
+    endtask
+
+    task automatic test_axi_reset();
         sink_delays(1, 3);
         uniform_traffic(700);
         wait_cycles(300);
         pause_ports(32'h000000DF, 4'b0001, 16'h0020);
         wait_cycles(200);
 
-        // Datapath keeps switching and port 5 comes back with the reset value
-        snapshot = delivered_total;
-        credit_snapshot = credits_seen;
-        @(negedge clk);
-        axi_rst_n = 1'b0;
-        pause_mask = '0;
+        // Every port pauses, and ingress takes cells while it holds credits
+        drop_axi_reset();
         wait_cycles(60);
-        foreach (snapshot[port]) begin
-            if (delivered_total[port] == snapshot[port] || credits_seen[port] == credit_snapshot[port]) begin
-                error($sformatf("port %0d moved no cell during the AXI reset", port));
-            end
-        end
+        fill_paused(16'hFFFF, "during an AXI reset");
 
         // Read in the first cycle after the reset
-        axi.align();
-        axi_rst_n = 1'b1;
-        read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "first read after AXI reset");
+        release_axi_reset_and_read("first read after AXI reset");
+        uniform_traffic(700);
         wait_cycles(100);
 
-        // Write in the first cycle after the reset
-        @(negedge clk);
-        axi_rst_n = 1'b0;
+        // AXI reset during a PORT_ENABLE write
+        axi_reset_in_write(0);
+        axi_reset_in_write(1);
+        axi_reset_in_write(3);
+
+        // Write in the first cycle after the reset, which lets all but port 0 run
+        drop_axi_reset();
         wait_cycles(40);
+        axi.abandon = 1'b0;
         axi.align();
         axi_rst_n = 1'b1;
-        pause_ports(32'h0000FFFE, 4'b0011, 16'h0001);
+        enable_ports(32'h0000FFFE, 4'b0011, 16'h0001, "first write after AXI reset");
         read_expect(PORT_ENABLE, 32'h0000FFFE, OKAY, "first write after AXI reset");
         wait_cycles(200);
-        resume_ports(32'h0000FFFF, 4'b1111);
+        enable_ports(32'h0000FFFF, 4'b0001, '0, "port 0 enabled");
         drain(3000);
         check_counters("after AXI resets");
     endtask
@@ -1932,7 +2161,8 @@
             @(negedge clk);
             rst_n = 1'b0;
             axi_rst_n = 1'b0;
-            pause_mask = '0;
+            pause_mask = 16'hFFFF;
+            pause_from = cycle + PAUSE_GRACE;
             wait_cycles(30);
             check_axi_clock_stopped(order);
             case (order)
@@ -1952,7 +2182,7 @@
                     @(negedge clk);
                     axi_rst_n = 1'b1;
                     wait_cycles(10);
-                    read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "AXI released first");
+                    read_expect(PORT_ENABLE, 32'h00000000, OKAY, "AXI released first");
                     read_expect(ING_CELLS + 12'h00C, 32'h0, OKAY, "AXI released first");
                     read_expect(EGR_CELLS + 12'h03C, 32'h0, OKAY, "AXI released first");
                     @(negedge clk);
@@ -1960,7 +2190,10 @@
                 end
             endcase
             wait_ready(200);
-            read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, $sformatf("after joint reset, order %0d", order));
+            read_expect(PORT_ENABLE, 32'h00000000, OKAY, $sformatf("after joint reset, order %0d", order));
+            wait_cycles(100);
+            fill_paused(16'hFFFF, $sformatf("paused after joint reset, order %0d", order));
+            enable_ports(32'h0000FFFF, 4'b0011, '0, $sformatf("ports enabled after joint reset, order %0d", order));
             snapshot = delivered_total;
             wait_cycles(300);
             foreach (snapshot[port]) begin
@@ -2039,6 +2272,14 @@
         checks_armed = 1'b0;
         pause_mask = '0;
         pause_from = 0;
+        bvalid_before = 1'b0;
+        resume_armed = 1'b0;
+        resume_edge = 0;
+        resume_credit_watch = '0;
+        resume_word_watch = '0;
+        resume_credit_latest = 0;
+        resume_word_latest = 0;
+        arrival_armed = 1'b0;
         read_check_on = 1'b0;
         read_check_ports = '0;
         credit_before = '0;
@@ -2077,6 +2318,9 @@
             last_delivery[port] = 0;
             largest_gap[port] = 0;
             voq_reads[port] = 0;
+            arrival_offset[port] = -1;
+            arrival_dest[port] = 0;
+            arrival_cycle[port] = -1;
             credit_cycle[port] = 0;
             send_cycle[port] = 0;
             sink_release[port] = 0;
@@ -2125,6 +2369,9 @@
         join_none
 
         power_up();
+        if (test_name != "port_enable" && test_name != "axi_registers") begin
+            start_ports();
+        end
         case (test_name)
             "workload": test_workload();
             "latency": test_latency();
