--- a/tb/mapd_tb.sv
+++ b/tb/mapd_tb.sv
@@ -20,6 +20,10 @@
   localparam real PCLK_PERIOD_NS = 5.0;
   localparam int OVERRUN_READ_EDGES = 16;
 
+  // LLR fields on llr_data keep to -31 to +31, so -32 never leaves
+  localparam logic [5:0] LLR_EXCLUDED = 6'b100000;
+  localparam logic [5:0] LLR_LOWEST = 6'b100001;
+
   // Bench limits
   localparam int MAX_INPUT_LINES = 1 << 14;
   localparam int MAX_OUTPUT_LINES = 1 << 14;
@@ -218,6 +222,7 @@
   int rule_peak;
   bit x_check_core;
   bit core_outputs_judged;
+  int llr_lowest_fields;
 
   // Core ready as read through STATUS
   int status_ready_cycle;
@@ -789,6 +794,7 @@
     bit send_junk;
     bit want;
     int line_back;
+    int excluded_field;
     logic [23:0] expected_llr;
 
     core_cycle = core_cycle + 1;
@@ -916,6 +922,18 @@
         fail($sformatf("cycle %0d: llr_valid while the core is in reset", sampled));
       if (accepted_cycles == 0)
         fail($sformatf("cycle %0d: llr_valid before any accepted spine cycle", sampled));
+
+      // Check the range of every field, in overrun phases too
+      excluded_field = -1;
+      for (int k = 0; k < 4; k++) begin
+        if (llr_data[6 * k +: 6] === LLR_EXCLUDED)
+          excluded_field = k;
+        if (llr_data[6 * k +: 6] === LLR_LOWEST)
+          llr_lowest_fields++;
+      end
+      if (excluded_field >= 0)
+        fail($sformatf("cycle %0d: LLR line %0d of case %s holds -32 in field %0d, llr_data %06h", sampled,
+                       out_index, case_name, excluded_field, llr_data));
       if (llr_deferred) begin
 
         // Keep the line for the STATUS reads to judge
@@ -2050,6 +2068,31 @@
     wait_core_ready("core ready after the overrun");
   endtask
 
+  // APB reset once the spine has stopped, so that no new loss can set a cleared core flag again. The first access
+  // reads STATUS, which is still the reset value when the status transfer has not arrived yet.
+  task automatic apb_reset_on_idle_spine();
+    logic [31:0] status;
+    int elapsed;
+    int start;
+    note($sformatf("APB reset with the spine idle, OVERRUN read as %0d before it", overrun_seen));
+    pulse_apb_reset(RESET_MINIMUM_NS);
+    read_after_apb_reset(ADDRESS_STATUS, "after the APB reset on the idle spine", status);
+    note($sformatf("STATUS 0x%08h in the first access after the APB reset", status));
+    poll_status(STATUS_CORE_READY, STATUS_CORE_READY, OVERRUN_RELOAD_EDGES * int'(PCLK_PERIOD_NS / period_ns),
+                "CORE_READY after the APB reset on the idle spine", elapsed);
+
+    // Read on over two status transfers, because the first one can carry a word that the core held from before
+    // the APB reset
+    start = core_cycle;
+    while (core_cycle - start < 2 * OVERRUN_READ_EDGES * int'(PCLK_PERIOD_NS / period_ns)) begin
+      read_status(status);
+      if (overrun_seen && status[2] !== 1'b1)
+        fail($sformatf("STATUS 0x%08h after the APB reset on the idle spine, the core lost OVERRUN", status));
+    end
+    note($sformatf("CORE_READY read again %0d cycles after the first access, then OVERRUN %0d for %0d cycles",
+                   elapsed, status[2], core_cycle - start));
+  endtask
+
   task automatic test_overrun_sustained();
     logic [31:0] status;
     int start;
@@ -2088,6 +2131,7 @@
                    core_cycle - overrun_read_cycle, out_index));
     wait_core(QUIET_CYCLES);
     read_status(status);
