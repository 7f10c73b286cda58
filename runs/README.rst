Runs
====

Each row is a run that decided something. The record beside it gives the
report lines, the diagnosis and the fix. Slack is at the slow corner (SS) in
``func`` unless the row says otherwise, and hold is the worst of the slow and
fast corners. Area is the die area.

=====  ==============================  =========  ===============  ========  ========  =======  ========  =====  ==========
Run    Record                          Commit     Stage reached    WNS (ps)  TNS (ps)  Hold     Overflow  DRC    Area (um2)
                                                                                       (ps)
=====  ==============================  =========  ===============  ========  ========  =======  ========  =====  ==========
1      ``01_lms_stability.rst``        e2a8c84    C model          n/a       n/a       n/a      n/a       n/a    n/a
2      ``02_trial_synthesis.rst``      aa872b1    synthesis        -62.5     -4101     n/a      n/a       n/a    n/a
3      ``03_first_pass.rst``           aa872b1    placement        -30.3     -50.3     -9.8     n/a       n/a    49,726
4      ``03_first_pass.rst``           aa872b1    GDS, sign-off    +74.0     0         +11.3    0         0      49,726
5      ``04_stale_core_ready.rst``     1865d0f    testbench        n/a       n/a       n/a      n/a       n/a    n/a
6      ``05_bump_grid_and_tree.rst``   5df2808    GDS, sign-off    +42.4     0         +10.0    0         1,063  53,897
7      ``05_bump_grid_and_tree.rst``   04f9423    GDS, layout      +22.0     0         +8.9     0         0      53,897
                                                  checks
8      ``06_repeatable_runs.rst``      56a5a41    GDS, flow only   +11.3     0         +2.8     0         n/a    53,897
9      ``07_whole_signoff.rst``        876ffc8    GDS, sign-off    +22.0     0         +8.9     0         0      53,897
10     ``07_whole_signoff.rst``        1c8150a    GDS, flow and    +31.0 to  0         n/a      0         n/a    53,897
                                                  own timing       +43.4
11     ``07_whole_signoff.rst``        1c8150a    GDS, flow only   +20.3     0         +10.8    0         n/a    53,897
12     ``08_release.rst``              8af9c87    GDS, release     +22.0     0         +8.9     0         0      53,897
                                                  sign-off
13a    ``09_clock_gating.rst``         scratch    GDS, flow only   -10.4     n/a       +3.8     0         n/a    53,897
13b    ``09_clock_gating.rst``         scratch    GDS, flow and    +24.3     0         +12.1    0         n/a    53,897
                                                  power
13c    ``09_clock_gating.rst``         scratch    GDS, flow only   +10.1     0         +11.9    0         n/a    53,897
13d    ``09_clock_gating.rst``         scratch    GDS, flow only   +3.8      0         +11.0    0         n/a    53,897
13e    ``09_clock_gating.rst``         scratch    GDS, flow only   +11.2     0         +12.5    0         n/a    53,897
13f    ``09_clock_gating.rst``         scratch    GDS, flow only   +11.0     0         +10.2    0         n/a    53,897
13g    ``09_clock_gating.rst``         scratch    GDS, flow only   +13.7     0         +9.1     0         n/a    53,897
13h    ``09_clock_gating.rst``         scratch    GDS, flow only   +11.0     0         +12.6    0         n/a    53,897
13i    ``09_clock_gating.rst``         scratch    GDS, flow only   +11.0     0         +12.5    0         n/a    53,897
13j    ``09_clock_gating.rst``         scratch    GDS, flow only   +23.8     0         +12.5    0         n/a    53,897
13k    ``09_clock_gating.rst``         bc85b18    GDS, flow and    +13.0     0         +10.0    0         n/a    53,897
                                                  sign-off slack
13l    ``09_clock_gating.rst``         997dad3    GDS, flow and    +29.3     0         +9.5     0         n/a    53,897
                                                  sign-off slack
14     ``10_release_1_1.rst``          997dad3    GDS, sign-off    +29.3     0         +9.5     0         0      53,897
15     ``10_release_1_1.rst``          977dc57    GDS, release     +29.3     0         +9.5     0         0      53,897
                                                  sign-off
16a    ``11_overrun_eco.rst``          scratch    ECO, own timing  -483.3    n/a       n/a      0         n/a    53,897
16b    ``11_overrun_eco.rst``          scratch    ECO, own timing  +21.5     0         +12.0    0         n/a    53,897
16c    ``11_overrun_eco.rst``          scratch    ECO, sign-off    +27.8     0         +10.4    0         0      53,897
                                                  no function
