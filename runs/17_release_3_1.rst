Release 3.1
===========

Release 3.1 is release 3.0 with a corner turn whose LLR read-out keeps ahead
of the spine's peak rate with four and five lanes, with ``scan_en`` timed in
shift, and with the block's drop share held in the ECO configurations too.
This record covers the read-out's fault and its repair, the timing of
``scan_en``, the layout trials and the whole and release runs. Runs 69 onward
are numbered as in the run table, and trials ran in scratch checkouts of the
head with their own build folder. Run 68 was the release run of release
3.0's last commit (c48a890) from a clean clone, with run 65's layout and
SIGNOFF PASS.

Run 69, release 3.0 on a new machine
------------------------------------

The build cache did not survive a change of machine, so run 69 built release
3.0 (commit c48a890) from a clean clone and an empty build with ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``. It gave the DEF and GDS of run 65 (MD5
8f0d4c65 and 30fe0979) and SIGNOFF PASS with 28 checks passed, and the views,
the own checks and the pins passed (``signoff: command exit 0, hand-off exit
0, own checks exit 0, abstract exit 0``) in 47.9 minutes. Its figures equal
run 65's, so ``runs/signoff.csv`` was not changed by it.

The LLR read-out at the peak rate
---------------------------------

With ``LANES = 5`` and the spine at 57 valid cycles followed by 7 idle ones,
the corner turn of release 3.0 read LLRs more slowly than pairs arrived, until
a lane wrote an LLR word over a slot that had not been read and ``OVERRUN``
was set, after 16,000 to 19,400 cycles. The testbench had no run of that
length at the peak rate. Its new peak-rate run (``make bench-peak``, case
``peak`` of 420 pairs, 26,409 spine cycles) shows it on release 3.0's RTL:

.. code-block:: text

   peak: cycle 1011 of the stream: input line 906, LLR line 665, STATUS 0x00000001
   peak: cycle 18011 of the stream: input line 16044, LLR line 15688, STATUS 0x00000001
   peak: LLR line 16238 of case peak: expected 87cd8e, received 86ad90 (cycle 19380)
   BENCH FAIL

A read takes four cycles from issue to data (the registered ``llr_rd``, the
lane's request queue, the register file's registered read and the tag
pipeline). With two reads in flight the read-out returned one word of each
dimension every two cycles, the output's own rate, and each pair ended with
about seven cycles without output: all words back, two guard cycles, and the
next pair's first round trip. The lanes also serve LLR reads only in cycles
that their sample reads leave free.

Commit d6d0737 allowed three reads in flight. Commit 114447e then gave each
dimension two four-word buffers, one a pair, so that the next pair's reads
start from its own two lanes while the output drains the current pair, and
dropped the guard cycles. A model of the corner turn alone, with lanes whose
LLRs are always ready, measured the cycles a pair takes at the output (56 is
the output alone):

===========================  ======================  ======================
Corner turn                  Lanes grant at once     Lane port taken in 2
                                                     of every 4 cycles
===========================  ======================  ======================
Release 3.0, two in flight   61.0                    62.4
d6d0737, three in flight     60.0                    62.4
114447e, two buffers         56.0                    56.0
===========================  ======================  ======================

Trial runs 70a drove case ``peak`` through the whole block at more valid
cycles in 64 than the rule allows, from a scratch copy of the bench with the
peak pattern's count set by plusarg and the rule checker waived. The lag is
the input line less the LLR line at each ``STATUS`` read, and a lag that grows
means a read-out that falls behind.

=================  =====  ===========================================  ===============================
Corner turn        Lanes  Valid cycles in 64                           Result
=================  =====  ===========================================  ===============================
Release 3.0        5      57                                           LLR line 16,238 wrong at cycle
                                                                       19,380
Release 3.0        5      58                                           LLR line 3,470 wrong at 4,975
d6d0737            5      57                                           pass, lag 237 to 244
d6d0737            5      58                                           lag 247 to 373, LLR line 22,622
                                                                       wrong at 26,109
d6d0737            4      58                                           pass, lag 247 to 297
d6d0737            4      59                                           LLR line 3,134 wrong at 4,485
114447e            5      57, 58, 59, 60                               pass, lag 237 to 254
114447e            4      57, 58, 59                                   pass, lag 235 to 248
114447e            4      60                                           lag 258 to 303 by cycle 5,011,
                                                                       then a wrong line
=================  =====  ===========================================  ===============================

