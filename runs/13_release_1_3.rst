Release 1.3
===========

Release 1.3 rebuilds the block from sources that hold the overrun flag of
release 1.2, with three layout changes aimed at the hold buffers and the
clock margins, and spare cells. This record gives the hold buffers of 1.2 by
class, the trial layouts that decided each change, whole sign-off runs 21
and 22 and release run 23, and 1.2 and 1.3 side by side.

Hold buffers of release 1.2
---------------------------

``scripts/hold_classes.py`` (``make hold-classes``) was run on the final
layout of release 1.2 (run 18's DEF, which equals run 19's) with its hand-off
parasitics at FF. For each hold buffer it times the worst hold path through
it and subtracts the hold buffers' own delays. A class is "func", "shift" or
"both" where that path fails hold without the buffers, "margin" where it meets
0 ps but not the 20 ps margin of placement and tree repair, and "met" where it
meets 20 ps at FF (such buffers serve hold at SS, or the routed layout's own
repair). Skew is the capture clock less the launch clock, and own delay the
launch clock to data without the buffers.

.. code-block:: text

   ======================================  =======  ====  =====  ====  ======  ===  =========  ========  ==========
   Class                                   Buffers  func  shift  both  margin  met  Skew (ps)  Own (ps)  Skew > own
   ======================================  =======  ====  =====  ====  ======  ===  =========  ========  ==========
   scan hop between chain neighbours       10493    0     1633   91    8604    165  32.0       39.2      1153
   register into memory                    5297     4621  0      110   484     82   44.8       65.6      46
   register into register, two gates       220      17    0      0     127     76   34.8       53.0      13
   register into register, gated and free  211      32    0      10    108     61   43.4       53.4      35
   port                                    97       49    0      0     47      1    n/a        n/a       0
   register into register, free tree       70       3     0      0     59      8    37.5       55.7      0
   scan input from its port                69       0     67     0     2       0    n/a        n/a       0
   All                                     16457    4722  1700   211   9431    393
   ======================================  =======  ====  =====  ====  ======  ===  =========  ========  ==========

Scan hops take 64% of the buffers, and 82% of those were added only for the
margin: the chains were stitched before the tree existed, so a hop mostly
joined two leaves, often a gated and a free one. Memory inputs take 32%,
because each memory was clocked 45 ps after its write registers at the
median while it needs 50 ps of hold. The specification ("Hold repair") gives
the fixes. The script was seen to fail on a missing parasitics file and on
a placed layout, which holds no hold buffer. The two new targets of ``make
check-targets`` were seen to fail with their limits set below run 22's
figures (2,000 hold buffers, 15 um to a spare group), and the spare target
failed on trial 21i's layout, whose farthest cell lay 41.1 um from a group.

Trials
------

Each trial ran ``make gds`` at 8 threads (21k at 6, whose placement was
checked equal to that of 8 threads) on a scratch build folder, from the
folded sources and the flow of its time. The hold buffers are counted from
the final netlist's instance names, setup and hold are the flow's last figures
after the routed layout's repair (its own extraction, both corners loaded),
and the insertion delay is ``make clock-tree`` at SS on the flow's extraction,
which gave the same figures as the hand-off parasitics on 21j.

=====  ===========================================================  ========  ========  ========  ============
Trial  Change                                                       Hold      Setup SS  Hold FF   Insertion SS
                                                                    buffers   (ps)      (ps)      (ps)
=====  ===========================================================  ========  ========  ========  ============
21a    Folded sources on the 1.2 flow                               15,528    +12.2     +13.4     not measured
21b    Chains ordered along the tree; each memory gate raised by    2,508     +11.4     +13.2     348 (sign-off
       whole levels toward 30 ps ahead of its write registers                                     sink list)
21c    21b with the 60 spare groups                                 4,868     +11.5     +12.1     not measured
21d    21c with ``-max_skew 60``: the same layout as 21c            4,868     +11.5     +12.1     not measured
21e    21c with the tree evened out by skew after it is built       3,970     +16.0     +9.9      not measured
21f    Evening judged by timing; memory gate on the free net whose  7,788     +15.1     +11.3     not measured
       driver arrives nearest the aim
21g    21f without the evening                                      7,503     +21.2     +11.3     not measured
21h    Memory gate at the pin of a free net nearest the aim, with   4,239     +18.3     +11.3     not measured
       the evening by skew
21i    21h, the pick measured and repeated up to four times         3,425     +34.0     +11.8     not measured
21j    21i, spare points moved the shortest way off the macros      2,751     +9.3      +12.5     388.9
21k    21j with a memory lead of 50 ps                              2,742     +15.3     +10.8     not measured
21l    21j without the evening                                      4,066     +29.0     +10.6     398.9
21m    21j with LVT tree buffers from ``BUFx4``, ``BUFx24`` root    2,854     +28.0     +11.4     318.6
21n    21j with RVT tree buffers of ``BUFx6f`` and up only           4,519     +7.1      0.0       410.5
=====  ===========================================================  ========  ========  ========  ============