16d    ``11_overrun_eco.rst``          scratch    ECO, sign-off    +27.8     0         +9.2     0         0      53,897
16e    ``11_overrun_eco.rst``          scratch    ECO, clocks and  +27.8     0         +10.6    0         n/a    53,897
                                                  slack checks
16f    ``11_overrun_eco.rst``          scratch    ECO, own timing  +14.5     0         +10.0    0         n/a    53,897
16g    ``11_overrun_eco.rst``          scratch    ECO, own timing  +19.4     0         +12.0    0         n/a    53,897
16h    ``11_overrun_eco.rst``          scratch    ECO, own timing  +20.5     0         +12.0    0         n/a    53,897
16i    ``11_overrun_eco.rst``          scratch    ECO, own timing  +20.7     0         +12.0    0         n/a    53,897
16j    ``11_overrun_eco.rst``          scratch    ECO, own timing  +15.1     0         +12.0    0         n/a    53,897
                                                  clocks check
16k    ``11_overrun_eco.rst``          scratch    ECO, own timing  +16.2     0         +12.0    0         n/a    53,897
16l    ``11_overrun_eco.rst``          scratch    ECO, own timing  +12.8     0         -0.0     0         n/a    53,897
16m    ``11_overrun_eco.rst``          scratch    ECO, own timing  +15.1     0         +12.0    0         0      53,897
17     ``11_overrun_eco.rst``          f0fa77c    ECO, sign-off    +29.2     0         +9.1     0         4      53,897
18     ``12_release_1_2.rst``          b8d6af0    ECO, sign-off    +29.2     0         +9.1     0         0      53,897
19     ``12_release_1_2.rst``          17fa9ba    ECO, release     +29.2     0         +9.1     0         0      53,897
                                                  sign-off
20     ``12_release_1_2.rst``          17fa9ba    GDS, sign-off    +29.3     0         +9.5     0         0      53,897
                                                  of 1.1
21a    ``13_release_1_3.rst``          scratch    GDS, flow only   +12.2     0         +13.4    0         n/a    53,897
21b    ``13_release_1_3.rst``          scratch    GDS, flow only   +11.4     0         +13.2    0         n/a    53,897
21c    ``13_release_1_3.rst``          scratch    GDS, flow only   +11.5     0         +12.1    0         n/a    53,897
21d    ``13_release_1_3.rst``          scratch    GDS, flow only   +11.5     0         +12.1    0         n/a    53,897
21e    ``13_release_1_3.rst``          scratch    GDS, flow only   +16.0     0         +9.9     0         n/a    53,897
21f    ``13_release_1_3.rst``          scratch    GDS, flow only   +15.1     0         +11.3    0         n/a    53,897
21g    ``13_release_1_3.rst``          scratch    GDS, flow only   +21.2     0         +11.3    0         n/a    53,897
21h    ``13_release_1_3.rst``          scratch    GDS, flow only   +18.3     0         +11.3    0         n/a    53,897
21i    ``13_release_1_3.rst``          scratch    GDS, flow only   +34.0     0         +11.8    0         n/a    53,897
21j    ``13_release_1_3.rst``          scratch    GDS, flow only   +9.3      0         +12.5    0         n/a    53,897
21k    ``13_release_1_3.rst``          scratch    GDS, flow only   +15.3     0         +10.8    0         n/a    53,897
21l    ``13_release_1_3.rst``          scratch    GDS, flow only   +29.0     0         +10.6    0         n/a    53,897
21m    ``13_release_1_3.rst``          scratch    GDS, flow only   +28.0     0         +11.4    0         n/a    53,897
21n    ``13_release_1_3.rst``          scratch    GDS, flow only   +7.1      0         0.0      0         n/a    53,897
21     ``13_release_1_3.rst``          scratch    GDS, sign-off    +22.3     0         +10.5    0         0      53,897
22     ``13_release_1_3.rst``          49be18c    GDS, sign-off    +38.6     0         +10.3    0         0      53,897
23     ``13_release_1_3.rst``          bb3f1e3    GDS, release     +38.6     0         +10.3    0         0      53,897
                                                  sign-off
24a    ``14_release_1_4.rst``          scratch    metal ECO,       n/a       n/a       n/a      0         n/a    53,897
                                                  frozen, equiv
24b    ``14_release_1_4.rst``          scratch    metal ECO,       -202.3    -476.3    +10.3    0         0      53,897
                                                  sign-off
24c    ``14_release_1_4.rst``          scratch    metal ECO,       +38.6     0         +10.3    0         n/a    53,897
                                                  sign-off slack
