Overrun ECO
===========

Release 1.2 adds the sticky ``OVERRUN`` flag (``STATUS`` bit 2) to release 1.1
as a functional ECO. The frozen RTL in ``rtl/``, the bench in ``tb/``, the
cases in ``tests/cases`` and the flow of 1.1 stay as they are, so ``make gds``
still builds the 1.1 layout. This folder holds the changes that turn 1.1 into
1.2:

============================  ==============================================================
File                          Change
============================  ==============================================================
``overrun_rtl.patch``         The lanes, the canceller and the estimator flag each loss of
                              data, and the register file keeps the flag and reads it out
``overrun_tb.patch``          New checks and overrun phases in the bench, and the run list
============================  ==============================================================

The specification derives the detection, the size of the patch and the ECO's
targets ("Overrun flag (release 1.2)"), and the interface specification
gives the bit ("Spine overrun").

Building
--------

==========================  ======================================================================
Command                     Result
==========================  ======================================================================
``make overrun-copy``       Copy of the RTL, bench and design description in ``build/overrun/src``,
                            with both patches applied
``make overrun-synth``      Synthesis of the copy with the settings of 1.1,
                            ``build/overrun/synth/mapd.v``
``make overrun``            The 1.1 layout, then the ECO on its final database, and the final
                            report, layout and scan chains of 1.2 in ``build/overrun/final``
``make overrun-function``   Lock, design, bench, mutants and coverage of the patched copy
``make signoff``            Sign-off of the 1.2 layout under ``signoff/mapd_overrun.toml``,
                            its hand-off views in ``build/overrun/handoff`` and the own checks
==========================  ======================================================================

The ECO runs in four steps. ``scripts/eco_patch.py`` compares the final
netlist of 1.1 with the synthesized netlist of the patched copy. It finds the
registers that are new, and the registers whose next state now reads a new
register, and copies the cone of logic in front of each, down to registers,
ports and macros. Cells of the cone that the 1.1 netlist already has, with the
same function on the same nets, are reused. It writes the edit as a Tcl script
and lists the cells that lose their last load. ``flow/overrun_eco.tcl`` applies
the edit to the final database of 1.1, gives each new register the clock
branch, scan enable and scan position of a neighbour, places the new cells,
routes the changed nets, repairs only what the patch broke, and fills the rows
again, keeping the start's fill cells where they still fit.
``scripts/eco_chains.py`` writes the scan chains of 1.2, and the flow's final
stage writes the DEF, netlist and GDS.

Testbench
---------

The run list still holds 12 runs, the most that the sign-off command takes.
Three of them continue with an overrun phase once their own checks have
passed, selected by the plusarg ``+overrun=MODE``. Every run does all that it
did in release 1.1.

Every ``STATUS`` read also checks bit 2. While the spine keeps its rule, a
read of ``OVERRUN`` = 1 fails the run, and each run reads ``STATUS`` once more
at its end and requires ``OVERRUN`` = 0. A read of ``OVERRUN`` = 1 with
``CORE_READY`` = 0 fails every run, because the APB side masks both bits with
the same alive level and the APB reset clears both. The checker of the spine
rule at the pins is waived only while an overrun phase drives the spine over
the rule.

=============================================================  ====================================================
Run                                                            Overrun phase
=============================================================  ====================================================
``+test=endstream +overrun=sustained``                         Case ``workload`` at 64 valid cycles in 64 after a
                                                               core reset, with ``STATUS`` polled. ``OVERRUN`` must
                                                               read 1 within the bound below. The spine then runs
                                                               on to the end of the case while every register is
                                                               read, and an APB reset of 20 ns is applied, after
                                                               which ``OVERRUN`` must read 1 again. A core reset of
                                                               20 ns follows, with a ``STATUS`` read in the first
                                                               ``pclk`` cycle after it that must show ``OVERRUN`` =
                                                               0. Case ``short`` then runs at line rate and every
                                                               LLR line and counter is checked.
``+test=highsnr +overrun=burst``                               Case ``workload`` with 60 valid cycles at the start
                                                               of every 64, with ``STATUS`` polled, then the same
                                                               core reset and case ``short`` as above
