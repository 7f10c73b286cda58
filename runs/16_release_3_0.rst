Release 3.0
===========

Release 3.0 is release 2.0 in a die of 280.26 x 140.13 um, 27% smaller, with
the same RTL, clocks, port budgets and pins (specification, "Compact
derivative"). This record covers the measurement of release 2.0 that the plan
rests on, the first layouts in the new outline, the ECO trials on it and the
release runs. Runs 41 onward are numbered as in the run table. Trials ran in
scratch checkouts of the head with a copy of the build and are named by their
run number.

Release 2.0 as measured
-----------------------

``scripts/measure_layout.tcl`` (one corner a session) and
``scripts/measure_layout.py`` measured release 2.0's final layout: cell area by
unit and region, routed wire by layer, track use from the route guides by area
and layer, the main buses at SS, stage and wire delays, and hold at the 1,888
memory inputs on the placement estimate against the extraction. The figures
stand in the specification. No layout ran for it. The one that set a flow
value was the last:

====================  ========  ========  ========  ========  ========
Memory inputs, FF     Mean      Median    10th      90th      Worst
(extraction less      (ps)      (ps)      pct.      pct.      (ps)
estimate)                                 (ps)      (ps)
====================  ========  ========  ========  ========  ========
Data arrival          -29.4     -29.1     -35.1     -24.1     -48.3
Clock arrival         -28.4     -27.7     -32.4     -23.7     -32.4
Hold slack            -3.2      -3.2      -8.5      +2.8      -18.0
====================  ========  ========  ========  ========  ========

The estimate reads memory-input hold better than the extraction, so the
tree step's memory margin became 6 + 8.5 = 15 ps (``MAPD_MEMORY_HOLD_MARGIN``).

Review
------

The plan was reviewed before run 41 ("Compact derivative review" of the
design review, C1 to C7). Its fixes went into the plan and the flow before run
41: the block's 1.5% drop share as a sign-off goal with 3.2 um M9 straps, the
front-end strip at its own 50% density, ``PLACE_DENSITY`` 0.75, the routing
of the centre and the table to watch, and the macro arithmetic.

Run 41, the first layout in the new outline
-------------------------------------------

Run 41 (commit 83374fe) built the plan's floorplan and ran the whole sign-off.
The macros came where the plan's corrected table puts them, the lanes 92.2 um
wide, the front-end strip 147.7 um. Placement reached 61.1% (cells and macros
over the core), the tree step 62.2%, with 780 spare cells in 60 groups.
Global routing left one gcell at its capacity on M4 (18 of 18 tracks at
(164.2, 81.5) um, east of the table's foot), and the detailed router left no
violation. The flow read +36.9 ps of setup after routing and +44.0 ps after
its ECO.

.. image:: 16_run41_layout.png
   :width: 600
   :alt: Run 41: lanes at the west and east, the table at the north centre over the LMS estimator, the front-end strip along the south edge

The congestion map (``make congestion-map``) counts each net's guide as one
track in every gcell that it crosses and sets that against the gcell's usable
tracks. It shows a band of M4 over 100% across the centre between the table's
foot (y = 90.7 um) and the channel between the lane bands, and white columns at
the memories' pin edges. The table blocks M1 to M4, so the horizontal traffic
of the north centre (half of the 1,024 table bits go west to lanes 0 and 1)
passes under it. On this measure 0.70% of the core's gcells are over on some
layer (0.23% in release 2.0, whose map is beside this record), 0.52% on M4.
The router's own count was the one gcell above, and it routed them all.

.. image:: 16_run41_congestion.png
   :width: 600
   :alt: Run 41 congestion map: an M4 band across the centre under the table, columns at the memories' pin edges

Sign-off failed on function. The memory lead step had hung the write gates of
lanes 0 and 1's register files on the nearest pclk leaves, which in the compact
floorplan run past them:

.. code-block:: text

   FAIL  equiv  fail registers: 2 of 22697 registers' next states differ from the synthesised
                netlist: u_lane[0].lane.u_smpllr.u_write_gate.u_cell, u_lane[1].lane.u_smpllr.u_write_gate.u_cell
   ICGx8DC_ASAP7_75t_R \u_lane[0].lane.u_smpllr.u_write_gate.u_cell  (.CLK(clknet_leaf_10_pclk), ...

Equivalence, crossings and the gate-level bench failed with it, and power and
IR drop could not run, since the workload failed on that netlist. Everything
else passed: setup +44.1 ps, hold +6.5 ps, DRC (with the 3.2 um M9 straps),
LVS, routing, the port budgets, and the pin comparison in the new outline.
The candidate nets of the lead step are now those of ``clk_core`` alone
(commit a24c2f6).

Runs 42 to 47, the tree and the memory inputs
---------------------------------------------

Run 42 (trial, the fix alone, 4 threads) passed the flow with +34.6 ps of
setup and +7.3 ps of hold at FF, and global routing without overflow. Two own
checks missed:

.. code-block:: text

   FF  clk_core skew over every register and macro clock pin   75.2 ps  70 ps  FAIL
       early sink 120.7 ps  u_lane[1].lane.u_alpha.u_macro/clk
       late sink  195.9 ps  u_lane[0].lane.alpha_hold[71]$_DFFE_PP_/CLK (44.1, 121.2)
   register into memory: 354 buffers, limit 312

The tree step added 781 hold buffers for memory inputs at its 15 ps margin, and
the ECO took 530 of them back. Of the 354 left, 237 serve inputs that fail hold
without them. They sit at lane 2's register file (its lead was taken back at
the memory floor, 10 ps ahead of the earliest register at FF), at lane 0's
alpha memory (no clock net within 40 um came early enough) and at the alpha
memories of lanes 2 and 3. The late sinks are one gated branch of lane 0's
alpha hold registers, whose gate and the buffer behind it hang on a leaf at the
north-west corner. The skew at FF is that branch against the most led memory.

=====  =====================================  ========  ==========  ========  ========
Run    Change from run 42                     Memory    Skew at FF  Setup     Hold at
                                              buffers   (ps)        SS (ps)   FF (ps)
=====  =====================================  ========  ==========  ========  ========
42     the pclk fix alone                     354       75.2        +34.6     +7.3
43     tree skew bound 80 ps, lead reach      325       81.2        +45.6     +0.6
       60 um
44     lead reach 120 um, memories no         1,741 at  not run     not run   not run
       earlier than the earliest register     the tree
45     lead reach 120 um                      337       82.7        +19.1     +0.8
46     late register gates hung earlier       ECO       not run     +35.9     -2.1
                                              stopped
=====  =====================================  ========  ==========  ========  ========

Setup and hold are the flow's, on OpenROAD's extraction, after the ECO. The
wider reach found earlier nets for lane 0's alpha memory (hold at FF from
-11.9 to +37.0 ps at the tree step) but not for lane 3's, whose lead stopped at
its inputs' setup floor. The tighter skew bound made the late branch later
(202.4 ps) rather than earlier. Holding the memories to the earliest register
(trial 44) left the tree step 1,741 buffers to add, so it was stopped. Hanging
the 28 late register gates on earlier nets (trial 46) brought their registers
to the mean, and with them the registers that write the memories, so the tree
step added 1,279 buffers and the ECO's take-back left hold at -2.1 ps and
stopped. The two targets pull against each other here: a memory led further
ahead of its registers needs fewer buffers and widens the skew at FF.

Runs 48 to 56, the memory lead on the extracted wires
-----------------------------------------------------

Whole run 48 (commit d00310d, the layout of trial 42, 8 threads,
``--record``) gave SIGNOFF PASS under ``signoff/mapd_compact.toml``, 28
passed, with the goals met (86.19 mW, the drop share of 1.5%), setup
+39.1 ps and hold +6.9 ps, and its hand-off views and pins passed. Its final
DEF has the MD5 of trial 42's (5094653f), which ran at 4 threads, so the
flow at 909 ps gives the same layout at 4 and at 8 threads. The two own
checks of run 42 missed as before (354 memory buffers, 75.2 ps of skew at FF).

The tree step leads the memories on placement estimates, and runs 42 to 46
showed how far that moves between runs: per memory, the buffers left on its
inputs ranged from 15 to 81 (lane 0's alpha memory) and from 37 to 146 (lane
3's). The routed ECO therefore sets each memory's lead once more on the
extraction, before its repair rounds (``flow/eco.tcl``, "Lead the memories
again"), and it moves a memory later where its clock pin leads the latest
register at FF by more than 56 ps, which is what kept the skew over budget.

=====  ==========================================  ========  ==========  ========  ========
Run    Lead step on the extraction                 Memory    Skew at FF  Setup     Hold at
                                                   buffers   (ps)        SS (ps)   FF (ps)
=====  ==========================================  ========  ==========  ========  ========
49     hold without the buffers right in front     359       59.2        +34.8     +6.9
       of each input, 2nd percentile to 8 ps,
       skew bound 56 ps
50     as 49 with lead reach 60 um and skew        707       62.9 (a     +45.1     +1.8
       bound 62 ps                                           memory)
51     hold without every buffer on the            479       82.2        +22.8     +4.9
       shortest path, skew bound 62 ps
52     as 51, skew bound 56 ps, never below it     583       60.7        +28.1     +6.3
53     as 52, take-back setup window 20 ps         583       60.7        +28.1     +6.3
=====  ==========================================  ========  ==========  ========  ========

Trial 49 brought the skew at FF inside its budget: lane 1's alpha memory,
which the tree step had led to 111.4 ps against the latest register's
180.9 ps, moved to 130.7 ps, and lane 2's register file, which had been held
at the memory floor, to 125.1 ps. Its memory-input buffers stayed at 359. The
runs that moved more memories earlier (51 and 52) gave the ECO's first hold
repair, which works on the global router's estimate, more inputs under its
6 ps, and its take-back kept 472 of them. A narrower setup window for the
take-back changed nothing (trial 53), so the buffers it keeps are kept by their
hold at SS or FF, not by the setup of the loads beside them. Trial 49's step
was taken into the flow (commit 990f063), and trial 54 rebuilt trial 49's ECO
from the committed script with the same final DEF (MD5 87abc79c). Trial 47
(a lead reach of 60 um alone) gave trial 43's tree step and was stopped, and
trial 56 (trial 49's step with a reach of 60 um) stopped in the take-back,
first on a net that taking out a chain of two buffers had destroyed (fixed in
commit 3747dd3) and then on hold at FF of -2.7 ps that the take-back had
estimated at 6 ps or more. The buffers that its inputs need
are at lane 0's alpha memory (80), lane 2's register file (54) and alpha
memory (49), lane 0's register file (40), lane 1's alpha memory (37, after its
move) and lane 3's alpha memory (37).

ECO trials on the compact layout
--------------------------------

Both ECO modes ran once on trial 42's layout (the same as run 48's), in
scratch copies of the build, with the two throw-away changes kept in ``eco/``.
Nothing from them is released, and neither was signed off.

================================  ================================  ================================
Figure                            Functional ECO, one-bit field     Metal-only ECO, inverted status
                                  (``trial_field_rtl.patch``)       bit (``trial_invert_rtl.patch``)
================================  ================================  ================================
Command and wall time             ``make change``, 2 min 44 s       ``make metal``, 1 min 41 s
                                  with the copy's synthesis
Cells                             89 added (87 of logic, the        none added, removed, moved or
                                  register, one slew buffer), 17    resized
                                  removed, none moved or resized
Spare cells taken                 none (the mode adds cells)        3 ``INVx2``, 2 ``NAND2x1``, at
                                                                    most 3 gates in series
Nets                              174 routed for the patch, 140     10 (5 new, 3 cut, 2 tie nets),
                                  in its repair                     128 um of wire
Routing                           router clean in both passes,      router clean, DRC reports empty
                                  DRC reports empty
Changed pins at SS (setup, hold)  ``apb_prdata[1]``: +1,340.1,      ``apb_prdata[0]``: +1,455.6,
                                  +152.9 ps (base +1,448.3,         +155.6 ps (base +1,529.7,
                                  +152.5); new register's D:        +163.6)
                                  +1,543.9, +94.0 ps
Changed pins at FF (setup, hold)  ``apb_prdata[1]``: +1,933.2,      ``apb_prdata[0]``: +1,982.4,
                                  +66.8 ps; new register's D:       +70.8 ps (base +2,020.1,
                                  +2,027.7, +38.1 ps                +71.8)
Whole layout after the ECO        setup +34.6 ps, hold +7.3 ps at   unchanged outside the 10 nets
                                  FF (OpenROAD's extraction)
================================  ================================  ================================

The functional ECO timed OpenROAD's extraction (its start SPEF equals the
hand-off SPEF of the base). It was its first run on a layout with spare cells,
and it left them as they were. Three weaknesses came out. Its repair took a
platform delay cell (``HB1xp67``) for the slew buffer, because the script did
not set the flow's cell list, which it now does (commit 848e1fb). A build
folder other than ``build`` restarts the whole layout, since the floorplan's
stamp hashes the netlist's path with its content, so the trials rewrote that
stamp in their copies. The new register sits on a leaf of port registers, and
the port-register skew after the change was not checked, since
``make change-signoff`` was not run (that leaf's arrival moved by 0.8 ps at
SS). The metal-only ECO took eight groups out of reach because their tie nets
lie on kept layers, as in release 1.4.

Run 55, the recorded layout
---------------------------

Whole run 55 (commit 990f063, empty flow stages from the floorplan on, 8
threads, ``--record``, 32.4 minutes) built trial 49's layout again (DEF and
GDS MD5 87abc79c and f25ab405):

.. code-block:: text

   eco: latest clk_core register at FF 180.9 ps, memory clock pins no earlier than 124.9 ps
   eco: 579 hold buffers in front of memory inputs can go, 354 stay
   eco: after setup_slow 34.8, hold_slow 38.9, setup_fast 213.6, hold_fast 6.9, slew 0, capacitance 0, fanout 0
   SIGNOFF PASS mapd-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets  PASS    clock-tree  PASS    scan-shift  PASS    reset-xcheck  PASS    hold-check  FAIL
   hold-classes: register into memory: 359 buffers, limit 312
   lef-compare: PASS (outline as given; every pin's name, direction, use and layers, each edge's order and the pitch inside each group are equal)
   signoff: command exit 0, hand-off exit 0, own checks exit 2, abstract exit 0

Its figures stood in ``runs/signoff.csv`` under ``mapd-compact`` and its
layout picture in the README until run 65. Its congestion map below shows
the same band under the table as run 41 (0.66% of gcells over on some
layer).

.. image:: 16_run55_congestion.png
   :width: 600
   :alt: Run 55 congestion map: the M4 band under the table and the memories' pin edges, as in run 41

Run 57, the release run
-----------------------

Run 57 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from an empty
build in a clean clone of commit 0050e08, beside the lock, with an empty
HOME, in 33.8 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mapd-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold-classes: [ 71.2 s] register into memory: 359 buffers, limit 312
   own-checks: FAIL (hold-check)
   signoff: command exit 0, hand-off exit 0, own checks exit 2, abstract exit 0

Its final DEF and GDS equal run 55's (MD5 87abc79c and f25ab405), and so do
its figures. The one own miss is the row of ``signoff/pending``.

Runs 58 to 66, the second floorplan
-----------------------------------

The hold buffers left on memory inputs in run 55 were read against the
arrivals of its final layout at FF. Only 21 register clock pins arrive after
170 ps, all in one gated branch of lane 0's alpha hold registers at the
north-west corner (up to 180.4 ps, while 99% of the registers arrive by
161.6 ps), and those registers write lane 0's alpha memory. The ECO's lead
step found no free net within 40 um of that memory's gate early enough
(``stays at 142.1 ps, no free net brings it to 135.3 ps``), and held every
other memory within 56 ps of the latest register, so lane 2's register file
and alpha memory and the table stood at 124.9 to 125.1 ps with inputs still
failing. The plan's floorplan puts the alpha memories, with most of the
memory inputs, at the die's corners, the far ends of the tree, and that set
the figure. The second floorplan swaps the alpha memories and register files
(``MAPD_ALPHA_END = inner``), so that the alpha memories stand beside the
tree's upper nets, and the register files take their samples over the wire
from the corner turn.

=====  ==========================================  ========  ==========  ========  ========
Run    Change                                      Memory    Skew at FF  Setup     Hold at
                                                   buffers   (ps)        SS (ps)   FF (ps)
=====  ==========================================  ========  ==========  ========  ========
58     second floorplan                            336       59.5        +22.4     +6.9
59     as 58, lead judged on every hold buffer     399       not kept    +22.5     +6.0
       of the path, pins read in the wrong order
60     as 58, lead judged on every hold buffer     178       62.4        +21.6     +9.2
       of the path
61     as 60 in the plan's floorplan               492       68.1        +34.3     +4.8
62     whole run of 60 (commit 02cdfd4)            178       62.4        +22.4     +9.3
63     as 62, east register files 14 um in         158       not kept    +37.3     +0.2
64     as 63, ECO pads extracted hold misses       158       64.0        +37.2     +8.6
65     whole run of 64 (commit a0b0a5b)            158       64.0        +41.9     +8.5
66     as 65, keep-outs beside the alpha memories  222       71.3        +34.2     +9.2
=====  ==========================================  ========  ==========  ========  ========

Setup and hold are sign-off's for the whole runs and the flow's after the
routed layout's repair for the trials. The clock-tree logs of trials 59 and
63 were overwritten by the next trial in the same scratch build. Trial 58 left 148 buffers at lane 2's
alpha memory, although the ECO's lead step had read those inputs as clear:

.. code-block:: text

   eco: u_lane\[2\].lane.u_alpha.u_macro/clk stays at 145.3 ps, hold at FF without its buffers 15.7 ps at the 2nd percentile
      40.33  191.16 ^ u_lane[2].lane.alpha_even[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      14.80  205.97 ^ hold7880/Y (BUFx2_ASAP7_75t_R)
      19.57  225.53 v u_lane[2].lane.u_alpha._0733_/Y (INVx1_ASAP7_75t_R)
       3.43  228.97 v u_lane[2].lane.u_alpha.u_macro/wd_in[31] (fakeram7_64x256)

The step took off only a chain of hold buffers right at the pin, but repair
puts them at the register's output, ahead of the inverter in front of the
memory. Trial 59 counted every hold buffer on each input's worst hold path,
but read the path's pins from the start, while they are listed from the end,
and so counted none. Trial 60 read them the right way round: the alpha
memories of lanes 1 and 2 moved 11 and 18 ps earlier, and 178 buffers stayed
(commit 40682e5). The same count in the plan's floorplan (trial 61) gave 492,
since there the memories already stood at the skew floor, which is why run 52
with a similar count had given more buffers too. The floorplan, not the count
alone, decided the figure.

Whole run 62 (commit 02cdfd4, 8 threads, ``--record``) built trial 60's
layout again (DEF MD5 bbeffa28) and passed every own check, the views and the
pins, but the sign-off command failed on one goal:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
   ir_drop_pct 1.6547 (at most 1.5)
   drop/VDD 1.6547 % (at most 3), 11.6 mV at u_lane[3].lane.u_smpllr.u_macro (273.748, 108.96)
   drop/VSS 1.366 % (at most 3), 9.56 mV at u_lane[0].lane.u_smpllr.u_macro (6.34, 108.96)

The register files draw nine times the block's average power density. The
east one stood flush with the core edge, 28 um east of the last VDD bump
column, whose M9 straps lie at 245 and 255 um, and it took its VDD over the
M8 straps from there. Its figures were not recorded (``runs/signoff.csv``
was restored). Trial 63 put the east register files 14 um of rows in from
the core edge, over the straps at 255 um, and ``signoff run --only ir`` gave
1.06% on VDD and 1.37% on VSS. The new layout's routed ECO ended its three
rounds with hold at 0.5 ps at FF, at a decision input (``right_dec_in_valid``
to its register), which the global-route estimate read as met, and the
take-back left 0.2 ps. Trial 64 pads such endpoints on the extraction before
each round (22 endpoints, 23 ``BUFx2``, commit 18a2821), and hold came to
+8.6 ps.

Run 65's global routing ended with one track over capacity on one M2 gcell
edge, under lane 0's alpha memory (the tightest area at 117% in
(59.3, 22.8) to (61.6, 25.1) um), and detailed routing left no violation.
Trial 66 kept the global placer out of the rows between each alpha memory
and its band's edges, and the overflow moved to four M4 gcell edges in the
centre, with 222 memory buffers and 71.3 ps of skew at FF, so it was not
taken.

Run 65, the recorded layout
---------------------------

Whole run 65 (commit a0b0a5b, empty flow stages from the floorplan on, 8
threads, ``--record``, 30.5 minutes) built trial 64's layout again (DEF and
GDS MD5 8f0d4c65 and 30fe0979, as trial 64 at 4 threads):

.. code-block:: text

   cts: 852 hold buffers added for 1888 memory inputs at a margin of 15 ps, 2308 hold buffers in all
   eco: 22 endpoints under the hold margin on the extraction, 23 buffers at their pins, 0 left to repair
   eco: 1152 hold buffers in front of memory inputs can go, 157 stay
   eco: after setup_slow 37.2, hold_slow 33.0, setup_fast 212.6, hold_fast 8.6, slew 0, capacitance 0, fanout 0
   SIGNOFF PASS mapd-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_drop_pct 1.3749 (at most 1.5)
   power_mw 87.26 (at most 88)
   hold-classes: [ 70.3 s] register into memory: 158 buffers, limit 312
   own-checks: PASS
   lef-compare: PASS (outline as given; every pin's name, direction, use and layers, each edge's order and the pitch inside each group are equal)
   signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0

Its figures are those that ``runs/signoff.csv`` holds under
``mapd-compact``, and its layout picture is the README's. The congestion map
shows the fullest M4 along the channel between the north and south lane
bands, which the samples, the LLRs and the table words to the lanes cross,
and at the bottom corners of the south alpha memories' pin edges (1.11% of
M4's gcells and 1.32% of all over their usable tracks, against 0.66% in run
55). The router counts no overflow there but the one M2 track above.

