Release 1.4
===========

Release 1.4 clamps the LLRs on ``llr_data`` at -31 as a metal-only ECO on the
final layout of release 1.3. This record gives the bring-up runs of the ECO
stage (24a to 24c), whole sign-off run 25 and release run 26, the bench
patch's checks on broken copies, and 1.3 and 1.4 side by side.

Bring-up of the ECO stage
-------------------------

Each run built the patched copy, its synthesis and the ECO on the final
layout of release 1.3 (``make metal``), which the build rebuilt from the
committed files with the same DEF and GDS as release run 23 (MD5 5b442beb
and 68eb0f3b).

=====  ======================================================  ==================================================
Run    Change                                                  Result
=====  ======================================================  ==================================================
24a    First ECO: truth tables over the cut nets, area         Routed clean (66 nets, 0 violations), but the
       mapping (31 gates, seven levels), gates at the centre   ``equiv`` check of sign-off failed on all four
       of their nets                                           changed registers
24b    Bit order of the truth tables corrected                 Whole sign-off (not recorded): 28 checks passed,
                                                               ``slack`` failed, setup -202.3 ps at
                                                               ``llr_data[6]``, three endpoints, -476.3 ps in all
24c    Prime implicants, a 60 ps bound on the mapping (five    ``slack`` and ``frozen`` passed: setup +38.6 ps,
       levels), cut nets before hold buffers, gates placed     hold +10.3 ps, the worst changed pin +77.0 ps at
       by the longest path's wire, groups with tie nets on     SS; own checks passed
       M6 barred
=====  ======================================================  ==================================================

In run 24a the select of the case statement over the cut nets took them in
the reverse of the order in which the script had built the table's index, so
every function was wrong. The netlist comparison of the sign-off command
caught it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 310 s
           fail registers: 4 of 22682 registers' next states differ from the synthesised netlist:
           u_cornerturn.llr_data[0], u_cornerturn.llr_data[12], u_cornerturn.llr_data[18], u_cornerturn.llr_data[6]

The script's own ``check`` stage, which simulates the edited base against the
patched copy's netlist on other random states, was added then and was seen to
fail on run 24a's edits ("with the patch, 4 pins still differ from the new
netlist"). It passes on every later run.

In run 24b every check but ``slack`` and ``record`` passed. The worst path
ran from ``half`` through the output multiplexer and a hold buffer of 1.3
into seven spare gates spread over six groups:

.. code-block:: text

     2    4.5010    0.0402    0.0517    0.8338 ^ hold8600/Y (BUFx2_ASAP7_75t_R)
     1    9.9531    0.1187    0.0717    0.9056 v spare_8_1_nor_0/Y (NOR2x1_ASAP7_75t_R)
     1   10.2849    0.1112    0.0863    0.9919 ^ spare_6_1_inv_1/Y (INVx2_ASAP7_75t_R)
     1    6.0002    0.0886    0.0894    1.0814 v spare_8_1_nor_1/Y (NOR2x1_ASAP7_75t_R)
     1    5.1805    0.0986    0.0805    1.1619 ^ spare_7_1_nand_1/Y (NAND2x1_ASAP7_75t_R)
     1    5.0996    0.0757    0.0699    1.2318 v spare_7_0_nor_0/Y (NOR2x1_ASAP7_75t_R)
     1   11.8976    0.1912    0.1069    1.3386 ^ spare_8_0_nor_1/Y (NOR2x1_ASAP7_75t_R)
     1    5.6564    0.0743    0.0796    1.4183 v spare_6_1_inv_0/Y (INVx2_ASAP7_75t_R)
                    0.0746    0.0029    1.4212 v u_cornerturn.llr_data[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                       -0.2023   slack (VIOLATED)

Each stage of x1 drive took 70 to 107 ps over wires of up to 88 um, against
the 35 ps a stage that the first plan assumed. The cause was the mapping for
area, whose truth tables gave seven levels, and a placement of each gate at
the centre of its nets, which sent consecutive gates of one path to groups
27 to 54 um apart. Run 24c wrote each function as prime implicants
(``b0 OR (b5 AND NOT b4 AND NOT b3 AND NOT b2 AND NOT b1)`` for field 3), gave
the mapping a 60 ps bound (five levels, 31 gates), took the input of a hold
buffer where a sibling's data net is its output (about 50 ps earlier at SS),
and gave each gate its spare first by the cells it drives and then by moves
and swaps that shorten the longest path's wire (141 um after 5 rounds, 1,112
um of patch wire in all). The review (design review, "LLR clamp ECO review")
read the plan with run 24b at hand, and its findings L1, L2 and L7 changed the
stage before run 25.

