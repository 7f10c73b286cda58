Design review
=============

The plan of ``mapd`` was reviewed against the requirements before any design
work, by reviewers who had no part in it, and again on a second reading of the
plan. Each row gives the failing case that was shown, its severity, the fix
that went into the specification, and the testbench run or flow run that
exercises the case. Bench runs are named as in the testbench's run list
(``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Epochs and ICI taps took effect by cycle. With 50 idle cycles before
       pair ``p + 4``, that pair started after the write of pair ``p``'s epoch
       and used it, so the same symbols gave other LLRs.
     - serious
     - Pair ``p`` uses the epoch of pair ``p - D`` with ``D = 8``, and the
       canceller switches taps at symbol ``112p``. The C model applies the
       same lag.
     - ``pauses`` (same symbols as ``workload`` with pauses of 1 to 300
       cycles, same expected LLRs), ``freeze`` with pauses
   * - R2
     - With 128-cycle passes a table fetch and a port collision made a block
       take about 132 cycles, 3.39 LLRs a cycle, and the register files
       overflowed.
     - serious
     - Passes of 120 cycles (3.73 LLRs a cycle with four lanes), the table
       word prefetched during the previous block.
     - ``workload`` (``bench_llrs_per_cycle``), ``burst``, lane assertions on
       sample and LLR slots
   * - R3
     - 56 valid, 16 idle, 56 valid cycles: the lane read step 2 of a block
       before it was written.
     - serious
     - The forward pass holds while its next sample is missing. The backward
       pass starts once the block is complete and never waits.
     - ``pauses``, ``endstream``
   * - R4
     - The first blocks after reset read a branch table that was never
       written, and with freeze set from reset no epoch was ever written.
     - serious
     - Epoch 0 is built from the seeds before core ready, and a frozen pair
       still writes an epoch.
     - ``freeze`` (freeze from reset, model match from the first LLR), every
       run from its first LLR, four-state reset simulation
   * - R5
     - A core reset alone left the core's step and freeze at reset values
       while APB read back others, and an APB write during a core reset could
       not finish its handshake.
     - serious
     - Synchronized core status, a pending flag that resends the whole
       configuration after either reset and after every write, writes during
       a core reset held in the register file.
     - ``core_reset``, ``apb_reset``, ``reset_sweep``, ``apb_in_reset``
   * - R6
     - An ungated 64x64 drew about 5.5 mW, and four abutted register files
       drew about ten times the density the grid was sized for.
     - serious
     - Macro clocks gated by access enables, register files apart, the grid
       sized over each macro, sign-off power with the macro estimates added.
     - Sign-off ``power`` and ``ir`` with bump sources (layout stage)
   * - R7
     - One idle spine cycle before a block put forward writes on the backward
       pass's read cycles of the alpha memory.
     - moderate
     - The backward pass owns the read cycles, a colliding write waits one
       cycle, and the address direction alternates per block.
     - ``pauses``, ``endstream``, lane assertion on the alpha port
   * - R8
     - 252 valid cycles then 36 idle has the line rate's average, and pairs
       then started every 56 cycles and overwrote samples still in use.
     - moderate
     - The spine condition is stated: at most 57 valid cycles in any 64.
     - ``burst`` at exactly the bound, the bench's checker on its own stimulus
   * - R9
     - Five lanes had no place in the floorplan.
     - moderate
     - The fifth alpha memory stands at the north edge beside the branch
       table, and the outline grows by the 46% rule.
     - Trial synthesis record of the cell count and lane choice, floorplan
       check script
   * - R10
     - Abutted slices on a 50 um bump pitch saw different bump offsets.
     - moderate
     - Slices are placed at a pitch that is a multiple of 50 um (integration
       notes), so every slice sees the modelled offset.
     - Integration notes, sign-off ``ir`` with the stated sources
   * - R11
     - With distance metrics the maxima of sums gave the same LLR whatever the
       data.
     - minor
     - Min-sum form, with the LLR as the difference of the class minima.
     - Model match on every run, ``highsnr`` with every LLR sign equal to the
       sent bit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A freeze or step write while the core builds epoch 0 went only into the
       register file, because the transfer was started by the end of a reset.
       The core then adapted while APB read back freeze = 1.
     - serious
     - A pending flag, set by every write, starts a transfer whenever the
       core is alive, ready or not.
     - ``apb_in_reset`` (configuration of ``freeze`` written during
       initialization, checked bit for bit)
   * - S2
     - With frozen taps "the last epoch written" depended on how many updates
       had finished, so pauses changed the LLRs.
     - serious
     - The ``p - D`` rule always applies. Freeze and step are sampled per
       pair, and a frozen pair writes an epoch with unchanged taps.
     - ``freeze`` with and without pauses
   * - S3
     - A rule for ``D`` that only requires the epoch before the pair starts
       lets a lane fetch the word during its previous block, before it is
       written.
     - serious
     - ``D`` is derived from the earliest fetch at the peak burst, and the
       lanes and the canceller assert that the epoch is written.
     - ``burst``, lane and canceller assertions
   * - S4
     - A missing neighbor decision was undefined: waiting loses samples, and
       reading 0000 as a symbol trains the taps on false leakage.
     - serious
     - An absent decision is 0 in the cancellation and the ICI update, its
       valid bit is kept with the window, and samples never wait.
     - ``neighbors`` (absent left neighbor, right neighbor valid at random)

Clock gating review
-------------------

The clock gating plan (specification, "Clock gating") was read again before
the change, in the same way, with concrete cases and small timer sessions on
the kit's Liberty. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - In ``shift`` the case analysis of ``scan_en = 1`` reaches each gate's
       test enable, and the timer then drops the gate's clock arc, so the
       14,000 registers behind the gates look unclocked in shift and a hop
       from a free to a gated register on a chain goes untimed.
     - serious
     - The flow leaves ``scan_en`` free while it repairs, so the chains are
       repaired for hold with every gate in its path. Sign-off times the
       registers behind a gate whose test enable is held at 1.
     - Sign-off ``slack`` in ``shift`` at SS and FF, and the scan shift
       simulation of every chain, in run 14
   * - G2
     - Synthesis judges a late enable with ideal clocks, but the gate is
       clocked a gate earlier than its registers and its enable setup is
       about 45 ps against 28 ps for a flip-flop. An enable launched from a
       gated register with under 64 ps of slack misses after the tree.
     - serious
     - The flow times and repairs every clock gating check at both corners
       with the tree built. The ACS state metrics, the one loop with no
       slack to give, are left ungated.
     - Sign-off ``slack`` (clock gating checks at SS), run 14; the worst
       gating check stands in the run record
   * - G3
     - A gate drives 16 clock pins (7.7 fF) and their wire, not 10 fF of
       wire alone, so its slew at SS can pass 60 ps.
     - serious
     - The tree builder buffers a gated branch that misses its slew aim
       (``-max_slew 48``), and the slew is measured at every clock pin.
     - Sign-off ``clocks`` (slew at TT), and the largest clock-pin slew at
       SS and TT in the run record (48.8 and 35.4 ps in run 13j)
   * - G4
     - If the gate hangs below a leaf buffer, its registers arrive a gate
       later, 441 ps at SS against the 400 ps budget, and 70.7 ps of skew at
       FF against 70 ps.
     - serious
     - The tree builder balances each gated branch against the free
       registers, and the memory gates are raised to ``ICGx8DC``, 27 ps
       faster on a macro clock pin than ``ICGx4``. The budget stands as
       derived.
     - ``make clock-tree`` on the final layout (insertion, skew and levels
       by group of sinks), run 14
   * - G5
     - Without the enable multiplexer a hop from a free into a gated
       register has no delay of its own, and hold at FF needs buffers on
       thousands of such hops.
     - moderate
     - Hold repair adds them, and the ECO takes setup-critical loads off the
       hold buffers that they share. The chains stay stitched by place.
     - Hold buffer counts in the run record (11,009 in release 1.0), sign-off
       ``slack`` (hold at FF in both modes), run 14
   * - G6
     - The specification still named ``ICGx4`` for the memory gates and a
       skew bound of 30 ps for the tree.
     - minor
     - The specification gives ``ICGx8DC`` and the bound of 100 ps with its
       derivation.
     - Reading of the specification against ``flow/`` and ``tools/``
   * - G7
     - At an open share of 0.5 one flip-flop saves 0.80 uW against a gate
       cost of 1.05 uW, so a gate pays from two flip-flops, not one.
     - minor
     - The specification's arithmetic is corrected. The lower limit of
       4 bits is unchanged.
     - Reading of the specification

The reset was checked without a fault. The RTL writes the synchronous reset
ahead of the enable, so each gate opens in reset and the reset reaches every
register behind it. The equivalence checks prove this. The gate's enable hold
at FF (+44 ps from a free register), the memories against their registers,
the ``pclk`` gates and the held-word crossings were also checked without a
fault. The recomputed power prediction was 77.0 to 77.8 mW.

Overrun ECO review
------------------

The plan of release 1.2 (specification, "Overrun detection" and "Release 1.2 overrun ECO", and
the interface specification, "Spine overrun") was read against the change
request with the RTL patch and the ECO scripts, working concrete cases
through them, and with sign-off's ``clocks`` check on the first ECO layout and
on the 1.1 layout. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The chain list of the ECO flipped the scan-out field of each chain
       header that took a new register, in place of the output polarity, so
       the scan shift check could not read it and chains 2, 6, 12, 13 and 15
       had the wrong output polarity.
     - serious
     - ``scripts/eco_chains.py`` sets the polarity from the chain's length
       and stops on any stage whose polarity does not follow its position
       (seen to fail on a list with one flag flipped).
     - ``make own-checks`` scan shift of all 16 chains on the 1.2 netlist,
       runs 17 and 18
   * - E2
     - The first ECO layout raised the port-register skew at SS from 48.1 to
       49.8 ps and the latest clock pin from 397.0 to 399.2 ps (sign-off's
       ``clocks`` check on both layouts). New registers took the leaves of
       port registers (``u_frontend.discard``, ``apb_prdata``), and new and
       rerouted signal wires ran beside the clock branch of the latest pins.
     - serious
     - New registers take no leaf of a port register and no leaf under a
       parent of the latest pins. The lanes' epoch check moved to the
       estimator, which sees every table fetch, so no long net runs from the
       estimator to the lanes. See the run record for what held the margins.
     - Sign-off ``clocks`` and ``goals`` (port skew), ``make clock-tree``
       (insertion), runs 16a to 16e, 17 and 18
   * - E3
     - The specification, the sign-off goals and the own clock check held the
       margins to three different numbers, so a layout between them passed
       every check and broke the specification.
     - moderate
     - One rule, derived once in the specification: the ECO keeps at least
       half of each margin (port skew at most 49.0 ps, insertion at most 398
       ps), in the goals and the own check alike.
     - Sign-off ``goals``, ``make clock-tree``, runs 17 and 18
   * - E4
     - A read held through an APB reset completes with ``OVERRUN`` = 0 and
       ``CORE_READY`` = 0 while the core holds the flag, which broke the
       stated guarantee that a read of 0 vouches for earlier LLRs.
     - moderate
     - The interface specification counts ``OVERRUN`` only in a read that
       also returns ``CORE_READY`` = 1. The bench clears stored LLR lines
       only on such reads, and fails any read of ``OVERRUN`` = 1 with
       ``CORE_READY`` = 0.
     - Bench run ``endstream`` with ``+overrun=sustained`` (APB reset during
       the overrun), every run's ``STATUS`` reads
   * - E5
     - In the first cycles of a core reset ``OVERRUN`` still read 1 while
       ``CORE_READY`` read 0, one ``pclk`` cycle apart, because only the ready
       bit was masked with the alive level in the read.
     - minor
     - The read masks ``OVERRUN`` with the alive level as well, and the
       interface specification gives the 5 ``pclk`` cycles after
       ``rst_core_n`` falls.
     - Bench runs with ``+overrun`` (read in the first cycle after the core
       reset, and the invariant on every read)
   * - E6
     - A loss followed by a core reset within 16 ``pclk`` cycles clears the
       flag before any read shows it, while the corrupted LLR has left.
     - minor
     - The interface specification limits the guarantee to LLRs that left
       after the last core reset.
     - Reading of the interface specification

The review found the resets sound (every unit's reset flip-flop loads the
same root on one edge, so no flag survives or is lost across unit
boundaries), the crossing of ``status_held[129]`` qualified like the rest of
the status word with no new unsynchronized path, and the latency bound of 16
``pclk`` cycles exact (70 ns to the capture, 80 ns to the end of the read).
It recomputed the epoch leads as 0 to 5 at the lanes and 0 to 6 at the
canceller, inside the 0 to 7 that the five-bit compares allow, found no store
that a faster spine can corrupt without one of the terms, and found the scan
insertion points off every chain head and tail.

Respin review
-------------

The plan of release 1.3 (specification, "Clock tree", "Hold repair", "Test
mode" and "Spare cells") was read against the requirements of the respin,
working concrete cases through it with the kit's Liberty views and small
timing runs: hops across gated branches at FF in both modes, the chain order
against the tree, the port registers against the port-skew target, a spare
flip-flop in the tree and the chains, a spare gate against equivalence and
the electrical checks, and the insertion budget at SS. The first trial
layouts (21a to 21j in the run table) were made before the plan was written,
and the review read the plan with run 21 at hand. Runs are named as in the
run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Nothing in the plan lowered the registers' insertion delay. With the
       memories clocked ahead of their registers, the latest sink becomes a
       free register at about 394 ps at SS, as in release 1.1, over the
       380 ps budget. Run 21 measured 388.9 ps.
     - serious
     - The tree is built of LVT buffers from ``BUFx4`` up with a
       ``BUFx24`` root (318.6 ps in trial 21m), and the specification
       derives the budget and records the RVT figures.
     - ``make clock-tree`` at SS, runs 21 (fail) and 22
   * - P2
     - The plan gave no prediction for the hold buffers that stay. A hop
       from one leaf to the next keeps 4 to 6 ps above the 20 ps margin at
       perfect balance, so each such hop with a later capture gets a buffer,
       and the count could lie anywhere from about 3,000 to 9,000.
     - moderate
     - The classes are measured on every trial (``scripts/hold_classes.py``)
       and the count is a failing target of ``make check-targets``. The
       chains keep their members, because the measured count met the target
       without regrouping them by whole leaves.
     - ``make check-targets`` (hold buffers), trials 21b to 21n, runs 21
       and 22
   * - P3
     - The memory clock lead of 30 ps at SS left out the variation on the
       unshared branches (about 4 ps at FF), the tree's steps of 54 to 70 ps
       between levels, the loss of setup on the memory gates' enables, and
       the slew of ``ICGx8DC`` at SS into a memory pin (49.7 to 53.1 ps, not
       45 ps).
     - moderate
     - The gate takes its clock at a pin of a free net, not at a level of
       its own branch, and the pick is measured and repeated up to four
       times, so the memory lands within a few ps of the aim. Gate enables
       are timed by sign-off's gating checks, and the slew by its clock-pin
       check and the 60 ps limit, and the specification gives the slew of
       50 to 53 ps.
     - Sign-off ``slack`` (gating checks) and ``clocks``, ``make
       clock-tree`` (macro against its registers), run 22
   * - P4
     - The respin's power target of at most 80.1 mW stood nowhere in the
       plan, and 1.2 itself read 80.103 mW. The spare flip-flops add about
       0.2 mW.
     - moderate
     - A second power goal of 80.1 mW in ``signoff/mapd.toml`` beside the
       88 mW budget, and the power by part in the run record.
     - Sign-off ``power`` and ``goals``, runs 21 and 22
   * - P5
     - Grid points moved toward the core's centre off the alpha memories
       left the rows above the memories at the core's corners 43 um from the
       nearest group, while the plan promised about 25 um.
     - moderate
     - A point moves the shortest way clear of a macro, and the bound is
       25 um, measured on every cell of the final layout (21.2 um in trial
       21j).
     - ``make check-targets`` (spare groups), runs 21 and 22
   * - P6
     - The plan's rule for the chain ends chose by clock arrival alone and
       did not keep a synchronizer's first stage off a chain end.
     - minor
     - The specification states the rule that the restitch already applies.
     - Sign-off ``crossings``, runs 21 and 22

Hops within one leaf were recomputed with 24 to 26 ps of hold slack at FF in
both modes without buffers, since the scan inputs are timed in ``func`` with
the same clocks. The functional hops across gated branches are not touched by
the chain order. Chain lengths change only by the spare flip-flops. The spare
flip-flop carries no do-not-touch mark, so the tree builder clocks it, its
data input is constant, and equivalence holds with ``scan_en`` held at 0. The
spare gates' tie nets carry 26 pins each, on which neither the Liberty views
nor the constraints set a limit, and their open outputs have no net for LVS
or the structure checks to flag. The memory read paths (196 ps of
clock-to-output at the least) and write paths keep their margins, and the
macro-against-registers budgets hold.

LLR clamp ECO review
--------------------

The plan of release 1.4 (specification, "Release 1.4 LLR clamp ECO") was read
against the requirements of the change and the limits of release 1.3, with
the bring-up layout of the ECO and its sign-off run (24b in the run table) at
hand, working concrete cases through it: the changed paths' setup at SS
through the farthest spare and their hold at FF with small timing runs, the
``llr_data`` port budget, the tie nets, the router against the clock wires,
equivalence and the scan chains with the spares in the netlist, the count of
-32 in the cases and the bench patch. The ECO stage was brought up in runs
24a and 24b before the plan was written, so that the plan could give the
patch's size and place from its report. The review's findings changed the
patch's mapping and binding and added the stops and the timing step below
before the recorded runs (25 and 26). Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Setup at SS failed on three of the four changed pins (-202.3 ps at
       ``llr_data[6]``, -150.0 and -124.1 ps), against a plan of 80 ps or
       more. The area mapping gave seven levels, and the binding moved the
       gates of one path back and forth between groups, so that stages of
       x1 drive took 83 to 104 ps over nets of up to 88 um.
     - serious
     - Prime implicants and a delay bound for the mapping (five levels),
       binding by the longest path's wire and then the patch's wire, a hold
       buffer's input as a cut net, and the plan's estimate from measured
       stage delays. Worst changed pin +77.0 ps in run 24c.
     - Sign-off ``slack``, ``make metal-paths``, runs 24b (fail), 24c, 25
   * - L2
     - Hold at FF on the changed pins held only through the long wires of
       24b (64.3 ps at the least), and taking hold buffers' inputs as cut
       nets takes part of that away.
     - moderate
     - The changed pins' hold is measured on both layouts at FF and fails
       below 0 ps.
     - ``make metal-paths``, sign-off ``slack`` at FF, runs 24c and 25
   * - L3
     - The plan's hold mending with spare buffers had no support in the
       scripts, and a new bind can move every gate.
     - moderate
     - The specification states that the step is an edit of the patch's
       logic ahead of the mapping, and what it costs. No changed pin needs
       it in this change.
     - Listed as open
   * - L4
     - The bench patch also carries the overrun checks for two broken
       copies, which the plan did not say, and one of them rests on the
       RTL's timing of the first status transfer.
     - moderate
     - The plan names both parts, the broken copies are kept as patches,
       and the testbench's README lists the timing reliance as a known
       limit. The fail runs are in the run record.
     - Bench runs on the broken copies, run record 14
   * - L5
     - The plan named the wrong nets on M6 and M7 (they are the data nets
       of ``llr_data[3]``, ``[5]`` and ``[13]``).
     - minor
     - Corrected.
     - None needed
   * - L6
     - A spare type that runs out stops the script with no way to map
       again, and the reach bounds no net's length.
     - minor
     - ``METAL_BAR`` maps without a type. The reach's meaning is stated.
     - Listed as open (no run-out in this change)
   * - L7
     - The ECO neither read the router's violation report nor timed the
       patch.
     - moderate
     - ``flow/metal_eco.tcl`` stops on any violation, and ``make signoff``
       runs ``make metal-paths``.
     - Runs 25 and 26
   * - L8
     - Clock wires run on M2 to M5 at the leaves too, and held nets lose
       the tree's non-default spacing in the router's view.
     - minor
     - The specification says so. The nearest new wire to a net with the
       rule is 5.9 um away in this change.
     - Own clock-tree check, listed for later changes
   * - L9
     - Routing a touched net again takes all its wires, and other endpoints
       on the select net lost up to 38.8 ps of setup.
     - minor
     - Stated in the plan. Every such endpoint keeps positive slack.
     - Sign-off ``slack``, runs 24b and 25

The ``llr_data`` port paths keep their cells and wires, and their slack moved
by 4.0 ps at the most through coupling (241.7 ps worst at SS). The tie nets
keep their other loads and are routed again on M2 to M4, and every input of a
used spare joins the patch. The frozen check shows no change from V5 up and
none in the clock tree, and the port-register skew moved by 0.006 ps.
Equivalence and the RTL check prove all 22,682 registers and 69 outputs with
``scan_en`` at 0, and the spare flip-flops, which the patch leaves alone,
stay on their chains (the chain list equals that of 1.3, and the shift
simulation passes). The table of -32 counts was recounted from the cases and
is exact.

Speed grade review
------------------

The plan of release 2.0 (specification, "Speed grade 1.1 GHz") was read
against the requirements of the grade and its locked limits before the first
layout run at 909 ps, working concrete cases through it with timing sessions
on the final layout of release 1.4 at 909 ps, that layout's power at the
workload and a rerun of its drop analysis: the worst ACS pair with the
planned cells, a decision input and output within their inside budgets at SS
with hold at FF, the decisions' 3-cycle latency, a memory input with its
planned lead at SS and FF, power and leakage against 88 mW, the SLVT share,
IR drop over an SLVT cluster and each memory, hold at FF with faster cells on
short paths, the crossings at 909 ps and scan shift at 100 MHz. Every fix
below went into the plan and the flow before the first layout run. Runs are
named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The memory lead is judged before repair, where the inputs lack 1.4's
       hold buffers: the tenth percentile of hold at FF is -10.2 ps at lane
       1's register file. The steps would be 29 to 59 ps at SS and bring the
       skew at FF to 78.3 ps, over its 70 ps budget, since the memories are
       already the earliest sinks at FF.
     - serious
     - Each step is bounded so that the memory's clock pin stays within 60 ps
       of the latest register at FF, and a pick that lands earlier is taken
       back (``MAPD_MACRO_SKEW_FF``).
     - Own clock-tree check at FF
   * - S2
     - Moving a memory's clock gate moves the check on the gate's own
       enable: lane 3's register file write gate has +30.4 ps at SS and would
       end at about -2 ps.
     - serious
     - The gate's enable joins the inputs that keep the 20 ps setup floor.
     - Sign-off ``slack``
   * - S3
     - Power before any swap is 87.4 mW, and an LVT trellis with its
       flip-flops 87.7 mW. The plan's levers give 0.3 mW at most, and the
       plan's SLVT ceiling spent on the trellis reaches 88.0 mW.
     - serious
     - Register clock gates in RVT (-0.54 mW measured at 1.0 GHz), repair
       barred from SLVT, and SLVT priced at 0.2 in synthesis (839 cells).
     - Sign-off ``power`` and the 88 mW goal
   * - S4
     - The plan kept 50 ps for port registers at FF, over sign-off's limit of
       5% of the period (45.5 ps at 909 ps), and stated a 10 ps reserve that
       is 5.5 ps at 909 ps.
     - minor
     - 45 ps at FF, and the reserve restated.
     - Sign-off ``clocks``
   * - S5
     - The decision input case was misquoted: +22.7 ps at FF is
       ``right_dec_in[3]``, and ``left_dec_in_valid`` holds with +44.1 ps.
       It meets setup, so repair leaves its ``HB1xp67``.
     - minor
     - Text corrected.
     - Sign-off ``slack``
   * - S6
     - The drop section said SLVT adds leakage only, against the plan's own
       +30 to 70% internal energy, and gave 4.4 mW for a register file
       (4.55 mW with its Liberty power).
     - minor
     - Figures corrected from the rerun drop analysis (1.421% on VDD with
       lane 0's trellis in SLVT).
     - Sign-off ``ir``
   * - S7
     - The reason for 312 memory-input hold buffers did not hold: a tenth of
       1,888 inputs with one or two buffers is 189 to 378.
     - minor
     - Restated from a model of the inputs' hold with the bounded steps
       (about 127), counted by the class of 1.3.
     - ``make hold-check``
   * - S8
     - The plan said a metal-only change maps onto the spares at 909 ps,
       while 1.4's five spare gates are the one ``llr_data`` miss at 909 ps
       (204 ps).
     - minor
     - The ECO guide gives about three spare gates in series at 909 ps.
     - ECO guide

Cases that found no fault: the worst ACS pair with its 15 RVT cells in LVT
gives +96.3 ps (the plan had estimated 54 ps), and with the whole trellis
logic and its flip-flops in LVT every pair meets with 13.6 ps. The decision
input uses 224.5 of 258.5 ps and the output 210.6 of 329 ps, holding at FF
with +44.1 and +59.8 ps, and no register is added to their 3-cycle path. The
memory inputs keep at least +60.3 ps of setup after the bounded steps. A
whole SLVT trellis would be about 23% of cells, under 32%. Hold at FF with
the trellis in SLVT keeps +5.8 ps on a scan hop. The crossings keep
+681.5 ps and the reset bounds +541.5 ps, and scan shift keeps 9.56 ns on
its worst hop. The insertion budget's derivation counted the variation twice,
which errs on the safe side, and the plan was restated.

Two fixes were changed again by the layout runs after the review. The bound of
S1 was first taken from the latest register, and the tree step's estimate put
that register 26 ps later than the routed layout does, so no memory moved in
run 29; the bound now takes the earliest ``clk_core`` register. The RVT
clock gates of S3 saved 0.6 mW but widened the tree at FF, and the layouts
with them kept 4,320 hold buffers against 2,489 with SLVT gates (trials 30a
and 30b), so the gates stay SLVT, and the power goal is met at 86.8 mW
without them. The target of S7, 312 hold buffers on memory inputs, was
missed by the layouts up to run 37 (767 at best), since hold repair adds its
buffers on estimated wires and 614 of the 767 served ends that met hold at
FF without them on sign-off's parasitics. From run 38 the routed layout's repair takes out each hold
buffer that only memory inputs need where their ends keep its 6 ps, on
OpenROAD's extraction, which equals sign-off's, and run 38 keeps 235 (run
record "Release 2.0"). The model of S7 (about 127) counted only inputs that
fail without a buffer; 88 of the 235 serve such inputs, and the other 147
stay for the 6 ps margin, by a count that takes each buffer's whole delay
off every end behind it.

Compact derivative review
-------------------------

The plan of release 3.0 (specification, "Compact derivative") was read
against the compact limits, the port budgets of the constraints, the flow's
settings and floorplan scripts, and the sections of the specification that it
keeps, before the first layout run in the 280.26 x 140.13 um outline. The
cases were worked with the measurements of release 2.0's final layout, its
sign-off drop report, the formulas of the macro, region, pin, grid and spare
scripts evaluated with the new settings, and a resistive-sheet model of the
supply grid with the bumps of each outline and the power of each macro and
region. The model reproduces 2.0's drops (1.14% and 1.25%) with one scale
factor for both rails (0.81 and 0.82). The cases were the outline and pins,
the densest region's density and routing, the alpha word, a sample from its
pin to lane 3, a decision input and output at SS with hold at FF and their
3-cycle latency, the LLR return, a memory input with its lead and the new
memory hold margin, IR drop over the lanes and macros, scan shift and the
spares' reach.

Several cases found no fault. Every pin group fits its edge at its pitch, with
at least 5 um between groups (scan chain 6 ends at 76.2 um, the APB group
spans 80.7 to 121.1 um), and the utilization of 59.7% (22,363 of 37,475 um2)
checks. The alpha memories' and the table's origins follow from the scripts
as planned. The buses shorten, so the alpha word (+147.2 ps in 2.0, inside its
lane), the samples to lane 3 (+298.1 ps, and +157.7 ps from the canceller to
the corner turn), the LLR return (+139.7 ps) and ``llr_data`` (+195.1 ps of
the 400 ps budget) keep their margins. The decision registers stay within
12.6 um of their pins, so the decision input (+123.4 ps) and output
(+116.9 ps) stay inside their 550 ps budgets, hold at FF is unchanged in
kind, and the 3-cycle latency needs no register. Scan shift keeps over 9 ns
on its worst hop. The spare points, moved clear of the macros, leave the
farthest cell 22.5 um from a group (under the table), inside 25 um.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case (or finding)
     - Severity
     - Fix
     - Covered by
   * - C1
     - IR drop is held to 3% only, while the integration notes give the
       block 1.5% of it on each rail. The plan's own estimate (1.6% and
       1.7%) is already over that share. It scales by current density alone,
       but the bumps fall from 28 to 18 on VDD and from 21 to 18 on VSS. The
       top VDD row is now at y = 100 um, so the north 40 um (alpha memories
       0 and 3, the table, register files 0 and 3) is fed from below. In 2.0
       that distance was 14 um. The grid model gives 1.9% on VDD over lane
       3's alpha memory (276, 132), 1.7% over lane 0's, 1.6% over the table
       and 1.2% on VSS.
     - serious
     - The block's 1.5% share is a goal of ``signoff/mapd_compact.toml``.
       The M9 straps are 3.2 um wide (1.6 um), at the same pitch, which halves
       the drop along them. No drop analysis was rerun before the first
       layout run; the first run's sign-off measures it.
     - Sign-off (IR drop), with the share as a goal
   * - C2
     - The densest region at the final is the front-end and canceller strip
       (58% at synthesis, 62% planned), and the plan estimates no routing for
       it. 2.0's measurements have no figure for it either. The strip is
       12.96 um (48 rows) high and holds the canceller's 1,617 flip-flops.
       It sits under the 66 spine and LLR pins, and the LLR nets, the
       canceller to corner turn bus (up to 134 um) and the decision nets to
       both ends all cross it.
     - serious
     - The strip has a density of its own, 50% (``MAPD_STRIP_DENSITY``),
       which makes it 147.7 um wide. Its routing was not measured on 2.0; the
       plan lists it among the areas to watch in each congestion map.
     - ``make check-floorplan``, global route of the first layout run
   * - C3
     - The region densities are taken over the region less its macros. They
       leave out the hard halos (326 um2 a lane) and the soft keep-outs
       (484 um2), which the global placer also avoids. A lane's 1,944 um2 at
       synthesis then fills 73% of the 2,663 um2 left to the global placer,
       over ``PLACE_DENSITY`` 0.66. Its final 2,048 um2 fill 65% of the rows
       outside the halos. In 2.0 these were 60% against 0.56.
     - minor
     - The plan's table gives the densities over the placer's rows too, and
       ``PLACE_DENSITY`` is 0.75, two points over the lanes' 73%.
     - ``make check-floorplan``, global placement report of the first run
   * - C4
     - ``MAPD_MEMORY_HOLD_MARGIN`` (15 ps) comes from the placement estimate
       of the final layout against its extraction. The tree step times an
       earlier placement, which repair, legalization and routing still move
       (routing took up to 27 ps of hold in run 9). Even on 2.0's figures,
       a tenth of the 1,888 inputs (about 190) come out under 6 ps, and the
       worst about 3 ps under 0. The routed ECO must buffer those at the alpha
       memories' pin edges, where M4 is the fullest layer (48% planned, 1.2%
       of gcells over usable in 2.0). ``MAPD_MACRO_HOLD_AIM`` (25 ps, the old
       20 ps margin and 5 ps) was left as it was.
     - minor
     - 2.0's tree-step database is kept only in the router's own format,
       which OpenROAD cannot read, so the margin stays derived from the final
       layout, and the plan expects about 190 inputs to be mended by the
       routed ECO. The aim stays at 25 ps, with the reason in the plan. The
       run record counts the memory-input buffers added before routing,
       added by the ECO and taken back.
     - ``make hold-check``, the ECO's log
   * - C5
     - The centre doubles its density (27% in 2.0, 54% at synthesis, 59%
       planned) and holds the LMS estimator (20,595 cells) and every cross
       bus, but its routing is not estimated. Local nets at the square root
       of the density on half the area give about 1.5 times 2.0's demand,
       so M4 at about 35% of usable and M3 at 30%. The table's own M4 guides
       were already over usable in 2.0 (116%). The table now has 26.6 and
       27.2 um of rows beside it.
     - minor
     - The plan's routing demand adds the centre and the table, to be
       watched in each congestion map.
     - Global route of the first layout run
   * - C6
     - The integration notes still give the 2.0 outline, a slice pitch of a
       multiple of 50 um and at least 350 um, the bump counts and the pin
       places. In 3.0 the pin groups move with the width: the neighbor
       groups centre 12.6 um from their ends (14.8 um in 2.0), and the spine
       and LLR pins span 108.9 to 171.3 um (133.0 to 195.4 um). The pin
       comparison checks order and pitch, not places, so nothing flags what
       the top must change.
     - minor
     - The integration notes get a part "Release 3.0" with the outline, the
       smallest pitch (300 um), the pin places, the bumps a rail and the IR
       share, written from the release run.
     - Hand-off review of the integration notes
   * - C7
     - Arithmetic of the floorplan. For any lane area that gives 2.0's
       register file origins, the east register files come to x = 187.920,
       not 188.352 (280.26 um less a 92.2 to 92.3 um lane snaps to 435
       grid steps). The register files then stand 95.8 um apart, the east
       rows beside the table are 27.2 um, the centre is 91.4 um wide and the
       east lanes 92.3 um. The APB group spans 40.3 um, the hard halos take
       about 1,600 um2 (not 2,000), the strip leaves 62 and 86 um beside the
       front end (not 50), and the spares reach 22.5 um after the moves
       (17.8 um before).
     - minor
     - The macro table and the figures that follow from it are corrected.
     - ``make check-floorplan`` (the macro script's log)

The fixes in the table went into the plan, the flow's settings and the
sign-off configuration before the first layout run in the new outline
(run 41).

The runs then changed what the review had read. C1's drop came to 0.98% on
VDD and 0.95% on VSS with the wider straps (run 55). For C4, the tree step's
margin stayed at 15 ps, the routed ECO sets each memory's lead again on the
extraction, and in the plan's floorplan the memory inputs still carried 359
hold buffers against 312. Run 41 also found a fault that the review had not:
the memory lead step hung two register files' write gates on the pclk tree,
which the compact floorplan brings beside them, and the step now takes only
``clk_core`` nets.

The release then takes a second floorplan, with the alpha memories at the
lanes' inner ends and the register files at the core edges (specification,
"Layout in the compact outline"). It was not reviewed as a plan before its
runs, and the cases that it changes were judged on its sign-off runs
instead. The samples and the LLR return now cross the lanes to the register
files, and keep +171.7 ps and +126.7 ps at SS (run 65). C1 came back: flush
with the east core edge, lane 3's register file dropped 1.65% on VDD (run
62), over the 1.5% share, so the east register files stand 14 um in, over
the last VDD column's straps, and the block drops 1.06% on VDD and 1.37% on
VSS. For C4, the tree step added 852 hold buffers for memory inputs, the
routed ECO's first round added 988 on global-route estimates (and 23 at
endpoints that only the extraction showed), the take-back removed 1,152
that only memory inputs needed, and 158 stay (run record "Release 3.0").

