--- a/rtl/mapd_cornerturn.v
+++ b/rtl/mapd_cornerturn.v
@@ -270,6 +270,20 @@
   wire [23:0] head_i = fifo_i[read_pointer];
   wire [23:0] head_q = fifo_q[read_pointer];
 
+  // LLRs leave in -31 to +31: the decoder that takes llr_data codes each LLR
+  // as a sign and a 5-bit magnitude, so -32 leaves as -31 (release 1.4). The
+  // LLRs inside the lanes keep -32.
+  function [5:0] clamp_llr;
+    input [5:0] value;
+    begin
+      if (value == 6'b100000) begin
+        clamp_llr = 6'b100001;
+      end else begin
+        clamp_llr = value;
+      end
+    end
+  endfunction
+
   always @(posedge clk) begin
     if (rst) begin
       llr_valid <= 1'b0;
@@ -277,9 +291,9 @@
       llr_valid <= output_ready;
     end
     if (half) begin
-      llr_data <= {head_q[23:18], head_i[23:18], head_q[17:12], head_i[17:12]};
+      llr_data <= {clamp_llr(head_q[23:18]), clamp_llr(head_i[23:18]), clamp_llr(head_q[17:12]), clamp_llr(head_i[17:12])};
     end else begin
-      llr_data <= {head_q[11:6], head_i[11:6], head_q[5:0], head_i[5:0]};
+      llr_data <= {clamp_llr(head_q[11:6]), clamp_llr(head_i[11:6]), clamp_llr(head_q[5:0]), clamp_llr(head_i[5:0])};
     end
   end
 