.. image:: 16_run65_congestion.png
   :width: 600
   :alt: Run 65 congestion map: the M4 band along the channel between the lane bands and the corners of the south alpha memories

Setup at SS by class in run 65 (``scripts/path_classes.py``; run 55's timing
tables were not kept):

==============================  ==========  ==============================  ==========
Class                           Slack (ps)  Class                           Slack (ps)
==============================  ==========  ==============================  ==========
Forward ACS recursion           +41.9       SRAM inputs                     +92.3
Backward ACS recursion          +85.5       Canceller and slicer            +117.4
Forward branch metric           +82.8       Corner turn to ``llr_data``     +160.1
Backward branch metric          +56.8       Table word to the lanes         +332.1
Forward metric to ACS           +84.9       ``spine_*`` inputs              +97.7
Backward metric to ACS          +109.2      ``*_dec_in*`` inputs            +93.4
==============================  ==========  ==============================  ==========

ECO trials on the recorded layout
---------------------------------

Both ECO modes ran once more on run 65's layout, with the same throw-away
changes, in a scratch checkout of commit 5b8e23e with a copy of run 65's
build (so the stamps matched and the base layout was not rebuilt). Nothing
from them is released, and neither was signed off.

================================  ================================  ================================
Figure                            Functional ECO, one-bit field     Metal-only ECO, inverted status
                                  (``trial_field_rtl.patch``)       bit (``trial_invert_rtl.patch``)