The chain order took the buffers from 15,528 to 2,508 (21b): 20,331 of 22,599
hops stayed on one leaf net, and every chain end came within 7 ps of the mean
arrival. Sign-off's ``slack``, ``clocks`` and ``electrical`` checks alone on
21b read setup +18.0 ps, hold +11.4 ps at FF and port skew 15.1 ps.

The spare flip-flops, placed at fixed points, changed the tree (21c): its
depth went from 6-7 to 6-10 levels and the buffers back to 4,868, most of them
on memory inputs (2,030, at a median skew of 26.8 ps at FF) and between
registers behind different gates (1,819). Raising a memory gate by whole
levels moved its clock by 54 to 70 ps a step, too coarse for the aim.
Evening the tree by skew (21e) brought 3,970, while the same command judged
by timing (21f) left as many as no evening (21g). Hanging the memory gate at
a pin of a free net within 40 um, chosen by that pin's arrival plus the
gate's own delay, and measuring and picking again with the error taken off
the aim (21i), brought each memory within 1 to 29 ps of its aim and the
buffers to 3,425.

Run 21, the whole sign-off of 21j, passed every check of the sign-off
command but ``record`` (its figures differed from the recorded ones of
release 1.1, as they must) and failed the own clock tree check:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 14469, recorded as 15331 (within 307)
           fail excepted_endpoints: 1624, recorded as 1620 (within 0.02)
   clock-tree SS: clk_core insertion delay, largest of 22033 sinks   388.9 ps   budget 380 ps   FAIL
   clock-tree FF: clk_core skew over every register and macro clock pin   62.6 ps   budget  70 ps   PASS

The latest sink, ``u_lane[1].lane.alpha_even[103]``, sat behind a root
``BUFx3`` (49.6 ps), a ``BUFx6f`` and seven more stages of 50 to 80 ps each,
at the south-west corner farthest from the clock pin. Without the evening
(21l) the insertion rose to 398.9 ps and the FF skew to 72.0 ps, over its
budget. Strong RVT buffers alone did worse (21n). LVT buffers of ``BUFx4`` and
up with a ``BUFx24`` root (21m) took the insertion to 318.6 ps with the skew at
69.2 ps (SS) and 51.0 ps (FF), and the hold buffers to 2,854. A memory lead of
50 ps in place of 30 ps (21k) left the count as it was, so the lead stays at
30 ps.

Run 22
------

Run 22 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
49be18c, whose flow is that of trial 21m, on a build folder whose layout equals
21m's byte for byte (final DEF MD5 5b442beb, GDS 68eb0f3b). It took 26.4
minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  slack        36 of 36 items passed, 264 s
   PASS  crossings    7 of 7 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 719 s
   PASS  power        4 of 4 items passed, 879 s
   PASS  gatesim      24 of 24 items passed, 930 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1331 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=79.525 period_ns=1 setup_slack_ns=0.038594 hold_slack_ns=0.010275 ...
   SIGNOFF PASS mapd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock-tree SS: clk_core insertion delay, largest of 22033 sinks   318.6 ps   budget 380 ps   PASS
   clock-tree SS: clk_core skew over every register and macro clock pin   69.2 ps   budget 140 ps   PASS
   clock-tree FF: clk_core skew over every register and macro clock pin   51.0 ps   budget  70 ps   PASS
   check-targets: hold buffers   <= 8000   2854 of 83235 function cells (3.4 %)   PASS
   check-targets: spare groups   60, every cell within 25 um of one   60, farthest cell 21.2 um   PASS
   scan-shift: PASS (16 chains, 22735 flops, build/final/mapd.v)
   signoff: command exit 0, hand-off exit 0, own checks exit 0

``runs/signoff.csv`` holds its figures under ``mapd``. The goals were then the
88 mW power budget and the 40 ps port skew. The second power goal of 80.1 mW
was added after run 22, and run 23 judges it. The hand-off abstract was
compared with that of release 1.2, built by release run 19 from commit
17fa9ba (``make compare-lef LEF_REFERENCE=...``):

