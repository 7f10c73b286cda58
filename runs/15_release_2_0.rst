Release 2.0
===========

Release 2.0 closes the block at 1.1 GHz (``clk_core`` at 909 ps) with the
function of release 1.4, in the outline and with the pins of release 1.4.
This record gives the timing of the 1.4 layout at 909 ps that the plan
started from, the layout runs at 909 ps (28 to 38, with the trials 30a to
30c, 38a and 38b), release runs 37, 39 and 40, and 1.4 and 2.0 side by side.

Release 1.4 at 909 ps
---------------------

Sign-off's timing group alone, on the final layout of release 1.4 with the
constraints at 909 ps (a scratch configuration, commit 8920ddb), failed setup
at SS at 363 of 48,163 endpoints, by -52.4 ps at worst and -6.15 ns in all,
and passed hold at SS and FF and the ``shift`` mode. ``scripts/path_classes.py
--failing`` sorted the endpoints:

.. code-block:: text

     max: 363 failing endpoints
     class                           endpoints    failing    TNS (ps)  worst (ps)
     backward ACS recursion                719        115     -2200.3       -52.4
     backward branch metric               1023         74     -1468.7       -45.6
     forward ACS recursion                 614         55      -852.6       -42.3
     forward branch metric                1022         70     -1000.3       -34.6
     forward metric to ACS                 343         48      -613.4       -32.0
     other                               36766          1       -14.0       -14.0
     *_dec_in* inputs                       10          0         0.0        34.0
     SRAM inputs                          1888          0         0.0        46.9

The one "other" endpoint is ``llr_data[12]`` behind the LLR clamp's five spare
gates. The specification's plan ("Speed grade 1.1 GHz") gives the whole table
and the stage delays taken from the worst pair.

Layout runs at 909 ps
---------------------

=====  ===================================================  ====================================================
Run    Change                                               Result
=====  ===================================================  ====================================================
28     First layout at 909 ps: synthesis aiming at 92%,     Flow's ECO: setup +29.8 ps, hold +9.8 ps at FF.
       SLVT priced at 0.2 and barred from repair, RVT       Sign-off stopped at ``power``: the workload ran
       register clock gates, the memory lead from FF        ``clk_core`` at 1 ns; the run then ended on a full
       bounded by the latest register                       disk
29     Every bench run at 909 ps                            SIGNOFF FAIL on ``record`` alone (no row yet):
                                                            setup +43.8 ps, hold +11.2 ps, 86.7 mW. Own checks:
                                                            1,866 hold buffers on memory inputs (limit 312),
                                                            views 9.4 ps off flat timing at seven scan inputs
30a    Memory lead bounded by the earliest register, ECO    1,569 memory-input buffers, 4,320 in all, FF skew
       on the flow's cell list (no platform delay cells)    64.4 ps, the ECO's hold +2.1 ps
30b    30a with SLVT register clock gates                   767 memory-input buffers, 2,489 in all, FF skew
                                                            62.6 ps, the ECO's hold +11.9 ps
30c    30a with a hold margin of 10 ps in placement and     1,565 memory-input buffers, 3,659 in all
       the tree step
31     30b as a whole run with ``--record``                 Stopped: ``equiv`` found the port
                                                            ``left_dec_out[3]`` gone from the final netlist
32     The ECO keeps a hold chain that drives a port        SIGNOFF PASS (``--record``): setup +37.4 ps, hold
                                                            +5.8 ps, 86.8 mW. Views 6.0 ps off flat timing at
                                                            ``spine_data[2]``; 767 memory-input buffers
33     Port buffers put at their pins before detailed       Stopped: ``electrical`` found ``apb_paddr[8]`` on
       placement                                            logic with no buffer
34     Port buffers kept from repair                        Stopped: setup -99.2 ps at ``left_dec_in[1]``, nine
                                                            endpoints
35     Repair free on the port buffers again, and the       SIGNOFF PASS (``--record``): setup +31.6 ps, hold
       ECO buffers a bare port at its pin                   +12.9 ps, 86.4 mW. Views 8.4 ps off flat timing at
                                                            three APB inputs; 1,567 memory-input buffers
36     Port buffers left where placement puts them, the     SIGNOFF PASS (``--record``): the layout of run 32
       ECO's port step kept; whole run with ``--record``    with one more buffer; views at ``spine_data[2]``
                                                            and the memory-input buffers (767) open
37     Release run of commit 03c7b17 in a clean clone,      SIGNOFF PASS with the release bars, 29 passed with
       empty build, ``--release``                           lock and record; the layout of run 36