25     ``14_release_1_4.rst``          9dd9666    metal ECO,       +38.6     0         +10.3    0         0      53,897
                                                  sign-off
26     ``14_release_1_4.rst``          b13c15d    ECO, release     +38.6     0         +10.3    0         0      53,897
                                                  sign-off
27     ``14_release_1_4.rst``          b1c8c88    ECO, release     +38.6     0         +10.3    0         0      53,897
                                                  sign-off
20a    ``15_release_2_0.rst``          8920ddb    1.4 layout,      -52.4     -6149     +10.3    n/a       n/a    53,897
                                                  timing at 909
28     ``15_release_2_0.rst``          4d7f398    GDS, sign-off    +29.8     0         +9.8     0         n/a    53,897
                                                  stopped
29     ``15_release_2_0.rst``          9e47ab8    GDS, sign-off    +43.8     0         +11.2    0         0      53,897
30a    ``15_release_2_0.rst``          scratch    GDS, own checks  +25.8     0         +2.1     0         n/a    53,897
30b    ``15_release_2_0.rst``          scratch    GDS, own checks  +27.7     0         +11.9    0         n/a    53,897
30c    ``15_release_2_0.rst``          scratch    GDS, own checks  +27.8     0         +9.6     0         n/a    53,897
31     ``15_release_2_0.rst``          223b927    GDS, sign-off    n/a       n/a       n/a      0         n/a    53,897
                                                  stopped
32     ``15_release_2_0.rst``          93743d0    GDS, sign-off    +37.4     0         +5.8     0         0      53,897
33     ``15_release_2_0.rst``          a0df3da    GDS, sign-off    +24.6     0         +13.9    0         n/a    53,897
                                                  stopped
34     ``15_release_2_0.rst``          4b44abc    GDS, sign-off    -99.2     -575.2    n/a      0         n/a    53,897
                                                  stopped
35     ``15_release_2_0.rst``          051ab80    GDS, sign-off    +31.6     0         +12.9    0         0      53,897
36     ``15_release_2_0.rst``          f1e9005    GDS, sign-off    +37.4     0         +5.8     0         0      53,897
37     ``15_release_2_0.rst``          03c7b17    GDS, release     +37.4     0         +5.8     0         0      53,897
                                                  sign-off
38a    ``15_release_2_0.rst``          scratch    ECO to GDS,      +37.5     0         +7.1     0         n/a    53,897
                                                  sign-off slack
38     ``15_release_2_0.rst``          3daaee5    GDS, sign-off    +37.5     0         +7.1     0         0      53,897
39     ``15_release_2_0.rst``          a20a0e0    GDS, release     +37.5     0         +7.1     0         0      53,897
                                                  sign-off
38b    ``15_release_2_0.rst``          scratch    ECO to GDS,      n/a       n/a       +7.2     0         n/a    53,897
                                                  own checks
40     ``15_release_2_0.rst``          a3d50ac    GDS, release     +37.5     0         +7.1     0         0      53,897
                                                  sign-off
41     ``16_release_3_0.rst``          83374fe    GDS, sign-off    +44.1     0         +6.5     1         0      39,273
42     ``16_release_3_0.rst``          scratch    GDS, own checks  +34.6     0         +7.3     0         n/a    39,273
43     ``16_release_3_0.rst``          scratch    GDS, own checks  +45.6     0         +0.6     0         n/a    39,273
44     ``16_release_3_0.rst``          scratch    tree, stopped    n/a       n/a       n/a      n/a       n/a    39,273
45     ``16_release_3_0.rst``          scratch    GDS, own checks  +19.1     0         +0.8     0         n/a    39,273
46     ``16_release_3_0.rst``          scratch    ECO, stopped     +35.9     n/a       -2.1     0         n/a    39,273
47     ``16_release_3_0.rst``          scratch    tree, stopped    n/a       n/a       n/a      n/a       n/a    39,273
48     ``16_release_3_0.rst``          d00310d    GDS, sign-off    +39.1     0         +6.9     0         0      39,273
49     ``16_release_3_0.rst``          scratch    GDS, own checks  +34.8     0         +6.9     0         n/a    39,273
50     ``16_release_3_0.rst``          scratch    GDS, own checks  +45.1     0         +1.8     0         n/a    39,273
51     ``16_release_3_0.rst``          scratch    GDS, own checks  +22.8     0         +4.9     0         n/a    39,273
52     ``16_release_3_0.rst``          scratch    GDS, own checks  +28.1     0         +6.3     0         n/a    39,273
53     ``16_release_3_0.rst``          scratch    GDS, own checks  +28.1     0         +6.3     0         n/a    39,273
54     ``16_release_3_0.rst``          scratch    ECO to GDS       +34.8     0         +6.9     0         n/a    39,273
55     ``16_release_3_0.rst``          990f063    GDS, sign-off    +39.1     0         +6.2     0         0      39,273
56     ``16_release_3_0.rst``          scratch    ECO, stopped     +40.0     n/a       -2.7     0         n/a    39,273
57     ``16_release_3_0.rst``          0050e08    GDS, release     +39.1     0         +6.2     0         0      39,273
                                                  sign-off
