Release 1.0
===========

Run 12 is the release run. A clean clone of commit 8af9c87 with an empty
build folder ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``, which
runs the flow to GDS, ``signoff run signoff/mapd.toml --release``, ``make
handoff`` with the check of the views, and ``make own-checks``. It took 27.7
minutes and ended with ``signoff: command exit 0, hand-off exit 0, own checks
exit 0``.

The layout is the one of runs 7 and 9: the final DEF has the same MD5
(bc06491f) and the GDS, now written without dates, has MD5 23691931 as in the
repeated runs. Every sign-off figure equals run 9's except the RTL
simulation time, and the ``record`` check passed against ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  clocks       16 of 16 items passed, 743 s
   PASS  sdc          23 of 23 items passed, 743 s
   PASS  power        4 of 4 items passed, 750 s
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mapd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply are the frozen table (no ECO configuration),
antennas (the kit has no antenna rules), rebuilt views (none is committed),
levels (the block is flat) and project faults (none is listed).
``signoff/pending`` is empty, so nothing is open at the release.

Hand-off views
--------------

``make handoff`` wrote the views of ``MANIFEST.txt`` into ``build/handoff``
(commit 8af9c87), with the timing and IR excerpts taken from this run. The
check of the views passed, with the models against flat timing of the block:

.. code-block:: text

   check-views: ok   LEF SIZE 328.32 x 164.16 um, DEF DIEAREA 328.32 x 164.16 um
   check-views: ok   pins spine_data: 40 on M5, south edge, centres within 0.000 um of the DEF
   check-views: ok   VDD: USE POWER, 33 shapes on M9 against 33 in the DEF, the same
   check-views: ok   ss setup spine_*      41 ports, worst flat   255.23 ps, model   253.66 ps, widest gap -3.17 ps at spine_data[1] (within 5)
   check-views: ok   ss setup *_dec_out*   10 ports, worst flat   161.27 ps, model   160.81 ps, widest gap -0.47 ps at right_dec_out_valid (within 5)
   check-views: ok   ff hold  spine_*      41 ports, worst flat     9.01 ps, model    11.32 ps, widest gap +3.48 ps at spine_data[1] (within 5)
   check-views: ok   ff hold  *_dec_out*   10 ports, worst flat    22.78 ps, model    22.74 ps, widest gap -0.08 ps at right_dec_out[3] (within 5)
   check-views: ok   ss setup outputs  85 ports, hand-off constraints 14.25 to 25.99 ps tighter than the block's own, the credit of the shared clock path (0 to 54.92)
   check-views: PASS

The check was seen to fail on a bad input: a copy of the LEF with
``spine_data[5]`` moved to the north edge, and a copy of the SS model with the
``llr_data[3]`` arcs 10 ps slower, gave seven failures (the pin's edge and
place, and the setup and hold gaps at ``llr_data[3]``). The clock tree check
failed on a copy of the FF parasitics with one leaf clock net's capacitance
multiplied by 50 (83.3 ps of skew against 70).

Own checks
----------

.. code-block:: text

   scan-shift: PASS (16 chains, 22596 flops, build/final/mapd.v)
   reset-xcheck: PASS
   target                        limit                         measured                     result
   utilization at floorplan      46 +- 1 %                     46.27 %                      PASS
   SLVT share of standard cells  <= 32 %                       1.58 % (1720 of 108813)      PASS
   outline                       2:1 +- 0.01, long edge south  328.32 x 164.16 um, 2.000:1  PASS
   signal routing layers         M2..M7, M1 only under vias    wires on M2..M7              PASS
   macros                        9, R0/MY                      9 (5 MY, 4 R0)               PASS
   SS  clk_core insertion delay, largest of 21895 sinks     396.7 ps  400 ps  PASS
   SS  clk_core skew over every register and macro clock pin 76.0 ps  140 ps  PASS
   FF  clk_core skew over every register and macro clock pin 46.6 ps   70 ps  PASS
   clock-tree: PASS
   own-checks: PASS

The clock insertion delay at SS is 3.3 ps inside its 400 ps budget, the
closest of the own figures to a limit.

Not run: the hand-off views in a top-level flow, and timing models for
``shift``.
