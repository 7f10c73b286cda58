--- a/rtl/mapd.v
+++ b/rtl/mapd.v
@@ -125,6 +125,7 @@
   wire         cancel_valid;
   wire [39:0]  cancel_data;
   wire [39:0]  cancel_received;
+  wire         ici_overrun;
   wire [5:0]   cancel_position;
   wire [15:0]  cancel_pair;
   wire [23:0]  cancel_neighbors;
@@ -146,7 +147,8 @@
     .cancel_received      (cancel_received),
     .cancel_position      (cancel_position),
     .cancel_pair          (cancel_pair),
-    .cancel_neighbors     (cancel_neighbors)
+    .cancel_neighbors     (cancel_neighbors),
+    .overrun              (ici_overrun)
   );
 
   // Corner turn
@@ -194,6 +196,7 @@
   wire [7*LANES-1:0] dec_step;
   wire [8*LANES-1:0] dec_pair;
   wire [LANES-1:0]   dec_dim;
+  wire [LANES-1:0]   lane_overrun;
 
   genvar n;
 
@@ -223,7 +226,8 @@
         .dec_bit      (dec_bit[n]),
         .dec_step     (dec_step[7 * n +: 7]),
         .dec_pair     (dec_pair[8 * n +: 8]),
-        .dec_dim      (dec_dim[n])
+        .dec_dim      (dec_dim[n]),
+        .overrun      (lane_overrun[n])
       );
     end
   endgenerate
@@ -237,6 +241,7 @@
   wire [3:0]   step;
   wire         freeze;
   wire [31:0]  epoch_count;
+  wire         lms_overrun;
 
   mapd_lms #(
     .LANES (LANES)
@@ -269,7 +274,8 @@
     .table_rvalid     (table_rvalid),
     .table_rdata      (table_rdata),
     .updates_done     (updates_done),
-    .epoch_count      (epoch_count)
+    .epoch_count      (epoch_count),
+    .overrun          (lms_overrun)
   );
 
   // Registers and crossings
@@ -292,6 +298,7 @@
     .pair_count    (pair_count),
     .epoch_count   (epoch_count),
     .llr_count     (llr_count),
+    .overrun_event (lms_overrun | ici_overrun | (|lane_overrun)),
     .configured    (configured),
     .core_ready    (core_ready),
     .seed_isi_i    (seed_isi_i),
--- a/rtl/mapd_ici.v
+++ b/rtl/mapd_ici.v
@@ -20,7 +20,8 @@
   output reg  [39:0]  cancel_received,
   output reg  [5:0]   cancel_position,
   output reg  [15:0]  cancel_pair,
-  output reg  [23:0]  cancel_neighbors
+  output reg  [23:0]  cancel_neighbors,
+  output reg          overrun
 );
 
   // Select a tap, its negation or zero
@@ -183,10 +184,16 @@
     end
   end
 
+  // Flag a tap set used before its epoch was written
+  // While the rate rule holds, updates_done leads tap_epoch by 0 to 7, and the
+  // first late epoch makes the difference -1, so its low five bits give the sign.
+  wire [4:0] epoch_lead = updates_done[4:0] - tap_epoch[4:0];
+
   always @(posedge clk) begin
-    if (!rst && emit && position == 6'd0) begin
-      assert ($signed(updates_done - tap_epoch) >= 0)
-        else $error("ICI tap set of epoch %0d used before it was written", tap_epoch);
+    if (rst) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= emit && position == 6'd0 && epoch_lead[4];
     end
   end
 
--- a/rtl/mapd_lane.v
+++ b/rtl/mapd_lane.v
@@ -24,7 +24,8 @@
     output wire         dec_bit,
     output wire [6:0]   dec_step,
     output wire [7:0]   dec_pair,
-    output wire         dec_dim
+    output wire         dec_dim,
+    output reg          overrun
 );
 
     localparam [2:0] TAG_FORWARD = 3'b001;
@@ -699,10 +700,8 @@
         end
     end
 
-    // Checks
+    // Conditions that lose data
     wire [1:0] blocks_in_hand;
-    wire       fetch_grant;
-    wire [15:0] epoch_margin;
     wire [4:0] sample_write_word;
     wire [4:0] sample_previous_word;
     wire [1:0] backward_read_lag;