Changed paths
-------------

``make metal-paths`` times the four changed pins on both layouts with the
hand-off views' parasitics (``scripts/changed_paths.tcl``). It was seen to
fail with ``METAL_PATHS_MARGIN=100`` on run 24c's layout (setup at SS of
``llr_data[12]`` 50.4 ps, and three hold slacks at FF under 100 ps). Sign-off's
own parasitics give a little more slack on the changed layout (77.0 ps at
``llr_data[12]`` in run 24c).

Bench patch
-----------

The bench patch was run on the patched copy and on copies that lack part of
the change, each with all twelve runs of the bench:

==================================================  ==========================================================
Copy                                                Result
==================================================  ==========================================================
RTL, model and bench patches                        every run passes
Model and bench patches, 1.3 RTL                    every run fails on the range check (``workload``: line 0
                                                    of the case holds -32 in field 3, ``llr_data 81f6d3``)
Bench patch alone, 1.3 RTL and cases                ``workload`` fails on the range check
Release patches and ``eco/overrun_broken_core``     ``endstream``/``sustained`` and ``highsnr``/``burst``
                                                    fail at every seed from 1 to 12 ("OVERRUN read 0 again
                                                    without a core reset"); the 1.3 bench passes it
Release patches and ``eco/overrun_broken_status``   the same two runs fail at every seed ("OVERRUN is 1 with
                                                    CORE_READY 0"); the 1.3 bench passes it
==================================================  ==========================================================

Six hand-made mutants of the clamp (each constant, the condition, single
fields left unclamped) each fail the workload run. The sign-off command's
mutant draw on the patched copy catches 27 of 30 (3 more proved equal) and 18
of 20, and its survivors are those of release 1.3: lane 3's ``fetch_done``,
lane 0's overrun flag, the status word's reload, the upper half of
``EPOCH_COUNT`` and the guard between LLR reads. No mutant of the clamp was
drawn.

Whole run 25
------------

Run 25 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the working
build at commit 9dd9666 (the spare target's row text of e02d72f was already
in the working tree). The build rebuilt the ECO stage, whose layout equals run
24c's but for the router's violation stop, and signed it off in 29.2 minutes:

.. code-block:: text

   SIGNOFF PASS mapd-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal-signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0, changed paths exit 0
   lef-compare: PASS (outline, origin, and every pin's direction, use, layers and shapes are equal)
   check-targets: spare groups  60, every cell within 25 um of one  60, farthest cell 21.2 um, 31 spares taken  PASS

``runs/signoff.csv`` holds its figures under ``mapd-metal``. The final DEF
and GDS have MD5 sums e745f58c and 62da7b04. The frozen check found only the
66 routed nets changed, with no change from V5 up, in the base layers or in
the clock tree.

Changed pins
^^^^^^^^^^^^

``make metal-paths`` in run 25, with the hand-off views' parasitics of each
layout (ps):

=====================  ==============  ==============  ==============  ==============
Pin                    Setup SS, 1.3   Setup SS, 1.4   Hold FF, 1.3    Hold FF, 1.4
=====================  ==============  ==============  ==============  ==============
``llr_data[0]``        351.0           174.2           46.8            76.3
``llr_data[6]``        410.6           241.6           31.9            44.3
``llr_data[12]``       333.7           50.4            46.5            110.0
``llr_data[18]``       394.9           232.8           23.4            65.4
=====================  ==============  ==============  ==============  ==============

The plan foresaw about 20 ps at the worst changed pin, from 20 ps a gate and
2 ps a um of wire on the longest path. ``llr_data[12]`` has 283 ps less, and
the others 169 to 177 ps less. Hold rose at every changed pin, since even the
paths that leave out the hold buffers of 1.3 pass two or more patch gates.

1.3 and 1.4
-----------

=============================================  ========================  ========================
Figure                                         1.3 (run 22)              1.4 (run 25)
=============================================  ========================  ========================
Cells placed                                   84,075                    84,075
Spare cells, taken                             0 of 840                  31 of 840 (12 NAND2x1,
                                                                         9 NOR2x1, 9 INVx2,
                                                                         1 AO22x1)
Cells added, removed, moved, resized           \-                        0, 0, 0, 0
Nets rerouted                                  \-                        66
Masks changed                                  \-                        M1 to M5, V1 to V4
Wire length                                    650,275 um                651,316 um
Wire on M2, M3, M4, M5                         96,473, 162,677,          96,546, 162,750,
                                               154,964, 107,353 um       155,487, 107,725 um
Wire on M6, M7                                 88,384, 40,424 um         88,384, 40,424 um
Vias                                           791,220                   791,509
Setup at SS (worst)                            +38.6 ps                  +38.6 ps
Hold at FF (worst)                             +10.3 ps                  +10.3 ps
Worst changed pin, setup SS / hold FF          333.7 / 23.4 ps           50.4 / 44.3 ps
Port-register skew at SS                       16.90 ps                  16.92 ps
Clock insertion at SS, skew SS / FF            318.6, 69.2 / 51.0 ps     318.6, 69.2 / 51.0 ps
Hold buffers                                   2,854                     2,854
Static IR drop, VDD                            1.29%                     1.29%
Power at the workload                          79.52 mW                  79.54 mW
Logic (combinational group)                    9.107 mW                  9.119 mW
Coverage, lines / branches                     99.7% / 99.6%             99.7% / 99.6%
Mutants, all / control                         90% / 90%                 90% / 90%
=============================================  ========================  ========================

The synthesized netlist of the patched copy has 73,798 cells against 73,802
in 1.3, but the layout keeps 1.3's cells, so the figures of the frozen check
and the cell counts above are those of the layout. The 31 spares add about
0.012 mW of logic power at the workload.

Lane flag proof
---------------

The mutant that holds lane 0's overrun flag at 0 survived every bench since
release 1.2. A simulation of the bench showed that lane 1 takes its first
branch table one cycle after lane 0 after every core reset, because the
estimator's table port serves the lowest lane first, and that both lanes
are in lockstep once they wait for the first spine samples. ``make
prove-lane-flags`` proves by k-induction at depth 20 over the whole block
(memories and three control inputs cut free) that the flags of lanes 0 and 1,
and of 2 and 3, are equal in every cycle from the core reset on (42 s), and a
cover task reaches the start-up lag at step 37 and the lockstep after it at
step 48. On a copy whose lane flag term moves from forward step 0 to step 3,
the assertions fail at step 37 (``make prove-lane-flags-broken``, 47 s). The
formal folder's README gives the assertions, the cuts and the limits.

Release runs 26 and 27
----------------------

Run 26 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from an empty
build in a clean clone of commit b13c15d, which records run 25's figures. It
built the layout of release 1.3 (final DEF and GDS MD5 5b442beb and 68eb0f3b,
those of release run 23), applied the ECO and signed it off in 36.4 minutes,
with final DEF and GDS MD5 e745f58c and 62da7b04, those of run 25:

.. code-block:: text

   SIGNOFF PASS mapd-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   metal-signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0, changed paths exit 0

Run 27 is the same command in a clean clone of commit b1c8c88, which adds the
lane flag proof, the bench patch's README entry for it, the shared platform
script of the timing and picture scripts and the change's picture. None of
these is an input of the layout.

It passed in 36.3 minutes with the same layout as runs 25 and 26 (final DEF
and GDS MD5 e745f58c and 62da7b04, the 1.3 layout it built on 5b442beb and
68eb0f3b):

.. code-block:: text

   SIGNOFF PASS mapd-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   metal-signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0, changed paths exit 0

Commits after b1c8c88 add only documents and run records.

``make signoff-base``, which signs off the base layout as release 1.3, is
the ``make signoff`` of release 1.3 under a new name, and was not run in this
release.
