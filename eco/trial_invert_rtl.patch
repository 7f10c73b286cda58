--- a/rtl/mapd_regs.v
+++ b/rtl/mapd_regs.v
@@ -132,7 +132,7 @@
     case (word)
       10'h000: read_value = {31'd0, control_freeze};
       10'h001: read_value = {28'd0, step_shift};
-      10'h002: read_value = {29'd0, status_overrun & alive_sync, config_pending, status_ready & alive_sync};
+      10'h002: read_value = {29'd0, status_overrun & alive_sync, config_pending, ~(status_ready & alive_sync)};
       10'h003: read_value = 32'h4D415044;
       10'h004: read_value = status_discard;
       10'h005: read_value = status_pair;
