MAPD integration notes
======================

These notes are for you if you place ``mapd`` in the receiver. The block is
one of 48 slices along the spine, one for each subcarrier and polarization,
and each slice talks only to the spine, the FEC and its two neighbors.
Release 2.0 is the 1.1 GHz grade of the block, and releases 3.0 and 3.1 are
its compact derivative, whose figures stand in the first sections below. The
later sections keep the figures of whole sign-off run 22 (release 1.3) and
the hand-off views of its layout, unless a row names another run, and hold
for the 1.0 GHz releases.

Release 3.1
-----------

Release 3.1 is release 3.0 with a corner turn that reads the LLRs of the
next block pair ahead into a second buffer, so that the block keeps the
spine's peak rate of 57 valid cycles in 64 with five lanes as well as four
(specification, "Blocks and the corner turn"). The pins, outline, clocks,
registers, resets and port budgets are those of 3.0, and the LLRs on
``llr_data`` are the same, with the first LLR line of each pair 195 to 203
cycles and its last 250 to 259 cycles after the pair's trigger line at the
peak rate. In scan shift ``scan_en`` is now timed at every scan flip-flop and
clock gate against that cell's own clock ("Timing budgets"), so your tester
must meet its 4 ns budget against both clocks.

What you change at the top level for release 3.1 is only the views: read
the 3.1 netlist, timing models, parasitics and constraints. The abstract's
pins equal 3.0's (``make signoff`` compares them with 1.4's record).

========================================================  ==========================  ==========================
Figure (sign-off and hand-off views)                      3.0 (run 65)                3.1 (run 75)
========================================================  ==========================  ==========================
``clk_core`` insertion delay at SS                        235.0 to 333.5 ps           223.9 to 320.3 ps
Port-register skew, worst in ``func``                     17.4 ps                     24.9 ps
Timing models against flat timing                         within 1.9 ps               within 1.6 ps
Static IR drop, VDD and VSS                               1.06%, 1.37%                1.06%, 1.36%
Power at the workload                                     87.3 mW                     87.4 mW
========================================================  ==========================  ==========================

Release 3.0
-----------

Release 3.0 is release 2.0 in a smaller slot: the same function, clocks,
registers, resets, port budgets and neighbor connections, in a die of
280.26 x 140.13 um (39,273 um2) instead of 328.32 x 164.16 um, 2:1 with the
long edge south. The pins keep their names, edges, order and pitch inside
each group, and each group stays centred at the same share of the die width,
so every group moves with the width. ``make signoff`` compares the hand-off
abstract with the record of release 1.4's pins by name, direction, layer,
edge, order and pitch, in the new outline.

==============================  ====================  ====================
Pin group (south edge, um)      2.0                   3.0
==============================  ====================  ====================
``left_dec_*`` (10 pins)        10.5 to 19.1          8.3 to 16.9
``spine_*``, ``llr_*`` (66)     133.0 to 195.4        108.9 to 171.3
``right_dec_*`` (10)            309.2 to 317.9        263.3 to 272.0
==============================  ====================  ====================

The north groups (clocks, resets, APB and scan) move in the same way: the APB
group starts at 80.7 um and ``clk_core`` at 163.0 um. The hand-off abstract
gives every pin's place.

What you change at the top level for release 3.0:

* the slot: place the slices at a pitch that is a multiple of 50 um, 300 um
  at the least, each origin on the VDD bump grid as before;
* the abstract: read the 3.0 LEF, whose outline and pin places are new;
* the timing models: read the 3.0 models of both corners, ``mapd_ss.lib``
  and ``mapd_ff.lib``, each written in a session of its own at 909 ps;
* the clock tree: balance the slices to the new mean arrival at the port
  registers (below).

The budgets stay as in release 2.0. The supply pins are the M9 straps, now
3.2 um wide (1.6 um in 2.0) at the same 10 um pitch with VDD and VSS 5 um
apart, so each 16 um bump pad covers two straps of its own rail as before.
The die holds 18 bumps of each rail (28 VDD and 21 VSS in 2.0), and the top
VDD row stands 40 um below the north edge. The block draws about the same
power on 27% less area, 2.22 W/mm2 against 1.61, and its drop, 1.06% on
VDD and 1.37% on VSS with the wider straps (the worst at the register files
by the west and east core edges), stays inside its 1.5% share of the 3%
limit, which the sign-off configuration now holds as a goal.

