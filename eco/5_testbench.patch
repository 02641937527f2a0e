diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -186,19 +186,22 @@
                          writes to counters (with no change), address before data, data before
                          address and both together, slow ``BREADY`` and ``RREADY``, a read and a
                          write of ``PORT_ENABLE`` accepted in one cycle (the read returns the old
-                         value), and counter reads while cells flow.
+                         value), and counter reads while cells flow. ``STATUS`` (see Access
+                         errors).
 ``core_reset``           ``rst_n`` alone in mid-traffic, twice, the second time during an AXI read.
-                         The counters read 0 during the reset and ``PORT_ENABLE`` keeps its value.
+                         The counters read 0 during the reset, and ``PORT_ENABLE`` and a set
+                         ``STATUS`` keep their values.
                          Ports 2 and 13 offer a cell while ``ingN_ready`` is low, which must never
                          come out or earn a credit. The cell each port sends in its first ready
                          cycle must be delivered.
 ``axi_reset``            ``axi_rst_n`` alone in mid-traffic, twice. Every port must keep moving
                          cells, a paused port must resume as ``PORT_ENABLE`` returns to 0xFFFF, and a
                          read and then a write presented in the first cycle after the reset must
-                         complete correctly.
+                         complete correctly. A set ``STATUS`` must read 0 after the reset, also in
+                         its first cycle, and a refused write in the first cycle must set it.
 ``joint_reset``          Both resets in mid-traffic, released together, ``rst_n`` first and
-                         ``axi_rst_n`` first. ``PORT_ENABLE`` must read 0xFFFF afterwards and every
-                         egress port must deliver again.
+                         ``axi_rst_n`` first. ``PORT_ENABLE`` must read 0xFFFF and a set ``STATUS``
+                         0 afterwards, and every egress port must deliver again.
 ``mixed``                Six random phases of load, destination pattern, sink delay and paused
                          port.
 every run                The SRAM checks on all 80 SRAMs and the column model. Prints ``column
@@ -208,6 +211,23 @@
                          of reads and the most found in flight.
 =======================  ==========================================================================
 
+Access errors
+~~~~~~~~~~~~~
+
+Every run reads ``STATUS`` as 0 right after power-up. In ``axi_registers`` each refused access
+(a read of an unmapped offset, a write to one, a write to a counter) must leave ``ACCESS_ERROR``
+set, and a write of 1 on lane 0 must clear it, with the reads and writes of ``STATUS`` answered
+OKAY. A write without lane 0, a write of 0 and a write with no lanes must leave it set, and a write
+of 0xFFFFFFFF to a clear ``STATUS`` must read back as 0.
+
+A clear and a refused read then meet at one edge: the master presents the write to ``STATUS`` and
+a read of 0x300 together, so the read's R handshake falls in the cycle in which the write executes
+(``write_beside_read`` fails the run if ``axi_bvalid`` does not come exactly one cycle after
+``axi_rvalid``). ``STATUS`` must read 1 afterwards, and 0 after the same clear beside a read of
+``PORT_ENABLE``. A register file in which the clear wins fails with::
+
+    ERROR cycle 1064: STATUS after a clear and a refused read at one edge: read of 0x004 gave 0x00000000, expected 0x00000001
+
 Column hysteresis
 ~~~~~~~~~~~~~~~~~
 
diff -ruN a/tb/xbar_axi_master.sv b/tb/xbar_axi_master.sv
--- a/tb/xbar_axi_master.sv
+++ b/tb/xbar_axi_master.sv
@@ -262,15 +262,28 @@
     task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] write_response, output logic [31:0] read_data,
                                   output logic [1:0] read_response);
