--- a/tb/mapd_tb.sv
+++ b/tb/mapd_tb.sv
@@ -18,6 +18,7 @@
   localparam int LANE_PERIOD_CYCLES = 128;
   localparam real RESET_MINIMUM_NS = 20.0;
   localparam real PCLK_PERIOD_NS = 5.0;
+  localparam int OVERRUN_READ_EDGES = 16;
 
   // Bench limits
   localparam int MAX_INPUT_LINES = 1 << 14;
@@ -27,6 +28,11 @@
   localparam int APB_TIMEOUT_EDGES = 64;
   localparam int STATUS_TIMEOUT_CYCLES = 2000;
 
+  // A spine at 64 valid cycles in 64 must overrun lane 0 by the first sample of its block 16 (input line 1788),
+  // and the flag must then be readable within 2 clk_core cycles, 16 pclk cycles and one poll.
+  localparam int OVERRUN_BOUND_CYCLES = 1920;
+  localparam int OVERRUN_RELOAD_EDGES = APB_READY_BOUND_EDGES + OVERRUN_READ_EDGES;
+
   // Register map
   localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
   localparam logic [11:0] ADDRESS_STEP = 12'h004;
@@ -46,12 +52,14 @@
 
   localparam logic [31:0] STATUS_CORE_READY = 32'h1;
   localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h2;
+  localparam logic [31:0] STATUS_OVERRUN = 32'h4;
 
   // Stimulus patterns
   localparam int PATTERN_LINE_RATE = 0;
   localparam int PATTERN_GREEDY = 1;
   localparam int PATTERN_BURST = 2;
   localparam int PATTERN_PAUSES = 3;
+  localparam int PATTERN_OVER_BURST = 4;
 
   // Decision expectation of one spine cycle
   localparam int EXPECT_NONE = 0;
@@ -217,6 +225,19 @@
   realtime core_release_time;
   realtime access_start_time;
 
+  // Overrun phases
+  string overrun_mode;
+  int over_burst_valid;
+  bit rule_waived;
+  bit overrun_allowed;
+  bit overrun_seen;
+  bit overrun_reload;
+  int overrun_read_cycle;
+  bit llr_deferred;
+  int judged_lines;
+  logic [23:0] out_word [MAX_OUTPUT_LINES];
+  realtime out_time [MAX_OUTPUT_LINES];
+
   // APB monitor state
   int apb_reset_low_edges;
   bit x_check_apb;
@@ -416,8 +437,10 @@
       fail($sformatf("read of %s: pslverr %b", register_name(index), error));
     if ((register_writable(index) || index == 3) && data !== register_shadow[index])
       fail($sformatf("read of %s: 0x%08h, expected 0x%08h", register_name(index), data, register_shadow[index]));