With three reads in flight the read-out held 57 valid cycles in 64 with five
lanes, but less than one more. With two buffers the latency stays steady up
to 60 valid cycles in 64 with five lanes, and up to 59 with four, where the
lane schedule's own 59.7 binds. ``make bench-peak`` passes on 114447e at five
and four lanes with the first LLR line of each pair 195 to 203 cycles after
its trigger line and the last 250 to 259.

The lane flag proof reads the corner turn's read counters, so its harness
states them again for the two buffers. The proof passed. Its broken copy then
found no counterexample within its ten minutes, where it had found one at
step 37 in one minute: the solver took the corner turn's small register
arrays as arrays. The proof script now maps them to flip-flops first, and the
broken copy fails at step 37 in one minute again.

The read-out was reviewed as a plan only after it was built and laid out
(design review, "Corner turn read-out review"). The review found no fault in
the design, and its five cases corrected what the documents said of the
read latency, the buffer depth, the credit and two figures.

``scan_en`` in shift
--------------------

The shift constraints held ``scan_en`` at 1 by case analysis, so its 4 ns
budget timed nothing, and the flow never timed the port for hold either. The
shift file now leaves it free, with the budget on both clocks and false
paths from one clock through the port to the other. Timed so with OpenROAD on
run 65's layout without parasitics, the port reached 22,939 ``clk_core`` and
763 ``pclk`` pins (SE pins and clock-gate test enables) with over 4.5 ns of
setup to spare, but seven spare flip-flops near the port missed hold:

.. code-block:: text

   scan_en to clk_core hold under 10 ps: 7
     spare_8_4_flop_0/SE -18.2
     spare_8_4_flop_1/SE -18.2
     spare_9_2_flop_0/SE -3.6

