Overrun ECO
===========

Release 1.2 adds the ``OVERRUN`` flag to the final layout of release 1.1 by a
functional ECO (specification, "Release 1.2 overrun ECO"). Runs 16a to 16m
built the ECO on the 1.1 database of commit 977dc57, whose final DEF and GDS
have the MD5 sums of release run 15 (778e18ef and bac7656b), and judged each
step on the ECO's own timing (the router's extraction, both corners loaded) or on
sign-off checks run alone. None of them changed the 1.1 layout.

First layouts
-------------

Run 16a took the first patch, with the lanes' epoch checks on 16 bits as the
assertions had them, into the database with no repair. Placed, legalized and
routed, the patch left setup at SS far short:

.. code-block:: text

   u_lane[3].lane.overrun$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)             1306.94 1790.28 -483.34 (VIOLATED)
   u_lane[2].lane.overrun$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)             1276.61 1693.47 -416.87 (VIOLATED)
   u_lane[1].lane.u_smpllr.u_macro/raddr_in[4] (fakeregfile_64x64)     1288.16 1374.37  -86.21 (VIOLATED)

The lanes' paths ran from the estimator's 16-bit epoch count across the die
through a 16-bit subtraction, and the register file's address lost 86 ps to
the loads that the patch hung on existing nets. The epoch compares were cut to
five bits (the specification gives the range that allows it), and the ECO
gained one round of repair on extracted wires, with every start cell held at
its size and place. Run 16b, with both, reached +21.5 ps of setup at SS and
+12.0 ps of hold at FF in the ECO's timing (1.1: +20.8 and +11.9). Its setup
repair had taken out and rebuilt one start buffer (``rebuffer392``, moved
0.05 um), so the repair now runs without buffer removal, pin swaps, gate
cloning or the clock changes of its last pass, and any start cell that a
repair moves is put back before legalization.

Run 16c was the first ECO from ``make overrun``, judged by sign-off with
``--only logic,timing,layout,decks``. Every check passed but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 233 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...
   PASS  slack        36 of 36 items passed, 241 s
   PASS  frozen       7 of 7 items passed, 175 s
   figures: ... power_mw=80.084 ... setup_slack_ns=0.027838 hold_slack_ns=0.010412 ...

The new read path of ``apb_prdata[2]`` tapped the APB address ports ahead of
their input buffers. The cone copy now takes a port's signal from the output
of the port's buffer, where the 1.1 logic takes it. The frozen check, run
alone on this layout before its table had any exception, named the 15 removed
cells of the old read path and the 19 new registers as the only changes, and
counted 1,154 cells added, none moved and 2,118 nets routed again.

Run 16d was ``make signoff`` on the next ECO layout, in which the estimator
had lost its term for a decision without a window (no run could reach it) and
the port taps had moved behind the buffers. The sign-off command failed only
``goals`` and ``record``:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
           fail port_skew_ns: 0.049592 (at most 0.049)
   figures: ... power_mw=80.069 period_ns=1 setup_slack_ns=0.027819 hold_slack_ns=0.009186 ...
   SIGNOFF FAIL mapd-overrun (not signed off): 28 passed; failed: goals, record; ...

``record`` failed because ``runs/signoff.csv`` had no rows of this
configuration yet. The hand-off and own checks of the same ``make signoff``
are not a result of run 16d: the ECO script and the chain script were edited
while the run went on, so make rebuilt the ECO layout before the hand-off,
which then refused a sign-off run of another layout, and the own clock check
(399.6 ps against 398 ps) measured that rebuilt layout.

Clock margins
-------------

Sign-off's ``clocks`` check, run alone on 16c's layout and on the 1.1 layout,
gave the port-register skew at SS as 49.76 ps against 48.13 ps, and the latest
clock pin as 399.2 ps against 397.0 ps. The new registers had taken leaves of
port registers. With the neighbour rules of the specification (no leaf of a
port register, no leaf under a parent of the latest pins), run 16e still gave

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 724 s
           fail port_skew/func/SS/clk_core: 0.050518 ns (at most 0.05), u_lane[3].lane.u_forward_acs.state_metrics[24]$_DFFE_PP_/CLK at 0.3999, mean 0.3494; 1 of 117 port registers over

