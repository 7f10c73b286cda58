--- a/rtl/mapd_regs.v
+++ b/rtl/mapd_regs.v
@@ -321,7 +321,6 @@
       status_pair <= 32'd0;
       status_epoch <= 32'd0;
       status_llr <= 32'd0;
-      status_overrun <= 1'b0;
     end else begin
       if (!status_request_sync) begin
         status_ack <= 1'b0;