@@ -714,8 +713,6 @@
     wire       alpha_word_unread;
 
     assign blocks_in_hand = blocks_arrived - backward_block - {1'b0, backward_started};
-    assign fetch_grant = table_req && table_grant;
-    assign epoch_margin = updates_done - fetch_epoch;
 
     // Find the word of two blocks back that a sample write replaces
     // The forward reader may already wait on the next block, so a lag of three is not a fault for it.
@@ -735,32 +732,28 @@
     assign alpha_previous_word = alpha_block ? alpha_write_address : 6'd55 - alpha_write_address;
     assign alpha_word_unread = backward_block[0] != alpha_block && (!backward_started || backward_step > {alpha_previous_word, 1'b0} + 7'd10);
 
+    // Flag every loss that the spine's rate rule otherwise rules out
+    // These are the lane's former assertions. Each condition loses or corrupts
+    // a block, a sample, an alpha word or an LLR, so any of them sets OVERRUN.
+    wire sample_overwrite = sample_write_pending && sample_slot_unread;
+    wire llr_overwrite = llr_write && llr_slot_unread;
+    wire alpha_overwrite = alpha_write && alpha_word_unread;
+    wire alpha_hold_overrun = alpha_pair_ready && alpha_hold_valid;
+    wire third_block = smp_valid && smp_first && blocks_in_hand >= 2'd2;
+    wire block_length_error = smp_valid && (smp_first ? receive_transfers != 7'd64 : receive_transfers == 7'd64);
+    wire forward_cleared = forward_metrics_valid && forward_issue && forward_step == 7'd0;
+    wire backward_cleared = backward_metrics_valid && backward_issue && !backward_started;
+    wire backward_starved = backward_started && backward_buffered == 2'd0;
+    wire llr_write_overrun = dec_valid && output_offset[1:0] == 2'd0 && llr_write_pending && !llr_write;
+    wire llr_read_overrun = llr_rd && llr_requests == 2'd3;
+
     always @(posedge clk) begin
-        if (!rst) begin
-            assert (!(fetch_grant && fetch_epoch != 16'd0 && epoch_margin[15]))
-                else $error("lane %0d: table fetch of epoch %0d before it was written", LANE, fetch_epoch);
-            assert (!(sample_write_pending && sample_slot_unread))
-                else $error("lane %0d: sample slot %0d overwritten before it was read", LANE, sample_write_address);
-            assert (!(llr_write && llr_slot_unread))
-                else $error("lane %0d: LLR slot %0d overwritten before it was read", LANE, llr_write_address);
-            assert (!(alpha_write && alpha_word_unread))
-                else $error("lane %0d: alpha word %0d overwritten before it was read", LANE, alpha_write_address);
-            assert (!(alpha_pair_ready && alpha_hold_valid))
-                else $error("lane %0d: alpha holding register overrun", LANE);
-            assert (!(smp_valid && smp_first && blocks_in_hand >= 2'd2))
-                else $error("lane %0d: block arrived while two blocks are in hand", LANE);
-            assert (!(smp_valid && (smp_first ? receive_transfers != 7'd64 : receive_transfers == 7'd64)))
-                else $error("lane %0d: block of other than 64 transfers", LANE);
-            assert (!(forward_metrics_valid && forward_issue && forward_step == 7'd0))
-                else $error("lane %0d: forward metrics cleared during a step", LANE);
-            assert (!(backward_metrics_valid && backward_issue && !backward_started))
-                else $error("lane %0d: backward metrics cleared during a step", LANE);
-            assert (!(backward_started && backward_buffered == 2'd0))
-                else $error("lane %0d: backward pass ran out of samples", LANE);
-            assert (!(dec_valid && output_offset[1:0] == 2'd0 && llr_write_pending && !llr_write))
-                else $error("lane %0d: LLR write overrun", LANE);
-            assert (!(llr_rd && llr_requests == 2'd3))
-                else $error("lane %0d: too many LLR reads outstanding", LANE);
+        if (rst) begin
+            overrun <= 1'b0;
+        end else begin
+            overrun <= sample_overwrite || llr_overwrite || alpha_overwrite ||
+                       alpha_hold_overrun || third_block || block_length_error || forward_cleared ||
+                       backward_cleared || backward_starved || llr_write_overrun || llr_read_overrun;
         end
     end
 
--- a/rtl/mapd_lms.v
+++ b/rtl/mapd_lms.v
@@ -37,7 +37,8 @@
   output wire [255:0]        table_rdata,
 
   output wire [15:0]         updates_done,
-  output reg  [31:0]         epoch_count
+  output reg  [31:0]         epoch_count,
+  output reg                 overrun
 );
 
   localparam IDLE = 2'd0;
@@ -55,7 +56,6 @@
   reg [11:0] window_neighbors [0:31];
   reg [5:0]  window_before [0:3];
   reg [5:0]  window_after [0:3];
-  reg [7:0]  window_pair [0:3];
   reg [3:0]  window_step [0:3];
   reg        window_freeze [0:3];
   reg [19:0] decisions_i [0:3];
@@ -87,7 +87,6 @@
     end
     if (capture && cancel_position == 6'd48) begin
       window_before[capture_slot] <= cancel_neighbors[5:0];
-      window_pair[capture_slot] <= cancel_pair[7:0];
       window_step[capture_slot] <= sampled_step;
       window_freeze[capture_slot] <= sampled_freeze;
     end
@@ -96,13 +95,6 @@
     end
   end
 
-  always @(posedge clk) begin
-    if (!rst && capture && cancel_position == 6'd48) begin
-      assert (!window_busy[capture_slot])
-        else $error("LMS window of pair %0d overwritten before its update ran", cancel_pair);
-    end
-  end
-
   // Register the lane decisions
   reg [LANES-1:0]   decision_valid;
   reg [LANES-1:0]   decision_bit;
@@ -171,15 +163,37 @@
     end
   end
 
-  always @(posedge clk) begin
-    for (lane = 0; lane < LANES; lane = lane + 1) begin
-      if (!rst && decision_valid[lane] && decision_step[7 * lane +: 7] >= 7'd100 && decision_step[7 * lane +: 7] <= 7'd119) begin
-        assert (window_busy[decision_pair[8 * lane +: 2]] && window_pair[decision_pair[8 * lane +: 2]] == decision_pair[8 * lane +: 8])
-          else $error("LMS decision of pair %0d has no window", decision_pair[8 * lane +: 8]);
+  // Flag a window overwritten before its update ran
+  // A decision can find its slot free or holding another pair only after such
+  // an overwrite, so the release 1.1 check on decisions needs no term of its own.
+  wire window_overwrite = capture && cancel_position == 6'd48 && window_busy[capture_slot];
+
+  // Flag a lane's table fetch of an epoch that is not written yet
+  // While the rate rule holds, updates_done leads the fetched epoch by 0 to 7,
+  // and the first early fetch makes the difference negative, so the low five
+  // bits of the lane's table address give the sign.
+  reg     epoch_unwritten;
+  reg     [4:0] epoch_lead;
+  integer fetch_lane;
+
+  always @(*) begin
+    epoch_unwritten = 1'b0;
+    for (fetch_lane = 0; fetch_lane < LANES; fetch_lane = fetch_lane + 1) begin
+      epoch_lead = epoch_count[4:0] - table_addr[6 * fetch_lane +: 5];
+      if (table_req[fetch_lane] && table_grant[fetch_lane] && epoch_lead[4]) begin
+        epoch_unwritten = 1'b1;
       end
     end
   end
 
+  always @(posedge clk) begin
+    if (rst) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= window_overwrite || epoch_unwritten;
+    end
+  end
+
   // Taps in update order: h_I[0..4], h_Q[0..4], then the ICI taps
   reg [263:0] taps;
   reg         initializing;
--- a/rtl/mapd_regs.v
+++ b/rtl/mapd_regs.v
@@ -20,6 +20,7 @@
   input  wire [31:0]  pair_count,
   input  wire [31:0]  epoch_count,
   input  wire [31:0]  llr_count,
+  input  wire         overrun_event,
   output reg          configured,
   output reg          core_ready,
   output reg  [59:0]  seed_isi_i,
@@ -100,6 +101,7 @@
   reg  [31:0] status_pair;
   reg  [31:0] status_epoch;
   reg  [31:0] status_llr;
+  reg         status_overrun;
   reg         pending;
   reg  [1:0]  phase;
 
@@ -130,7 +132,7 @@
     case (word)
       10'h000: read_value = {31'd0, control_freeze};
       10'h001: read_value = {28'd0, step_shift};
-      10'h002: read_value = {30'd0, config_pending, status_ready & alive_sync};
+      10'h002: read_value = {29'd0, status_overrun & alive_sync, config_pending, status_ready & alive_sync};
       10'h003: read_value = 32'h4D415044;
       10'h004: read_value = status_discard;
       10'h005: read_value = status_pair;
@@ -263,8 +265,19 @@
     .q   (alive_sync)
   );
 
+  // Keep an overrun until the core reset
+  reg overrun;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      overrun <= 1'b0;
+    end else if (overrun_event) begin
+      overrun <= 1'b1;
+    end
+  end
+
   // Status transfer, core side
-  reg [128:0] status_held;
+  reg [129:0] status_held;
   reg         status_request;
   wire        status_ack_sync;
   reg         status_ack;
@@ -287,7 +300,7 @@
 
   always @(posedge clk) begin
     if (!rst && !status_request && !status_ack_sync) begin
-      status_held <= {llr_count, epoch_count, pair_count, discard_count, core_ready};
+      status_held <= {overrun, llr_count, epoch_count, pair_count, discard_count, core_ready};
     end
   end
 
@@ -308,18 +321,20 @@
       status_pair <= 32'd0;
       status_epoch <= 32'd0;
       status_llr <= 32'd0;
+      status_overrun <= 1'b0;
     end else begin
       if (!status_request_sync) begin
         status_ack <= 1'b0;
       end else if (!status_ack) begin
         status_ack <= 1'b1;
-        {status_llr, status_epoch, status_pair, status_discard, status_ready} <= status_held;
+        {status_overrun, status_llr, status_epoch, status_pair, status_discard, status_ready} <= status_held;
       end
 
       // Forget core ready while the core is out, or the first read after its
       // reset shows the ready bit from before the reset.
       if (!alive_sync) begin
         status_ready <= 1'b0;
+        status_overrun <= 1'b0;
       end
     end
   end
