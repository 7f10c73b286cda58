--- a/rtl/mapd_regs.v
+++ b/rtl/mapd_regs.v
@@ -38,6 +38,7 @@
 
   // Register file
   reg         control_freeze;
+  reg         control_mark;
   reg [3:0]   step_shift;
   reg [59:0]  isi_i;
   reg [59:0]  isi_q;
@@ -64,6 +65,7 @@
   always @(posedge pclk) begin
     if (apb_rst) begin
       control_freeze <= 1'b0;
+      control_mark <= 1'b0;
       step_shift <= 4'd6;
       isi_i <= {48'd0, 12'd512};
       isi_q <= {48'd0, 12'd512};
@@ -71,6 +73,7 @@
     end else if (configuration_write) begin
       if (is_control) begin
         control_freeze <= apb_pwdata[0];
+        control_mark <= apb_pwdata[1];
       end
       if (is_step) begin
         step_shift <= apb_pwdata[3:0];
@@ -130,7 +133,7 @@
       end
     end
     case (word)
-      10'h000: read_value = {31'd0, control_freeze};
+      10'h000: read_value = {30'd0, control_mark, control_freeze};
       10'h001: read_value = {28'd0, step_shift};
       10'h002: read_value = {29'd0, status_overrun & alive_sync, config_pending, status_ready & alive_sync};
       10'h003: read_value = 32'h4D415044;