The repair stages that release ``scan_en`` (the tree's repair, now, and the
routed layout's repair) give it the shift mode's ``-min`` budget from the
mean arrival of each clock, so hold repair reaches those pins. On run 73's
layout the routed repair had put six BUFx2 at the port, and every pin met
setup and hold in shift at every corner (sign-off's slack check). Sign-off
failed three other checks on the new shift file:

.. code-block:: text

   FAIL  crossings    fail unlisted/shift: 2 crossings with no [[crossing]] entry:
         rst_apb_n (asynchronous) to u_apb_reset_sync.first (pclk), rst_core_n ...
   FAIL  exceptions   fail paths: 2 of 15 exceptions match no path in any mode:
         set_false_path at constraints/mapd_shift.sdc:62, set_false_path at ...:63
   FAIL  constrained  fail crossings/shift: clk_core to pclk: no bound on the paths to
         u_apb_reset_sync.first$_DFF_P_/SE, u_apb_reset_sync.second$_DFF_P_/SE and 761 more;
         pclk to clk_core: no bound on the paths to reset_cornerturn_n$_DFF_P_/SE, ...

The first is the design's: with ``scan_en`` free the reset pins reach their
synchronizers' first stages through the data inputs in shift too, and each
configuration now lists that crossing for shift. The other two concern the
starts of ``scan_en`` from one clock's budget into the other clock's pins,
which the two false paths remove. The constrained check asks for a
``set_max_delay`` bound on them, at most 0.909 ns under the limits, which the
4 ns external delay alone exceeds: without the false paths the worst misses
the bound by 4.9 ns at SS. The exceptions check reads the same false paths
as matching no path, while the constrained check lists the paths that they
remove. Trials 74a to 74c tried other forms on run 73's layout with the
sign-off command's timing checks alone, or with OpenROAD where the row says so:

====  ==================================================  ==============================================
Run   Shift constraints                                   Result
====  ==================================================  ==============================================
74a   Crossing bounds from the registers alone, so that   In OpenROAD at FF with the hand-off
      the starts at ``scan_en`` are timed as paths        parasitics, hold missed by 14.0 ps from the
      between the two clocks                              pclk budget to spare flip-flops of
                                                          ``clk_core``, two clocks without a common edge
                                                          (the sign-off run was stopped)
74b   False paths through the ``scan_en`` net instead     OpenROAD crashed in sign-off's timing session
      of the port                                         (exit -11)
74c   False paths to the SE pins of each clock's          Setup missed at 985 endpoints, the worst a
      registers                                           clock gate's test enable, which the false
                                                          paths left to the 0.909 ns bound
====  ==================================================  ==============================================

None of them fits, so the false paths stay through the port, and the two
checks stand in ``signoff/pending`` as rows of the sign-off command. The own
check ``make scan-enable`` stands in for them: at SS and FF it times every
SE pin and test enable from its own clock's budget for setup and hold, then
lifts the two false paths and requires that they removed exactly the paths
into the other clock's pins. It fails on every count with release 3.0's
shift constraints.

Trials 70 to 72
---------------

====  ========================================  ========  ==========  ==========  ========  ========  ========
Run   Change                                    Memory    Clock-pin   Skew at FF  Setup     Hold      Overflow
                                                hold      slew at SS  (ps)        (ps)      (ps)
                                                buffers   (ps)
====  ========================================  ========  ==========  ==========  ========  ========  ========
70    Three reads in flight (d6d0737)           100       48.8        64.0        +40.0     +9.5      1
71    Two buffers, ``scan_en`` hold in repair   247       83.6        65.6        +20.6     +4.0      2
72    71 with each memory gate put on its pin   100       49.1        58.9        +22.9     +7.0      1
====  ========================================  ========  ==========  ==========  ========  ========  ========

Setup and hold are the flow's after the routed layout's repair, on OpenROAD's
extraction. Trial 71 failed the own clock check: the read gate of lane 3's
register file stood 70 um from its clock pin, where the placer had put it
among its enable logic, and the pin's slew was 83.6 ps at SS and 62.1 ps at
FF against 60. The placement stage now moves every memory clock gate onto
its pin before legalizing (``flow/memory_gates.tcl``), and in trial 72 each
gate stood within 6 um of its memory's edge.

Epoch lead with five lanes
--------------------------

The specification's derivation of the epoch lag ``D`` now covers five lanes,
where a lane fetches the I word of pair ``p`` at the start of block ``2p - 5``.
Trial runs 70b measured the lead from each epoch's table write to the grant
of its fetch, with a scratch copy of the bench that records both cycles, over
the burst run at seeds 1 to 12 on 114447e. The smallest lead was 148 cycles
with four lanes and 85 with five, against the derived margins of about 110
and 50 cycles.

Runs 73 and 75
--------------

Whole run 73 (commit 92d64e0, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone) built the layout of trial 72 (DEF
and GDS MD5 baed1717 and 27b47aca). The sign-off command failed on the three
checks of the new shift file above, the hand-off step stopped on its
constraint resolver, which did not take ``-add_delay``, and every own check
passed. With the crossing entries for shift, the resolver mended and the two
rows in ``signoff/pending``, whole run 75 (commit 8ca0fd2, the same command
in the same build folder, which kept the layout) gave:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed
   OPEN  constrained  18 of 19 items passed
   SIGNOFF OPEN mapd-compact (not signed off): 26 passed; open: constrained, exceptions
   signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0

==================================  ==================  ==================
Figure                              3.0 (run 65)        3.1 (run 75)
==================================  ==================  ==================
Setup at SS, ``func``               +41.9 ps            +23.8 ps
Hold at FF, SS                      +8.5 ps, +33.1 ps   +6.9 ps, +39.7 ps
Port-register skew, ``func`` at SS  17.4 ps             24.9 ps
Power at the workload               87.3 mW             87.4 mW
Static IR drop, VDD and VSS         1.06%, 1.37%        1.06%, 1.36%
Cells, synthesized and placed       74,503, 83,376      75,521, 84,470
Hold buffers, on memory inputs      2,184, 158          2,142, 100
Clock insertion at SS               333.5 ps            320.3 ps
Skew at SS and FF                   98.5 ps, 64.0 ps    96.5 ps, 58.9 ps
Clock-pin slew at SS and FF         47.0 ps, 28.7 ps    49.1 ps, 31.1 ps
Utilization at floorplan            60.1%               60.57%
Timing models against flat timing   within 1.9 ps       within 1.6 ps
Mutants caught, all and control     90%, 90%            90%, 95%
==================================  ==================  ==================

The port-register skew figure of the command is 35.7 ps in run 75, the
spread in shift of the 22,239 ``clk_core`` registers that ``scan_en`` now
reaches, against a shift limit of 500 ps; in ``func`` it is 24.9 ps. Global
routing ended with one track over capacity on one M4 gcell edge beside lane
1's alpha memory, and the detailed router left no violation.

The early sign-off of the placed design reads only its own pending rows, so
the CI run of the landing checks at 8ca0fd2 failed its early step on the same
two checks. Two rows for the early run followed.

ECO configurations
------------------

The functional and metal-only ECO configurations included the limits and
the other goals of the release but not the block's 1.5% drop share, so an
ECO on the layout was held only to 3% per rail. Both now carry the goal,
and the shift crossing entries of the reset pins. Neither ECO ran on the
layout of release 3.1.

