--- a/rtl/mapd_regs.v
+++ b/rtl/mapd_regs.v
@@ -267,9 +267,16 @@
 
   // Keep an overrun until the core reset
   reg overrun;
+  wire apb_rst_core;
+
+  mapd_sync u_apb_rst_core_sync (
+    .clk (clk),
+    .d   (apb_rst),
+    .q   (apb_rst_core)
+  );
 
   always @(posedge clk) begin
-    if (rst) begin
+    if (rst || apb_rst_core) begin
       overrun <= 1'b0;
     end else if (overrun_event) begin
       overrun <= 1'b1;