Corner turn read-out review
---------------------------

The LLR read-out of release 3.1 (specification, "Blocks and the corner
turn") was read against the requirements and the plan's sections on the
lanes, the epochs, the overrun detection, the lane ports and the interface's
spine and LLR rules, without the RTL. It was read after the change was built
and laid out, not before, and its fixes went into the documents alone. The
cases were worked with a cycle model of the plan's rules over every phase of
the lanes' sample reads and 400 random patterns of pass holds and
collisions, in which every pair took 56 cycles and no lane held more than
three requests.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan gave a fixed four cycles from a read's issue to its data.
       A lane serves LLR reads after its sample reads, so with both passes
       reading, three reads issued in cycles 0 to 2 return in cycles 6, 7
       and 10. A check built on four cycles would fail.
     - moderate
     - Four cycles with the lane's read port free and up to eight while both
       passes read, stated in the lane ports and the corner turn.
     - ``make bench-peak`` (latency and every LLR at the peak rate)
   * - L2
     - The plan's margin rested on three words refilled in four cycles,
       which holds only for a lane whose passes are idle. With both passes
       reading, the LLR reads get two cycles in four, the output's own rate,
       and the margin comes from the buffer depth alone. Three words a buffer
       gave 64 cycles a pair in the model, over the 62.9 at the peak rate.
     - moderate
     - The plan derives the depth from the eight-cycle round trip and says
       that each two cycles added to the return path need a fifth word.
     - ``make bench-peak``, the trial runs above the rate rule
   * - L3
     - The issue rule of the buffers was missing. With the in-flight limit
       alone, the next pair's fifth word returns to a full buffer while the
       output still drains the pair before.
     - minor
     - The plan states the credit of four words a buffer and when the next
       pair's reads start.
     - Every bench run and ``make bench-peak`` (every LLR exact)
   * - L4
     - The register file was said to hold two blocks in 32 words, where
       each block takes 32.
     - minor
     - Corrected.
     - None needed
   * - L5
     - The data-flow figure showed lanes 0 to 3, while ``LANES`` may be 5.
     - minor
     - Corrected.
     - None needed

Cases that found no fault: the four different lanes of the two pairs in
flight with four and five lanes, pair ``b + 2`` sharing a lane with pair
``b`` at five lanes only after pair ``b`` has left, the lane's request queue
of three, ``llr_avail`` falling between pairs, the word order across the two
buffers, two words of one dimension returning in one cycle at a pair
boundary, the last pair before a pause or the end of the stream within the
600-cycle bound, a core reset with reads in flight, and the margin
arithmetic.