========================================================  ==========================  ==========================
Figure (sign-off and hand-off views)                      2.0 (run 38)                3.0 (run 65)
========================================================  ==========================  ==========================
Outline                                                   328.32 x 164.16 um          280.26 x 140.13 um
``clk_core`` insertion delay at SS                        245.1 to 334.0 ps           235.0 to 333.5 ps
Port-register skew, worst                                 14.4 ps                     17.4 ps
Timing models against flat timing                         within 2.1 ps               within 1.9 ps
Static IR drop, VDD and VSS                               1.14%, 1.25%                1.06%, 1.37%
Power at the workload                                     86.9 mW                     87.3 mW
========================================================  ==========================  ==========================


Release 2.0
-----------

Release 2.0 runs ``clk_core`` at 909 ps (1.1 GHz) at SS, with the function of
release 1.4 (LLRs on ``llr_data`` in -31 to +31). It keeps the ports, pin
shapes, pin order and outline of release 1.4: ``make signoff`` compares the
hand-off abstract with a committed record of 1.4's abstract, and its outline,
origin and every pin's direction, use, layer and shape are equal. The block
drops into the same place on the spine, with the same bump model, resets,
register map and neighbor connections. ``pclk`` stays at 200 MHz and scan
shift at 10 ns.

The port budgets keep their absolute values, so every path inside the block
has 91 ps less than at 1.0 GHz, and the top level gets the rest of the
shorter period:

=======================================  ==============  ==================  ==================
Ports                                    Budget outside  Inside at 1.0 GHz   Inside at 1.1 GHz
=======================================  ==============  ==================  ==================
``spine_*`` inputs                       450 ps          550 ps              459 ps
``*_dec_in*`` inputs                     550 ps          450 ps              359 ps
``*_dec_out*`` outputs                   550 ps          450 ps              359 ps
``llr_*`` outputs                        400 ps          600 ps              509 ps
APB                                      2.5 ns          2.5 ns              2.5 ns
=======================================  ==============  ==================  ==================

A decision path between two slices uses 359 ps in each, and leaves the top
level 191 ps of the 909 ps period for its wire (100 ps at 1.0 GHz). What you
change at the top level for the 1.1 GHz grade:

* the SDC: ``clk_core`` at 909 ps, with the clock crossings and the reset
  pins bounded by 909 ps;
* the power budget: the block draws 86.9 mW at the workload at 1.1 GHz
  (79.5 mW in release 1.4), against its 88 mW budget;
* the timing models: read the 2.0 models of both corners, ``mapd_ss.lib``
  and ``mapd_ff.lib``, each written in a session of its own at 909 ps; the
  1.0 GHz models do not serve the faster clock;
* the clock tree: balance the slices to the new mean arrival at the port
  registers.

========================================================  ==========================  ==========================
Figure (sign-off and hand-off views)                      1.4 (run 25)                2.0 (run 38)
========================================================  ==========================  ==========================
Pins, pin order, outline, abstract                        as frozen                   equal to 1.4's
``clk_core`` period                                       1000 ps                     909 ps
``clk_core`` insertion delay at SS                        249.4 to 318.6 ps           245.1 to 334.0 ps
``clk_core`` mean arrival at port registers, SS and FF    282.7 ps, 174.4 ps          292.4 ps, 179.8 ps
Port-register skew, worst                                 16.9 ps                     14.4 ps
Timing models against flat timing                         within 4.6 ps               within 2.1 ps
Static IR drop, VDD and VSS                               1.29%, 1.05%                1.14%, 1.25%
Power at the workload                                     79.5 mW                     86.9 mW
========================================================  ==========================  ==========================

The 2.0 figures of the hand-off views rest on OpenROAD's extraction of the
final DEF, which is the extraction that sign-off times; the 1.4 views and
2.0 layouts up to run 37 were extracted by the router, which gave about 13%
more capacitance with the same rules, so the insertion delays of the two
columns are not measured alike. In 2.0, 44 inputs (34 of ``spine_data``, 9
of ``scan_in`` and ``apb_pwrite``) have a ``BUFx2`` at their pins, so your
driver sees that buffer's input and a short wire rather than a wire of 40
to 83 um to the first cell; the timing models give each port's capacitance.