38a    Run 36's routed layout through the new ECO alone:    Views within 2.1 ps of flat timing; 235
       OpenROAD's extraction, hold margin 6 ps, the         memory-input buffers, 2,412 in all; sign-off's
       memory-input take-back, buffers at far pins          ``slack``, ``electrical`` and ``clocks`` pass:
                                                            setup +37.5 ps, hold +7.1 ps
38     The same as a whole run with ``--record``            SIGNOFF PASS (``--record``), 28 passed; the
       (commit 3daaee5)                                     layout of 38a; views, own checks and the abstract
                                                            pass
39     Release run of commit a20a0e0 in a clean clone,      SIGNOFF PASS with the release bars, 29 passed with
       empty build, ``--release``                           lock and record; views, own checks and the abstract
                                                            pass; the layout of run 38
38b    Run 36's routed layout through the ECO with its      The final DEF and GDS of run 38
       steps in shared procedures (no change of function)
40     Release run of commit a3d50ac in a clean clone,      SIGNOFF PASS with the release bars, 29 passed with
       empty build, ``--release``                           lock and record; views, own checks and the abstract
                                                            pass; the layout of run 38
=====  ===================================================  ====================================================

Trials 30a to 30c ran the flow to GDS in scratch build folders from the
working tree of commit f4846f2, with the hand-off extraction, the clock tree
and hold-class checks, and the targets check, but no sign-off run.

Run 28: the bench's clock
^^^^^^^^^^^^^^^^^^^^^^^^^

The bench takes its ``clk_core`` period from ``+period_ns`` and runs at 1 ns
without it, so the power check refused the workload's activity:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 746 s
           fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode
           func signs it off at 0.909 ns; pass the bench that period in power.workload

Every bench run in ``design.json`` now passes ``+period_ns=0.909``, and the
design's clock is 0.909 ns. The bench's cycle counts are those of 1.4 except
where the APB side, at the same 5 ns ``pclk``, takes more core cycles
(5,473 against 5,365 cycles in the workload run). The sign-off folder then
filled the disk, and the run ended without its last checks.

Run 29 and trials 30a to 30c: the memory lead
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In run 29 the bound of the review's finding S1 stopped every step of the
memory lead. The tree step put the latest register at 237.7 ps at FF, 26 ps
later than the routed layout does (211.7 ps), so every memory was already
more than 60 ps ahead of it:

.. code-block:: text

   cts: latest register clock pin at FF 237.7 ps
   cts: u_lane\[1\].lane.u_alpha.u_macro/clk hold at FF 18.5 ps (90% of 264 inputs above it),
        worst setup at SS 180.6 ps, FF arrival 160.9 ps, step -27.9 ps

The memories then kept 1,866 hold buffers (1,247 in 1.3). The bound now
takes the earliest ``clk_core`` register instead (the memory may lead it by
10 ps at FF). A first try of that bound took the earliest register of
either clock, a ``pclk`` one at 83.1 ps, and let the lane 2 register file's
write clock fall to 91.2 ps at FF. It was stopped and corrected to
``clk_core`` registers, and a move that leaves either floor is now taken
back. The trials then compared three causes:

===============================  ==========  ==========  ==========  ===========
Figure, final layout at FF       30a         30b         30c         Run 29
===============================  ==========  ==========  ==========  ===========
Register clock gates             RVT         SLVT        RVT         RVT
Hold margin, placement and tree  20 ps       20 ps       10 ps       20 ps
Hold buffers on memory inputs    1,569       767         1,565       1,866
Hold buffers in all              4,320       2,489       3,659       4,400
Median memory minus register     14.2 ps     10.5 ps     13.9 ps     21.5 ps
clock (hold check)
Skew over every sink             64.4 ps     62.6 ps     64.7 ps     59.3 ps
Clock tree buffers               2,183       1,529       2,183       2,183
===============================  ==========  ==========  ==========  ===========

The RVT gates, which the plan took for 0.6 mW, are weaker than the SLVT
ones, so the tree builder put a buffer behind many more gates (about 600
more tree buffers) and the gated branches came later, which left the
memories no room to lead their registers at FF. Back in SLVT, the memory
lead took most memories 10 to 30 ps earlier at SS, and the memory-input
buffers fell to 767, 39% under release 1.3. The hold margin did not matter
for them. None of the three reached the target of a quarter of 1.3's count
(312): a memory input's own delay is 62.5 ps at the median against the 50 ps
hold time and the 8 ps uncertainty, and the memory would have to lead its
write registers at FF by about 20 ps more than the 70 ps skew budget at FF
leaves. The miss stands in ``signoff/pending`` with its figure and cause.