.. code-block:: text

   lef-compare: build/handoff/mapd.lef: mapd, SIZE 328.32 BY 164.16, 206 pins with 269 shapes
   lef-compare: PASS (outline, origin, and every pin's direction, use, layers and shapes are equal)

The check was seen to fail on a copy of the 1.2 abstract with one pin edge
moved by one track (48 nm).

Hold buffers of run 22, by the same script with the hand-off parasitics at FF:

.. code-block:: text

   ======================================  =======  ====  =====  ====  ======  ===  =========  ========  ==========
   Class                                   Buffers  func  shift  both  margin  met  Skew (ps)  Own (ps)  Skew > own
   ======================================  =======  ====  =====  ====  ======  ===  =========  ========  ==========
   register into memory                    1247     326   0      0     796     125  14.8       65.0      0
   scan hop between chain neighbours       673      0     49     0     622     2    29.1       38.4      30
   register into register, two gates       409      111   0      0     277     21   41.2       51.5      30
   register into register, gated and free  288      38    0      0     213     37   36.0       50.5      34
   port                                    111      96    0      0     15      0    n/a        n/a       0
   register into register, free tree       92       0     0      0     74      18   34.9       54.4      0
   scan input from its port                34       0     28     0     6       0    n/a        n/a       0
   All                                     2854     571   77     0     2003    203
   ======================================  =======  ====  =====  ====  ======  ===  =========  ========  ==========

The scan hops that keep buffers are those from one leaf to the next. The
memories still come 14.8 ps after their write registers at FF on the median,
because the aim is set at SS with the late arrivals and the variation on the
unshared branches comes on top (review finding P3), so most of their
buffers serve the margin. The register classes between gated branches grew
from 501 to 789 buffers with the new tree.

Run 23
------

Run 23 is the release run: a clean clone of commit bb3f1e3 with an empty
build folder, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``, run with
an empty home folder, in 26.5 minutes. Its final DEF and GDS equal run 22's
(MD5 5b442beb and 68eb0f3b), and so do its figures. The commit adds to
run 22's only the 80.1 mW goal, the abstract comparison, the spare table's
generator, a comment in the tree step and documents.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=79.525 period_ns=1 setup_slack_ns=0.038594 hold_slack_ns=0.010275 ...
   SIGNOFF PASS mapd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   - Check of the views: PASS (work/check_views.log)
   own-checks: PASS
   signoff: command exit 0, hand-off exit 0, own checks exit 0
   lef-compare: PASS (outline, origin, and every pin's direction, use, layers and shapes are equal)

The record check passed against run 22's figures. The abstract of run 23 is
byte for byte that of release 1.2 (MD5 e4ac29e8), since the pins, outline and
obstruction layers are unchanged.

Release 1.2 and 1.3
-------------------

=================================================  ==================  ==================
Figure (sign-off unless named)                     1.2 (run 18)        1.3 (run 22)
=================================================  ==================  ==================
Hold buffers (own check)                           16,457              2,854
of them scan hops                                  10,493              673
of them memory inputs                              5,297               1,247
of them between registers                          501                 789
of them at ports and scan inputs                   166                 145
Clock insertion at SS (own check)                  397.0 ps            318.6 ps
``clk_core`` skew at SS and FF (own check)         82.5 ps, 47.2 ps    69.2 ps, 51.0 ps
Port-register skew at SS                           48.5 ps             16.9 ps
Mean clock arrival at SS                           349.8 ps            282.7 ps
Setup at SS, ``func`` and ``shift``                +29.2 ps, +727.0    +38.6 ps, +772.5
Hold at FF and SS                                  +9.1 ps, +31.2 ps   +10.3 ps, +38.6 ps
Clock-pin slew at TT                               35.4 ps             34.0 ps
Static IR drop, VDD and VSS                        1.06%, 1.07%        1.29%, 1.05%
Power at the workload                              80.1 mW             79.5 mW
Cells synthesized, placed                          73,802, 96,963      73,802, 84,075
Spare cells among the placed                       none                840
Cell area                                          15,429 um2          14,510 um2
Wire length                                        677,986 um          650,275 um
Flip-flops on the chains                           22,615              22,735 (120 spare)
=================================================  ==================  ==================

The worst VDD drop sits at the LVT leaf buffer ``clkbuf_leaf_35_clk_core``
(75.1, 118.0) um, within the block's 1.5% share. Power by part, from
sign-off's per-instance reports of runs 18 and 22 at TT
(``scripts/power_parts.py``):

================================================  ========  ========
Part                                              1.2 (mW)  1.3 (mW)
================================================  ========  ========
Macros (Liberty, plus the estimates)              43.3      43.3
Flip-flops                                        17.4      17.4
Clock tree buffers                                7.8       8.0
Register clock gates                              1.5       1.6
Hold buffers                                      1.3       0.3
Inverters                                         2.5       2.5
Other logic and buffers                           6.2       6.4
Spare cells                                       0.0       0.1
Block                                             80.1      79.5
================================================  ========  ========

The hold buffers saved 1.07 mW. The LVT tree took 0.23 mW of it back, the
spare cells 0.15 mW (nearly all in the clock pins of the 120 spare
flip-flops) and the other logic 0.15 mW, so the block fell by 0.58 mW.

Not run
-------

The flow's margins were not changed, so no trial tested a smaller hold
margin. Chain members were not regrouped by whole leaves, which the review
proposed, because the count met its target without it. The memory lead was
not set per memory from the derated FF skew. The thread count was checked at
placement only (6 against 8 threads), and whole runs were made at 8 threads.