``+test=neighbors +seed=4 +overrun=burst +overrun_valid=58``   The same with 58 valid cycles in every 64
=============================================================  ====================================================

The spine keeps running, and every access must complete, for the whole time
that ``OVERRUN`` is set. A read with ``CORE_READY`` = 0 tells nothing about
``OVERRUN``, so the two rules that follow take only reads that return
``CORE_READY`` = 1. Once a read has returned ``OVERRUN`` = 1, every later read
must return 1 until the next core reset, except while the bench polls for the
flag after an APB reset, which has its own bound below.

The C model does not model an overrun, so in an overrun phase the LLR lines
are stored as they leave and are judged by the ``STATUS`` reads. A line is
compared with the case's line only once a read that returned ``OVERRUN`` = 0
and ``CORE_READY`` = 1 has completed at least 16 ``pclk`` cycles (80 ns) after
the ``clk_core`` edge that launched the line. After the first read of 1 no
further line is compared. A compared mismatch, or a compared line beyond the
case's output, fails the run. At the end of a burst phase the bench waits for
the LLRs and 600 quiet cycles and reads ``STATUS`` again. If ``OVERRUN`` is
still 0, every line must have left and matched, and the counters must read as
for a normal case. The log names the outcome.

============================================  ====================  ==============================================
Bound                                         Value                 Source
============================================  ====================  ==============================================
``OVERRUN`` read as 1 at 64 valid cycles in   1920 ``clk_core``     Lane 0 overruns by input line 1788, see below
64, from the first valid cycle                cycles
``OVERRUN`` read as 1 again after an APB      20 ``pclk`` cycles    4 cycles to the first access and 16 for the
reset, from the first access                                        status transfer
First ``STATUS`` read after a core reset of   first ``pclk`` cycle  Interface specification
20 ns
============================================  ====================  ==============================================

The first bound follows from the lane schedule. A lane needs 120 cycles for
the forward pass of each block, and the backward pass of a block starts only
when its forward pass has ended. At 64 valid cycles in 64 each lane is dealt a
block every 112 cycles. The register file holds the samples of two blocks, so
the first samples of a lane's block ``k + 2`` need the backward pass of its
block ``k`` to have started. That start lies at least ``120 (k + 1)`` cycles
after the first block arrived, against ``112 (k + 2)`` cycles for the
arrival, which fails from ``k = 14``. Lane 0's block 16 is block pair 32,
whose first symbol ``112 x 32 - 8`` is input line 1788. Allowing 32 cycles
from the pins to the lane, 2 cycles to set the flag, 16 ``pclk`` cycles (80
``clk_core`` cycles) to the APB side and one poll of 2 ``pclk`` cycles gives
1912 cycles, which is rounded up to 1920.

Each new check was seen to fail on a deliberately broken copy of the patched
RTL: the flag stuck at 0, not held, set 600 cycles late, set without cause,
not cleared by the core reset or by the APB side while the core was out, read
without the alive mask, and not captured again after an APB reset. Two broken
copies pass every run, and they stand as known limits of the bench. A core
flag that the APB reset also clears is set again by the spine within the
reload bound, because the APB reset falls while the spine is still over its
rule. An APB side that the APB reset does not clear shows nothing, because the
first read after the reset comes after the next status transfer.

In the mutant draw of the release 1.2 sign-off (run 18), three mutants fall in
the new logic. Two are caught. The third, lane 0's flag held at 0
(``mapd_lane.v`` line 754 of the patched copy), survives and stands as a
listed survivor. No better test was found, because no stimulus at the ports
separates it from the design. Lanes 0 and 1 take the I and Q blocks of the
same block pair, which the corner turn deals in the same cycles, and they run
the same schedule, so every condition that sets lane 0's flag sets lane 1's
within a cycle or two, long before a corrupted LLR could leave. The same holds
for lanes 2 and 3. This rests on reasoning about the schedule; no proof was
run.

The bench's other limits are those of release 1.1, in ``tb/README.rst``.