The ECO of run 29 had also taken the platform's delay cells (``HB2xp67``,
1,463 of them), seven of them right at scan inputs, where the timing model
then read up to 9.4 ps off flat timing:

.. code-block:: text

   check-views: FAIL ss setup scan_*       32 ports, worst flat   110.62 ps, model   110.15 ps,
                widest gap -9.43 ps at scan_in[8] (within 5)

The ECO now takes the flow's cell list, as placement and the tree step do,
and the scan inputs agree within 2.6 ps.

Run 31: a lost port
^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 153 s
           fail ports: only in the synthesised netlist: left_dec_out[3]

The ECO's hold repair had put a buffer chain between the output buffer of
``left_dec_out[3]`` and the port. The step that takes setup-critical loads off
hold chains counted only cell pins as loads, found the chain driving nothing
and removed it with its net, which took the port with it. A chain that drives
a port now stays. The layouts before run 31 had no hold chain at an output
port.

Run 32: a port buffer far from its pin
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   check-views: FAIL ff spine_data[2] hold slack 25.64 ps in the model, 19.80 ps flat
   check-views: FAIL ff hold  spine_*      41 ports, worst flat     7.34 ps, model     8.15 ps,
                widest gap +5.84 ps at spine_data[2] (within 5)

The input buffer of ``spine_data[2]`` stood 72 um from its pin, next to its
register, so the boundary driver of the port drove the whole wire, which the
model's tables do not follow. Before detailed placement each port buffer is
now put in the row at its pin (``flow/port_buffers.tcl``), and drives the
wire itself.

Run 33: a port buffer taken out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 249 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[8]

With the port buffers at their pins, the tree step's setup repair buffered
the net of ``apb_paddr[8]`` anew and took its input buffer out, so the port
drove the logic itself. The port buffers are now marked do-not-touch once
they stand at their pins.

Runs 34 and 35: port buffers at their pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Kept from repair, a port buffer at its pin could not be sized for the long
wire to its register, and the decision inputs, whose inside budget is the
tightest (about 260 ps), missed setup:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 233 s
           fail setup/func/SS: -0.099192 ns (at least 0), left_dec_in[1] to
           u_frontend.left_decision[1]$_DFF_P_/D; 9 of 48163 endpoints miss, by 0.5752 ns in all

With repair free on them again and the ECO buffering any input port that
repair left on the logic (``apb_paddr[8]`` and ``spine_valid`` in run 35),
run 35 passed sign-off, but the views check then failed at three APB inputs
by up to 8.4 ps, and the memory inputs kept 1,567 hold buffers. Moving the
buffers had made both worse, so they stay where placement puts them, and the
release layout is that of run 32 with the ECO's port step, which in run 36
put one ``BUFx2`` in front of the chain inverter at ``scan_in[5]``.

Run 36: the release layout
^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 36 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
f1e9005, from the flow's stages that its inputs changed:

.. code-block:: text

   figures: bench_llrs_per_cycle=3.5 bench_cycles=5473 synth_cells=74503 ... power_mw=86.796
            period_ns=0.909 setup_slack_ns=0.037431 hold_slack_ns=0.005839 ...
   SIGNOFF PASS mapd-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: command exit 0, hand-off exit 2, own checks exit 2, abstract exit 0

The two own misses are the views at ``spine_data[2]`` (5.33 to 5.96 ps
against 5 ps) and 767 hold buffers on memory inputs against 312; every other
own check passed, and the abstract's pins and outline equal release 1.4's.
Hold buffers by class at FF (``make hold-check``):

.. code-block:: text

   Class                                   Buffers  func  shift  both  margin  met  Skew (ps)  Own (ps)
   register into memory                    767      133   0      0     531     103  10.5       62.5
   scan hop between chain neighbours       800      0     62     2     731     5    28.7       37.9
   register into register, two gates       419      14    0      0     269     136  37.0       50.2
   register into register, gated and free  296      25    0      0     208     63   35.9       50.6
   register into register, free tree       95       0     0      0     51      44   34.6       58.4
   port                                    77       72    0      0     5       0    n/a        n/a
   scan input from its port                35       0     35     0     0       0    n/a        n/a
   All                                     2489     246   97     2     1792    352