58     ``16_release_3_0.rst``          scratch    GDS, own checks  +22.4     0         +6.9     0         n/a    39,273
59     ``16_release_3_0.rst``          scratch    GDS, own checks  +22.5     0         +6.0     0         n/a    39,273
60     ``16_release_3_0.rst``          scratch    GDS, own checks  +21.6     0         +9.2     0         n/a    39,273
61     ``16_release_3_0.rst``          scratch    ECO to GDS       +34.3     0         +4.8     0         n/a    39,273
62     ``16_release_3_0.rst``          02cdfd4    GDS, sign-off    +22.4     0         +9.3     0         0      39,273
                                                  failed, IR goal
63     ``16_release_3_0.rst``          scratch    GDS, own checks  +37.3     0         +0.2     1         n/a    39,273
64     ``16_release_3_0.rst``          scratch    ECO to GDS       +37.2     0         +8.6     1         n/a    39,273
65     ``16_release_3_0.rst``          a0b0a5b    GDS, sign-off    +41.9     0         +8.5     1         0      39,273
66     ``16_release_3_0.rst``          scratch    GDS, own checks  +34.2     0         +9.2     4         n/a    39,273
67     ``16_release_3_0.rst``          5b8e23e    GDS, release     +41.9     0         +8.5     1         0      39,273
                                                  sign-off
68     ``17_release_3_1.rst``          c48a890    GDS, release     +41.9     0         +8.5     1         0      39,273
                                                  sign-off
69     ``17_release_3_1.rst``          c48a890    GDS, sign-off    +41.9     0         +8.5     1         0      39,273
70     ``17_release_3_1.rst``          scratch    GDS, own checks  +40.0     0         +9.5     1         n/a    39,273
71     ``17_release_3_1.rst``          scratch    GDS, own checks  +20.6     0         +4.0     2         n/a    39,273
72     ``17_release_3_1.rst``          scratch    GDS, own checks  +22.9     0         +7.0     1         n/a    39,273
73     ``17_release_3_1.rst``          92d64e0    GDS, sign-off    +23.8     0         +6.9     1         0      39,273
                                                  failed, shift
74     ``17_release_3_1.rst``          scratch    sign-off timing  n/a       n/a       n/a      n/a       n/a    39,273
                                                  of shift
75     ``17_release_3_1.rst``          8ca0fd2    GDS, sign-off    +23.8     0         +6.9     1         0      39,273
                                                  open, two rows
=====  ==============================  =========  ===============  ========  ========  =======  ========  =====  ==========

Run 2's slack is the synthesis tool's own path report with ideal clocks and no
buffering. Run 3's figures are the flow's, after detailed placement, and run
4's are the sign-off command's on the routed layout of the same run, with
extracted parasitics, at every corner. Run 6 is a whole sign-off run, and
run 7 runs the layout and timing checks again after the M8 straps were
narrowed. DRC counts the markers beyond the classes that stock blocks break.
Run 8 is three flow runs of one commit (two at 8 threads, one at 4), whose
results are equal, with the flow's last figures. Run 9 is the whole sign-off
run of release 1.0, whose figures ``runs/signoff.csv`` held until run 14. Runs 10a to 10d change only the
M8 strap width in ``flow/pdn.tcl`` (of commits 1c8150a and 0c0258b, whose flow
inputs differ in comments only), and their setup is from a timer session with
sign-off's extraction, not from sign-off. Run 11 moves the 64x256 memories' clock gates
a second level up the tree, was judged on the flow's figures and was not
adopted. Run 12 is the release run from a clean clone, with the sign-off
command's release bars, the hand-off views and the own checks.

Runs 13a to 13l are the trial layouts of the clock gating, each run to GDS on
a scratch copy with one change, and judged on the flow's last figures after
the ECO (setup at SS, hold the worse corner). Runs 13a to 13j ran settings on
the way to commits b4c54ee, 89f79d0 and 997dad3, and the record gives each
one's change. Run 13k has the flow inputs of bc85b18 (but for comments) and
run 13l those of 997dad3. Run 13b also ran sign-off's power check alone, and
runs 13k and 13l its ``slack`` check alone, whose figures stand in their
rows. Run 14 is the whole sign-off run of release 1.1 whose figures
``runs/signoff.csv`` held under ``mapd`` until run 22, and run 15 its release
run from a clean clone.