Release 1.4
-----------

Release 1.4 sends every LLR on ``llr_data`` in -31 to +31: an LLR that the
detector saturates at -32 leaves as -31 (interface specification, "LLR
output"). Release 1.3 and earlier can send -32. Nothing else changes at the
ports, in the registers or in the latency.

The change is a metal-only ECO on the layout of release 1.3. The base layers
and every mask from V5 up (V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad) are
those of release 1.3, and the masks M1 to M5 and V1 to V4 change. M1 changes
only where vias land on the pins of the spare cells and of the cells whose
nets were routed again. No cell is added, removed, moved or resized, so
placement, fill and the clock tree are those of 1.3. The abstract's outline
and every pin equal those of release 1.3, and the timing budgets, resets,
bump model and neighbor connections are unchanged.

Every hand-off view is regenerated from the changed layout, and each differs
from 1.3's only where the 66 routed nets touch it:

=================================================  ============================  ==============================
Figure (sign-off and hand-off views)               1.3 (run 22)                  1.4 (run 25)
=================================================  ============================  ==============================
Pins, pin order, outline, abstract                 as frozen                     equal to 1.3's
``clk_core`` mean arrival at port registers, SS    282.7 ps                      282.7 ps
Port-register skew, worst                          16.90 ps                      16.92 ps
Worst ``llr_*`` output setup at SS (flat view)     192.6 ps                      191.3 ps
Timing models against flat timing                  within 4.6 ps                 within 4.6 ps
Static IR drop, VDD                                1.29%                         1.29%
Power at the workload                              79.52 mW                      79.54 mW
=================================================  ============================  ==============================

The change takes 31 of the 840 spare cells, in seven groups near the corner
turn's output register at about (209, 55) um. Six groups, whose tie nets run
on M6, give no spares to a metal-only change that keeps the masks from V5 up
(spare_1_1, spare_2_1, spare_9_1, spare_1_4, spare_10_4 and spare_11_4).

=================  ========  ========  =================================================
Type               Taken     Left      Farthest cell from a group with one left (um)
=================  ========  ========  =================================================
``NAND2x1``        12        108       42.8
``NOR2x1``         9         111       42.8
``INVx2``          9         111       32.3
``AO22x1``         1         59        27.0
``BUFx2``          0         120       21.2
``AOI22x1``        0         60        21.2
``OAI22x1``        0         60        21.2
``SDFHx1``         0         120       21.2
=================  ========  ========  =================================================

The picture shows the 66 routed nets alone, between the corner turn's
registers and the spare groups in the rows at about 18, 50 and 82 um, over
the cells from 165 to 270 um east and 10 to 95 um north. ``make
metal-picture`` drew it from run 25's layout.

.. image:: llr_clamp_eco.png
   :width: 600
   :alt: The routed nets of the LLR clamp between the corner turn's output register and the spare groups

The taken spares count as cells of the function from release 1.4 on. The
spare flip-flops are all still free and on their chains, so the scan chains
and their lengths are those of release 1.3.

Release 1.3
-----------

Release 1.3 is a respin of the layout from sources that hold the overrun flag
of release 1.2 (``STATUS`` bit 2, ``OVERRUN``, interface specification,
"Spine overrun"). For the top level it keeps the ports, the pin shapes, the
pin order and the outline of release 1.2: the hand-off abstract's outline,
origin and every pin's direction, use, layer and shape equal those of the
abstract that release run 19 built from 1.2's commit (``make compare-lef``).
The timing budgets, the resets, the bump model and the neighbor connections
are unchanged.

Every view is regenerated, because the layout is new. The clock tree is
built of LVT buffers and reaches every sink earlier, so the top must balance
the slices to the new mean arrival of the views, 67 ps earlier at SS than in
1.2.

=================================================  ============================  ==============================
Figure (sign-off and hand-off views)               1.2 (run 18)                  1.3 (run 22)
=================================================  ============================  ==============================
Pins, pin order, outline, abstract size            as frozen                     equal to 1.2's
``clk_core`` insertion delay at SS                 314.6 to 397.0 ps             249.4 to 318.6 ps
``clk_core`` mean arrival at port registers, SS    349.8 ps                      282.7 ps
Port-register skew, worst                          48.5 ps                       16.9 ps
Timing models against flat timing                  within 3.7 ps                 within 4.6 ps
Static IR drop, VDD / VSS                          1.06% / 1.07%                 1.29% / 1.05%
Power at the workload                              80.1 mW                       79.5 mW
Flip-flops on the scan chains                      22,615                        22,735, of them 120 spare
=================================================  ============================  ==============================

Sixty groups of spare cells stand on a grid over the core, so that a later
change can be made in the metal layers alone, and every standard cell lies
within 25 um of one (21.2 um at the most in run 22). Each group holds two
``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``AO22x1`` (a multiplexer with one of the inverters), two
``SDFHx1`` and a ``TIELOx1`` that ties every gate input low. Gate outputs are
open. The spare flip-flops are clocked by ``clk_core`` on the free tree, take
``scan_en`` and sit on the scan chains, with their data inputs tied low. The
spare cells' instance names begin with ``spare_``, and reports count them
apart from the function's cells. The table gives each group's place, which the
flow's list writes before legalization. It was generated by
``scripts/spare_table.py`` from ``build/place/spares.txt`` of run 22:

===  =======================================================  ===========================================================  ===========================================================
Row  Columns 0 to 3 (um)                                      Columns 4 to 7 (um)                                          Columns 8 to 11 (um)
===  =======================================================  ===========================================================  ===========================================================
4    (15.7, 156.8) (42.7, 146.0) (69.7, 146.0) (96.7, 146.0)  (123.7, 146.0) (143.1, 146.0) (185.2, 146.0) (204.7, 146.0)  (231.7, 146.0) (258.7, 146.0) (285.7, 146.0) (312.7, 156.8)
3    (15.7, 101.1) (42.7, 114.0) (69.7, 114.0) (96.7, 114.0)  (123.7, 114.0) (150.7, 109.7) (177.7, 109.7) (204.7, 114.0)  (231.7, 114.0) (258.7, 114.0) (285.7, 114.0) (312.7, 101.1)
2    (15.7, 86.4) (42.7, 82.1) (69.7, 82.1) (96.7, 82.1)      (123.7, 82.1) (150.7, 82.1) (177.7, 82.1) (204.7, 82.1)      (231.7, 82.1) (258.7, 82.1) (285.7, 82.1) (312.7, 86.4)
1    (15.7, 29.6) (42.7, 50.1) (69.7, 50.1) (96.7, 50.1)      (123.7, 50.1) (150.7, 50.1) (177.7, 50.1) (204.7, 50.1)      (231.7, 50.1) (258.7, 50.1) (285.7, 50.1) (312.7, 29.6)
0    (15.7, 18.1) (42.7, 18.1) (69.7, 18.1) (96.7, 18.1)      (123.7, 18.1) (150.7, 18.1) (177.7, 18.1) (204.7, 18.1)      (231.7, 18.1) (258.7, 18.1) (285.7, 18.1) (312.7, 18.1)
===  =======================================================  ===========================================================  ===========================================================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout, with ``MANIFEST.txt`` listing what it wrote and from which commit, and
checks them against the layout (``make check-views``).

=======================================  ======================================================================
View                                     How to read it
=======================================  ======================================================================
``mapd.gds``                             Routed and merged layout, top cell ``mapd``, the GDS that sign-off judged.
                                         The memories are abstracts with no layout of their own.
``mapd.lef``                             Abstract: size, the 204 signal pins on M5, obstructions on M1 to M8,
                                         and the M9 straps as ``VDD`` and ``VSS`` pins where the bumps land.
``mapd.v``                               Final netlist, for timing and LVS at the top.
``mapd_ss.spef``, ``mapd_ff.spef``       Parasitics of the final layout, extracted by OpenROAD from the final DEF
                                         as sign-off extracts it (from release 2.0). The kit's extraction rules
                                         have one RC model, so both are the same extraction.
``mapd_func.sdc``, ``mapd_shift.sdc``    Stand-alone constraints. Set ``mapd_corner`` to ``ss`` or ``ff`` before
                                         you read one, because each port delay is written as a number that
                                         counts from the clock port and includes the block's clock arrival at
                                         that corner.
``mapd_ss.lib``, ``mapd_ff.lib``         Timing models, each written with one corner loaded, from the ``func``
                                         constraints without driving cells. Apply the block's 5% derates to the
                                         instance, as the constraints do. The area is the die's.
``mapd.pins``                            Pin-order file of the flow.
``reports/``                             Timing at SS and FF in ``func`` and ``shift`` and the IR drop, taken
                                         from the sign-off run of the hand-off commit, each naming that run.
=======================================  ======================================================================

The models leave out the bounds on the clock crossings and on the reset pins,
which are ``set_max_delay -ignore_clock_latency`` in the block. Their reset
arcs include the clock latency and read 180 to 300 ps better than the block
itself, so time ``rst_core_n`` and ``rst_apb_n`` against the 1 ns bound of
the block's constraints, not against the models. In the hand-off constraints,
outputs lose the credit for the clock path that their register shares with the
reference register, so they time 12.5 to 23.8 ps tighter at SS (6.8 to 18.5
ps at FF) than under the block's own constraints. ``make check-views`` holds
the models within 5 ps of flat timing of the block at every port, and found
them within 4.6 ps (release 2.0, run 38: within 2.1 ps; outputs 12.6 to
34.4 ps tighter at SS and 7.0 to 24.3 ps at FF).

Placement and power
-------------------

The outline is a 2:1 rectangle of 328.32 x 164.16 um with its long edge
south. The spine, LLR and neighbor pins are on the south edge, the left
neighbor ports at its west end and the right neighbor ports at its east end.
Place the slices in a row along the spine, all in the same orientation, so
that the right neighbor ports of one slice face the left neighbor ports of
the next. Clocks, resets, APB and scan enter from the north.

The IR figures of the block assume the bump model below. Place the slices at
a pitch that is a multiple of 50 um, with each block's origin on the VDD bump
grid, so that every slice sees the bump offset that its sign-off assumed. The
IR figures do not hold at any other offset.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Bumps of each rail                 one every 50 um in x and y, on a 16 um pad over the M9 straps
VDD bumps                          on the block's origin grid
VSS bumps                          25 um off in x and y
Slice pitch                        a multiple of 50 um, 350 um at the least
Block's M9 straps                  1.6 um every 10 um, VDD and VSS 5 um apart
Supply                             0.63 V at SS
=================================  ==============================================================

The static drop limit of 3% is shared between the levels, because the drops
of the block's grid and of the chip's grid and bumps add. The block is given
half of it.

====================================  ==============  ==============
Share of the 3% static IR limit       VDD             VSS
====================================  ==============  ==============
Block, measured from the bumps        1.29%           1.05%
Block's share                         1.5%            1.5%
Left to the chip's grid and bumps     1.5%            1.5%
====================================  ==============  ==============

Clocks
------

The top balances the slices to the mean clock arrival at their port
registers, from which every port budget counts. The insertion delays are from
the clock pin to every register and memory clock pin (``make clock-tree``, on
the hand-off parasitics of run 22's layout), and the mean arrival and the
port-register skew are sign-off's. The block gates the clocks of its register
banks and memories inside, so the top sees only its two clock pins.

=================================================  =================  =================
Figure                                             SS                 FF
=================================================  =================  =================
``clk_core`` insertion delay, smallest to largest  249.4 to 318.6 ps  147.4 to 198.3 ps
``clk_core`` mean arrival at port registers        282.7 ps           174.4 ps
``pclk`` insertion delay, smallest to largest      140.7 to 153.1 ps  85.5 to 93.3 ps
``pclk`` mean arrival at port registers            145.3 ps           88.1 ps
Port-register skew from the mean, worst register   16.9 ps
=================================================  =================  =================

``clk_core`` runs at 1.0 GHz in releases 1.0 to 1.4 and at 1.1 GHz in
release 2.0, and ``pclk`` at 200 MHz, asynchronous to each other. In scan shift both run at 10 ns.

Neighbor connections and latency
--------------------------------

The tentative decisions of the samples that are on the spine pins in cycle
``c`` leave on both ``*_dec_out`` buses in cycle ``c + 3``, with
``*_dec_out_valid`` high. The latency is fixed at 3 cycles in every slice, so
every slice must get the same spine cycle on the same ``clk_core`` edge,
within the port budgets below.

================================================  ================================================
Slice ``n`` pin                                   Connect to
================================================  ================================================
``right_dec_out[3:0]``, ``right_dec_out_valid``   ``left_dec_in[3:0]``, ``left_dec_in_valid`` of
                                                  slice ``n + 1``
``right_dec_in[3:0]``, ``right_dec_in_valid``     ``left_dec_out[3:0]``, ``left_dec_out_valid`` of
                                                  slice ``n + 1``
================================================  ================================================

The slices at the two ends of the band have one neighbor each.

===============  =============================================  ====================================
Slice            Tie to 0                                       Leave open
===============  =============================================  ====================================
First (west)     ``left_dec_in[3:0]``, ``left_dec_in_valid``    ``left_dec_out[3:0]``,
                                                                ``left_dec_out_valid``
Last (east)      ``right_dec_in[3:0]``, ``right_dec_in_valid``  ``right_dec_out[3:0]``,
                                                                ``right_dec_out_valid``
===============  =============================================  ====================================

A slice whose neighbor input is tied to 0 treats every decision from that side
as absent and cancels only the other side's leakage.

Timing budgets
--------------

The budgets below are the outside parts of each path, counted from the mean
clock arrival at the block's port registers. The top level must meet them
with its own wiring and the neighbor's or FEC's registers.

===========================================  ==========  ============================
Path                                         Clock       Outside budget
===========================================  ==========  ============================
``spine_*`` inputs                           clk_core    450 ps
``*_dec_in*`` inputs                         clk_core    550 ps
``*_dec_out*`` outputs                       clk_core    550 ps
``llr_*`` outputs                            clk_core    400 ps
``apb_*`` inputs, outputs                    pclk        2.5 ns
``scan_in[14:0]``, ``scan_out[14:0]``        clk_core    400 ps
``scan_in[15]``, ``scan_out[15]``            pclk        2.0 ns
===========================================  ==========  ============================

Every input is budgeted with a ``BUFx2_ASAP7_75t_R`` driving it and every
output with a 10 fF load. Minimum input and output delays are 0 ns. The scan
ports carry no data in functional operation, and their budgets are 40% of the
period of their chain's clock. In scan shift every port except the clocks and
resets has 40% of the 10 ns shift period (4 ns) outside the block.
``scan_en`` has it on both clocks and is timed at each scan flip-flop and
clock gate against that cell's own clock, with a minimum delay of 0 ns like
the other inputs. The
decision path between two slices has 100 ps left for the wire between them
once both 550 ps budgets are taken, and the block's clock trees, which the two
slices do not share, cost about 40 ps of it at 5% on-chip variation.

Resets
------

==============  ================  ==========================
Reset           Minimum low time  Clocks that must run
==============  ================  ==========================
``rst_core_n``  20 ns             ``clk_core`` and ``pclk``
``rst_apb_n``   20 ns             ``pclk``
==============  ================  ==========================

The two resets can be applied in any order, together or alone, and each is
synchronized inside the block. The effect of each is given in the interface
specification. Software can program the block at any time, also while the core
is in reset, and must wait for ``STATUS.CORE_READY`` (at most 300 ``clk_core``
cycles after ``rst_core_n`` rises) before it starts the spine, since earlier
spine cycles are discarded.

Scan
----

Scan shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` at 1. Every
flip-flop is on a chain, each chain holds the flip-flops of one clock, and
the clock gates take ``scan_en`` as their test enable, so every register
clocks during shift. ASAP7's scan flip-flop has only an inverted output, so
each flip-flop holds the inverse of the bit before it. The table gives the
chains of run 22's layout, in which a chain with an inverted output delivers
the complement of what entered at its ``scan_in``. The chains are ordered
along the clock tree once it is built, and the tree step writes the chain
description, with the polarity of every flip-flop, to ``build/cts/chains.txt``.
The 120 spare flip-flops are on the chains.

========  ==========  ======  ==============  ===============
Chain     Clock       Length  Ports           Output inverted
========  ==========  ======  ==============  ===============
0 to 14   clk_core    1,468   ``scan_*[n]``   no
15        pclk        715     ``scan_*[15]``  yes
========  ==========  ======  ==============  ===============

In functional operation hold ``scan_en`` at 0. The scan ports are on the
north edge beside the clocks.
