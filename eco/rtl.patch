diff -ruN a/rtl/xbar_regfile.sv b/rtl/xbar_regfile.sv
--- a/rtl/xbar_regfile.sv
+++ b/rtl/xbar_regfile.sv
@@ -122,9 +122,10 @@
         end
     end
 
+    // Ports come out of reset paused, because a link may still be training then.
     always_ff @(posedge axi_clk) begin
         if (!axi_sync_rst_n) begin
-            port_enable_q <= 16'hFFFF;
+            port_enable_q <= 16'h0000;
         end else if (write_execute && write_to_port_enable) begin
             port_enable_q <= port_enable_written;
         end
diff -ruN a/rtl/xbar_spine.sv b/rtl/xbar_spine.sv
--- a/rtl/xbar_spine.sv
+++ b/rtl/xbar_spine.sv
@@ -44,7 +44,7 @@
     // file gets no axi_clk edge while the divider is held.
     always_ff @(posedge clk) begin
         if (!axi_sync_rst_n) begin
-            port_enable_q <= 16'hFFFF;
+            port_enable_q <= 16'h0000;
         end else begin
             port_enable_q <= register_port_enable;
         end