================================  ================================  ================================
Command and wall time             ``make change``, 2 min 25 s       ``make metal``, 1 min 30 s
                                  with the copy's synthesis
Cells                             89 added (87 of logic, the        none added, removed, moved or
                                  register, one slew buffer), 17    resized
                                  removed, none moved or resized
Spare cells taken                 none (the mode adds cells)        3 ``INVx2``, 2 ``NAND2x1``, 119
                                                                    um of patch wire, 49 um on the
                                                                    longest path
Nets                              173 routed for the patch, 140     10 (5 new, 3 cut, 2 tie nets),
                                  in its repair                     90,463 held as special wires
Routing                           DRC reports of both passes        router clean, DRC report empty
                                  empty
Changed pins at SS (setup, hold)  ``apb_prdata[1]``: +1,420.2,      ``apb_prdata[0]``: +1,499.3,
                                  +152.1 ps (base +1,473.7,         +184.4 ps (base +1,555.8,
                                  +162.3); new register's D:        +176.8)
                                  +1,566.7, +133.2 ps
Changed pins at FF (setup, hold)  ``apb_prdata[1]``: +1,967.0,      ``apb_prdata[0]``: +1,994.3,
                                  +64.4 ps (base +1,987.4,          +81.5 ps (base +2,026.8,
                                  +72.4); new register's D:         +78.3)
                                  +2,041.3, +56.7 ps
Whole layout after the ECO        setup +37.2 ps, hold +7.0 ps at   unchanged outside the 10 nets
                                  FF (OpenROAD's extraction)
================================  ================================  ================================

The changed pins were timed with ``scripts/changed_paths.tcl`` on the
extraction of each final DEF (``make metal-paths`` for the metal-only ECO,
the same script by hand for the functional one). The new register hangs on a
pclk leaf beside ``u_regs.config_request``, and the latest clock pin stayed at
360.7 ps. The metal-only ECO found 14 spare groups out of reach, because
their tie nets lie on kept layers (8 in the first floorplan).

Run 67, the release run
-----------------------

Run 67 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from an empty
build in a clean clone of commit 5b8e23e, beside the lock, with an empty
HOME, in 33.1 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mapd-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold-classes: [ 69.3 s] register into memory: 158 buffers, limit 312
   own-checks: PASS
   signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0

Its final DEF and GDS equal run 65's (MD5 8f0d4c65 and 30fe0979), and so do
its figures.

Release 2.0 and 3.0
-------------------

=============================================  ==================  ==================  ==================
Figure                                         2.0 (run 38)        3.0, first          3.0 (run 65)
                                                                   floorplan (run 55)
=============================================  ==================  ==================  ==================
Die, core                                      53,897, 51,788 um2  39,273, 37,475 um2  39,273, 37,475 um2
Utilization at the floorplan (netlist, taps)   43.2%, 43.5%        59.7%, 60.0%        59.7%, 60.1%
Lane regions, own cells over region less       49.4% to 50.8%      56% at synthesis,   57.4% to 59.1%
macros                                                             59% planned (not
                                                                   measured)
Wire length                                    634,003 um          599,130 um          628,414 um
  M2, M3, M4                                   92,846, 159,435,    82,475, 150,632,    87,903, 153,534,
                                               152,838 um          156,274 um          171,862 um
  M5, M6, M7                                   103,511, 88,851,    100,899, 86,380,    92,973, 96,173,
                                               36,523 um           22,475 um           25,968 um
Global-route overflow                          none                none (run 41: one   one track on one M2
                                                                   gcell at capacity)  gcell edge
Route guides over usable tracks, any layer     0.23% of gcells     0.66% of gcells     1.32% of gcells
Setup at SS, worst                             +37.5 ps            +39.1 ps            +41.9 ps
Setup at SS, shift                             +681.8 ps           +671.5 ps           +684.5 ps
Hold at FF, at SS                              +7.1 ps, +22.3 ps   +6.2 ps, +30.6 ps   +8.5 ps, +33.1 ps
Standard cells placed (with 840 spares)        83,638              82,752              83,376
Cells by threshold voltage, RVT/LVT/SLVT       86.2%, 12.5%, 1.3%  86.8%, 11.8%,       86.0%, 12.6%,
                                                                   1.35%               1.33%
Clock gates, clock tree buffers                967 SLVT, 1,529     967 (954 SLVT),     967 (954 SLVT),
                                               LVT                 1,446 LVT           1,659 LVT
Hold buffers                                   2,412               2,014               2,184
  Scan hops                                    855                 805                 960
  Register pairs, two gates / gated and free   642, 417            478, 202            522, 292
  Memory inputs (taken back)                   235 (614)           359 (579)           158 (1,152)
Clock insertion at SS, skew at SS and FF       334.0 ps, 88.9,     310.8 ps, 87.9,     333.5 ps, 98.5,
                                               62.4 ps             59.2 ps             64.0 ps
Port-register skew                             14.4 ps             21.0 ps             17.4 ps
Power at the workload                          86.9 mW             86.2 mW             87.3 mW
  Macros with the estimates                    47.2 mW             47.2 mW             47.2 mW
  Flip-flops                                   19.0 mW             19.1 mW             19.2 mW
  Clock tree buffers                           9.0 mW              8.2 mW              9.1 mW
  Register clock gates                         1.7 mW              1.7 mW              1.6 mW
  Hold buffers                                 0.3 mW              0.2 mW              0.2 mW
  Inverters                                    2.4 mW              2.3 mW              2.4 mW
  Other logic and buffers                      7.1 mW              7.2 mW              7.4 mW
  Spare cells                                  0.2 mW              0.2 mW              0.2 mW
  Leakage, all parts                           1.22 mW             1.22 mW             1.22 mW
Static IR drop, VDD and VSS                    1.14%, 1.25%        0.98%, 0.95%        1.06%, 1.37%
=============================================  ==================  ==================  ==================

In the first floorplan the wire fell by 5.5% against 2.0, less than the
planned 10%, the tree was 23 ps shorter, and the drop was lower than 2.0's
on a denser block because the M9 straps are twice as wide. The second
floorplan gives back most of that: the samples, the LLRs and their repeaters
cross the lanes to the register files at the core edges, which adds 5% of
wire (mostly on M4 and M6), a longer tree (333.5 ps) with 213 more buffers,
and 1.1 mW. The register files at the edges stand farther from the bumps of
one rail, which raises the drop on VSS to 1.37% at the west ones. It is the
one that carries the memory inputs with 158 hold buffers.

Not run
-------

No ECO trial was signed off, so the port-register skew after the
functional change and the whole-block checks of the changed layouts were
not run. The second floorplan was not reviewed as a plan before its runs, and
no third floorplan was tried, since the second met the target. The drop
analysis with 2.0's power on the new floorplan, which the review asked for
before the first run, was not run; run 41's sign-off would have measured it
but failed on function first, and run 48 measured it. The trials' drops came
from ``signoff run --only ir`` on their layouts: trial 63's was run, and
trials 58 to 61 and 64 had none.