Runs 16a to 16m are the trial layouts of the overrun ECO on the 1.1 database,
on scratch copies of the flow variant, with the flow's inputs of release 1.1.
Their setup and hold are the ECO's own timing after its repair (the router's
extraction, both corners loaded), except 16a, which had no repair, and 16c to
16e, whose figures are sign-off's. Run 16d's hand-off and own checks do not
count (see the record). DRC in run 17 counts the routing check's four via
spacing faults. Run 17 is a whole sign-off run with ``--record`` whose figures
were replaced by those of run 18, the whole sign-off run of release 1.2 whose
figures ``runs/signoff.csv`` holds under ``mapd-overrun``, and run 19 its
release run from a clean clone. Run 20 signs off the base configuration of
release 1.1 on its layout again.

Runs 21a to 21n are the trial layouts of release 1.3, each run to GDS on a
scratch build folder from the folded sources, and judged on the flow's last
figures after the routed layout's repair. The record gives each one's change,
hold buffer count and insertion delay. Run 21 is the whole sign-off run of
trial 21j's layout, which failed the own clock tree check, and run 22 the
whole sign-off run of release 1.3 whose figures ``runs/signoff.csv`` holds
under ``mapd``, and run 23 its release run from a clean clone.

Runs 24a to 24c are the bring-up runs of the metal-only ECO of release 1.4 on
the final layout of release 1.3, each with the working tree of its time, and
judged by the sign-off command's checks that the row names (24b a whole run
without ``--record``). Overflow is the ECO router's. Run 25 is the whole
sign-off run of release 1.4 whose figures ``runs/signoff.csv`` holds under
``mapd-metal``, and runs 26 and 27 its release runs from clean clones, the
second at the commit that adds the lane flag proof and the last scripts.

Run 20a is sign-off's timing group alone on the final layout of release 1.4
with the constraints at 909 ps, the starting point of release 2.0. Runs 28 to
38 are the layouts of release 2.0 at 909 ps, each from an empty or partly
rebuilt build with the working tree of its commit. Setup and hold are
sign-off's where the sign-off command reached ``slack``, and else the flow's
figures after the routed layout's repair (28, 30a to 30c, 33 before it was
stopped). Run 31 stopped at ``equiv`` before its timing. Trials 30a to 30c
ran to GDS in scratch build folders with the own checks but no sign-off;
trial 38a took run 36's routed layout through the changed ECO to GDS, with
the views, the own clock and hold checks and sign-off's ``slack``,
``electrical`` and ``clocks`` groups, and trial 38b the same layout through
the ECO after its steps moved into shared procedures, with the views and own
checks (its hold is the flow's). Run 36 was the whole sign-off run of
release 2.0 until run 38 replaced it; run 38's figures are those that
``runs/signoff.csv`` holds under ``mapd-fast``, and runs 39 and 40 are its
release runs from clean clones, the second at the commit of release 2.0
(run 37 was run 36's).

Runs 41 to 67 are the layouts of release 3.0 in the compact outline, runs 41
to 57 in the plan's floorplan and 58 to 67 in the second one. Runs 41, 48,
55, 62 and 65 are whole sign-off runs in the working tree of their commits
(41 failed on function, 48 and 55 passed the sign-off command with an own
check open, 62 failed on the drop goal, and 65 passed with every check), and
the others trials in scratch checkouts of the head with a copy of the build,
judged by the own clock tree and hold checks. Trials 44 and 47 were stopped
at the tree step, and the ECO of trials 46 and 56 stopped on its own timing
check. Setup and hold are sign-off's for the whole runs and the flow's after
the routed layout's repair for the trials. Overflow is the global router's,
in tracks over capacity. Runs 57 and 67 are the release runs of runs 55 and
65 from clean clones.

Runs 68 to 75 are those of release 3.1. Run 68 is the release run of release
3.0's last commit and run 69 the same layout rebuilt on a new machine. Trials
70 to 72 are layouts of the new corner turn, judged by the own checks, with
the flow's setup and hold after the routed repair, and 74a to 74c the
sign-off command's timing checks alone on run 73's layout with other forms
of the shift constraints. Runs 73 and 75 are whole runs on the same layout,
and run 75's figures are those that ``runs/signoff.csv`` holds under
``mapd-compact``.