(Trial 30b's table; run 36 differs by the one buffer at ``scan_in[5]``.)

Run 37: the release run
^^^^^^^^^^^^^^^^^^^^^^^

Run 37 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from an empty
build in a clean clone of commit 03c7b17, beside the lock, with an empty
HOME, with both own rows in ``signoff/pending``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mapd-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its final DEF and GDS equal run 36's (MD5 bf316dbc and a97d4eb6), and so do
its figures. The hand-off check fails at ``spine_data[2]`` alone (8 failures,
5.33 to 5.96 ps), the own checks pass but ``hold-check`` (767 against 312),
and the abstract's pins and outline equal release 1.4's record:

.. code-block:: text

   signoff: command exit 0, hand-off exit 2, own checks exit 2, abstract exit 0

Trial 38a and run 38: sign-off's extraction and the take-back
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hold classes of run 36, timed once on the hand-off parasitics and once
on sign-off's own SPEF, gave the memory-input buffers' need (the slack
without them) 1.7 ps lower on sign-off's on average, and up to 14 ps lower
at one lane's register file. The two SPEFs came from the same rules: the
router's extraction gave a median of 13% more capacitance over 1,878 nets
(resistance within 2%), while OpenROAD's extraction of run 36's DEF, with
the platform's resistances, equalled sign-off's SPEF byte for byte after
the header. On sign-off's parasitics 614 of the 767 buffers served ends
that met hold at FF without them (153 fail without them), so the count
rested on the repair, not on the tree's skew: hold repair adds buffers on
estimated wires with a 20 ps margin, and no later step took them out.

At the views' failing port the model read the port later than flat timing
by 5.0 to 5.3 ps on OpenROAD's extraction too, at ``spine_data[2]`` and
``spine_data[27]``, whose first loads stand 72 and 54 um from their pins:
the boundary driver drives the whole wire in flat timing, where the model
gives the port only a capacitance.

Trial 38a took run 36's routed layout through the changed ECO alone and
then through the final stage, the views and the own clock and hold checks
(scratch build folder, working tree of commit 3daaee5 before it was
committed):

.. code-block:: text

   eco: before setup_slow 36.0, hold_slow 30.1, setup_fast 196.2, hold_fast 4.8, ...
   eco: round 1 leaves setup_slow 35.9, hold_slow 32.6, setup_fast 201.8, hold_fast 10.5, ...
   eco: 614 hold buffers in front of memory inputs can go, 229 stay
   eco: 614 hold buffers taken back and 44 ports buffered at their pins, 596 nets routed again
   eco: the take-back leaves setup_slow 35.9, hold_slow 32.6, setup_fast 201.8, hold_fast 7.2, ...
   hold-classes: register into memory: 235 buffers, limit 312
   check-views: ok   ss setup spine_*      41 ports, worst flat   150.97 ps, model   150.73 ps,
                widest gap -1.41 ps at spine_data[39] (within 5)

A first pass of 38a routed only 88 nets again, because a net that takes a
removed buffer's load in place of the buffer keeps its pin count; such nets
are now routed again by name (also after the earlier step that moves
setup-critical loads ahead of hold chains). Sign-off's ``slack``,
``electrical`` and ``clocks`` groups on the trial's layout passed with
setup +37.5 ps and hold +7.1 ps.

Run 38 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
3daaee5, which redid the flow from the floorplan, since ``flow/config.mk``
changed. Its final DEF and GDS equal trial 38a's (MD5 5db305e7 and
940332cf):

.. code-block:: text

   figures: ... power_mw=86.865 period_ns=0.909 setup_slack_ns=0.037458 hold_slack_ns=0.007118 ...
   SIGNOFF PASS mapd-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0

Hold buffers by class at FF (``make hold-check``):

.. code-block:: text

   Class                                   Buffers  func  shift  both  margin  met  Skew (ps)  Own (ps)
   scan hop between chain neighbours       855      0     94     3     753     5    29.2       37.9
   register into register, two gates       642      39    0      0     376     227  38.6       51.1
   register into register, gated and free  417      38    0      0     244     135  37.4       53.1
   register into memory                    235      88    0      0     146     1    13.8       59.6
   register into register, free tree       148      0     0      0     98      50   36.5       62.1
   port                                    80       34    0      0     39      7    6.2        61.4
   scan input from its port                35       0     34     0     1       0    n/a        n/a
   All                                     2412     199   128    3     1657    425

With the ECO's margin at 6 ps on sign-off's extraction its hold repair added
buffers on register pairs (642 and 417 against 419 and 296 in run 36), where
the old extraction read about 6 ps more hold. The take-back removed 614 from
memory inputs, and the block has 78 fewer hold buffers than run 36.