+        write_beside_read(address, data, strobe, address, write_response, read_data, read_response);
+    endtask
+
+    // The read response is taken in the cycle in which the write executes, one cycle before its
+    // BVALID, so a refused read and a write meet at one edge.
+    task automatic write_beside_read(input logic [11:0] write_address, input logic [31:0] data,
+                                     input logic [3:0] strobe, input logic [11:0] read_address,
+                                     output logic [1:0] write_response, output logic [31:0] read_data,
+                                     output logic [1:0] read_response);
         bit b_done;
         bit r_done;
         bit accepted;
         int count;
+        int b_count;
+        int r_count;
 
         b_done = 1'b0;
         r_done = 1'b0;
         accepted = 1'b0;
         count = 0;
+        b_count = 0;
+        r_count = 0;
         write_response = 2'bxx;
         read_data = 'x;
         read_response = 2'bxx;
@@ -282,12 +295,12 @@
 
         while (!(b_done && r_done)) begin
             awvalid = !accepted;
-            awaddr = address;
+            awaddr = write_address;
             wvalid = !accepted;
             wdata = data;
             wstrb = strobe;
             arvalid = !accepted;
-            araddr = address;
+            araddr = read_address;
             bready = 1'b1;
             rready = 1'b1;
 
@@ -299,7 +312,8 @@
                 if (awready === 1'b1 && wready === 1'b1 && arready === 1'b1) begin
                     accepted = 1'b1;
                 end else if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1) begin
-                    error("write and read of one register were not accepted in the same cycle");
+                    error($sformatf("write to 0x%03h and read of 0x%03h were not accepted in the same cycle",
+                                    write_address, read_address));
                     b_done = 1'b1;
                     r_done = 1'b1;
                 end
