diff -ruN a/rtl/xbar_regfile.sv b/rtl/xbar_regfile.sv
--- a/rtl/xbar_regfile.sv
+++ b/rtl/xbar_regfile.sv
@@ -1,4 +1,5 @@
-// AXI4-Lite register file: port enables and the per-port cell counters.
+// AXI4-Lite register file: port enables, the access error status and the
+// per-port cell counters.
 // We take the write address and write data into holding registers in either
 // order and do the write in the cycle in which both are held. A read is
 // decoded from the address pins in the cycle it is accepted, so it sees the
@@ -32,6 +33,7 @@
     localparam logic [1:0] RESP_OKAY = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
     localparam logic [9:0] PORT_ENABLE_WORD = 10'h000;
+    localparam logic [9:0] STATUS_WORD = 10'h001;
     localparam logic [5:0] ING_CELLS_BLOCK = 6'h04;
     localparam logic [5:0] EGR_CELLS_BLOCK = 6'h08;
 
@@ -46,6 +48,7 @@
     logic [31:0] rdata_q;
     logic        read_error_q;
     logic [15:0] port_enable_q;
+    logic        access_error_q;
 
     logic        aw_accept;
     logic        w_accept;
@@ -54,10 +57,14 @@
     logic        r_accept;
     logic        write_execute;
     logic        write_to_port_enable;
+    logic        write_to_status;
+    logic        write_mapped;
     logic [15:0] port_enable_written;
     logic [9:0]  read_word;
     logic [31:0] read_value;
     logic        read_error;
+    logic        access_error_set;
+    logic        access_error_clear;
 
     // gated handshakes
     // The handshakes use the gated outputs, so nothing is taken while the
@@ -111,6 +118,8 @@
     // write and response
     assign write_execute = aw_held_q & w_held_q & (!bvalid_q | b_accept);
     assign write_to_port_enable = write_word_q == PORT_ENABLE_WORD;
+    assign write_to_status = write_word_q == STATUS_WORD;
+    assign write_mapped = write_to_port_enable | write_to_status;
 
     always_comb begin
         port_enable_written = port_enable_q;
@@ -137,7 +146,7 @@
             write_error_q <= 1'b0;
         end else if (write_execute) begin
             bvalid_q <= 1'b1;
-            write_error_q <= !write_to_port_enable;
+            write_error_q <= !write_mapped;
         end else if (b_accept) begin
             bvalid_q <= 1'b0;
         end
@@ -145,6 +154,22 @@
 
     assign axi_bresp = write_error_q ? RESP_SLVERR : RESP_OKAY;
 
+    // access error status
+    // A refused response in the cycle of a clear sets the bit, so that an error
+    // firmware has not read yet is never lost.
+    assign access_error_set = (b_accept & write_error_q) | (r_accept & read_error_q);
+    assign access_error_clear = write_execute & write_to_status & write_strobe_q[0] & write_data_q[0];
+
+    always_ff @(posedge axi_clk) begin
+        if (!axi_sync_rst_n) begin
+            access_error_q <= 1'b0;
+        end else if (access_error_set) begin
+            access_error_q <= 1'b1;
+        end else if (access_error_clear) begin
+            access_error_q <= 1'b0;
+        end
+    end
+
     // read decode
     assign read_word = axi_araddr[11:2];
 
@@ -154,6 +179,9 @@
         if (read_word == PORT_ENABLE_WORD) begin
             read_value = {16'h0, port_enable_q};
             read_error = 1'b0;
+        end else if (read_word == STATUS_WORD) begin
+            read_value = {31'h0, access_error_q};
+            read_error = 1'b0;
         end else if (read_word[9:4] == ING_CELLS_BLOCK) begin
             read_value = ing_cells[read_word[3:0]];
             read_error = 1'b0;
