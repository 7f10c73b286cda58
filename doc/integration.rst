MAPD integration notes
======================

These notes are for you if you place ``mapd`` in the receiver. The block is
one of 48 slices along the spine, one for each subcarrier and polarization,
and each slice talks only to the spine, the FEC and its two neighbors. The
figures below come from whole sign-off run 14 (release 1.1) and the hand-off
views of its layout, unless a row names another run. The section on release
1.2 gives what changed with it.

Release 1.2
-----------

Release 1.2 adds ``STATUS`` bit 2, ``OVERRUN``, which the interface
specification describes ("Spine overrun"). For the top level it is a register
bit only. The ports, the pin shapes, the pin order, the outline and the
placement of every 1.1 cell are unchanged (sign-off's frozen check), and so
are the timing budgets, the resets, the bump model and the neighbor
connections. Software that polls ``STATUS`` sees one more defined bit, which
reads 0 while the spine keeps its rate rule.

The hand-off views of 1.2 come from its own layout (``make signoff`` writes
them to ``build/overrun/handoff``). They differ from those of 1.1 only as the
ECO's 1,034 added cells and their wires change them:

=================================================  ============================  ==============================
Figure (sign-off and hand-off views)               1.1 (run 14)                  1.2 (run 18)
=================================================  ============================  ==============================
Pins, pin order, outline, abstract size            as frozen                     unchanged
``clk_core`` insertion delay at SS                 314.0 to 396.7 ps             314.6 to 397.0 ps
``clk_core`` mean arrival at port registers, SS    348.9 ps                      349.8 ps
``clk_core`` port-register skew at SS              48.1 ps                       48.5 ps
``pclk`` port-register skew at SS                  8.9 ps                        9.0 ps
Timing models against flat timing                  within 3.7 ps                 within 3.7 ps
Static IR drop, VDD / VSS                          1.06% / 1.07%                 1.06% / 1.07%
Power at the workload                              80.0 mW                       80.1 mW
Scan chain lengths (chains that changed)           3, 4, 6, 11, 12, 13: 1,459    3: 1,464, 4: 1,465, 6: 1,460
                                                   15: 714                       11: 1,463, 12 and 13: 1,460
                                                                                 15: 715
=================================================  ============================  ==============================

The chain list of 1.2, with the polarity of every flip-flop, is
``build/overrun/final/chains.txt``. Chains 3, 6, 12 and 13 now end with a true
output and chain 15 with an inverted one. The other sections give the
figures of 1.1, which the table shows to hold for 1.2 within a few tenths of
a picosecond.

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
``mapd_ss.spef``, ``mapd_ff.spef``       Parasitics of the final layout. The kit's extraction rules have one RC
                                         model, so both are the same extraction.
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
reference register, so they time 14 to 33 ps tighter at SS (7 to 11 ps at FF)
than under the block's own constraints. ``make check-views`` holds the models
within 5 ps of flat timing of the block at every port, and found them within
3.7 ps.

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
Block, measured from the bumps        1.06%           1.07%
Block's share                         1.5%            1.5%
Left to the chip's grid and bumps     1.5%            1.5%
====================================  ==============  ==============

Clocks
------

The top balances the slices to the mean clock arrival at their port
registers, from which every port budget counts. The insertion delays are from
the clock pin to every register and memory clock pin (``make clock-tree``, on
the hand-off parasitics of run 14's layout), and the mean arrival and the
port-register skew are sign-off's. The block gates the clocks of its register
banks and memories inside, so the top sees only its two clock pins.

=================================================  =================  =================
Figure                                             SS                 FF
=================================================  =================  =================
``clk_core`` insertion delay, smallest to largest  314.0 to 396.7 ps  171.7 to 219.2 ps
``clk_core`` mean arrival at port registers        348.9 ps           196.0 ps
``pclk`` insertion delay, smallest to largest      188.5 to 201.2 ps  106.5 to 115.4 ps
``pclk`` mean arrival at port registers            198.4 ps           112.3 ps
``clk_core`` port-register skew from the mean      48.1 ps            23.5 ps
``pclk`` port-register skew from the mean          8.9 ps             5.0 ps
=================================================  =================  =================

``clk_core`` runs at 1.0 GHz and ``pclk`` at 200 MHz, asynchronous to each
other. In scan shift both run at 10 ns.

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
resets has 40% of the 10 ns shift period (4 ns) outside the block. The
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
chains of run 14's layout, in which a chain with an inverted output delivers
the complement of what entered at its ``scan_in``. The flow writes the chain
description, with the polarity of every flip-flop, to ``build/place/chains.txt``.

========  ==========  ======  ==============  ===============
Chain     Clock       Length  Ports           Output inverted
========  ==========  ======  ==============  ===============
0         clk_core    1,458   ``scan_*[0]``   no
1 to 4    clk_core    1,459   ``scan_*[n]``   yes
5         clk_core    1,458   ``scan_*[5]``   no
6 to 9    clk_core    1,459   ``scan_*[n]``   yes
10        clk_core    1,458   ``scan_*[10]``  no
11 to 14  clk_core    1,459   ``scan_*[n]``   yes
15        pclk        714     ``scan_*[15]``  no
========  ==========  ======  ==============  ===============

In functional operation hold ``scan_en`` at 0. The scan ports are on the
north edge beside the clocks.