@@ -307,22 +321,28 @@
                 if (bvalid === 1'b1 && !b_done) begin
                     write_response = bresp;
                     b_done = 1'b1;
+                    b_count = count;
                 end
                 if (rvalid === 1'b1 && !r_done) begin
                     read_data = rdata;
                     read_response = rresp;
                     r_done = 1'b1;
+                    r_count = count;
                 end
             end
 
             count++;
             if (count > TIMEOUT) begin
-                error("write and read of one register timed out");
+                error($sformatf("write to 0x%03h and read of 0x%03h timed out", write_address, read_address));
                 b_done = 1'b1;
                 r_done = 1'b1;
             end
             next_cycle();
         end
+        if (b_done && r_done && b_count != r_count + 1) begin
+            error($sformatf("write to 0x%03h: BVALID %0d cycles after RVALID of the read of 0x%03h, expected 1",
+                            write_address, b_count - r_count, read_address));
+        end
 
         idle();
         write_busy = 1'b0;
diff -ruN a/tb/xbar_core_tb.sv b/tb/xbar_core_tb.sv
--- a/tb/xbar_core_tb.sv
+++ b/tb/xbar_core_tb.sv
@@ -37,6 +37,7 @@
     localparam int RESUME_WORD_LIMIT = 8 + 16 + LATENCY_LIMIT;
 
     localparam logic [11:0] PORT_ENABLE = 12'h000;
+    localparam logic [11:0] STATUS = 12'h004;
     localparam logic [11:0] ING_CELLS = 12'h100;
     localparam logic [11:0] EGR_CELLS = 12'h200;
     localparam logic [1:0]  OKAY = 2'b00;
@@ -1346,6 +1347,13 @@
         end
     endtask
 
+    // ACCESS_ERROR must be set by the refused access just made, and a write of 1 must clear it
+    task automatic expect_access_error(input string label);
+        read_expect(STATUS, 32'h00000001, OKAY, {label, ": STATUS after a refused access"});
+        write_expect(STATUS, 32'h00000001, 4'b0001, random_below(3), OKAY, {label, ": clearing STATUS"});
+        read_expect(STATUS, 32'h00000000, OKAY, {label, ": STATUS after its clear"});
+    endtask
+
     // Pause checks start once the write has had time to act
     task automatic pause_ports(input logic [31:0] value, input logic [3:0] strobe, input logic [15:0] paused);
         write_expect(PORT_ENABLE, value, strobe, random_below(3), OKAY, "pause");
@@ -1439,6 +1447,7 @@
 
         // Offered at once, so the read is accepted in the first cycle of the AXI domain
         read_expect(PORT_ENABLE, 32'h00000000, OKAY, "first read after power-up");
+        read_expect(STATUS, 32'h00000000, OKAY, "after power-up");
         wait_ready(200);
         axi.monitor_on = 1'b1;
         pause_mask = 16'hFFFF;
@@ -2165,14 +2174,46 @@
         write_expect(PORT_ENABLE, 32'hFFFFFFFF, 4'b1111, 1, OKAY, "all lanes");
         read_expect(12'h002, 32'h0000FFFF, OKAY, "low address bits");
 
-        // Unmapped addresses
-        unmapped = '{12'h004, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h300, 12'hFFC};
+        // Unmapped addresses, each refusal seen in STATUS
+        unmapped = '{12'h008, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h300, 12'hFFC};
         foreach (unmapped[index]) begin
             read_expect(unmapped[index], 32'h0, SLVERR, "unmapped");
+            expect_access_error($sformatf("read of unmapped 0x%03h", unmapped[index]));
             write_expect(unmapped[index], 32'h0, 4'b1111, index % 3, SLVERR, "unmapped");
+            expect_access_error($sformatf("write to unmapped 0x%03h", unmapped[index]));
         end
         read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "after unmapped writes");
 
+        // STATUS accesses are accepted, and only a write of 1 on lane 0 clears
+        read_expect(STATUS, 32'h00000000, OKAY, "STATUS after accepted accesses");
+        write_expect(STATUS, 32'hFFFFFFFF, 4'b1111, 1, OKAY, "STATUS written while clear");
+        read_expect(STATUS + 12'h003, 32'h00000000, OKAY, "STATUS low address bits");
+        read_expect(12'h3FC, 32'h0, SLVERR, "unmapped");
+        write_expect(STATUS, 32'h00000001, 4'b1110, 2, OKAY, "STATUS clear without lane 0");
+        read_expect(STATUS, 32'h00000001, OKAY, "STATUS kept by a write without lane 0");
+        write_expect(STATUS, 32'hFFFFFFFE, 4'b1111, 0, OKAY, "STATUS clear with bit 0 low");
+        read_expect(STATUS, 32'h00000001, OKAY, "STATUS kept by a write of 0");
+        write_expect(STATUS, 32'h00000000, 4'b0000, 1, OKAY, "STATUS clear with no lanes");
+        read_expect(STATUS, 32'h00000001, OKAY, "STATUS kept by a write with no lanes");
+        write_expect(STATUS, 32'hFFFFFFFF, 4'b1111, 2, OKAY, "STATUS clear on all lanes");
+        read_expect(STATUS, 32'h00000000, OKAY, "STATUS cleared on all lanes");
+        read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "after STATUS writes");
+
+        // A refused read taken in the cycle in which a clear executes: the set wins
+        read_expect(12'h0FC, 32'h0, SLVERR, "unmapped");
+        axi.write_beside_read(STATUS, 32'h00000001, 4'b0001, 12'h300, write_response, data, read_response);
+        if (write_response !== OKAY || read_response !== SLVERR) begin
+            error($sformatf("STATUS clear beside a refused read: responses %0d %0d, expected 0 and 2",
+                            write_response, read_response));
+        end
+        read_expect(STATUS, 32'h00000001, OKAY, "STATUS after a clear and a refused read at one edge");
+        axi.write_beside_read(STATUS, 32'h00000001, 4'b0001, PORT_ENABLE, write_response, data, read_response);
+        if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0000FFFF) begin
+            error($sformatf("STATUS clear beside a PORT_ENABLE read: responses %0d %0d, read 0x%08h",
+                            write_response, read_response, data));
+        end
+        read_expect(STATUS, 32'h00000000, OKAY, "STATUS after a clear beside an accepted read");
+
         // Counters against known traffic
         sink_delays(1, 3);
         for (int source = 0; source < PORTS; source++) begin
@@ -2183,10 +2224,14 @@
         drain(1000);
         check_counters("after counted traffic");
 
-        // Read-only registers keep their counts
+        // Read-only registers keep their counts, and each refusal sets STATUS
+        read_expect(STATUS, 32'h00000000, OKAY, "STATUS after counter reads");
         write_expect(ING_CELLS + 12'h014, 32'h0, 4'b1111, 0, SLVERR, "ING_CELLS[5]");
+        expect_access_error("write to ING_CELLS[5]");
         write_expect(EGR_CELLS + 12'h024, 32'hFFFFFFFF, 4'b1111, 1, SLVERR, "EGR_CELLS[9]");
+        expect_access_error("write to EGR_CELLS[9]");
         write_expect(ING_CELLS + 12'h03C, 32'h0, 4'b0011, 2, SLVERR, "ING_CELLS[15]");
+        expect_access_error("write to ING_CELLS[15]");
         write_expect(EGR_CELLS, 32'h0, 4'b1111, 0, SLVERR, "EGR_CELLS[0]");
         check_counters("after writes to read-only registers");
         read_expect(PORT_ENABLE, 32'h0000FFFF, OKAY, "after writes to read-only registers");
@@ -2238,12 +2283,15 @@
         end
         @(negedge clk);
         test_mode = 1'b0;
+        read_expect(STATUS, 32'h00000001, OKAY, "STATUS before an AXI reset");
+        @(negedge clk);
         axi_rst_n = 1'b0;
         wait_cycles(10);
         @(negedge clk);
         axi_rst_n = 1'b1;
         wait_cycles(20);
         read_expect(PORT_ENABLE, 32'h00000000, OKAY, "after test mode and an AXI reset");
+        read_expect(STATUS, 32'h00000000, OKAY, "after test mode and an AXI reset");
     endtask
 
     task automatic test_core_reset();
@@ -2251,8 +2299,9 @@
         uniform_traffic(1000);
         wait_cycles(600);
 
-        // The AXI domain keeps PORT_ENABLE through a core reset
+        // The AXI domain keeps PORT_ENABLE and STATUS through a core reset
         pause_ports(32'h0000BFFF, 4'b1111, 16'h4000);
+        read_expect(12'h300, 32'h0, SLVERR, "before core reset");
         wait_cycles(100);
 
         stray_ports = 16'h2004;
@@ -2267,6 +2316,7 @@
         read_expect(ING_CELLS + 12'h034, 32'h0, OKAY, "during core reset");
         read_expect(EGR_CELLS + 12'h038, 32'h0, OKAY, "during core reset");
         read_expect(PORT_ENABLE, 32'h0000BFFF, OKAY, "during core reset");
+        read_expect(STATUS, 32'h00000001, OKAY, "during core reset");
         wait_cycles(20);
         @(negedge clk);
         rst_n = 1'b1;
@@ -2274,6 +2324,7 @@
 
         // The other ports run on the kept value with no new write, and port 14 stays paused
         read_expect(PORT_ENABLE, 32'h0000BFFF, OKAY, "after core reset");
+        expect_access_error("after core reset");
         wait_cycles(150);
         fill_paused(16'h4000, "port 14 paused across a core reset");
         enable_ports(32'h0000FFFF, 4'b1111, '0, "port 14 resumed after core reset");
@@ -2365,12 +2416,15 @@
         wait_cycles(200);
 
         // Every port pauses, and ingress takes cells while it holds credits
+        write_expect(12'h008, 32'h0, 4'b1111, 0, SLVERR, "before AXI reset");
+        read_expect(STATUS, 32'h00000001, OKAY, "before AXI reset");
         drop_axi_reset();
         wait_cycles(60);
         fill_paused(16'hFFFF, "during an AXI reset");
 
         // Read in the first cycle after the reset
         release_axi_reset_and_read("first read after AXI reset");
+        read_expect(STATUS, 32'h00000000, OKAY, "after AXI reset");
         uniform_traffic(700);
         wait_cycles(100);
 
@@ -2379,6 +2433,28 @@
         axi_reset_in_write(1);
         axi_reset_in_write(3);
 
+        // STATUS read in the first cycle after the reset
+        read_expect(12'h300, 32'h0, SLVERR, "before AXI reset");
+        drop_axi_reset();
+        wait_cycles(40);
+        axi.abandon = 1'b0;
+        axi.align();
+        axi_rst_n = 1'b1;
+        read_expect(STATUS, 32'h00000000, OKAY, "first STATUS read after AXI reset");
+        read_expect(PORT_ENABLE, 32'h00000000, OKAY, "after AXI reset");
+        wait_cycles(60);
+
+        // Refused write in the first cycle after the reset
+        drop_axi_reset();
+        wait_cycles(40);
+        axi.abandon = 1'b0;
+        axi.align();
+        axi_rst_n = 1'b1;
+        write_expect(ING_CELLS, 32'h0, 4'b1111, 0, SLVERR, "first write after AXI reset");
+        expect_access_error("first write after AXI reset");
+        read_expect(PORT_ENABLE, 32'h00000000, OKAY, "after AXI reset");
+        wait_cycles(60);
+
         // Write in the first cycle after the reset, which lets all but port 0 run
         drop_axi_reset();
         wait_cycles(40);
@@ -2413,6 +2489,7 @@
         for (int order = 0; order < 3; order++) begin
             wait_cycles(300);
             pause_ports(32'h0000FF7F, 4'b0001, 16'h0080);
+            read_expect(12'h300, 32'h0, SLVERR, "before joint reset");
             wait_cycles(100);
             @(negedge clk);
             rst_n = 1'b0;
@@ -2447,6 +2524,7 @@
             endcase
             wait_ready(200);
             read_expect(PORT_ENABLE, 32'h00000000, OKAY, $sformatf("after joint reset, order %0d", order));
+            read_expect(STATUS, 32'h00000000, OKAY, $sformatf("after joint reset, order %0d", order));
             wait_cycles(100);
             fill_paused(16'hFFFF, $sformatf("paused after joint reset, order %0d", order));
             enable_ports(32'h0000FFFF, 4'b0011, '0, $sformatf("ports enabled after joint reset, order %0d", order));
diff -ruN a/tests/spine/xbar_regfile_tb.sv b/tests/spine/xbar_regfile_tb.sv
--- a/tests/spine/xbar_regfile_tb.sv
+++ b/tests/spine/xbar_regfile_tb.sv
@@ -259,8 +259,12 @@
         read(12'h103, ing_cells[0], OKAY);
         read(12'h23E, egr_cells[15], OKAY);
 
-        // unmapped reads
-        read(12'h004, 32'h0, SLVERR);
+        // unmapped reads, which set STATUS bit 0
+        read(12'h004, 32'h0, OKAY);
+        read(12'h008, 32'h0, SLVERR);
+        read(12'h004, 32'h0000_0001, OKAY);
+        write(12'h004, 32'h0000_0001, 4'h1, 0, 0, OKAY);
+        read(12'h004, 32'h0, OKAY);
         read(12'h0FC, 32'h0, SLVERR);
         read(12'h140, 32'h0, SLVERR);
         read(12'h240, 32'h0, SLVERR);
@@ -290,12 +294,69 @@
         // writes to read-only and unmapped addresses change nothing
         write(12'h100, 32'hFFFF_FFFF, 4'hF, 0, 0, SLVERR);
         write(12'h23C, 32'hFFFF_FFFF, 4'hF, 2, 0, SLVERR);
-        write(12'h004, 32'hFFFF_FFFF, 4'hF, 0, 1, SLVERR);
+        write(12'h008, 32'hFFFF_FFFF, 4'hF, 0, 1, SLVERR);
         write(12'h800, 32'hFFFF_FFFF, 4'hF, 0, 0, SLVERR);
         read(12'h000, 32'h0000_0003, OKAY);
         read(12'h100, ing_cells[0], OKAY);
         read(12'h23C, egr_cells[15], OKAY);
 
+        // STATUS clears only on a write of 1 with strobe 0
+        read(12'h004, 32'h0000_0001, OKAY);
+        write(12'h004, 32'hFFFF_FFFE, 4'hF, 0, 0, OKAY);
+        read(12'h004, 32'h0000_0001, OKAY);
+        write(12'h004, 32'hFFFF_FFFF, 4'hE, 1, 0, OKAY);
+        read(12'h004, 32'h0000_0001, OKAY);
+        write(12'h007, 32'h0000_0001, 4'h1, 0, 2, OKAY);
+        read(12'h004, 32'h0000_0000, OKAY);
+        write(12'h004, 32'hFFFF_FFFF, 4'hF, 0, 0, OKAY);
+        read(12'h004, 32'h0000_0000, OKAY);
+        write(12'h100, 32'h0, 4'h0, 0, 0, SLVERR);
+        read(12'h004, 32'h0000_0001, OKAY);
+
+        // A clear held behind a refused write executes at that write's B handshake, and the set
+        // wins. Behind an accepted write the same clear takes effect.
+        for (int refused = 1; refused >= 0; refused--) begin
+            fork
+                begin
+                    send_aw(refused ? 12'h800 : 12'h000, 0, aw_cycle);
+                    send_aw(12'h004, 0, aw_cycle);
+                end
+                begin
+                    send_w(32'h0000_0003, 4'hF, 0, w_cycle);
+                    send_w(32'h0000_0001, 4'h1, 0, w_cycle);
+                end
+                begin
+                    take_b(3, response, b_cycle);
+                    if (response !== (refused ? SLVERR : OKAY)) begin
+                        fail("response of the write ahead of a STATUS clear");
+                    end
+                    @(negedge axi_clk);
+                    if (!axi_bvalid) begin
+                        fail("STATUS clear did not execute at the B handshake ahead of it");
+                    end
+                    take_b(0, response, b_cycle);
+                    if (response !== OKAY) begin
+                        fail("STATUS clear response");
+                    end
+                end
+            join
+            read(12'h004, 32'(refused), OKAY);
+        end
+        read(12'h000, 32'h0000_0003, OKAY);
+
+        // a refused write sets STATUS at its B handshake, not while BVALID waits for BREADY
+        fork
+            send_aw(12'h300, 0, aw_cycle);
+            send_w(32'h0, 4'hF, 0, w_cycle);
+            take_b(6, response, b_cycle);
+            begin
+                repeat (3) @(negedge axi_clk);
+                read(12'h004, 32'h0000_0000, OKAY);
+            end
+        join
+        read(12'h004, 32'h0000_0001, OKAY);
+        write(12'h004, 32'h0000_0001, 4'h1, 0, 0, OKAY);
+
         // read and write of PORT_ENABLE accepted in the same cycle: old value
         fork
             write(12'h000, 32'h0000_00F0, 4'hF, 0, 0, OKAY);
@@ -364,7 +425,8 @@
         join
         read(12'h000, 32'h0000_0022, OKAY);
 
-        // reset in the middle of a response
+        // reset in the middle of a response, which also clears STATUS
+        read(12'hFFC, 32'h0, SLVERR);
         fork
             send_ar(12'h000, 0, ar_cycle);
             begin
@@ -381,6 +443,7 @@
             fail("response left after reset");
         end
         read(12'h000, 32'h0000_0000, OKAY);
+        read(12'h004, 32'h0000_0000, OKAY);
 
         if (errors == 0) begin
             $display("cycles %0d", cycle);