The worst port register is the head of a scan chain in lane 3 and shares the
branch of the latest clock pin, the alpha memory of lane 3. Along that branch,
the extracted capacitance of three clock nets had grown with no change of
their wires or loads:

=================================  ============  ============  ======
Net (driver)                       1.1           16e           Change
=================================  ============  ============  ======
``clkbuf_2_1_0_clk_core``          33.40 fF      33.86 fF      +0.46
``clkbuf_leaf_60_clk_core``        22.29 fF      22.95 fF      +0.66
``clkbuf_leaf_318_clk_core``       26.01 fF      26.67 fF      +0.66
=================================  ============  ============  ======

A comparison of the routed wires found the cause: new and rerouted signal
nets of the patch, most of them repair buffers' nets, ran on the M6 track next
to these clock wires for 11 to 18 um each (64 to 192 nm apart). The runs that
followed changed one thing each and read the latest clock pin in the ECO's
timing, before the ECO and after it:

=====  ===========================================================  ==================
Run    Change                                                       Latest pin moved
=====  ===========================================================  ==================
16e    neighbour rules                                              +2.8 ps
16f    double spacing for the patch's nets                          +5.4 ps
16g    epoch check of table fetches in the estimator, not the       +2.2 ps
       lanes, so no net runs from the estimator to a lane
16h    16g, and global routing capacity halved on the guides of     +1.7 ps
       the latest pins' clock nets
16i    16h, and the patch routed on M2 to M5                        +0.3 ps
16j    16g, and the patch routed on M2 to M5                        +0.2 ps
=====  ===========================================================  ==================

The clock trunks run on M6 and M7 along their length, so routing the patch
below them removes the coupling, and the capacity change adds nothing. Run
16j's sign-off ``clocks`` check gave a port-register skew of 48.47 ps at SS
(1.1: 48.13 ps with the same version of the command) and a clock skew of 81.4
ps (1.1: 81.5 ps). The ECO keeps the estimator's epoch check and the layers
M2 to M5, and drops the spacing and the capacity change.

Via rules above M5
------------------

Run 17 was ``make signoff`` with ``--record`` on the layout of run 16j. Every
check but one passed, the goals too (port-register skew 48.5 ps), and the own
checks passed with the insertion delay at SS at 397.0 ps against 398 ps:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1163 s
           fail rules/Lef58CutSpacingTable/V5: 4 in .../routing/violations.txt: eco_overrun_net_625 at 305.316 143.760 um,
           u_lane[3].lane._0516_ at 323.796 117.648 um, u_lane[3].lane._0825_ at 308.052 112.976 um and 1 more
   figures: ... power_mw=80.103 period_ns=1 setup_slack_ns=0.029214 hold_slack_ns=0.009099 ...
   SIGNOFF FAIL mapd-overrun (not signed off): 28 passed; failed: routing; ...

The router, kept to M5, had placed four V4 cuts of the patch's nets too close
to V5 cuts of the start. It reported them in the repair round and could not
mend them, and the ECO went on. The hand-off of run 17 failed as well, for a
fault of the project's report script, which matched the sign-off run against
the 1.1 DEF by a fixed name; it now matches the hand-off's own DEF. Three
ways to mend the cuts were tried:

=====  =======================================================  ==================  ========================
Run    Route                                                    Latest pin moved    Violations left
=====  =======================================================  ==================  ========================
16k    global routes on M2 to M5, detailed route over M2 to M7  +2.3 ps             none in the router
16l    detailed route held to M2 to M5 by its own options,      +46.3 ps            none in the router, but
       then over M2 to M7                                                           62,566 in the first pass
16m    as 16j, then a second detailed route over M2 to M7       +0.2 ps             none
=====  =======================================================  ==================  ========================

In run 16k the detailed router took long wires up to M6 again. In run 16l the
router's own layer options tore up the start's routing, and its clean-up
rerouted clock nets. Run 16m mends the four cuts and nothing else, so the ECO
now ends each route with a second pass over the whole range and stops if any
violation is left.

Not checked
-----------

The trial layouts were judged on the checks named above only. The hand-off
views and own checks of runs 16d and 17 do not count, as said, except run
17's own checks, which ran on its layout. The ECO's own timing
reads the latest clock pin about 32 ps later than sign-off's clock check, so
its moves in the table are relative figures.
