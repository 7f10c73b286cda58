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
=====  ==============================  =========  ===============  ========  ========  =======  ========  =====  ==========

Run 2's slack is the synthesis tool's own path report with ideal clocks and no
buffering. Run 3's figures are the flow's, after detailed placement, and run
4's are the sign-off command's on the routed layout of the same run, with
extracted parasitics, at every corner. Run 6 is a whole sign-off run, and
run 7 runs the layout and timing checks again after the M8 straps were
narrowed. DRC counts the markers beyond the classes that stock blocks break.
Run 8 is three flow runs of one commit (two at 8 threads, one at 4), whose
results are equal, with the flow's last figures. Run 9 is the whole sign-off
run whose figures ``runs/signoff.csv`` holds. Runs 10a to 10d change only the
M8 strap width in ``flow/pdn.tcl`` (of commits 1c8150a and 0c0258b, whose flow
inputs differ in comments only), and their setup is from a timer session with
sign-off's extraction, not from sign-off. Run 11 moves the 64x256 memories' clock gates
a second level up the tree, was judged on the flow's figures and was not
adopted. Run 12 is the release run from a clean clone, with the sign-off
command's release bars, the hand-off views and the own checks.
