Release 1.2
===========

Run 18 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
b8d6af0, on the build folder that held the 1.1 layout of release run 15
(final DEF and GDS MD5 778e18ef and bac7656b, unchanged). Make redid the
patched copy, its synthesis, the cone copy and the ECO, and then signed off
the ECO's layout under ``signoff/mapd_overrun.toml``. The ECO gave the layout
of trial run 16m in every figure (``overrun-eco: final setup_slow 15.1
hold_slow 33.9 setup_fast 276.7 hold_fast 12.0``, latest clock pin 429.7 ps in
its own timing, 1,034 cells added, none moved). The sign-off command passed
every check that applies:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 305 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed, 259 s
   PASS  rtl          6 of 6 items passed, 493 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  power        4 of 4 items passed, 928 s
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=80.103 period_ns=1 setup_slack_ns=0.029214 hold_slack_ns=0.009099 ...
   SIGNOFF PASS mapd-overrun: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: release 1.2, command exit 0, hand-off exit 0, own checks exit 0

The frozen check found the ports, pins, pin order, outline, placement and
clock tree of 1.1 unchanged but for its exceptions, the 19 new registers as
new clock sinks and the 15 removed cells, and measured the ECO at 1,034 cells
added, 15 removed, none resized or moved, and 1,943 nets routed again. The
equivalence check proved the final netlist equal to the synthesized netlist
of the patched RTL, and the ``rtl`` check to the patched RTL.
``runs/signoff.csv`` holds its figures under ``mapd-overrun``, beside those of
run 14 under ``mapd``.

Margins of 1.1 and 1.2
----------------------

==============================  ==============  ==============  ===================
Figure                          1.1 (run 14)    1.2 (run 18)    Limit or target
==============================  ==============  ==============  ===================
Port-register skew at SS        48.1 ps         48.5 ps         <= 50 ps, ECO <= 49
Clock insertion at SS (own)     396.7 ps        397.0 ps        <= 400 ps, ECO <= 398
Setup at SS, ``func``           +29.3 ps        +29.2 ps        >= 0
Setup at SS, ``shift``          +773.9 ps       +727.0 ps       >= 0
Hold at SS                      +31.3 ps        +31.2 ps        >= 0
Hold at FF                      +9.5 ps         +9.1 ps         >= 0
Static IR drop, VDD / VSS       1.06% / 1.07%   1.06% / 1.07%   <= 3%
Power at the workload           80.0 mW         80.1 mW         <= 88 mW
Clock-pin slew at TT            33.1 ps         35.4 ps         <= 60 ps
Cells, placed                   95,944          96,963
Wire length                     652,753 um      677,986 um
Mutants caught                  93% / 90%       90% / 90%       26 of 30, 14 of 20
==============================  ==============  ==============  ===================

The worst port register is still the head of a scan chain in lane 3
(``u_lane[3].lane.u_forward_acs.state_metrics[24]``, 398.2 ps against a mean
of 349.8 ps), and the latest clock pin still the alpha memory of lane 3. The
worst setup path is the forward ACS recursion of lane 2, as in 1.1. Setup in
``shift`` is now the bound on the new crossing from ``status_held[129]`` to
``status_overrun``, 727 ps inside it, 47 ps less than the worst crossing of
1.1. The wire length grew by 25 mm, 3.9%, because the
patch's nets and the 1.1 nets that gained a pin were routed again below M6.
The mutants draw moved with the patched RTL, and 27 of 30 and 18 of 20 were
caught. Three mutants fell in the new logic: the LMS capture term with its
position compare inverted and ``llr_read_block[1]`` of lane 3 held at 0 were
caught, and lane 0's flag held at 0 survives (``eco/README.rst`` gives why
no run at the ports can catch it). The other three survivors are those of
release 1.1.

The own checks passed on the same layout: the scan shift of all 16 chains
with their new lengths (22,615 flip-flops), the four-state reset simulation
of the patched RTL, the targets (utilization 43.2%, SLVT 2.6%), and the clock
tree (insertion at SS 397.0 ps against the ECO's 398 ps, skew 82.5 ps at SS
and 47.2 ps at FF). The hand-off views passed their check, with the models
within 3.74 ps of flat timing.

Release run
-----------

Run 19 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a clean
clone of commit 17fa9ba, with an empty build folder. It took 30.7 minutes from
the synthesis of release 1.1 to the end of the own checks. The 1.1 layout came
out equal to that of release run 15 (final DEF and GDS MD5 778e18ef and
bac7656b), and the 1.2 layout equal to that of run 18 (1f41b98e and 24058cc9).
The sign-off command passed every check with the release bars, the record
check too:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  drc          3 of 3 items passed, 1230 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=80.103 period_ns=1 setup_slack_ns=0.029214 hold_slack_ns=0.009099 ...
   SIGNOFF PASS mapd-overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 1.2, command exit 0, hand-off exit 0, own checks exit 0

Its figures, the hand-off check and the own checks (insertion at SS 397.0 ps,
scan shift of 22,615 flip-flops in 16 chains) are those of run 18.

Base
----

Run 20 is ``make signoff-base NUM_CORES=4`` at commit 17fa9ba, on the build
folder of run 18, whose 1.1 layout is that of release run 15 byte for byte. It
signed off the base configuration on the base layout again with the same
version of the command:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mapd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: release 1.1, command exit 0, hand-off exit 0, own checks exit 0

So release 1.1 still builds and passes from the commits of release 1.2.
