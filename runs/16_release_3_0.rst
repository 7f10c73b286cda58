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

Its figures are those that ``runs/signoff.csv`` holds under ``mapd-compact``.
The layout picture is the README's, and its congestion map below shows the
same band under the table as run 41 (0.66% of gcells over on some layer).

.. image:: 16_run55_congestion.png
   :width: 600
   :alt: Run 55 congestion map: the M4 band under the table and the memories' pin edges, as in run 41

Release 2.0 and 3.0
-------------------

=============================================  ========================  ========================
Figure                                         2.0 (run 38)              3.0 (run 55)
=============================================  ========================  ========================
Die, core                                      53,897, 51,788 um2        39,273, 37,475 um2
Utilization at the floorplan (netlist, taps)   43.2%, 43.5%              59.7%, 60.0%
Lane regions, own cells over region less       49.4% to 50.8%            56% at synthesis, 59%
macros                                                                   planned (not measured)
Wire length                                    634,003 um                599,130 um
  M2, M3, M4                                   92,846, 159,435,          82,475, 150,632,
                                               152,838 um                156,274 um
  M5, M6, M7                                   103,511, 88,851,          100,899, 86,380,
                                               36,523 um                 22,475 um
Global-route overflow                          none                      none (run 41: one
                                                                         gcell at capacity)
Route guides over usable tracks, any layer     0.23% of gcells           0.66% of gcells
Setup at SS, worst                             +37.5 ps                  +39.1 ps
Setup at SS, shift                             +681.8 ps                 +671.5 ps
Hold at FF, at SS                              +7.1 ps, +22.3 ps         +6.2 ps, +30.6 ps
Standard cells placed (with 840 spares)        83,638                    82,752
Cells by threshold voltage, RVT/LVT/SLVT       86.2%, 12.5%, 1.3%        86.8%, 11.8%, 1.35%
Clock gates, clock tree buffers                967 SLVT, 1,529 LVT       967 (954 SLVT), 1,446 LVT
Hold buffers                                   2,412                     2,014
  Scan hops                                    855                       805
  Register pairs, two gates / gated and free   642, 417                  478, 202
  Memory inputs (taken back)                   235 (614)                 359 (579)
Clock insertion at SS, skew at SS and FF       334.0 ps, 88.9, 62.4 ps   310.8 ps, 87.9, 59.2 ps
Port-register skew                             14.4 ps                   21.0 ps
Power at the workload                          86.9 mW                   86.2 mW
  Macros with the estimates                    47.2 mW                   47.2 mW
  Flip-flops                                   19.0 mW                   19.1 mW
  Clock tree buffers                           9.0 mW                    8.2 mW
  Register clock gates                         1.7 mW                    1.7 mW
  Hold buffers                                 0.3 mW                    0.2 mW
  Inverters                                    2.4 mW                    2.3 mW
  Other logic and buffers                      7.1 mW                    7.2 mW
  Spare cells                                  0.2 mW                    0.2 mW
  Leakage, all parts                           1.22 mW                   1.22 mW
Static IR drop, VDD and VSS                    1.14%, 1.25%              0.98%, 0.95%
=============================================  ========================  ========================

The wire fell by 5.5%, less than the planned 10%, and M4 carries more of it
than in 2.0. The tree is 23 ps shorter and 83 buffers smaller, which takes
0.8 mW, and the drop is lower than 2.0's on a denser block because the M9
straps are twice as wide. The front-end strip and the centre, which the plan
watched, route without overflow.

Not run
-------

Neither ECO trial was signed off, so the port-register skew after the
functional change and the whole-block checks of both changed layouts were
not run. No second floorplan was tried in the compact outline. The drop
analysis with 2.0's power on the new floorplan, which the review asked for
before the first run, was not run; run 41's sign-off would have measured it
but failed on function first, and run 48 measured it.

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