Runs 39 and 40: the release runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 39 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from an empty
build in a clean clone of commit a20a0e0, beside the lock, with an empty
HOME and an empty ``signoff/pending``, in 36.7 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mapd-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold-classes: [ 72.5 s] register into memory: 235 buffers, limit 312
   signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0

Its final DEF and GDS equal run 38's (MD5 5db305e7 and 940332cf), and so do
its figures.

Commit a3d50ac then moved the ECO's legalizing, net clearing and routing
steps into procedures shared by its rounds and its take-back pass. Trial 38b
took run 36's routed layout through it and gave run 38's DEF and GDS again,
and run 40 is the release run of that commit, the same way as run 39:

.. code-block:: text

   SIGNOFF PASS mapd-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold-classes: [ 72.9 s] register into memory: 235 buffers, limit 312
   signoff: command exit 0, hand-off exit 0, own checks exit 0, abstract exit 0

Its final DEF and GDS are run 38's again (5db305e7 and 940332cf), in
37.0 minutes.

Release 1.4 and 2.0
-------------------

The classes are those of ``scripts/path_classes.py --failing`` on each run's
sign-off folder.

=============================================  ========================  ========================
Figure                                         1.4 (run 25, 1.0 GHz)     2.0 (run 38, 1.1 GHz)
=============================================  ========================  ========================
Period                                         1000 ps                   909 ps
Setup at SS, worst                             +38.6 ps                  +37.5 ps
Setup at SS by class, forward and backward
  ACS recursion                                +48.7, +38.6 ps           +37.5, +75.3 ps
  Branch metric                                +56.4, +45.4 ps           +40.0, +50.7 ps
  Metric to ACS                                +59.0, +198.4 ps          +58.5, +114.0 ps
Setup at SS, decisions in and out              +125.0, +209.3 ps         +109.4, +130.9 ps
Setup at SS, memory inputs                     +137.9 ps                 +93.1 ps
Hold at FF, at SS                              +10.3 ps, +38.6 ps        +7.1 ps, +22.3 ps
Cells, synthesized                             73,798                    74,503
Standard cells placed (with 840 spares)        84,075                    83,638
Cells by threshold voltage, RVT/LVT/SLVT       90.3%, 7.7%, 2.1%         86.2%, 12.5%, 1.3%
Flip-flops in LVT or SLVT                      210                       392
Clock gates, clock tree buffers                967 SLVT, 1,557 LVT       967 SLVT, 1,529 LVT
Hold buffers                                   2,854                     2,412
Hold buffers on memory inputs                  1,247                     235
Clock insertion at SS, skew at SS and FF       318.6 ps, 69.2, 51.0 ps   334.0 ps, 88.9, 62.4 ps
Port-register skew                             16.9 ps                   14.4 ps
Power at the workload                          79.5 mW                   86.9 mW
  Macros with the estimates                    43.3 mW                   47.2 mW
  Flip-flops                                   17.4 mW                   19.0 mW
  Clock tree buffers                           8.0 mW                    9.0 mW
  Register clock gates                         1.6 mW                    1.7 mW
  Hold buffers                                 0.3 mW                    0.3 mW
  Inverters                                    2.5 mW                    2.4 mW
  Other logic and buffers                      6.4 mW                    7.1 mW
  Spare cells                                  0.2 mW                    0.2 mW
  Leakage, all parts                           1.22 mW                   1.22 mW
Static IR drop, VDD and VSS                    1.29%, 1.05%              1.14%, 1.25%
Wire length                                    651,316 um                634,003 um
=============================================  ========================  ========================

The clock figures of 2.0 rest on OpenROAD's extraction, those of 1.4 on the
router's (run 36's tree, the same as run 38's, read 326.6 ps, 87.8 and
62.6 ps on the router's extraction). Power rose by 7.4 mW, close to the 10% of the clock: the dynamic parts scale
with the period, and leakage stays at 1.22 mW, nearly all of it the memories'
(1.16 mW). LVT cells take 12.5% of the layout, in the lanes' trellis at about
15% of each lane's cells, and SLVT only the 839 cells that synthesis placed,
fewer where repair swapped them back.

Not run
-------

``make change`` and ``make metal`` take the final layout of 2.0, and neither
was run on it in this release; their own ECO scripts still time the
router's extraction. No trial tested a memory lead beyond 10 ps ahead of the
earliest register, which the 70 ps skew budget at FF leaves no room for. The
flow's determinism was not checked at another thread count at 909 ps. The
take-back takes each buffer's delay off the worst path through it and adds
it to every end behind it, also where that end's worst path passes other
taken buffers, which keeps more buffers than the ends need; a count path
by path was not tried.