-    if (index == 2 && data[31:2] !== 30'd0)
+    if (index == 2 && data[31:3] !== 29'd0)
       fail($sformatf("read of STATUS: undefined bits set in 0x%08h", data));
+    if (index == 2)
+      judge_overrun(data[2], data[0]);
 
     // Hold the spine rule from a core ready read that began after the core reset
     if (index == 2 && data[0] === 1'b1 && rst_core_n === 1'b1 && core_release_time < access_start_time
@@ -429,6 +452,45 @@
                      data, discards_seen));
   endtask
 
+  // Judge OVERRUN on every STATUS read
+  // Only a read that also shows CORE_READY tells anything about OVERRUN. Such a read of 0 clears every LLR line
+  // that left 16 pclk cycles before it.
+  task automatic judge_overrun(input logic overrun, input logic ready);
+    realtime clean_before;
+    if (overrun !== 1'b0 && overrun !== 1'b1)
+      fail($sformatf("read of STATUS: OVERRUN is %b", overrun));
+    if (overrun === 1'b1 && ready !== 1'b1)
+      fail($sformatf("read of STATUS: OVERRUN is 1 with CORE_READY %b", ready));
+    if (overrun === 1'b1) begin
+      if (!overrun_allowed)
+        fail("STATUS shows OVERRUN while the spine keeps its rule");
+      if (!overrun_seen) begin
+        overrun_seen = 1'b1;
+        overrun_read_cycle = core_cycle;
+      end
+      return;
+    end
+    if (ready !== 1'b1)
+      return;
+    if (overrun_seen && !overrun_reload)
+      fail("OVERRUN read 0 again without a core reset");
+    if (!llr_deferred || overrun_seen)
+      return;
+
+    // Compare the lines that left before any loss that this read could miss
+    clean_before = $realtime - OVERRUN_READ_EDGES * PCLK_PERIOD_NS;
+    while (judged_lines < out_index && out_time[judged_lines] <= clean_before) begin
+      if (judged_lines >= output_expected)
+        fail($sformatf("extra LLR line %0d of case %s before any overrun, llr_data %06h", judged_lines, case_name,
+                       out_word[judged_lines]));
+      if (out_word[judged_lines] !== case_output[judged_lines][23:0])
+        fail($sformatf("LLR line %0d of case %s: expected %06h, received %06h (cycle %0d), OVERRUN still 0",
+                       judged_lines, case_name, case_output[judged_lines][23:0], out_word[judged_lines],
+                       out_cycle[judged_lines]));
+      judged_lines++;
+    end
+  endtask
+
   // APB server: one process drives every access and checks its response
   bit apb_request = 1'b0;
   bit request_write;
@@ -636,6 +698,8 @@
         return ((core_cycle - stream_origin) % 8) != 7;
       PATTERN_GREEDY:
         return 1'b1;
+      PATTERN_OVER_BURST:
+        return ((core_cycle - stream_origin) % SPINE_WINDOW) < over_burst_valid;
       PATTERN_BURST: begin
         if (core_cycle - burst_origin >= burst_segment_cycles)
           new_burst_shape();
@@ -780,7 +844,7 @@
     rule_history[int'(sampled % SPINE_WINDOW)] = sample_valid[slot];
     if (rule_count > rule_peak)
       rule_peak = rule_count;
-    if (rule_count > SPINE_WINDOW_VALID)
+    if (rule_count > SPINE_WINDOW_VALID && !rule_waived)
       fail($sformatf("spine stimulus broke the rule: %0d valid cycles in the %0d up to cycle %0d", rule_count,
                      SPINE_WINDOW, sampled));
 
@@ -852,22 +916,33 @@
         fail($sformatf("cycle %0d: llr_valid while the core is in reset", sampled));
       if (accepted_cycles == 0)
         fail($sformatf("cycle %0d: llr_valid before any accepted spine cycle", sampled));
-      if (out_index >= output_expected)
-        fail($sformatf("cycle %0d: extra llr_valid after %0d lines, llr_data %06h", sampled, out_index,
-                       llr_data));
-      expected_llr = case_output[out_index][23:0];
-      if (llr_data !== expected_llr)
-        fail($sformatf("LLR line %0d of case %s: expected %06h, received %06h (cycle %0d)", out_index, case_name,
-                       expected_llr, llr_data, sampled));
-      for (int k = 0; k < 4; k++)
-        if (llr_data[6 * k + 5] != case_sent[out_index][k])
-          sign_errors++;
-      out_cycle[out_index] = sampled;
-      out_index++;
+      if (llr_deferred) begin
+
+        // Keep the line for the STATUS reads to judge
+        if (out_index < MAX_OUTPUT_LINES) begin
+          out_word[out_index] = llr_data;
+          out_time[out_index] = $realtime - period_ns;
+          out_cycle[out_index] = sampled;
+        end
+        out_index++;
+      end else begin
+        if (out_index >= output_expected)
+          fail($sformatf("cycle %0d: extra llr_valid after %0d lines, llr_data %06h", sampled, out_index,
+                         llr_data));
+        expected_llr = case_output[out_index][23:0];
+        if (llr_data !== expected_llr)
+          fail($sformatf("LLR line %0d of case %s: expected %06h, received %06h (cycle %0d)", out_index, case_name,
+                         expected_llr, llr_data, sampled));
+        for (int k = 0; k < 4; k++)
+          if (llr_data[6 * k + 5] != case_sent[out_index][k])
+            sign_errors++;
+        out_cycle[out_index] = sampled;
+        out_index++;
+      end
     end
 
     // Check the LLR bound of the next pair
-    if (core_reset_low_count == 0 && out_index < output_expected) begin
+    if (core_reset_low_count == 0 && out_index < output_expected && !llr_deferred) begin
       trigger = (out_index / PAIR_LINES) * PAIR_LINES + TRIGGER_OFFSET_LINES;
       if (trigger < next_line && !probe_active && sampled - line_cycle[trigger] > LLR_BOUND_CYCLES)
         fail($sformatf("LLR line %0d of case %s missing %0d cycles after input line %0d", out_index, case_name,
@@ -899,7 +974,7 @@
         want = !probe_pending;
       else
         want = pattern_wants();
-      if (want && drive_window_sum < SPINE_WINDOW_VALID)
+      if (want && (rule_waived || drive_window_sum < SPINE_WINDOW_VALID))
         send_line = next_line;
     end
 
@@ -1920,6 +1995,142 @@
     check_counters_at_end(0, 0, 1);
   endtask
 
+  // Overrun phases
+  task automatic check_overrun_clear(input string when);
+    logic [31:0] status;
+    read_status(status);
+    if (status[2] !== 1'b0)
+      fail($sformatf("STATUS 0x%08h %s, OVERRUN should be 0", status, when));
+    note($sformatf("OVERRUN reads 0 %s", when));
+  endtask
+
+  // Restart the core on a case with the spine over its rule and every LLR line kept for the STATUS reads
+  task automatic start_overrun_stream(input string name, input int pattern);
+    int elapsed;
+    stream_enable = 1'b0;
+    load_case(name);
+    write_case_config();
+    poll_status(STATUS_CONFIG_PENDING, 32'd0, STATUS_TIMEOUT_CYCLES, "configuration transfer", elapsed);
+    pulse_core_reset(RESET_MINIMUM_NS);
+    wait_core_ready("core ready for the overrun phase");
+    llr_deferred = 1'b1;
+    judged_lines = 0;
+    overrun_seen = 1'b0;
+    overrun_allowed = 1'b1;
+    rule_waived = 1'b1;
+    stream_pattern = pattern;
+    stream_limit = case_input_lines;
+    stream_hold = -1;
+    output_expected = case_output_lines;
+    next_line = 0;
+    stream_origin = core_cycle;
+    stream_enable = 1'b1;
+  endtask
+
+  // Core reset of minimum length with STATUS read from the first pclk cycle after it
+  task automatic clear_overrun(input string name);
+    logic [31:0] status;
+    int wait_edges;
+    stream_enable = 1'b0;
+    load_case(name);
+    write_case_config();
+    rule_waived = 1'b0;
+    wait_pclk_off_edge();
+    set_core_reset(1'b0);
+    repeat (4) @(posedge pclk);
+    #0.1;
+    llr_deferred = 1'b0;
+    overrun_allowed = 1'b0;
+    overrun_seen = 1'b0;
+    set_core_reset(1'b1);
+    apb_access(1'b0, ADDRESS_STATUS, 32'd0, status, wait_edges);
+    if (status[2] !== 1'b0 || wait_edges != 0)
+      fail($sformatf("first access after the core reset: STATUS 0x%08h with %0d wait states", status, wait_edges));
+    note("OVERRUN reads 0 in the first pclk cycle after a core reset of 20 ns");
+    wait_core_ready("core ready after the overrun");
+  endtask
+
+  task automatic test_overrun_sustained();
+    logic [31:0] status;
+    int start;
+    int elapsed;
+
+    // Stream workload at 64 valid cycles in 64 and poll STATUS
+    note("overrun phase: case workload at 64 valid cycles in 64");
+    start_overrun_stream("workload", PATTERN_GREEDY);
+    start = core_cycle;
+    while (!overrun_seen) begin
+      read_status(status);
+      if (core_cycle - start > OVERRUN_BOUND_CYCLES)
+        fail($sformatf("OVERRUN still 0 after %0d cycles at 64 valid cycles in 64, input line %0d",
+                       core_cycle - start, next_line));
+    end
+    note($sformatf("OVERRUN read 1 after %0d cycles at input line %0d, bound %0d, %0d LLR lines compared before it",
+                   overrun_read_cycle - start, next_line, OVERRUN_BOUND_CYCLES, judged_lines));
+
+    // Keep the spine running and see every access complete
+    read_every_register("during the overrun");
+    read_status(status);
+
+    // APB reset alone, then OVERRUN again from the core
+    note("APB reset during the overrun");
+    overrun_reload = 1'b1;
+    pulse_apb_reset(RESET_MINIMUM_NS);
+    access_after_apb_reset("after the APB reset in the overrun");
+    poll_status(STATUS_OVERRUN, STATUS_OVERRUN, OVERRUN_RELOAD_EDGES * int'(PCLK_PERIOD_NS / period_ns),
+                "OVERRUN after the APB reset", elapsed);
+    overrun_reload = 1'b0;
+    note($sformatf("OVERRUN read 1 again %0d cycles after the first access", elapsed));
+    read_every_register("after the APB reset in the overrun");
+    while (next_line < stream_limit)
+      read_status(status);
+    note($sformatf("spine ran %0d cycles past the overrun, %0d LLR lines left the block",
+                   core_cycle - overrun_read_cycle, out_index));
+    wait_core(QUIET_CYCLES);
+    read_status(status);
+
+    // Core reset, then case short at line rate
+    clear_overrun("short");
+    run_stream(PATTERN_LINE_RATE, case_input_lines, "short after the overrun");
+    drain("short after the overrun");
+    check_counters_at_end(0, 0, 1);
+    check_signs(0);
+  endtask
+
+  task automatic test_overrun_burst();
+    logic [31:0] status;
+    int start;
+
+    // Stream workload over the rule and poll STATUS
+    note($sformatf("overrun phase: case workload at %0d valid cycles in every %0d", over_burst_valid,
+                   SPINE_WINDOW));
+    start_overrun_stream("workload", PATTERN_OVER_BURST);
+    while (next_line < stream_limit)
+      read_status(status);
+    start = core_cycle;
+    while (out_index < output_expected && core_cycle - start < LLR_BOUND_CYCLES + 200)
+      read_status(status);
+    wait_core(QUIET_CYCLES);
+    read_status(status);
+    note($sformatf("peak spine load %0d of %0d cycles", rule_peak, SPINE_WINDOW));
+
+    // Either every line is the model's or the flag is set
+    if (!overrun_seen) begin
+      if (out_index != output_expected || judged_lines != out_index)
+        fail($sformatf("OVERRUN 0 but %0d of %0d LLR lines left, %0d compared", out_index, output_expected,
+                       judged_lines));
+      note($sformatf("burst left OVERRUN at 0, all %0d LLR lines are the model's", judged_lines));
+      check_counters_at_end(0, 0, 1);
+    end else begin
+      note($sformatf("burst set OVERRUN, read %0d cycles after the stream began, %0d LLR lines compared before it",
+                     overrun_read_cycle - stream_origin, judged_lines));
+    end
+    clear_overrun("short");
+    run_stream(PATTERN_LINE_RATE, case_input_lines, "short after the burst");
+    drain("short after the burst");
+    check_counters_at_end(0, 0, 1);
+  endtask
+
   // Main
   initial begin
     failed = 1'b0;
@@ -1956,6 +2167,13 @@
       burst_shape[i] = 1'b1;
     end
     drive_window_sum = 0;
+    rule_waived = 1'b0;
+    overrun_allowed = 1'b0;
+    overrun_seen = 1'b0;
+    overrun_reload = 1'b0;
+    overrun_read_cycle = -1;
+    llr_deferred = 1'b0;
+    judged_lines = 0;
     rule_count = 0;
     rule_peak = 0;
     engine_reset_low = 1'b1;
@@ -2018,6 +2236,10 @@
       seed = 1;
     if (!$value$plusargs("case_dir=%s", case_directory))
       case_directory = "tests/cases";
+    if (!$value$plusargs("overrun=%s", overrun_mode))
+      overrun_mode = "none";
+    if (!$value$plusargs("overrun_valid=%d", over_burst_valid))
+      over_burst_valid = 60;
     main_random = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
     if (main_random == 0)
       main_random = 1;
@@ -2041,6 +2263,17 @@
       "apb_in_reset": test_apb_in_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_overrun_clear("at the end of the run");
+
+    // Continue into an overrun phase
+    case (overrun_mode)
+      "none": ;
+      "sustained": test_overrun_sustained();
+      "burst": test_overrun_burst();
+      default: fail($sformatf("unknown overrun phase %s", overrun_mode));
+    endcase
+    if (overrun_mode != "none")
+      check_overrun_clear("at the end of the overrun phase");
 
     if (!failed) begin
       $display("FIGURE cycles %0d", core_cycle);
--- a/design.json
+++ b/design.json
@@ -56,14 +56,14 @@
       "+test=workload",
       "+test=burst +seed=1",
       "+test=pauses +seed=2",
-      "+test=endstream",
+      "+test=endstream +overrun=sustained",
       "+test=freeze +seed=3",
       "+test=steps",
-      "+test=neighbors +seed=4",
+      "+test=neighbors +seed=4 +overrun=burst +overrun_valid=58",
       "+test=core_reset +seed=5",
       "+test=apb_reset +seed=6",
       "+test=reset_sweep +seed=7",
-      "+test=highsnr",
+      "+test=highsnr +overrun=burst",
       "+test=apb_in_reset +seed=8"
     ]
   },