+    apb_reset_on_idle_spine();
 
     // Core reset, then case short at line rate
     clear_overrun("short");
@@ -2125,6 +2169,7 @@
       note($sformatf("burst set OVERRUN, read %0d cycles after the stream began, %0d LLR lines compared before it",
                      overrun_read_cycle - stream_origin, judged_lines));
     end
+    apb_reset_on_idle_spine();
     clear_overrun("short");
     run_stream(PATTERN_LINE_RATE, case_input_lines, "short after the burst");
     drain("short after the burst");
@@ -2201,6 +2246,7 @@
     first_accept_offset = -1;
     x_check_core = 1'b0;
     core_outputs_judged = 1'b0;
+    llr_lowest_fields = 0;
     status_ready_cycle = -1;
     discards_seen = 0;
     core_release_time = 0.0;
@@ -2275,6 +2321,7 @@
     if (overrun_mode != "none")
       check_overrun_clear("at the end of the overrun phase");
 
+    note($sformatf("%0d LLR fields left at -31 and none at -32", llr_lowest_fields));
     if (!failed) begin
       $display("FIGURE cycles %0d", core_cycle);
       $display("BENCH PASS");
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -108,6 +108,9 @@
 
 Every run also checks the following.
 
+* No field of ``llr_data`` is -32 (``6'b100000``) in any ``llr_valid`` cycle,
+  in the overrun phases too, because an LLR leaves in -31 to +31. The run
+  prints how many fields left at -31 before its verdict.
 * ``left_dec_out`` and ``right_dec_out`` carry the sign bits of each accepted
   spine cycle exactly 3 cycles later, with their valids high only then, and
   nothing while the core is in reset.
@@ -166,14 +169,17 @@
                                                                read 1 within the bound below. The spine then runs
                                                                on to the end of the case while every register is
                                                                read, and an APB reset of 20 ns is applied, after
-                                                               which ``OVERRUN`` must read 1 again. A core reset of
-                                                               20 ns follows, with a ``STATUS`` read in the first
-                                                               ``pclk`` cycle after it that must show ``OVERRUN`` =
-                                                               0. Case ``short`` then runs at line rate and every
-                                                               LLR line and counter is checked.
+                                                               which ``OVERRUN`` must read 1 again. After 600 idle
+                                                               cycles a second APB reset is applied (see "APB reset
+                                                               on the idle spine"). A core reset of 20 ns follows,
+                                                               with a ``STATUS`` read in the first ``pclk`` cycle
+                                                               after it that must show ``OVERRUN`` = 0. Case
+                                                               ``short`` then runs at line rate and every LLR line
+                                                               and counter is checked.
 ``+test=highsnr +overrun=burst``                               Case ``workload`` with 60 valid cycles at the start
-                                                               of every 64, with ``STATUS`` polled, then the same
-                                                               core reset and case ``short`` as above
+                                                               of every 64, with ``STATUS`` polled, then the APB
+                                                               reset on the idle spine, and the same core reset and
+                                                               case ``short`` as above
 ``+test=neighbors +seed=4 +overrun=burst +overrun_valid=58``   The same with 58 valid cycles in every 64
 =============================================================  ====================================================
 
@@ -182,7 +188,8 @@
 ``OVERRUN``, so the two rules that follow take only reads that return
 ``CORE_READY`` = 1. Once a read has returned ``OVERRUN`` = 1, every later read
 must return 1 until the next core reset, except while the bench polls for the
-flag after an APB reset, which has its own bound below.
+flag after the APB reset in the traffic of the sustained phase, which has its
+own bound below.
 
 The C model does not model an overrun, so in an overrun phase the LLR lines
 are stored as they leave and are judged by the ``STATUS`` reads. A line is
@@ -202,6 +209,9 @@
 64, from the first valid cycle                cycles
 ``OVERRUN`` read as 1 again after an APB      20 ``pclk`` cycles    4 cycles to the first access and 16 for the
 reset, from the first access                                        status transfer
+``CORE_READY`` read as 1 after an APB reset   20 ``pclk`` cycles    The same
+on the idle spine, from the first access
+Reads of ``OVERRUN`` after that               32 ``pclk`` cycles    Two status transfers
 First ``STATUS`` read after a core reset of   first ``pclk`` cycle  Interface specification, "Spine overrun"
 20 ns
 ============================================  ====================  ==============================================
@@ -225,6 +235,29 @@
 by the APB side while the core was out, read without the alive mask, and not
 captured again after an APB reset.
 
+APB reset on the idle spine
+^^^^^^^^^^^^^^^^^^^^^^^^^^^
+
+Every overrun phase ends with an APB reset of 20 ns once its stream has ended
+and the spine has been idle for 600 cycles, so that no further loss can set
+the core's flag again. The first access after the reset reads ``STATUS``. In
+the RTL this access completes before the next status transfer arrives, so a
+copy of ``OVERRUN`` that the APB reset left standing would show as
+``OVERRUN`` = 1 with ``CORE_READY`` = 0, which always fails. The bench then
+polls ``STATUS`` until ``CORE_READY`` = 1 and reads it on for two status
+transfers. If the phase read ``OVERRUN`` = 1 before the reset, each of these
+reads must show it, because an APB reset alone leaves the flag set in the
+core. One read is not enough. The first transfer after the reset can carry a
+word that the core held from before it, so a core flag that the APB reset
+cleared shows only from the second transfer on.
+
+For release 1.4 both checks were seen to fail on a broken copy of
+``mapd_regs.v``: a core flag that is also cleared by the APB reset, taken into
+``clk_core`` through a synchronizer, and an APB side copy of the flag that the
+APB reset does not clear. Each fails ``+test=endstream +overrun=sustained``
+and ``+test=highsnr +overrun=burst`` at every seed from 1 to 12, and passed
+every run of the release 1.3 bench.
+
 Known limits
 ------------
 
@@ -241,18 +274,22 @@
   the time it is set but not a fetch address. The guard between two block
   pairs' LLR reads moves LLRs by two cycles, within the specified latency and
   rate.
-* Two broken overrun flags pass every run. A core flag that the APB reset
-  also clears is set again by the spine within the reload bound, because the
-  APB reset falls while the spine is still over its rule. An APB side that the
-  APB reset does not clear shows nothing, because the first read after the
-  reset comes after the next status transfer.
+* The two broken overrun flags that passed the release 1.3 bench are caught
+  by the APB reset on the idle spine in ``+test=endstream +overrun=sustained``
+  and ``+test=highsnr +overrun=burst``. A core flag that the APB reset also
+  clears is caught only there, because an APB reset while the spine is still
+  over its rule lets the next loss set the flag again within the reload
+  bound. An APB side that the APB reset does not clear is caught only by the
+  first access after the reset. The interface specification gives no lower
+  bound for the arrival of the next status transfer, so this rests on the
+  RTL's timing, in which that access always completes first.
 * A lane's overrun flag held at 0 survives every run (lane 0's flag, in the
-  mutant draw of the release 1.2 sign-off). No stimulus at the ports separates
-  it from the design. Lanes 0 and 1 take the I and Q blocks of the same block
-  pair, which the corner turn deals in the same cycles, and they run the same
-  schedule, so every condition that sets lane 0's flag sets lane 1's within a
-  cycle or two, long before a corrupted LLR could leave. The same holds for
-  lanes 2 and 3. This rests on reasoning about the schedule, and no proof was
-  run.
+  mutant draw of the sign-off command). It is equivalent to the design, so no
+  stimulus at the ports can separate them. ``make prove-lane-flags``
+  (``formal/lane_flags``) proves by k-induction that lanes 0 and 1, and lanes
+  2 and 3, set their flags in the same cycles from the core reset on, so the
+  lane term of ``overrun_event`` is the same with lane 0's flag held at 0.
+  ``make prove-lane-flags-broken`` sees the proof fail on a copy whose lane
+  flags can differ.
 * The bench does not check ``scan_out``, which carries chain data in the
   netlists. The scan shift simulation covers the chains.
