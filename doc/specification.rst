MAPD specification
==================

The MAPD block is the joint MAP detector slice for one Nyquist subcarrier of a
coherent receiver. It takes two equalized QPSK symbols a cycle from the spine,
cancels the leakage of the two adjacent subcarriers, detects each real
dimension with a max-log BCJR over a 16-state trellis, and returns 6-bit LLRs
in time order. A least-mean-squares (LMS) estimator tracks the intersymbol
interference (ISI) and the intercarrier interference (ICI) from the detector's
own decisions. The block is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). It is implemented flat, as one level named ``mapd`` whose top
module is ``mapd``.

The ports, registers and transfer rules that you can see from outside are in
the interface specification. This document describes how the block works
inside, and it is the reference for the C model.

Data flow
---------

A valid spine cycle carries two symbols. Symbols are numbered from 0 in the
order in which the block accepts them after core ready, so a valid cycle
carries symbols ``2c`` (slot 0) and ``2c + 1`` (slot 1). Each symbol has an I
and a Q sample, and each real dimension is detected separately. The spine
delivers 1.75 symbols a cycle on average, and 3.5 LLRs leave per cycle.

.. code-block:: text

   spine -> front end -> ICI canceller -> corner turn -> lanes 0..LANES-1 -> corner turn -> llr_*
               |  ^                          |    ^            |
     *_dec_out-+  +-- *_dec_in               |    +--table-----+
                                             +--window--> LMS estimator

The front end registers the samples at the pins, slices the uncancelled
samples into tentative decisions for both neighbors, and registers the
neighbors' decisions. The canceller subtracts the neighbors' leakage. The
corner turn cuts each dimension into blocks, deals the blocks to the lanes, and
puts the LLRs that come back into time order. The LMS estimator updates the
taps once per block pair and writes a new epoch of expected levels to the
branch table.

Number formats
--------------

=========================  ======  =============================================
Quantity                   Bits    Format
=========================  ======  =============================================
Sample ``y``               10      two's complement, sample LSB
Cancelled sample ``yc``    10      two's complement, saturated
ISI tap ``h[m]``           12      two's complement, unit 1/4 sample LSB
ICI tap ``cr``, ``ci``     12      two's complement, unit 1/4 sample LSB
Expected level             8       two's complement, unit 4 sample LSB
Branch metric              4       unsigned, saturated at 15
State metric               8       unsigned, modulo 256
LLR                        6       two's complement, saturated to -32..31;
                                   -31..31 on ``llr_data`` from release 1.4
LMS step ``k``             4       the update is shifted right by ``k``
=========================  ======  =============================================

All shifts of signed values are arithmetic (rounding toward minus infinity).
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit two's complement
number. A decision bit ``b`` stands for the symbol value ``x = +1`` when ``b``
is 0 and ``x = -1`` when ``b`` is 1, so the bit is the sign of the value.

Front end and tentative decisions
---------------------------------

The tentative decision of a sample is its sign bit (bit 9). The decisions of
one valid cycle leave on both ``left_dec_out`` and ``right_dec_out`` exactly 3
cycles after the samples were on the spine pins: the input register, the
slicer register, and an output register at each end of the south edge. Every
slice has the same latency, so the decisions of a neighbor about its symbols
of pin cycle ``c`` arrive on the ``*_dec_in`` pins in cycle ``c + 3``. The
canceller pairs them with its own samples of pin cycle ``c``.

A neighbor decision is absent when its ``*_dec_in_valid`` is low in that cycle.
An absent decision has the value ``d = 0``. A present decision has ``d = +1``
or ``d = -1`` from its bit. The samples never wait for a neighbor, and
``*_dec_in_valid`` in a cycle whose own spine cycle was not accepted is
ignored. A slice at the edge of the band, or one whose neighbor is in reset,
therefore cancels only what it receives.

ICI canceller
-------------

For symbol ``t`` the canceller forms

.. code-block:: text

   LI(t) = sum over n in {left, right}, k in {-1, 0, +1} of  cr[n][k] * dI[n](t+k) - ci[n][k] * dQ[n](t+k)
   LQ(t) = sum over n in {left, right}, k in {-1, 0, +1} of  cr[n][k] * dQ[n](t+k) + ci[n][k] * dI[n](t+k)
   ycI(t) = sat_10( yI(t) - (LI(t) >>> 2) )
   ycQ(t) = sat_10( yQ(t) - (LQ(t) >>> 2) )

where ``dI[n](t)`` and ``dQ[n](t)`` are neighbor ``n``'s decisions about
symbol ``t``. The decision for ``t + 1`` of the last symbol before a spine
pause belongs to the next valid cycle, so a cancelled symbol pair leaves the
canceller when the following valid cycle has arrived. The neighbor decision
for ``t - 1`` of symbol 0 is absent (``d = 0``).

Symbol ``t`` with ``112p <= t < 112p + 112`` is cancelled with the ICI tap set
of epoch ``e(p)`` (see "Epochs"). The canceller therefore loads a new tap set
at the first decided symbol of each block pair.

Blocks and the corner turn
--------------------------

Each dimension is cut into blocks of 128 steps. Block ``b`` of a dimension
covers symbols ``t = 112b - 8 + s`` for steps ``s = 0 .. 127``: 8 warm-up
steps, 112 decided steps (``s = 8 .. 119``, symbols ``112b`` to
``112b + 111``) and 8 more warm-up steps. Consecutive blocks overlap by 16
samples. Samples with ``t < 0`` are 0, and the corner turn writes them itself
during initialization.

The I and Q blocks with the same ``b`` form block pair ``b``. Blocks are
numbered ``j = 2b + dim`` (I = 0, Q = 1) and dealt round robin, block ``j`` to
lane ``j mod LANES``. With four lanes, lanes 0 and 2 detect I and lanes 1 and 3
detect Q. ``LANES`` is 4 or 5. With three lanes, blocks ``j`` and ``j + 3`` of
one lane would overlap by 16 samples, and the throughput would fall short as
well.

The corner turn collects the LLRs of block pair ``b`` from its two lanes and
outputs them in time order, two symbols per ``llr_valid`` cycle, starting with
symbols 0 and 1. The LLRs of block pair ``b`` can leave only once the spine has
delivered symbol ``112b + 121``, because the last sample of the block (symbol
``112b + 119``) needs the canceller's look-ahead and both dimensions' blocks
must be complete.

The LLRs leave through two buffers of four words (16 LLRs) for each
dimension, one for each of two block pairs. A read of a dimension issues
only while the words that its buffer holds and the reads in flight to it
are fewer than four, and at most three reads of a dimension are in flight.
Once the 28 reads of both dimensions of a pair are issued and the output has
reached that pair, the reads of the next pair start into the other buffer
from that pair's own two lanes, so the output runs on across the pair
boundary. A lane serves LLR reads after its sample reads, so a read returns
four cycles after its issue when the lane is free and up to eight while both
of its passes read, each taking one cycle in four. The output takes one word
of each dimension every two cycles, so four words cover that round trip of
eight cycles, and a pair whose LLRs are ready leaves in its 56 output cycles,
against the 62.9 cycles between pairs at the spine's peak of 57 valid cycles
in 64. Each two cycles added to the LLR return path would need a fifth word
in each buffer. In trial runs of a 26,000-cycle stream above the rule the
latency stayed steady up to 60 valid cycles in 64 with five lanes and up to
59 with four, where the lane schedule binds (run record "Release 3.1").

Detector lane
-------------

The trellis state before step ``k`` is ``s = {b(k-1), b(k-2), b(k-3), b(k-4)}``
with ``b(k-1)`` as the most significant bit. Branch ``j`` (5 bits) is
``{b(k), b(k-1), b(k-2), b(k-3), b(k-4)}``. It leaves state ``j[3:0]`` and
enters state ``j[4:1]``. Its expected level ``level[j]`` comes from the
block's table word (bits ``8j+7 .. 8j``).

Branch metric of step ``k`` with cancelled sample ``yc`` of the block's
dimension:

.. code-block:: text

   bm[k][j] = min(15, | (yc >>> 2) - level[j] |)

Forward recursion (steps 0 to 118), with ``alpha[0][s] = 0`` for every state:

.. code-block:: text

   alpha[k+1][s] = modmin( alpha[k][{s[2:0],0}] + bm[k][{s,0}],
                           alpha[k][{s[2:0],1}] + bm[k][{s,1}] )        (mod 256)

Backward recursion (steps 127 down to 8), with ``beta[128][s] = 0``:

.. code-block:: text

   beta[k][s] = modmin( beta[k+1][{0,s[3:1]}] + bm[k][{0,s}],
                        beta[k+1][{1,s[3:1]}] + bm[k][{1,s}] )          (mod 256)

``modmin(a, b)`` is ``a`` when ``(a - b) mod 256``, read as a signed 8-bit
number, is at most 0, and ``b`` otherwise.

LLR of step ``k`` (8 to 119):

.. code-block:: text

   m[j] = alpha[k][j[3:0]] + bm[k][j] + beta[k+1][j[4:1]]              (mod 256)
   M0   = tree minimum of m[0] .. m[15]
   M1   = tree minimum of m[16] .. m[31]
   llr  = clamp( signed8(M1 - M0), -32, 31 )

The tree minimum applies ``modmin`` in a balanced binary tree in index order:
``modmin(m[0], m[1])``, ``modmin(m[2], m[3])`` and so on, then the pairs of
those results, down to one value. A positive LLR favors bit 0 (``x = +1``).
The corner turn sends ``max(llr, -31)`` on ``llr_data`` from release 1.4
(see "Release 1.4 LLR clamp ECO"), while the decisions take the LLR as above.
The detector's decision for the LMS estimator is bit 1 when the LLR is
negative and bit 0 otherwise.

The state metric spread is at most 4 x 15 = 60, so the forward and backward
compares never wrap. The class minima differ by at most 75, so the difference
``M1 - M0`` never wraps either. Within one class the sums spread by at most
120, so no compare of the tree wraps and its order does not change the
result.

Lane schedule
^^^^^^^^^^^^^

A lane runs a forward pass (steps 0 to 118, 120 cycles with the initial
step) and a backward pass (steps 127 to 8, 120 cycles) at the same time, on
consecutive blocks. The forward pass of block ``i`` writes ``alpha[8]`` to
``alpha[119]`` into the alpha memory, two steps per word, 56 words. The
backward pass of block ``i`` reads them while the forward pass of block
``i + 1`` writes its own. The backward pass owns the read cycles of the
single-port memory, and a forward write that meets a read waits one cycle in
a holding register. The address direction alternates from block to block, so
that the backward pass reads each word of block ``i`` before the forward pass
of block ``i + 1`` writes it.

The forward pass holds in any cycle in which its next sample has not been
written yet, and until its table word is present. The backward pass starts
when the forward pass of the same block is done and all 128 samples are
written, and it then runs its 120 steps without waiting. With four lanes the
capacity is 112 x 4 / 120 = 3.73 LLRs a cycle, against 3.5 at line rate, and
a lane is offered a block every 128 cycles at line rate and every 125.75
cycles at the peak burst, which leaves 5.75 to 8 spare cycles per block.

The register file of a lane holds the samples of two blocks (32 words of four
10-bit samples for each block) and the LLRs of two blocks (four 6-bit LLRs in
the upper bits of a word, written under the write mask). Samples fill their half in alternating address
order, so that the first samples of a new block take the slots that the
backward pass has already read. The backward pass writes LLRs in reverse
order, and the corner turn reads a block's LLRs in time order once its
backward pass has ended.

Epochs
------

The estimator starts from epoch 0, built from the seed taps during
initialization. Block pair ``q`` then gives update ``q``, which makes epoch
``q + 1``. Each epoch has a word of 32 expected levels for each dimension in
the branch table, at address ``{dim, epoch mod 32}``, and an ICI tap set.

Block pair ``p`` uses epoch

.. code-block:: text

   e(p) = 0              for p < D
   e(p) = p - D + 1      for p >= D,     with D = 8

for its branch metrics in both lanes. The canceller switches to the ICI tap
set of epoch ``e(p)`` at symbol ``112p``, so the 8 trailing warm-up samples of
block pair ``p - 1`` are already cancelled with it. The lag
``D`` is counted in block pairs, never in cycles, so the LLRs depend only on
the symbols and not on where the spine pauses.

``D`` must let update ``p - D`` be written before the earliest use of epoch
``e(p)``. A lane fetches the table word of its next block when its current
block starts, so the word of block ``j`` is fetched at the start of block
``j - LANES``. With four lanes that is pair ``p - 2``'s block of the same
dimension, 672 symbols after the start of pair ``p - 8``. With five lanes the
I word of pair ``p`` (block ``2p``) is fetched at the start of block
``2p - 5``, the Q block of pair ``p - 3``, only 560 symbols after the start
of pair ``p - 8``, and the Q word at the start of pair ``p - 2``'s I block.
Under the rate rule 672 symbols take at least 371 cycles and 560 symbols at
least 308. Update ``p - 8`` needs at most 120 cycles of forward pass, the
queue ahead of it in its lane (at most 6 cycles at the peak burst), 20
backward steps and the LLR pipeline, the estimator's accumulation and level
build (about 100 cycles), and the table write, about 260 cycles in all.
``D = 8`` therefore leaves a margin of about 110 cycles with four lanes and
about 50 with five. In the testbench's burst run (seeds 1 to 12) the smallest
lead from an epoch's write to the grant of its fetch was 148 cycles with four
lanes and 85 with five (run record "Release 3.1").
The canceller needs the tap set at symbol ``112p``, later still. A table
fetch or tap set of an epoch that has not been written yet sets the overrun
flag (see "Overrun detection").

An epoch word is overwritten 32 updates later, long after every block that
uses it has ended.

LMS estimator
-------------

The window of block pair ``q`` is the last 16 decided symbols of its blocks,
``t = 112q + 96 .. 112q + 111``. For them the estimator keeps the received
samples before cancellation and the neighbor decisions that the canceller
used, for ``t - 1`` to ``t + 1`` with their valid bits, until the detector's
decisions come back.
The detector's decisions ``x(t)`` for ``t = 112q + 92 .. 112q + 111`` come
from the first 20 LLRs of each block's backward pass.

With the current taps ``h_I``, ``h_Q``, ``cr``, ``ci`` (those of epoch
``q``), for each window symbol and each dimension ``d``:

.. code-block:: text

   E_d(t)     = 4 * y_d(t) - sum over m = 0..4 of h_d[m] * x_d(t-m) - L_d(t)
   G_d[m]     = sum over t in window of E_d(t) * x_d(t-m)
   GR[n][k]   = sum over t in window of E_I(t) * dI[n](t+k) + E_Q(t) * dQ[n](t+k)
   GI[n][k]   = sum over t in window of E_Q(t) * dI[n](t+k) - E_I(t) * dQ[n](t+k)

where ``L_d(t)`` is the leakage of the canceller's formula, formed with the
current ICI taps and not shifted. The error is taken against the current taps
rather than against the cancelled sample, which was cancelled with the taps of
epoch ``e(q)``. An error against the older taps delays the ICI loop by 7
updates and made it unstable for steps below 2^-8 in the C model.

Unless block pair ``q`` is frozen, every tap is then updated as

.. code-block:: text

   tap = sat_12( tap + (G >>> k) )

with the sum ``G`` that belongs to it and the step ``k`` of block pair ``q``.
A frozen pair keeps its taps and still writes its epoch, so the epoch rule is
the same with and without freeze. Freeze and step are sampled when the corner
turn takes symbol ``112q`` and stay with the window of pair ``q``.

The expected level of branch ``j`` of dimension ``d`` is

.. code-block:: text

   level_d[j] = sat_8( (sum over m = 0..4 of x_m * h_d[m]) >>> 4 )

where ``x_m`` is the value of bit ``j[4 - m]``. Epoch 0 uses the seed taps.
The estimator writes the I word, then the Q word, of the new epoch.

Memories
--------

=====================================  ======================  ================================================
Instance                               Macro                   Content
=====================================  ======================  ================================================
``u_lane[n].lane.u_alpha.u_macro``     ``fakeram7_64x256``     Forward state metrics of steps 8 to 119, two
                                                               steps of 16 x 8 bits per word
``u_lane[n].lane.u_smpllr.u_macro``    ``fakeregfile_64x64``   Four samples (bits 39:0) and four reversed LLRs
                                                               (bits 63:40) per word
``u_lms.u_table.u_macro``              ``fakeram7_64x256``     Branch table, 32 levels of 8 bits per word
=====================================  ======================  ================================================

Each macro sits behind a wrapper (``mapd_sram_64x256`` as ``u_alpha`` and
``u_table``, ``mapd_rf_64x64`` as ``u_smpllr``) whose read data is registered
next to the macro, and whose clock pins are gated by the access enables
through ``mapd_clock_gate``. A read is therefore seen two cycles after its
request. The macros' views are typical-only abstracts, and every figure that
rests on them is an estimate.

Overrun detection
-----------------

``OVERRUN`` (``STATUS`` bit 2, interface specification, "Spine overrun") tells
you that the spine broke its rate rule and the block lost data. The rate rule
keeps every store of the block from being overrun. At the peak burst a lane is
offered a block every 125.75 cycles for 120 cycles of work, the table and tap
epochs are written before their use (see "Epochs"), and the LMS estimator
finishes an update before its window slot comes round again. The front end,
the canceller and the dealing side of the corner turn take one valid cycle per
cycle at any rate and hold nothing that a faster spine could overwrite, and
the LLR buffer of the corner turn reads the lanes under credit. A spine that
breaks the rule can therefore lose data only in these stores:

==================================  =================================================  =========
Store                               Condition that loses or corrupts data              Unit
==================================  =================================================  =========
Lane block queue (two blocks)       a first sample arrives while two blocks are held   lane
Sample and LLR register file        a sample or LLR write to a slot not yet read       lane
Alpha memory and holding register   an alpha write over an unread word, or a forward   lane
                                    write that meets a full holding register
LLR write path                      an LLR write while the previous one is pending     lane
Branch table                        a fetch of an epoch that is not written yet        estimator
ICI tap sets                        a tap set used before its epoch is written         canceller
LMS window ring (four windows)      a window overwritten before its update ran         estimator
==================================  =================================================  =========

Each lane also flags a breach of its own sequencing: a block of other than 64
transfers, metrics cleared during a step, a backward pass without samples, and
too many LLR reads outstanding. Each lane, the canceller and the estimator
register the OR of their conditions in one flip-flop (``overrun``), and the
register file keeps the OR of these six flags in its own ``overrun`` until a
core reset. The flag is therefore set two cycles after the first write or read
that loses data, and before the LLR that the loss corrupts can leave, because
that LLR is computed from the store after the loss. It is complete, because
every condition under which a store can lose data is one of the terms. While
the rule holds, none of the conditions occurs, because the lane schedule and
the epoch lag are derived for the peak burst. Up to release 1.1 the same
conditions were simulation assertions, which never fired in any run, and the
testbench reads ``OVERRUN`` = 0 at the end of every run that keeps the rule.

Two terms compare epochs on five bits. While the rule holds,
``updates_done`` leads the epoch of a table fetch and of the canceller's tap
set by 0 to 7. The first early use makes the difference negative by one or
two, and five bits tell that from 0 to 7. Every table fetch passes through the
estimator's table port with the epoch's low five bits in its address, so the
estimator makes the check at the grant rather than in the lanes. That keeps
the detection's wires inside each unit, with no net from the estimator to the
lanes. A decision of a pair whose window is not in its slot gets no term of
its own. A window is released only after the last decision of its pair, so a
decision can find its slot free or holding another pair only after the window
was overwritten, which the capture term has already flagged. A separate term
would need the 32 flip-flops of the window pair numbers.

The register file's ``overrun`` joins the status word that carries
``CORE_READY`` and the counters (``status_held`` bit 129) and crosses to
``pclk`` with it, as held data qualified by the synchronized request. The APB
side keeps its copy in ``status_overrun`` and, like the ready bit, clears it
while the core is not alive and masks it with the alive level in the read, so
that both bits fall together at a core reset and, at the nominal periods, a
read in the first cycle after it shows 0. The worst case from the loss to a
read that returns 1 is one whole status transfer and the capture of the next
(about 68 ns at the nominal periods), which the interface specification
rounds up to 16 ``pclk`` cycles.

Clocks, resets and initialization
---------------------------------

=============  ========  ===========================================================
Clock          Period    Domain
=============  ========  ===========================================================
``clk_core``   1.0 ns    Everything except the APB slave and its register file
``pclk``       5.0 ns    APB slave, register file, the APB side of the crossings
=============  ========  ===========================================================

The clocks are asynchronous to each other. Each domain has its own reset pin,
``rst_core_n`` and ``rst_apb_n``, active low and asynchronous at the pin. A
two-stage synchronizer (``mapd_sync``) in each domain turns it into a
synchronous reset, and the core reset is distributed through a two-stage
pipelined tree. Every flip-flop is reset synchronously or holds only data that
is written before it is read.

Configuration crosses from ``pclk`` to ``clk_core`` as one held word (freeze,
step and the 22 seed taps) under a four-phase request and acknowledge
handshake. The APB side keeps a pending flag that is set by its own reset, by
every write to a configuration register and by the rising edge of the
synchronized "core alive" status. A transfer starts whenever the flag is set,
the core is alive and the handshake is idle, and it clears the flag when it
captures the word. A write during a transfer sets the flag again, so the last
value written always reaches the core. The core status ("alive", "ready",
the overrun flag) and the counters cross back the same way.

After a core reset the core waits for the first complete transfer, builds
epoch 0 from the seed taps, writes the 8 warm-up zeros of block pair 0 into
lanes 0 and 1, and only then asserts core ready and accepts the spine. Spine
valid cycles before core ready are discarded. Seeds take effect only at this
initialization. Step and freeze take effect at the next block pair.

An APB reset alone returns the register file to its defaults. The pending flag
sends them to the core, whose step and freeze follow at the next block pair,
while the taps and the traffic continue. A core reset alone clears the core
and restarts it from the seeds in the register file, and the register file
keeps its contents.

Reset lengths and latencies are in the interface specification.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge south, sized at RTL freeze
so that standard cells (with their scan flip-flops), taps and macros take 46%
of the core. ``scripts/outline.tcl`` derives it from the synthesized netlist
and prints the derivation, and the flow's settings hold the frozen value.
The die and core edges lie on a 2.16 um grid. Macro origins lie on a grid of
0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows of 0.27 um, 45
M4 tracks of 0.048 um), so every macro pin meets an M4 track.

.. code-block:: text

                               north: clocks, resets, APB, scan
   +----------------------------------------------------------------------------------+
   | [alpha 0]   lane 0   [RF 0] |  [table]  LMS  regs  | [RF 3]   lane 3   [alpha 3] |
   |                             |                      |                             |
   | [alpha 1]   lane 1   [RF 1] |  corner turn         | [RF 2]   lane 2   [alpha 2] |
   | left dec regs         front end and canceller strip             right dec regs   |
   +----------------------------------------------------------------------------------+
     left_dec_*   spine_valid spine_data   llr_valid llr_data   right_dec_*

Both macro types have their pins on the west edge in R0 and on the east edge
in MY. The four alpha memories stand flush with the west and east core edges,
two on each side, each centred in its lane's band, in MY on the west and R0
on the east so that their pin edge faces the lane logic. The branch table
stands at the north edge of the core, centred, in MY with its pins toward the
LMS estimator on its east side. The register files stand at the inner end of
their lanes, centred in the band, in R0 on the west and MY on the east so that
their pins face the lane, and no two of them abut. Every macro has a hard row
halo of 2.16 um in x and 1.08 um in y. Beyond the hard halo on its pin side
lies a soft keep-out 6.48 um deep, which the global placer leaves free for pin
escape and the hold buffers of the macro's inputs.

The lanes stand in four bands of 66.96 um height, two on each side, above a
strip of 17.28 um along the south edge. Channels of 4.32 um (twice the row
halo) separate the two bands of a side and the lower band from the strip, and
they are left to buffers that belong to no region. Each lane's cells are kept
in a region that spans its band from the core edge, around its alpha memory,
to the hard halo past its register file. Its width is chosen so that the
largest lane's cells fill 50% of the band area beside the two macros, and it
ends at least 20 um short of the branch table, which leaves the rows between
them long enough for taps. The front
end and the canceller stand in a region of the south strip centred on the
spine pins, at least 108 um wide and sized for 50% density. The decision
registers stand in regions of 24 x 12.96 um at the two ends of the south edge,
centred on their pins, and a register that feeds both ends joins neither.
Taps stand every 25 um in every row, so every cell lies within 30 um of a tap,
and no row piece is shorter than 14 um.

Pins follow the pin-order file (``flow/mapd.pins``). Each group is centred at
a share of the die width from the west end, and its pins stand on M5 tracks in
the listed order from west to east. A bus is listed in index order (time slot,
then I before Q, then LSB first), and each scan group holds ``scan_in[n]``
and then ``scan_out[n]``.

=================================================  =====  ==============  =========
Group                                              Edge   Centre          Pin pitch
=================================================  =====  ==============  =========
``left_dec_in*``, then ``left_dec_out*``           south  0.045           0.96 um
``spine_*``, then ``llr_*``                        south  0.500           0.96 um
``right_dec_in*``, then ``right_dec_out*``         south  0.955           0.96 um
Scan chains 0 to 6, a group each                   north  0.030 to 0.270  0.96 um
``pclk``, ``rst_apb_n``, ``apb_*``, scan chain 15  north  0.360           0.48 um
``clk_core``, ``rst_core_n``, ``scan_en``          north  0.585           0.96 um
Scan chains 7 to 14, a group each                  north  0.650 to 0.970  0.96 um
=================================================  =====  ==============  =========

Signals route on M2 to M7, and clocks on M4 to M7. M8 and M9 carry only the
supplies.

Clock gating
------------

Register banks that share an enable are clock-gated, and so are the memories.
Release 1.0 gated only the memories, and its power at the workload (sign-off's
per-instance report of run 12, at TT) was 96.2 mW. Its flip-flops drew 30.1 mW,
almost all of it in their clock pins, and 15,117 of the 22,596 held their value
through an enable multiplexer while they were clocked on every cycle.

==============================================  ==========
Part, release 1.0 at the workload               Power (mW)
==============================================  ==========
Macros (Liberty, plus the estimates)            43.4
Flip-flops                                      30.1
Clock tree (1,060 buffers)                      11.9
Inverters                                       3.2
Other logic, buffers and hold buffers           7.6
Block                                           96.2
==============================================  ==========

Synthesis infers the gates (``set_clock_gating``) from the enables that the
RTL already writes, and gives each register bank with one enable its own
gates. The RTL stays as frozen, because the enables are already the RTL's own,
and because gates written by hand in the RTL would stand on each of about 300
banks in frozen units. The equivalence checks prove the gated netlist with the
synthesis hints, which name the register behind each gate. Each gate is an
``ICGx3_ASAP7_75t_SL``. Release 2.0 tried RVT gates and kept SLVT (see
"Speed grade 1.1 GHz"). Synthesis ties its test enable low, and the scan swap
of the flow connects it to ``scan_en``, so every gate is open during shift and
every flip-flop stays on its chain.

The workload's activity gives each bank the share of cycles in which its gate
is open. ``scripts/enable_activity.py`` (``make enable-activity``) runs the
workload test on the gated synthesized netlist with a probe on every gate and
counts the clock edges into and out of it. The run record "Clock gating"
holds its tables by gate and by bank. By unit, with each gate's share weighted
by its flip-flops:

================  ==========  =============  ======  ===========  ===============
Unit              Flip-flops  Behind a gate  Gates   Share open   Flip-flop power
                                                                  in 1.0 (mW)
================  ==========  =============  ======  ===========  ===============
Lanes (four)      11,704      6,630          462     0.16         16.6
LMS estimator     7,613       5,197          360     0.08         9.5
ICI canceller     1,614       548            36      0.25         2.5
Registers         1,120       1,063          74      0.03         0.65
Corner turn       432         277            23      0.17         0.59
Front end         99          32             2       0.18         0.17
Top               14          0              0       \-           0.01
Block             22,596      13,747         957     0.13         30.1
================  ==========  =============  ======  ===========  ===============

A gate costs its own clock pin and latch, and saves the clock pins of the
flip-flops behind it, and their leaf wire, in every cycle in which it is
closed. At TT and 1 GHz, by a timer session on the kit's Liberty:

=====================================================  ============
Item                                                   Power (uW)
=====================================================  ============
``SDFHx1`` clock pin, data at rest                     1.26
Leaf net of one flip-flop (0.7 fF at 0.7 V)            0.34
``ICGx3_ASAP7_75t_SL``, closed                         0.45
``ICGx3_ASAP7_75t_SL``, open                           1.64
=====================================================  ============

A gate over N flip-flops that is open a share d of the cycles pays when
N (1 - d) 1.60 uW exceeds 0.45 + 1.19 d uW. At d = 0.5 two flip-flops pay,
at d = 0.9 ten do, and only 29 gated flip-flops have a share over 0.7. So
every bank of 4 bits or more gets a gate (``-min_bits 4``), and smaller banks
keep their multiplexers. The enable multiplexers of the gated registers go,
about 17,000 cells. A gate drives at most 16 flip-flops (``-max_bits 16``),
about 18 fF with their wire, in 41 to 45 ps at SS. The tree builder puts a
buffer behind a gate whose slew would pass its aim. A larger bank is split
over several gates.

The state metrics of the eight ACS arrays (1,024 flip-flops, open 0.59 to
0.61 of the cycles) keep their multiplexers (``-except``). They close the
trellis recursion in one cycle, and with a gate on each 16 bits the branches
of eight gates meet in that loop, whose slack is the design's smallest. They
would save about 0.6 mW.

Summed over the gates with the measured shares, the flip-flops save 14.5 mW
and their leaf nets 3.9 mW, and the gates cost 0.6 mW. With the release's
other parts unchanged, this predicts 78.4 mW at the workload, before any
change in the upper tree, which drives about 9,800 sinks in place of 22,600.
The goal is 88 mW, which leaves about 10 mW for what the prediction leaves
out, such as the gates' enable logic and the hold buffers that the gated
branches need.

Each gate is placed among its registers, since their clock net pulls them
together, and the tree builder takes its clock pin as a sink whose branch it
balances against the flip-flops that are not gated. The gate so takes the
place of a leaf buffer, and the insertion delay stays within its budget.

The gate is clocked earlier than its registers by its own delay, so an enable
path has that much less of the period than a path between registers. The
timer checks the enable at the gate's clock pin (the Liberty's clock gating
check), at every corner, and synthesis keeps the multiplexer of an enable that
is late. The registers behind a gate are clocked a gate later than the gate's
own clock pin, which the tree balances against the free flip-flops, and hold
repair takes up what remains at FF. Gates on ``pclk`` in the register file
gate only ``pclk`` registers, and the registers that capture a crossing keep
their capture under the synchronized request, now as the gate's enable.

Clock tree
----------

Both clocks enter at the north edge. The tree builder places the buffers and
balances the sinks in leaf clusters of at most 24 sinks and 20 um diameter.
The clock gates of the registers are sinks of the tree as well, and the
builder balances the branch behind each gate against the registers without a
gate, so a gate stands among its registers where a leaf buffer would. The tree
is built at the slow corner with a slew aim of 48 ps at the clock pins (four
fifths of the 60 ps limit), with its wires estimated on M5, and with its skew
bounded to 100 ps. Its buffers are LVT, ``BUFx4`` and up, with a ``BUFx24``
at the root. With the RVT buffers of releases 1.0 to 1.2 the latest sink came
out at 388.9 ps at SS (run 21), over the 380 ps budget below, and with LVT
buffers at 318.6 ps (trial 21m); strong RVT buffers alone did not help
(410.5 ps, trial 21n). The builder balances the gated branches against the
free tree only coarsely, so the built tree is evened out once more, by skew
alone and without regard to the data paths, before any timing repair. Without
that step the skew at FF reached 72.0 ps, over its 70 ps budget (trial 21l).

The clock pins of the memories are taken off before the tree is built and
hung on the register tree afterwards. Their clock gates are raised to
``ICGx8DC``, so that a macro clock pin of 25 to 27 fF sees a slew of 50 to
53 ps at SS, inside the 60 ps limit (``ICGx4`` gives 73 ps). That holds only
with the gate beside its pin, so the placement stage puts each gate on its
memory's clock pin before legalizing. A gate that the placer had left 70 um
from its pin gave 83.6 ps (run record "Release 3.1"). Each gate then takes its clock from the free
part of the tree (only buffers up to the port) at the pin, within 40 um of
the gate, whose arrival brings the memory clock nearest to 30 ps ahead of the
mean clock arrival at the registers that write the memory, at SS
(``MAPD_MACRO_CLOCK_LEAD``, derived in "Hold repair"). The gate's own delay
to the memory pin is added to each pin's arrival, and the pick is measured
and made again with the error taken off the aim, up to four times. A clock buffer that the
move leaves without a load is removed. A clock buffer that legalization moves
out of every region is brought back to the centre of its loads and joins the
region there. The figures of the last run stand in the run records.

The builder's skew bound covers the whole tree at SS, where it is built, with
a reserve for routing. The budgets below allow 140 ps at SS and 70 ps at FF.
The tree's delays at FF are about 0.6 of those at SS (46.6 against 76.0 ps of
skew in release 1.0), so the FF budget is the tighter one, 115 ps in SS terms.
Of that, 15 ps is left to the memory clock pins, which join the tree after it
is built, and the bound is 100 ps.

The macro clock pins are ``clk`` of each ``fakeram7_64x256`` and ``wclk`` and
``rclk`` of each ``fakeregfile_64x64``, all on ``clk_core``. The trees of the
final layout must meet the budgets below in ``func``, with the parasitics
extracted from that layout. An arrival is taken midway between the early and
the late arrival, as for the port budgets, because each derivation adds the
on-chip variation itself.

=======================================  ======================  ==============  ==============
Figure                                   Clocks                  SS              FF
=======================================  ======================  ==============  ==============
Insertion delay, latest sink             ``clk_core``, ``pclk``  at most 380 ps  not held
Port registers against the mean arrival  ``clk_core``, ``pclk``  within 40 ps    within 50 ps
Skew over every register and macro pin   ``clk_core``, ``pclk``  at most 140 ps  at most 70 ps
Macro clock pin against its registers    ``clk_core``            within 130 ps   within 60 ps
=======================================  ======================  ==============  ==============

The insertion delay is limited by the neighbor decisions. The top level aligns
the slices to the mean clock arrival at their port registers, but a decision
path runs from the tree of one slice into the tree of the next, and the two
trees share nothing inside the slices. With 5% on-chip variation at each end,
the path loses about 10% of the insertion delay. The 550 ps budgets of
``*_dec_out*`` and ``*_dec_in*`` leave 100 ps of the period between the two
slices. Release 1.1 reached 396.7 ps of its 400 ps budget, which left the top
level 60 ps for its wire and nothing for a later ECO. The budget is 380 ps, so
the variation takes at most 38 ps and the top level keeps 62 ps, with 20 ps of
insertion left to an ECO before the old 400 ps is reached. The insertion delay
is smaller at FF, so it is held at SS only.

The port registers are held to 40 ps of the mean clock arrival at SS, inside
sign-off's limit of 5% of the period (50 ps), so that 10 ps stay for an ECO
that adds or moves a port register, as the chain ends of release 1.2 did
(48.5 ps there). The chain ends are the port registers that the layout
chooses, so each chain takes its two ends from flip-flops whose clock arrives
nearest the mean (see "Test mode"). The other port registers sit by their
pins, and run 22 has every port register within 16.9 ps of the mean.

The skew is limited by what hold repair can add. The ECO repairs hold to a
10 ps margin with ``BUFx2`` buffers, 12 ps each at FF and 26.5 ps at SS, and
the soft keep-out on a macro's pin side leaves room for about five of them on
an input. A macro clock pin must therefore be within five buffer delays of
each register that launches into the macro or captures from it, and the skew
over all sinks within five buffer delays and the margin. The registers of a
macro are found by the timing fan-in of its inputs and the fan-out of its
outputs. Registers on ``pclk`` are left out of that comparison, because the
crossings have no hold check. ``make clock-tree`` prints each figure next to
its budget at SS and FF and fails where one is over.

Timing margins
--------------

The flow repairs against its own timing, and sign-off times the final layout
again with its own extraction, one corner at a time. The flow's margins are set
from the difference between the two, which the table gives for every routed
run. Hold is the worse of the slow and fast corners.

=====  =========  ==========================  ================  ================
Run    Commit     Flow's last timing          Setup at SS (ps)  Hold (ps)
                                              flow / sign-off   flow / sign-off
=====  =========  ==========================  ================  ================
4      aa872b1    after routing, estimated    +116.7 / +74.0    -33.2 / +11.3
                  wires
6      5df2808    ECO, extracted wires        +35.9 / +42.4     +12.3 / +10.0
9      876ffc8    ECO, extracted wires        +11.3 / +22.0     +2.8 / +8.9
10a    1c8150a    ECO, extracted wires        +24.7 / +34.4     not timed
10b    1c8150a    ECO, extracted wires        +20.6 / +31.0     not timed
10c    0c0258b    ECO, extracted wires        +25.3 / +43.4     not timed
10d    0c0258b    ECO, extracted wires        +33.3 / +43.1     not timed
13k    bc85b18    ECO, extracted wires        +10.7 / +13.0     +12.0 / +10.0
13l    997dad3    ECO, extracted wires        +20.8 / +29.3     +11.9 / +9.5
21     scratch    ECO, extracted wires        +9.3 / +22.3      +12.5 / +10.5
22     49be18c    ECO, extracted wires        +28.0 / +38.6     +11.4 / +10.3
36     f1e9005    ECO, extracted wires        +27.7 / +37.4     +11.9 / +5.8
38     3daaee5    ECO, OpenROAD's extraction  +35.9 / +37.5     +7.2 / +7.1
=====  =========  ==========================  ================  ================

Run 7 has the layout of run 9. Runs 10a to 10d change only the M8 strap width,
and their second figure is a timer session with sign-off's extraction and
setup, not a sign-off run. Runs 13k and 13l are layouts of the clock-gated
design, timed by sign-off's ``slack`` check alone. With estimated wires the
flow read setup 43 ps
better than sign-off, so the last repair runs in the ECO on the routed layout
with extracted wires. There the flow reads setup 6.5 to 10.7 ps worse than
sign-off (9.7 to 18.1 ps in runs 10a to 10d, 2.3 to 8.5 ps in runs 13k and
13l, 10.6 to 13.0 ps in runs 21 and 22), which is on the safe side, so
the flow keeps no setup margin (``SETUP_SLACK_MARGIN = 0``, and
``-setup_margin 0`` in the ECO). Its hold read
up to 2.4 ps better than sign-off (runs 6, 13k, 13l, 21 and 22), so the ECO repairs
hold to 10 ps (``MAPD_ECO_HOLD_MARGIN``), over four times that difference. Placement and the
tree repair hold to 20 ps (``HOLD_SLACK_MARGIN``). Routing still takes up to
27 ps of that (run 9 read -7.4 ps at the fast corner after routing), and the
ECO repairs what it takes.

At 909 ps the flow's hold read 6.1 ps better than sign-off (run 36). The
router's extraction gave that layout about 13% more capacitance than
OpenROAD's with the same rules, which is the extraction that sign-off times,
and read hold at memory inputs up to 14 ps better than sign-off's parasitics
did. From run 38 the ECO writes the routed layout as DEF and times
OpenROAD's extraction of it (``scripts/extract_spef.tcl``, whose SPEF of run
36's DEF equals sign-off's), and so do the hand-off views and the own checks
that read their parasitics. The ECO then reads what sign-off reads (run 38:
hold +7.2 against +7.1 ps, setup 1.6 ps worse), and its hold margin is 6 ps,
the margin that a block leaves for a top's flat timing, where hold inside a
block reads 4 to 6 ps worse than alone.

The flow gives the same layout, byte for byte, from the same inputs at any
thread count tried, so no margin is kept for a spread between identical runs.
A small change of input moves the layout as a whole, and the worst slack with
it, over about 21 ps (+22.0 to +43.4 ps in runs 6, 9 and 10a to 10d, which
differ only in the M8 strap width).
Every change of the flow's inputs therefore gets a whole sign-off run.

Hold repair
-----------

Hold repair pads a short path with buffers until it meets hold with the
flow's margin. In release 1.2 it left 16,457 hold buffers in the final
netlist (17% of the placed cells, 11,009 in release 1.0). The classes below
come from ``scripts/hold_classes.tcl`` on the final layout of release 1.2 at
FF, which times the worst hold path behind every hold buffer and subtracts the
buffers' own delay from its slack. That gives the slack that the path would
have without them, and the path's clock skew (capture minus launch) and own
delay (launch clock to data, without the buffers). Hold checks at a scan
input are timed in ``func`` as well, with the same clocks as in ``shift``, so
a buffer in front of a scan input serves ``shift`` and one in front of any
other pin serves ``func``. The run record "Respin" gives the full table.

===================================  =======  ===================  ===============  ===============
Class, release 1.2 at FF             Buffers  Fails without them   Median skew      Median own
                                              (slack < 0)          (ps)             delay (ps)
===================================  =======  ===================  ===============  ===============
Scan hop between chain neighbours    10,493   1,724                32.0             39.2
Register into a memory input         5,297    4,731                44.8             65.6
Register into register               501      62                   34.8 to 43.4     53.0 to 55.7
Ports and scan inputs                166      116                  n/a              n/a
===================================  =======  ===================  ===============  ===============

Every other buffer stands on a path that meets hold at 0 ps without it but
not with the 20 ps margin, except 393 on paths that meet 20 ps at FF as well,
which serve hold at SS or the routed layout's own repair.

Two causes stand behind 97% of them.

Scan hops.
    The chains were stitched by place after global placement, before the
    tree existed, so most hops joined two flip-flops on different leaves of
    the tree, often one behind a clock gate and one on the free tree. The hop
    then sees the skew between two branches (32 ps at the median) against an
    own delay of only a clock-to-output and a short wire. Most of these hops
    meet hold at 0 ps and are padded only for the 20 ps margin of placement
    and tree repair. Release 1.3 keeps each chain's members and orders them
    again once the tree is built (``flow/scan_restitch.tcl``): leaf by leaf,
    and the leaves branch by branch, down the west half of the chain's strip
    and up the east half as before. A hop between two flip-flops of one leaf
    sees only that leaf's wire, so its slack without buffers is its own delay
    less the 8 ps uncertainty and the hold time, above the margin. Only the
    hops from one leaf to the next keep a skew.

Memory inputs.
    A memory input must hold 50 ps after the clock (typical view, no corner),
    and the memory clock arrived 45 ps after its write registers at the
    median, because its gate sat one level above a leaf and the tree balanced
    the gate, not the memory. The own delay of 65 ps then leaves -38 ps. In
    release 1.3 each memory gate takes its clock from the level of the tree
    that clocks the memory nearest to 30 ps (``MAPD_MACRO_CLOCK_LEAD``) ahead
    of the mean arrival at the registers that write it, judged at SS in the
    tree step. At FF, where the tree's delays are about 0.6 of those at SS,
    that was taken as 18 ps ahead, which would leave a median input
    65 - 50 - 8 + 18 = 25 ps, above the 20 ps margin. The variation on the
    branches that the memory and its registers do not share was left out of
    that estimate, and run 22 falls short of it (below). The memory's read data leave 30 ps earlier, which
    the read paths gain in setup, and the write paths lose 30 ps of setup,
    from registers that drive the memory pins directly.

The other classes keep the repair as it is. The margins of "Timing margins"
stay, because the flow's hold still reads up to 2.4 ps better than
sign-off's, and routing takes up to 27 ps from placement's estimate. The
target is at most 8,000 hold buffers in the final netlist, counted by
``make check-targets`` from the repair's instance names (``hold*``), with hold
met at SS and FF in both modes.

Release 1.3 ends with 2,854 hold buffers (run 22): 673 on scan hops, all but
49 of them for the margin on hops from one leaf to the next, 1,247 on memory
inputs, 789 between registers and 145 at the ports. The memories still come
14.8 ps after their write registers at FF on the median, because the aim is
judged at SS on late arrivals, and the variation on the branches that the
memory and its registers do not share comes on top. Most of their buffers
serve the margin. The run record "Release 1.3" gives the trials behind each
change.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um
every 5.4 um, M8 straps of 0.48 um every 5.4 um in the gaps between the M6
straps, and M9 straps of 1.6 um every 10 um on each rail, VDD and VSS 5 um
apart, placed so that each 16 um bump pad covers two straps of its own rail.
M7 is left to signals, so M5 reaches M8 through stacked vias with a cut
pitch of 0.078 um, and M8 reaches M9 with 0.114 um. The M8 straps are kept at
0.48 um because each stack takes its M6 and M7 pads from the M8 strap's
width, and wider straps break the M6 maximum width (0.64 um) and the V7
enclosure rule. Each memory gets M5 straps over its M4 supply pins at a pitch
set by its own density, placed so that every strap lands on the pins: 2.7 um
over a 64x256 memory (about 5.7 mW, twice the
block's average density) and 1.08 um over each register file (about 4.2 mW on
a sixth of the area, nine times the average).

The bumps are the chip's: each rail has a bump every 50 um in x and y, the
VSS bumps 25 um off in both, each on a 16 um pad over the M9 straps. The
block's origin lies on the VDD bump grid, which the integration notes require
of every slice. IR sign-off takes as sources the points of each rail's M9
straps under its pads, and the static drop must stay within 3% of the supply
on each rail. Sign-off counts the Liberty power of each macro at the
workload's access rates and adds the estimates of 4 mW for each 64x256 and
2 mW for each 64x64.

RTL freeze
----------

The RTL is frozen. The outline derived from it at 46% utilization is a die
of 328.32 x 164.16 um (53,897 um2) with a core of 324.00 x 159.84 um
(51,788 um2), 2:1 with the long edge south. From here on an RTL change needs
a reason from a report, a review or a failing test.

The RTL has changed after freeze once, in release 1.3. It takes in the
overrun flag of the change request of release 1.2 (see "Overrun detection"),
unchanged in function from the patch of the release 1.2 ECO (see "Release 1.2
overrun ECO"). The outline stayed as frozen. Release 1.4 clamps the LLRs on
``llr_data`` at -31 for the change request of that release, as a metal-only
ECO whose RTL change was a patch of a copy (see "Release 1.4 LLR clamp ECO").
Release 2.0 takes that clamp into the sources, unchanged in function, and
its bench and test cases with it, so ``rtl/``, ``model/``, ``tb/`` and
``tests/cases`` hold the function of release 1.4. The outline and pins stay
those of release 1.4 at the faster clock (see "Speed grade 1.1 GHz").

Planned size
------------

The planned size at ``LANES = 4`` is about 90,000 cells, against about 48,000
in the original plan, for the same function. The table gives the synthesis of
the frozen RTL (``make synth``, ``build/synth/cells_by_unit.txt``, whose total
counts the nine macros) beside the
original estimates, as the run record "Trial synthesis and lane count" lists
them. Those estimates add up to about 47,000 cells.

==============  =======  ======  ===================
Unit            Cells    Flops   Original estimate
==============  =======  ======  ===================
Lane 0          13,175   2,926   8,500
Lane 1          13,075   2,926   8,500
Lane 2          13,125   2,926   8,500
Lane 3          12,867   2,926   8,500
LMS estimator   26,903   7,613   4,000
ICI canceller   5,168    1,614   3,000
Registers       3,634    1,120   1,500
Corner turn     1,428    432     4,000
Front end       211      99      600
Top             578      14
Total           90,164   22,596  47,000
==============  =======  ======  ===================

Three things account for most of the difference. Every ASAP7 flip-flop, the
scan flip-flops included, has only an inverted output, and the equivalence
checks need registers that keep their polarity, so an inverter follows the
only output of every flip-flop, about 22,600 cells in all. Each lane keeps
three 256-bit table words (for its next, forward and backward block), 768
flip-flops a lane. The LMS estimator holds a ring of four windows and the ICI
tap sets of the last eight epochs, and its accumulators are kept in carry-save
form so that no carry chain runs long at 1 GHz.

Release 1.1 gates the register clocks in synthesis, which takes out the
enable multiplexers of the gated registers: the netlist has 73,119 cells, with
the same 22,596 flip-flops and 957 clock gates more. The outline stays as
frozen. The 46% utilization is the figure that set it at freeze, and the
gated netlist fills 42.9% of the same core by the floorplan check (the
synthesized cells at their scan sizes, and the macros) and 43.2% by the
targets check (the floorplan's database, taps included). The own targets check and the
floorplan check hold the netlist to at most 46% and one point.

About 13,100 of the inverters behind the flip-flops remain in release 1.1.
About 6,800 of them drive a register's data pin, a memory input or a port
directly, where the true value is needed. The others feed AND-OR and adder
cells, which the library has in no form with an inverted input, and the
inverting forms that could take them in are among the cells that the platform
bars. No synthesis setting that keeps each register's polarity removed more
than about 1,000 of them (run record "Clock gating").

The sign-off size check allows 1.5 times the ceiling of the limits file
(``cells = 96000``), that is 144,000 cells in the synthesized netlist, with
buffers and ties not counted.

Test mode
---------

In ``func`` both clocks run at their periods. In ``shift`` both run at 10 ns,
``scan_en`` is 1 and the 16 scan chains shift. Scan is full. Every flip-flop
is a scan flip-flop, chains 0 to 14 hold ``clk_core`` flip-flops and chain 15
holds the ``pclk`` flip-flops, and no chain ends on a synchronizer's first
stage. Clock gates are ICG cells whose test enable is ``scan_en``. Synthesis
ties the test enable of the gates that it infers low, and the scan swap
connects each of them to ``scan_en``. The scan
ports stand in the RTL with the outputs tied low. Scan flip-flops are swapped
in after the floorplan and stitched by location after global placement, with
the spare flip-flops among them.

Once the tree is built, each chain is ordered again with the same members
(``flow/scan_restitch.tcl``). The order visits the chain's flip-flops leaf net
by leaf net, and the leaves by the net above them, down the west half of the
chain's strip and back up the east half, so that most hops join two
flip-flops of one leaf and see no skew between branches. Each chain then takes
its first and its last flip-flop from the leaf, among the first and the last
fifth of the chain by the north edge, whose register arrives nearest the mean
clock arrival. A synchronizer's first stage is never chosen, so no chain ends
on one. The tree step writes the chain list again, and the own scan shift
check reads that list.

Spare cells
-----------

Spare cells let a later change be made in the metal layers alone. A group of
14 cells stands at each point of a grid of 12 by 5 over the core, 27 um by
32 um apart, and a point that falls on a macro or its 4 um surround moves
up, down, east or west, whichever way is shortest, until it is clear. Every
standard cell then lies within 25 um of a group, which ``make check-targets``
measures on the final layout.

=================  =====  ===================================================
Cell               Count  Use
=================  =====  ===================================================
``INVx2``          2      inverter, or the select inverter of the multiplexer
``BUFx2``          2      buffer or delay
``NAND2x1``        2      two-input NAND
``NOR2x1``         2      two-input NOR
``AOI22x1``        1      AND-OR-invert
``OAI22x1``        1      OR-AND-invert
``AO22x1``         1      two-input multiplexer with an inverter, because the
                          library has no multiplexer cell
``SDFHx1``         2      scan flip-flop
``TIELOx1``        1      ties the group's inputs
=================  =====  ===================================================

The groups are made after global placement (``flow/spares.tcl``), at the
grid points, and legalized with the other cells. Every gate input is tied to
the group's tie cell, and the outputs stay open. Gates, tie cell and tie net
are marked do-not-touch, so repair neither sizes nor removes them. The spare
flip-flops are left free of that mark, because the tree builder does not
clock a fixed flip-flop. They take ``clk_core`` at the port net before the
tree is built, so the tree builder clocks them on the free tree like any
register, their scan enable is ``scan_en``, their data input is tied low, and
stitching puts them on the chain of their strip, so that the shift test
covers them and a change that uses one rewires only its data input and output.
In ``func`` each spare flip-flop loads its leaf like a register and draws its
clock pin's power. The groups are listed with their places in
``build/place/spares.txt`` and in the integration notes. Reports count the
spare cells beside the function's cells, never as function.


Release 1.2 overrun ECO
-----------------------

The change request of release 1.2 added ``OVERRUN`` (interface specification,
"Spine overrun") as a functional ECO on the final layout of release 1.1. The
RTL and the scripts of 1.1 stayed as they were. The RTL and bench changes were
patches applied to a copy of the frozen sources, and the ECO synthesized the
copy, took the changed logic into the final database of 1.1 and wrote the 1.2
layout. Since release 1.3 the flag stands in the sources (see "Overrun
detection"), and the layout is built from them. Release 1.2 builds from its
commit (17fa9ba) with ``make signoff``, which runs the ECO and signs off its
layout. This section keeps the record of how the ECO sized and placed the
change and which targets it had to meet.

Size and placement
^^^^^^^^^^^^^^^^^^

Synthesis of the patched copy, with the settings of 1.1, has 19 flip-flops
more than 1.1:

=====================  ==========================================================  ==========
Unit                   New flip-flops                                              Cone cells
=====================  ==========================================================  ==========
Each lane (four)       ``overrun``, ``llr_read_block[1]``,                         160 to 173
                       ``receive_transfers[6]``
Canceller              ``overrun``, ``tap_epoch[3]``, ``tap_epoch[4]``             19
Estimator              ``overrun``                                                 34
Registers and top      ``overrun``, ``status_held[129]``, ``status_overrun``       107
=====================  ==========================================================  ==========

``llr_read_block[1]``, ``receive_transfers[6]`` and the upper ``tap_epoch``
bits are RTL registers that 1.1 synthesized away, because only assertions
read them. The ECO takes from the patched netlist the cone of logic in front
of each new register and of the one register whose next state changes
(``apb_prdata[2]``), down to registers, ports and macros, and finds 263 of
these cells already in the 1.1 netlist with the same function on the same
nets. It adds the other 833, and removes the 15 cells of the old bit 2 read
path that are left without a load (``scripts/eco_patch.py``).

Each new cell is placed at the centre of the cells that drive it and of those
that it drives, and legalized with every start cell locked. Each new register
is placed beside a register of 1.1 whose clock branch it takes. A register
that is clocked straight from its clock takes the branch of the nearest
register on an ungated branch of the same clock, outside the synchronizers. A
register of a gated bank (``receive_transfers[6]``, ``status_held[129]``)
takes the branch of a register of its own bank, behind the same gate. No clock
buffer or gate is added or moved, but a leaf that takes a new sink is routed
again, and its load grows by the sink and its wire. That moves the leaf's
sinks and, a little, the other leaves of its parent. So that the ECO keeps the
clock margins of 1.1, a new register takes no leaf that clocks a register at a
port, no leaf under a parent of such leaves (where the clock has any other
leaf), and no leaf under a parent whose latest sink lies within 15 ps of the
latest sink of the tree, in the ECO's own timing at the start. Each new register goes into the scan chain
of that neighbour, just ahead of it, so chain 15 gains ``status_overrun`` and
the ``clk_core`` chains gain the other 18.

The patch's nets, and the start nets that gain a pin and are routed again,
are routed on M2 to M5. The trunks of the clock tree run on M6 and M7, and in
the first ECO layouts new wires on the tracks beside them added about 0.6 fF
to each of three nets on the branch of the latest clock pin (the alpha memory
of lane 3), which moved that pin 2.7 ps later. After the incremental route, the
repair is limited to the new cells: start cells are not sized, moved or
removed, and the repair adds buffers and sizes only cells of the patch.

ECO targets
^^^^^^^^^^^

The ECO has its own targets on top of every target of release 1.1, as goals
of its sign-off configuration on the figures of the frozen check:

=================================  ==============  =================================================
Figure                             Target          Reason
=================================  ==============  =================================================
Cells added                        at most 1,250   852 cells of the patch, and up to 45% more for
                                                   the repair buffers
Start cells moved                  0               every start cell stays where it is
Start cells removed                at most 15      the old read path of ``apb_prdata[2]``
Nets rerouted                      at most 2,500   the nets of the patch's cells and of the
                                                   repair buffers
Clock tree                         unchanged       only the 19 new registers join existing branches
Port-register skew at SS           at most 49.0    half the margin of 1.1, which has 48.1 ps
                                   ps              against the 50 ps limit
Clock insertion at SS              at most 398 ps  half the margin of 1.1, which has 396.7 ps
                                                   against the 400 ps limit
Power at the workload              at most 88 mW   the goal of release 1.1
=================================  ==============  =================================================


Release 1.4 LLR clamp ECO
-------------------------

The FEC decoder that takes ``llr_data`` codes each LLR as a sign and a 5-bit
magnitude, so it has no code for -32. The change request of release 1.4 has
every LLR on ``llr_data`` lie in -31 to +31: a value that saturates at -32
leaves as -31. The LLRs inside the lanes, the decisions, the LMS update, the
counters, ``llr_valid`` and the latency stay as in release 1.3. The change is
made as a metal-only ECO on the final layout of release 1.3. The base layers
and the upper metal of 1.3 are reused, and only the lower metal and its vias
change, so the spare cells of 1.3 (see "Spare cells") take the new logic.

The RTL, model and bench changes were patches (``eco/llr_clamp_rtl.patch``,
``eco/llr_clamp_model.patch`` and ``eco/llr_clamp_tb.patch``) that the build
applied to a copy of the frozen sources. Release 2.0 folds them into the
sources, and release 1.4 builds from its own commit. The bench patch checks that no LLR
on ``llr_data`` is -32 in any run, and it also closes two holes of the 1.3
bench in the overrun checks: every overrun phase ends with an APB reset on the
idle spine, which catches a core flag that the APB reset clears and an APB
side copy that it leaves set (the testbench's README, "APB reset on the idle
spine"). The patched model regenerates the
test cases in the copy, and the copy's bench reads them. ``rtl/``, ``model/``,
``tb/`` and ``tests/cases`` stayed as in release 1.3, so ``make gds`` built
the 1.3 layout in that release.

Where the clamp sits
^^^^^^^^^^^^^^^^^^^^

The corner turn's output register ``llr_data`` (24 flip-flops, four 6-bit
fields) takes each field from its word buffers, ``head_i`` and ``head_q``,
selected by ``read_pointer`` and ``half``. The patch clamps each field in
front of the register, so the clamp adds nothing to the port's path from the
register to ``llr_data`` (budget 400 ps). Since -32 (``100000``) and -31
(``100001``) differ only in the LSB, the new function changes only the data
input of bit 0 of each field, ``llr_data[0]``, ``[6]``, ``[12]`` and ``[18]``:

    ``b0' = b0 OR (b5 AND NOT b4 AND NOT b3 AND NOT b2 AND NOT b1)``

where ``b5`` to ``b0`` are the selected field. Synthesis of the patched copy
with the settings of 1.3 differs from 1.3 at exactly these four pins, which
the ECO script finds by simulating both netlists.

The test cases hold -32 often, because the LLR saturates wherever the two
state sets part clearly:

==========  ===============  ===============
Case        LLRs on output   -32 in 1.3
==========  ===============  ===============
workload    11,872           2,102
highsnr     4,032            1,985
freeze      6,720            865
neighbors   4,704            757
stepmin     3,136            336
stepmax     3,136            577
short       1,120            217
==========  ===============  ===============

Patch and spare cells
^^^^^^^^^^^^^^^^^^^^^

No cell is added. The script (``scripts/metal_patch.py``) looks in the final
netlist of 1.3 for the fewest nets that the new function of each changed pin
is a function of, taking first the nets near the pin and those of its
sibling registers. The data nets of the field's other registers serve, but
three of them (those of ``llr_data[3]``, ``[5]`` and ``[13]``) are routed up
to M6 and M7 in 1.3, and a net that is routed again must stay below V5. The script therefore takes nets on the lower layers alone where it can:
9, 7, 6 and 6 nets for the four pins, 28 in all, which include each pin's old
data net. Where a sibling's data net is the output of a hold buffer, the
script takes the buffer's input, which carries the same function about 50 ps
earlier at SS, since the patch's own gates give the hold delay. Each function
is written as a sum of prime implicants, with the combinations of the cut
nets that never occur left free (field 3, for example, is
``b0 OR (b5 AND NOT b4 AND NOT b3 AND NOT b2 AND NOT b1)`` over the six
registers' nets), and synthesis maps the four functions onto the spares'
gate types alone, aiming at a 60 ps patch so that it takes the shallowest
form:

==============  =====  =========================================
Type            Gates  Free in 1.3, in groups that may give them
==============  =====  =========================================
``NAND2x1``     12     108
``NOR2x1``      9      108
``INVx2``       9      108
``AO22x1``      1      54
``BUFx2``,      0      108, 54, 54
``AOI22x1``,
``OAI22x1``
``SDFHx1``      0      108 (the change has no new register)
==============  =====  =========================================

Every path of the patch is five gates deep. Six groups (spare_1_1, spare_2_1,
spare_9_1, spare_1_4, spare_10_4 and spare_11_4) give no spares, because
their tie nets run on M6 in 1.3 and would be routed again. Each gate first
takes the nearest free spare of its type to the cells that it drives and the
fixed ends of its nets, from the changed pins back to the cut nets. Gates then
move or swap among the spares of their type while that shortens the wire of
the longest path through the patch (ten times weighted) and the patch's wire
in all. The registers stand at about (209, 55) um, and the groups within
reach are these (distance to the four registers, um):

===========  ===============  ============================  ==============
Group        Place (um)       ``[0]``, ``[6]``, ``[12]``,   Spares taken
                              ``[18]``
===========  ===============  ============================  ==============
spare_7_1    (204.7, 50.1)    12.6, 4.2, 10.0, 4.7          6
spare_8_1    (231.7, 50.1)    25.1, 23.0, 22.9, 23.0        5
spare_7_2    (204.7, 82.1)    20.8, 31.0, 24.4, 34.5        7
spare_6_1    (177.7, 50.1)    33.8, 31.0, 33.7, 31.2        3
spare_8_2    (231.7, 82.1)    30.1, 38.4, 31.9, 41.2        6
spare_7_0    (204.7, 18.1)    43.9, 33.4, 40.6, 29.9        0
spare_8_0    (231.7, 18.1)    49.0, 40.4, 45.5, 37.5        2
spare_9_2    (258.7, 82.1)    53.2, 58.7, 53.9, 60.5        2
===========  ===============  ============================  ==============

The patch has 1,112 um of wire by half perimeter, 141 um of it on the longest
path. The script stops with an error that names the type when no free spare
of a type lies within ``METAL_REACH`` (60 um) of a gate, and when a net that
it must route again has wires on the kept layers. ``METAL_BAR`` then maps the
patch again without that type. The reach bounds a spare's distance from its
gate's place, not a net's length.

Timing of the changed paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The changed paths run from the word buffers' registers and ``half`` through
the output multiplexer and the patch into the four registers. In 1.3 their
worst setup slack at SS is 345.4 to 417.8 ps and their worst hold slack at FF
22.3 to 46.1 ps (``scripts/changed_paths.tcl`` with sign-off's parasitics of
the 1.3 layout, run 22). The patch puts five gates of x1 drive in series, and at SS each
costs about 20 ps and about 2 ps for each um of its wire, so a path of
141 um loses about 380 ps against the hold buffer's 50 ps that it no longer
passes. The plan is therefore for a setup slack of about 20 ps at the worst
changed pin. A cut net can be an earlier net of the multiplexer than the old
data net, and then a path leaves out the hold buffers of 1.3 on the data
nets. Such a path still passes at least two patch gates and their wires,
about 40 ps at FF, which is more than those hold buffers gave (22.3 ps of
slack is the least). A hold miss that remains is mended with spare
``BUFx2`` cells in series at the register's data pin, one net cut into two a
buffer (about 15 ps each at FF, 26.5 ps at SS), from the nearest free
spares. The scripts do not make that step, so it is an edit of
``patch_logic.v`` ahead of the mapping, and it costs setup at SS on the same
pin. ``make metal-paths`` reports the setup and hold slack of every changed
pin on both layouts at SS and FF, with the hand-off views' parasitics, and
fails below ``METAL_PATHS_MARGIN`` (0 ps), as ``make signoff`` runs it.

Routing a touched net again takes all of its wires, not only the branch to
the spare. Other endpoints on such nets lose setup slack (the 24-pin select
net of the multiplexer grows by about 18 um), and sign-off's slack check
covers them.

Routing and masks
^^^^^^^^^^^^^^^^^

The ECO joins the spares' pins to the patch's nets in a session on the final
DEF of 1.3 (``flow/metal_eco.tcl``), and takes the wires off every touched
net: the 28 cut nets, the 31 new nets and the tie nets of the seven groups,
66 nets in all (``nets_rerouted`` at most 200). Every other net is then held
as special wiring, so the router treats its wires as fixed, and the touched
nets are routed on M2 to M5. The ECO stops if the router leaves a violation.
Their routes are spliced into the DEF of 1.3, whose other sections stay byte
for byte (``scripts/def_splice.py``). Every clock wire is held like the other
wires, the trunks on M6 and M7 and the leaf wires on M2 to M5 alike. A held
net is special wiring to the router, which then keeps the LEF's spacing to it
and not the double spacing of the tree's non-default rule. No new wire of
this change lies within 5.9 um of a net with that rule, but nothing checks it
for a later change.

The masks that change are M1 (the via landings on cell pins), V1, M2, V2,
M3, V3, M4, V4 and M5. The base layers and V5 to Pad are those of 1.3, which
the frozen check compares (``base_layers``, and ``layers`` from V5 up).

ECO targets
^^^^^^^^^^^

Every limit and goal of release 1.3 holds on the changed layout, with these
goals of its own (``signoff/mapd_metal.toml``):

=================================  ==============  ============================================
Figure                             Target          Reason
=================================  ==============  ============================================
Cells added, removed, moved,       0               a metal-only change
resized
Nets rerouted                      at most 200     66 from the patch report
Port-register skew at SS           at most 40 ps   the goal of 1.3
Power at the workload              at most 80.1    1.3 must draw no more than 1.2
                                   mW and 88 mW
Clock tree                         unchanged       no register is added
=================================  ==============  ============================================

Speed grade 1.1 GHz
-------------------

Release 2.0 is the same block, with the function of release 1.4, closed at
1.1 GHz at SS (``clk_core`` at 909 ps, 30 ps setup and 8 ps hold
uncertainty), in the outline and with the pins of release 1.4, so that it
takes the same place on the spine. The port budgets keep their absolute
values (``spine_*`` 450 ps, ``*_dec_in*`` and ``*_dec_out*`` 550 ps,
``llr_*`` 400 ps, APB 2.5 ns), so every path inside the block loses the full
91 ps, and a crossing is bounded by 909 ps. Scan shift stays at 10 ns. The
1.0 GHz releases keep their own limits and build from their commits.

Starting point
^^^^^^^^^^^^^^

The final layout of release 1.4 was timed with the constraints at 909 ps by
sign-off's timing group alone (a scratch configuration on the 1.4 DEF, its
own extraction, one corner a session), and the endpoints sorted by class with
``scripts/path_classes.py --failing``. Setup at SS fails at 363 of 48,163
endpoints, by -52.4 ps at worst and -6.15 ns in all. Hold at SS and FF and
the ``shift`` mode pass, with hold at FF as in 1.4 (+10.3 ps). Every class
that fails at SS, and the classes that a faster clock brings near, are:

===============================  =========  =======  ========  ==========================================
Class at SS, 909 ps              Endpoints  Failing  Worst     Worst path
                                                     (ps)
===============================  =========  =======  ========  ==========================================
Backward ACS recursion           719        115      -52.4     ``state_metrics[96]`` to ``[75]``, lane 2
Backward branch metric           1,023      74       -45.6     ``backward_word_head[32]`` to
                                                               ``metrics[90]``, lane 0
Forward ACS recursion            614        55       -42.3     ``state_metrics[105]`` to ``[119]``, lane 2
Forward branch metric            1,022      70       -34.6     ``forward_table[24]`` to ``metrics[14]``,
                                                               lane 2
Forward metric to ACS            343        48       -32.0     ``metrics[91]`` to ``state_metrics[95]``,
                                                               lane 3
Corner turn to ``llr_data``      24         1        -14.0     ``half`` to ``llr_data[12]``
register
Decisions in                     10         0        +34.0     ``left_dec_in_valid``
Memory inputs                    1,888      0        +46.9     ``blocks_arrived[1]`` to the register
                                                               file's ``raddr_in[2]``, lane 2
Canceller and slicer             3,028      0        +58.9     ``sample[1].low[8]`` to ``cancelled[6]``
Decisions out                    10         0        +118.3    ``right_dec_out[3]``
``llr_*`` outputs                25         0        +148.7
Spine inputs                     42         0        +149.8
Table word to the lanes          1,024      0        +324.0
Alpha word to the LLR unit       14         0        +638.0
Crossings at 909 ps              404        0        +681.5    ``config_held`` to ``seed_ici``
===============================  =========  =======  ========  ==========================================

All misses lie in the lanes' trellis logic, except one ``llr_data`` bit
behind the LLR clamp's spare gates. The run record "Release 2.0" keeps the
whole table at SS and FF.

Stage and wire delays
^^^^^^^^^^^^^^^^^^^^^

The worst pair of the backward ACS recursion, as routed in release 1.4,
shows what a lane's path is made of at SS:

==========================================  ============
Part                                        Delay (ps)
==========================================  ============
Launch clock (latest leaf)                  304.0
Clock to output, ``SDFHx1`` LVT, 6.0 fF     99.2
17 stages of logic with their wires         798.4
(2 LVT, 15 RVT, six ``FAx1`` carries)
Capture clock, early                        267.9
Reconvergence credit                        31.0
Setup time                                  28.7
Slack at 909 ps                             -52.4
==========================================  ============

The logic takes 47.0 ps a stage with its wire. With the 30 ps uncertainty
and the clocks as they are, the 17 stages have 909 - 30 - 28.7 - 99.2 -
(304.0 - 267.9 - 31.0) = 746 ps, 43.9 ps a stage. The kit's Liberty at SS,
at the middle of its tables, gives the same cell in LVT 19 to 23% faster than
in RVT (``NAND2x1`` 34.5 against 27.9 ps, ``XOR2x1`` 44.7 against 34.3 ps)
and in SLVT 31 to 38% faster. The wire is about a fifth of a stage here, so
LVT takes about 15% off a stage and SLVT about 28%. The 15 RVT stages take
698.3 ps, and by that count all of them in LVT would save 106 ps. A timing
session with those 15 cells in LVT gives +96.3 ps, 148.7 ps saved, because
the slews fall with the delays. With the whole trellis logic in LVT, 12
endpoints still miss by up to 26.8 ps where their launch flip-flop is RVT,
and with the launch flip-flops in LVT as well every pair meets, with
13.6 ps to spare. SLVT is needed only where LVT leaves a pair short. The LLR clamp's plan assumed 35 ps a stage, which is
not used here: its spare gates were x1 cells with long wires and met 70 to
107 ps.

The ``llr_data`` miss runs from ``half`` through the word multiplexer
(320.3 ps of logic) and the clamp's five spare gates (204.4 ps, 40.9 ps a
gate with the wires to the groups, 81.9 ps for the last gate into 10.3 fF),
and the register's setup time grows to 63.0 ps at a 171 ps slew.

Fix by class
^^^^^^^^^^^^

Lanes' trellis logic.
    Synthesis runs with the constraints at 909 ps and aims at 92% of the
    period (836 ps) by its layout estimate, with LVT, RVT and SLVT offered.
    SLVT is priced at 0.2 of a cell's area, for its internal power as well
    as its leakage (0.04 before), and synthesis alone places it: repair in
    placement, the tree step and the ECO may size cells and swap them
    between RVT and LVT, but never to SLVT. Synthesis at 909 ps gives 75,317
    cells, 88.5% RVT, 10.3% LVT and 1.1% SLVT (839 cells), at 0.7% more area
    than at 1.0 GHz (20,587 against 20,436 um2), and estimates 68 ps to
    spare. The flip-flops take their threshold voltage from synthesis (227 of
    them LVT or SLVT), since repair does not resize scan flip-flops. The plan
    expects no RTL change, because the worst miss is 7% of its pair's logic
    delay and LVT takes 15% off every stage. Where a trellis pair still
    misses after routing because its launch flip-flop is RVT, the ECO swaps
    that flip-flop to its LVT twin, which has the same footprint and pins.

``llr_data`` register.
    The clamp is part of the RTL from release 2.0, in front of the register as
    in release 1.4, and synthesis builds it with the word multiplexer. Only
    bit 0 of each field changes, by one AND of the five upper bits and one OR,
    so it takes one or two stages in place of five spare gates. The RTL keeps
    the clamp's function form; it changes only if a report of the layout
    shows the clamp on a failing path.

Ports.
    Each port register stands by its pin, as before. The decision inputs have
    about 260 ps inside the block (909 - 550 ps of budget, less the
    uncertainty, the setup time and the capture register's early arrival
    against the mean), and the worst, ``left_dec_in_valid``, used 224 ps in
    1.4, of which 142 ps were hold delay: the input buffer ``HB1xp67``
    (97.3 ps) and a hold buffer (44.9 ps). It meets setup with +34.0 ps, so
    setup repair leaves it, and it holds at FF with +44.1 ps (+25.4 ps with
    a ``BUFx2`` in place of the ``HB1xp67``). The worst decision input at FF
    is ``right_dec_in[3]`` with +22.7 ps. The decision outputs (+118.3 ps), ``llr_*``, the spine and the
    APB keep their structure. The decisions keep their fixed latency of 3
    cycles, since no register is added.

Memory inputs.
    The worst memory input at SS passes through two hold buffers (102.0 ps,
    ``hold7133`` and ``hold7134``), which the memory's clock lead, judged at
    SS, left on it. At FF the memory of the worst hold case,
    ``u_lane[3].lane.u_alpha``, is clocked 18.0 ps after its register
    (182.9 against 164.9 ps), despite a lead of 30 ps at SS, because the
    memory hangs on an ``ICGx8DC`` gate and its registers on leaf buffers,
    whose delays at FF are not the same share of those at SS. The lead is
    therefore set for each memory from its own inputs at FF (below), which
    takes most of the memory inputs' hold buffers out of their setup paths.

Crossings.
    The crossings keep their handshakes and pass at 909 ps with 681.5 ps to
    spare, so they need nothing.

Clock tree and memory lead
^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree stays as in release 1.3: LVT buffers from ``BUFx4`` up with a
``BUFx24`` root, clusters of at most 24 sinks within 20 um, a 48 ps slew
aim, the evening step, and the memory clock gates raised to ``ICGx8DC``.
The plan took the register clock gates to RVT (see "Power and IR drop"),
which adds about 18 ps at SS to each gated branch, for the tree to balance;
the layouts kept SLVT gates (see "Layout at 909 ps"). Its targets at 909 ps are
those of "Clock tree", except that port registers are held within 45 ps of
the mean arrival at FF, inside sign-off's limit of 5% of the period
(45.5 ps): insertion at most 380 ps at SS, port registers within 40 ps at
SS, skew at most 140 ps at SS and 70 ps at FF, macro pins within 130 and
60 ps of their registers. The 40 ps goal leaves 5.5 ps of sign-off's limit
to a later ECO (1.4 measured 16.9 ps). With the absolute budgets, two slices
use 909 - 550 = 359 ps each on a decision path and leave the top level
191 ps, which already counts each slice's variation, so the top level has
more room at 909 ps than at 1.0 GHz (100 ps) and the insertion budget of
380 ps stands for the reasons of "Clock tree". 1.4 has 318.6 ps.

Each memory gate is first hung, as before, on the free clock net that brings
its memory nearest to 30 ps ahead of the mean clock arrival at its write
registers at SS (``MAPD_MACRO_CLOCK_LEAD``). The tree step then times the
memory's inputs for hold at FF and for setup at SS, before any repair, and
moves the memory earlier by what the input at the tenth percentile of hold
lacks of 25 ps (``MAPD_MACRO_HOLD_AIM``, the 20 ps of the flow's hold margin
and 5 ps for the estimate), taken in SS terms at 0.6 of a step
(``MAPD_MACRO_FAST_SHARE``). Up to three rounds are made, and a step is
never larger than what keeps

* the memory's worst input, and the enable of its own clock gate, whose
  check moves with the gate, at 20 ps of setup at SS
  (``MAPD_MACRO_SETUP_FLOOR``),
* the memory's clock pin no more than 10 ps ahead of the earliest
  ``clk_core`` register at FF, by early arrivals (``MAPD_MACRO_AHEAD_FF``),
  so that the skew at FF grows by at most 10 ps over the registers' own,
  inside the 70 ps budget there.

A move that leaves either floor is taken back. The first layout (run 29)
bounded the memory by the latest register instead, at 60 ps, and that bound
stopped every step, because the tree step's placement estimate put the
latest register at FF 26 ps later than the routed layout does (237.7 against
211.7 ps). The inputs are
timed before repair, so without the hold buffers that 1.4 carries. Timed so
on the 1.4 layout, the tenth percentile of hold at FF is -10.2 ps at the
write side of lane 1's register file, -5.1 ps at lane 1's alpha memory,
+1.8 ps at lane 3's and +7.5 ps at lane 2's. Without the skew bound the
steps would be 29 to 59 ps at SS, and lane 1's register file would bring the
skew at FF to 78.3 ps, since the memory pins are already the earliest sinks
at FF (lane 2's alpha memory at 149.0 ps against 199.8 ps for the latest
register). With the bound the steps come to about 24 to 38 ps at SS. The
setup floor then leaves 69 to 221 ps of room on the inputs, and the gate
enables bind first: the write gate of lane 3's register file has +30.4 ps at
SS, so its step stops at about 10 ps. A model of the inputs' hold with those
steps leaves about 127 hold buffers on memory inputs (1,247 in 1.3), and the
target is at most a quarter of 1.3's count, 312. ``make hold-check`` counts
them by the class of ``scripts/hold_classes.py``, the same count as 1.3's,
at FF on the final layout.

Hold at FF
^^^^^^^^^^

The faster cells shorten the short paths too, since a swap on a setup path
also speeds its branches. Placement and the tree repair keep the 20 ps hold
margin and the ECO its own, 6 ps on OpenROAD's extraction from run 38
(10 ps on the router's before; see "Timing margins"). The repair's hold
buffers were RVT in 1.4 (all but 14 of 2,854), and a setup swap that speeds
a padded branch is timed again by the next repair. Timed on the 1.4 layout
with the whole trellis logic and its flip-flops in SLVT, the worst scan hop
holds with +5.8 ps and the worst data pin with +6.9 ps at FF (+10.9 ps in
LVT), so faster cells ask for more buffers but fail nothing. The scan hops,
the largest class of 1.2, are ordered along the tree as in 1.3. The target stays at most 8,000 hold buffers, with hold met at SS
and FF in both modes. 1.4 has 2,854, and the plan expects about 2,000 with
the memory lead.

Scan chains and spares
^^^^^^^^^^^^^^^^^^^^^^

The chains, their order along the tree and their ends are as in "Test mode",
and scan shift runs at 10 ns, where the slowest hop has over 9 ns to spare.
The spare groups are as in "Spare cells", 60 groups of 14 cells with every
cell within 25 um of a group, all RVT. A later metal-only change maps onto
them with the same script, but at 909 ps it has room for fewer gates in
series: release 1.4's five spare gates took 204.4 ps and are the one
``llr_data`` miss above. The ECO guide gives a patch about three spare
gates in series on a path between registers at 909 ps.

Power and IR drop
^^^^^^^^^^^^^^^^^

Power at the workload scales with the clock, except leakage, and the
memories' estimates are 4.4 and 2.2 mW at 1.1 GHz. From the per-instance
report of release 1.4 at TT:

====================================  ============  ===============
Part                                  1.4 at        2.0 at 1.1 GHz,
                                      1.0 GHz (mW)  planned (mW)
====================================  ============  ===============
Memories, Liberty (1.16 of leakage)   15.3          16.7
Memories, estimates                   28.0          30.8
Flip-flops                            17.4          19.1
Clock tree buffers                    8.0           8.8
Register clock gates                  1.6           1.8
Hold buffers                          0.3           0.2
Inverters                             2.5           2.8
Other logic and buffers               6.4           7.0
Threshold swaps (LVT, SLVT)           \-            0.3
Register clock gates in RVT           \-            -0.6
Spare cells                           0.2           0.2
Block                                 79.5          87.1
====================================  ============  ===============

The parts are rounded, and the block's figure is sign-off's.

The kit's Liberty at TT gives an LVT cell 11 to 22% more internal energy a
transition than RVT and an SLVT cell 30 to 70% more, and leakage of about
0.1, 1 and 10 nW a gate in RVT, LVT and SLVT. Measured on the 1.4 netlist at
the workload, the 15,537 trellis logic cells cost 0.18 mW more in LVT and
0.96 mW more in SLVT (+59% internal energy), and their 2,048 flip-flops
0.12 mW more in LVT. Swaps are therefore held to LVT in repair, and SLVT
comes only from synthesis at its higher price (839 cells), which gives
about 0.3 mW in all. Without other change the block would come to
87.4 mW before any swap, 0.6 mW under the budget, which is less than the
spread between runs. The 954 register clock gates, which were
``ICGx3_ASAP7_75t_SL``, are therefore RVT from release 2.0: measured on the
1.4 netlist they save 0.54 mW at 1.0 GHz, about 0.6 mW at 1.1 GHz, for about
18 ps more on each gated branch at SS, which the tree balances. That gives
the planned 87.1 mW. The flip-flops, the tree and the memories draw 86% of
the block. Power is measured by sign-off at the first routed run. Where it
is over, the ECO recovers power on paths with slack by sizing down and by
swapping LVT cells back to RVT, which can take back at most what the swaps
cost.

IR drop scales with the current. 1.4 drops 1.29% on VDD and 1.05% on VSS,
so 2.0 is expected at about 1.42% and 1.16%, inside the 3% limit and the
block's 1.5% share. At 1.1 GHz a register file draws about 4.55 mW
(2.2 mW of estimate and 2.35 mW of Liberty) on a sixth of a 64x256 memory's
area, under 1.08 um M5 straps, an alpha memory 6.24 mW and the LMS table
memory 4.65 mW, and the grid is kept as it is. An SLVT cell draws 30 to 70%
more internal power than its RVT twin. Sign-off's drop analysis of the 1.4
layout, rerun with its power scaled to 1.1 GHz and lane 0's whole trellis in
SLVT, gives 1.421% on VDD (1.286% in 1.4) at the same leaf buffer, with the
cluster itself at 0.64% (0.58%), and about 1.13% over the register files.

Targets of release 2.0
^^^^^^^^^^^^^^^^^^^^^^

Sign-off runs under ``signoff/mapd_fast.toml`` with the limits of the grade
and goals of 88 mW at the workload and 40 ps of port-register skew. The own
checks hold the SLVT share to at most 32% of cells, the tree to the targets
above, hold buffers to at most 8,000 and those on memory inputs to at most
312 (``make hold-check``), spares as in 1.3, scan shift through every chain, the reset X check,
the floorplan and layers, and clock-pin slew at SS and FF in ``func`` and
``shift``.
``make signoff`` compares the abstract's pins and outline with the record of
release 1.4's abstract (``flow/abstract_1_4.txt``). A target that three
different, well-founded attempts miss stays in ``signoff/pending`` with its
best figure and cause, and for the period that is the shortest period at
which the layout closes.

Layout at 909 ps
^^^^^^^^^^^^^^^^

The layout closes at 909 ps. Whole run 38 gives SIGNOFF PASS with setup
+37.5 ps at SS and hold +7.1 ps at FF, 86.9 mW at the workload and
14.4 ps of port-register skew, and every own check and the views' check
pass. Five things differ from the plan as reviewed:

* The memory lead is bounded by the earliest ``clk_core`` register at FF, not
  the latest (see above).
* The register clock gates stay SLVT. With RVT gates the tree builder put a
  buffer behind about 600 more gates and the gated branches came later, so
  the memories could not lead their registers, and the layouts kept 4,320
  hold buffers against 2,489 with SLVT gates. The power goal is met without
  the saving, because the block draws 86.9 mW against the planned 87.1 mW.
* The routed layout's repair takes the flow's cell list, without the
  platform's delay cells, and buffers again any input port that repair left
  on the logic.
* The routed layout's repair times OpenROAD's extraction, which equals
  sign-off's, and takes back the hold buffers that only memory inputs need
  (below).
* An input port whose nearest load stands more than 40 um from its pin
  (``MAPD_ECO_PORT_REACH``) gets a ``BUFx2`` at the pin, where it has 50 ps
  of setup at SS to spare: 44 ports (34 of ``spine_data``, 9 of
  ``scan_in``, ``apb_pwrite``). Without it the port's boundary driver drove
  the whole wire, which a timing model of the block does not follow, and
  the models read ``spine_data[2]`` (72 um) up to 5.96 ps off flat timing
  (run 36). With it they read every port within 2.1 ps.

Up to run 37 the layouts missed the target of 312 hold buffers on memory
inputs (767 at best, trials 30a to 30c), and the figure was taken to rest on
the tree's skew at FF. The classes of run 36 on sign-off's parasitics showed
instead that 614 of the 767 served ends that met hold at FF without them: hold repair adds its
buffers on the estimated wires of placement, the tree and global routing,
with its 20 ps margin, and no later step takes them out. The ECO therefore
takes out, after its repair rounds, each hold buffer whose ends are all
memory inputs where those ends keep the ECO's 6 ps at SS and FF, counting
its own delay and that of every buffer already taken from the same ends
(``flow/eco.tcl``). In run 38 it took 614 and left 235 on memory inputs,
2,412 hold buffers in all. The run record "Release 2.0" gives every run.

====================================  ===============  ===============
Figure                                Plan             Run 38
====================================  ===============  ===============
Setup at SS                           slack >= 0       +37.5 ps
SLVT cells                            at most 10%      1.3%
LVT cells                             about 10%        12.5%
Power at the workload                 87.1 mW          86.9 mW
Hold buffers                          about 2,000      2,412
Hold buffers on memory inputs         at most 312      235
Clock insertion at SS                 at most 380 ps   334.0 ps
Static IR drop, VDD and VSS           1.42%, 1.16%     1.14%, 1.25%
====================================  ===============  ===============


Compact derivative
------------------

Release 3.0 is release 2.0 in a smaller slot on the spine: the same RTL
(``LANES = 4``, nine macros), the same function and clocks (``clk_core`` at
909 ps), the same port budgets and pins, in a die of 280.26 x 140.13 um
(39,273 um2, 27% less than 53,897 um2), 2:1 with the long edge south. The
limits are those of the 1.1 GHz grade with the new outline as a goal. Release
2.0 keeps its limits and builds from its commit.

Release 2.0 as measured
^^^^^^^^^^^^^^^^^^^^^^^

The figures below were measured on release 2.0's final layout (release run
40's DEF, with OpenROAD's extraction of it, the same as sign-off's) by
``scripts/measure_layout.tcl`` and ``scripts/measure_layout.py``, one corner a
session. The run record "Release 3.0" keeps the whole report.

==========================  =======  ========  ======================================
Unit or class               Cells    Area      Place in 2.0
                                     (um2)
==========================  =======  ========  ======================================
Lanes 0 to 3, each          11,108   1,907     own region, 50% dense
                            to       to
                            11,365   1,931
LMS estimator               20,595   4,208     centre, no region
ICI canceller               4,298    911       front-end strip
Corner turn                 1,342    256       centre
Front end                   206      46        front-end strip
Registers                   2,302    514       centre
Hold buffers                2,412    193       with their loads
Clock tree buffers          1,529    214       with their loads
Repair and ECO cells        4,988    449       with their loads
Spare cells                 840      109       grid over the core
All standard cells          83,638   14,575
Macros                      9        8,717
==========================  =======  ========  ======================================

The lane regions hold 1,991 to 2,048 um2 of their own cells (50% of the
region less its macros), the front-end strip 1,022 um2 (54%), and the centre
between the lanes 5,174 um2 of unregioned cells (27%). Signals took 586,345 um
of wire and clocks 47,658 um, 25% of it on M3, 24% on M4, 16% on M5, 15% on
M2, 14% on M6 and 6% on M7.

Global routing used 14.5% of the tracks. The guides of the routed run, one
track a net in each gcell it crosses, against the tracks left after the
supply wires, macro obstructions and the flow's reserve, give:

==============================  ======  ======  ======  ======  ======  ======
Area (share of usable tracks)   M2      M3      M4      M5      M6      M7
==============================  ======  ======  ======  ======  ======  ======
Lane 0 (densest lane)           15%     36%     34%     18%     18%     21%
Centre between the lanes        10%     20%     23%     10%     14%     11%
10 um ring round an alpha       16%     30%     38%     16%     26%     14%
memory (lane 0)
10 um ring round a register     8%      25%     19%     19%     11%     21%
file (lane 0)
10 um ring round the table      9%      17%     23%     10%     14%     10%
Whole core                      11%     24%     26%     11%     14%     13%
==============================  ======  ======  ======  ======  ======  ======

M4 over the alpha memories' pin edges is the fullest layer, and 1.2% of its
gcells there exceed their usable tracks, which the detailed router resolved.

The main buses, worst setup path at SS, driver to load:

==========================================  ==============  ========  ==========
Bus                                         Distance        Delay     Slack
                                            (um, worst)     (ps)      (ps)
==========================================  ==============  ========  ==========
Spine pin to the front end                  65              199       +163.6
Sample from the corner turn to lane 0       164             493       +319.5
(farthest lane)
Alpha word to the LLR unit, lane 0          33              658       +147.2
Table word to lane 1 (farthest)             177             400       +390.2
LLR from lane 0's register file to the      199             672       +139.7
corner turn
``llr_data`` register to its pin            78              276       +195.1
Decision slice to ``right_dec_out``         209             343       +463.2
Decision register to its pin                21              185       +116.9
Decision pin to its register                120             163       +123.4
==========================================  ==============  ========  ==========

On the long nets, wire takes 0.08 to 0.13 ps a um, and a repeated stage of
wire and buffer about 1 ps a um on M4 to M7 (0.93 on M6 with ``BUFx3``). The
extraction gives 18 to 25 ohm and 0.12 to 0.15 fF a um on M4 and M5, and 12
to 19 ohm and 0.13 to 0.17 fF a um on M6 and M7.

At the 1,888 memory inputs the placement estimate, which the tree step's hold
repair times, reads hold at FF 3.2 ps better than the extraction at the
median, 8.5 ps better at the 10th percentile and at most 18.0 ps better (2.8 ps
worse at the 90th percentile). Data and clock both arrive 28 to 43 ps earlier
on the extracted wires, so the slack moves by the difference of two larger
shifts.

Outline and utilization
^^^^^^^^^^^^^^^^^^^^^^^

The core keeps margins of 2.16 um, so it is 275.94 x 135.81 um (37,475 um2,
503 rows). The die is on the row grid (519 rows) and the site grid, and the
core's origin at (2.16, 2.16) keeps every macro origin on the 0.432 by 2.16 um
grid of "Floorplan". The synthesized netlist's standard cells at their scan
sizes take 13,646 um2 and the macros 8,717 um2, so the floorplan check's
utilization is 22,363 / 37,475 = 59.7% (43.2% in release 2.0's core). With the
taps, about 4,000 cells of 0.03 um2, the targets check counts about 60.0%. Both
must stay within one point of 59.7% (``MAPD_PLAN_UTILIZATION``). Of the core,
8,717 um2 are macros and about 2,000 um2 their hard halos, which leaves about
26,750 um2 for standard cells. Release 2.0's final cells (14,575 um2) fill 54%
of that.

Floorplan
^^^^^^^^^

The floorplan keeps the data flow and the arrangement of "Floorplan", scaled
by its settings. The scripts are those of release 2.0, and the outline, the
strip's height and density, the lane density, the placement density and the
M9 strap width change. This is the floorplan as planned and reviewed. The
release swaps the ends of the alpha memories and register files ("Layout in
the compact outline").

.. code-block:: text

                                 north: clocks, resets, APB, scan
   +--------------------------------------------------------------------------+
   | [alpha 0]  lane 0  [RF 0] | [table] LMS regs  | [RF 3]  lane 3  [alpha 3] |
   |                           |                    |                          |
   | [alpha 1]  lane 1  [RF 1] | corner turn  LMS   | [RF 2]  lane 2  [alpha 2] |
   | left dec  .......  front end and canceller strip  .......       right dec |
   +--------------------------------------------------------------------------+
     left_dec_*     spine_valid spine_data   llr_valid llr_data    right_dec_*

The south strip is 12.96 um high (17.28 um in 2.0), so the lane bands grow to
57.11 um (54.95 um with the old strip) and the front end and canceller get a
wider, lower region, sized for 50% of its own cells (``MAPD_STRIP_DENSITY``,
2.0's figure), 147.7 um wide. The bands lie from y = 19.44 to 76.55 um and from 80.87
to 137.97 um, with 4.32 um channels as before. With a lane density of 58%
(``MAPD_LANE_DENSITY``, 50% in 2.0), each lane is 92.2 um wide. The centre
between the lanes is about 91.4 um wide, and its 20 um clearance to the table
is kept (the lanes could grow to 101.0 um before it binds).

==========================  ===========  ==================  ===============
Macro                       Orientation  Origin (um)         Pins face
==========================  ===========  ==================  ===============
Alpha memories, lanes 0, 1  ``MY``       (2.160, 86.40),     east, the lane
                                         (2.160, 23.76)
Alpha memories, lanes 3, 2  ``R0``       (244.512, 86.40),   west, the lane
                                         (244.512, 23.76)
Register files, lanes 0, 1  ``R0``       (83.808, 95.04),    west, the lane
                                         (83.808, 34.56)
Register files, lanes 3, 2  ``MY``       (187.920, 95.04),   east, the lane
                                         (187.920, 34.56)
Branch table                ``MY``       (123.120, 90.72)    east, the LMS
==========================  ===========  ==================  ===============

Each macro keeps its hard row halo of 2.16 by 1.08 um and the 6.48 um soft
keep-out on its pin side. The register files stand 95.8 um apart across the
centre, and the rows between the table's halo and the lane regions are 26.6 um
long on the west and 27.2 um on the east, so no row piece is shorter than 14 um and every row gets
its taps.

The placement density of each region, own cells at synthesis and with the
growth seen in 2.0 up to the final layout, over the region less its macros:

========================  ==========  ==============  ===========  ===========  ===========
Region                    Box (um)    Area less       At           Final        Placer's
                                      macros (um2)    synthesis    (planned)    rows at
                                                                                synthesis
========================  ==========  ==============  ===========  ===========  ===========
Lane, each                92.2 x      3,473           56%          59%          73%
                          57.11
Front end and canceller   147.7 x     1,914           50%          53%          50%
                          12.96
Centre (no region)        91.4 x      9,280           54%          59%          56%
                          118.5
Decision ends, each       24.0 x      207             2%           2%           2%
                          8.64
========================  ==========  ==============  ===========  ===========  ===========

The last column leaves out what the global placer avoids as well, the hard
halos (326 um2 a lane) and the soft keep-outs on the macros' pin sides
(484 um2 a lane, 303 um2 beside the table). The centre's final figure counts
every unregioned cell of 2.0 there (5,480 um2), which overstates it, because
hold, repair and spare cells spread over the whole core and the strip leaves
about 40 um on each side of the front end. The global placer's target density
is 0.75 (``PLACE_DENSITY``, 0.56 in 2.0), two points above the lanes' own
cells over the placer's rows at synthesis (73%, against 60% and 0.56 in
2.0). The soft keep-outs are open to legalization and repair, which brings a
lane's final cells to 65% of its rows outside the hard halos.

Routing demand
^^^^^^^^^^^^^^

Wire grows with the cells' spread and shrinks with the die. Within a region,
nets shorten with the square root of the density (50% to 59%, 0.92), and the
buses across the die with its width (0.85). Taking two thirds of
2.0's wire as local to a unit, 3.0 is planned at about 570,000 um (634,003 um
in 2.0), on 28% less core area: 1.24 times the demand per unit area. On that
scaling the densest lane comes to about 45% of its usable M3 and 42% of M4,
the ring round an alpha memory to about 48% of M4, and the core to 32% of M4.
The centre, whose density doubles, comes to about 1.5 times 2.0's demand (M4
at about 35% of usable, M3 at 30%). Each stays under half of the usable
tracks, so global routing is planned without overflow. The M4 gcells over the
alpha memories' pin edges and over the table (whose few M4 gcells were over
their tracks in 2.0), and the front-end strip under the spine and LLR pins,
which 2.0's measurement did not cover, are the ones to watch in each
congestion map.

Buses
^^^^^

The buses shorten with the die. Scaled by the die's width (0.85) at about 1 ps
a um on the repeated layers, the farthest sample path (lane 0, 164 um) comes
to about 140 um and gains about 25 ps, the farthest table word (177 um) about
150 um, and the LLR return from lane 0's register file (199 um) about 170 um,
with +139.7 ps of slack to start from. The alpha word stays inside its lane,
whose width is 92.2 um against 87.0 um, so its worst path (33 um, +147.2 ps)
does not change in kind. The decision paths keep their structure, since the
decision registers stay in their end regions by their pins. The pins of each
end group stand within 12.6 um of the die's corner, as before, and the
decision slice to ``right_dec_out`` (209 um in 2.0) shortens to about 180 um.
No bus is expected to come near failing, so no register is added and the
latencies stay as they are.

Pins
^^^^

The pins keep their names, edges, order and pitch. The pin-order file is the
same, and its groups are centred at the same shares of the die width, so each
group moves with the width: the left-neighbor group centres at 12.6 um and
the right-neighbor group at 267.6 um, each within 18 um of its end of the
die, and the spine and LLR group at 140.1 um. The 66 pins of that group take
62.4 um at 0.96 um, the 85 pins of the APB group 40.8 um at 0.48 um round
100.9 um on the north edge, and the scan groups stand 11.2 um apart. No two groups meet at the new
width. ``make signoff`` compares the hand-off abstract with the record of
release 1.4's abstract, which 2.0 kept, by name, direction, use, layer, edge,
order along each edge and pitch inside each group, with the outline of
``flow/config.mk``.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The grid is that of "Power grid and IR drop", with its straps counted from the
core edge and its M9 straps placed from the die origin, so that each 16 um
bump pad on the chip's 50 um grid covers two straps of its own rail. The M9
straps are 3.2 um wide (1.6 um in 2.0), at the same 10 um pitch, 1.8 um apart. The die
width of 280.26 um holds VDD bump columns at 0 to 250 um and VSS columns at 25
to 275 um, and its height VDD rows at 0, 50 and 100 um and VSS rows at 25, 75
and 125 um, 18 bumps a rail against 28 on VDD and 21 on VSS in
2.0. The block draws about the same
power on 27% less area, so about 37% more a unit area (2.21 against 1.61
W/mm2). With 2.0's grid the static drop, which with bumps at a fixed pitch
scales with the current density, would come to about 1.6% on VDD and 1.7% on
VSS (1.14% and 1.25% in 2.0). The integration notes give the block 1.5% of
the 3% limit on each rail, and the top row of VDD bumps now stands 40 um
below the north edge (14 um in 2.0), so the north band, with alpha memories 0
and 3, the table and register files 0 and 3, is fed from below. A resistive
sheet model of the grid, scaled to 2.0's measured drops, gives 1.9% on VDD
over lane 3's alpha memory with 1.6 um straps. Along a strap, M9 (0.4 ohm a
square) carries most of that drop: a 1.6 um strap 40 um long that feeds a 10 um
column at 2.21 W/mm2 drops about 7 mV (1.1%) by itself. The straps are
therefore twice as wide, which halves that part, and the block's 1.5% share
is a goal of the sign-off configuration. Over a macro the local drop comes
from the macro's own power under its own straps, which are unchanged: a 64x256
memory at 4.4 mW of estimate and a register file at 2.2 mW keep their 2.7 and
1.08 um strap pitches.

Clock tree, hold and scan
^^^^^^^^^^^^^^^^^^^^^^^^^

The tree keeps the settings and targets of "Speed grade 1.1 GHz": insertion at
most 380 ps at SS, port registers within 40 ps at SS, skew at most 140 ps at
SS and 70 ps at FF, and the memories' clock lead set from their inputs at FF.
The tree spans 15% less in each direction, so insertion is expected under
2.0's 334.0 ps. The scan chains keep their strips and order along the tree,
and shift at 10 ns has over 9 ns to spare on every hop.

The memory-input hold buffers of 2.0 were added by the tree step's repair at
its 20 ps margin on estimated wires, and the ECO took 614 of 767 back where the
extraction kept its 6 ps without them. The measured estimate reads hold at
memory inputs up to 8.5 ps better than the extraction at the 10th percentile,
so the tree step repairs memory inputs apart, at a margin of 6 + 8.5 = 15 ps
(``MAPD_MEMORY_HOLD_MARGIN``), and every other endpoint at 20 ps as before.
The difference was measured on the final layout's placement, not on the tree
step's, which repair, legalization and routing still move, so about one input
in ten, some 190, is expected to reach the routed ECO under its 6 ps and to be
mended there. The memories' clock lead keeps its aim of 25 ps
(``MAPD_MACRO_HOLD_AIM``), above the new margin, so that the lead rather than
buffers carries most inputs, and its steps stay bound first by the skew at FF.
The tree step reports the buffers that it adds for memory inputs, the routed
ECO those that it adds and takes back, and ``make hold-check`` those left on
the final layout. The target stays at most 312 hold buffers on memory inputs
and 8,000 in all.

Spares
^^^^^^

The spare grid stays at 12 by 5 groups of 14 cells, 840 cells or about 1% of
the placed cells. Over the smaller core the points stand 23.0 by 27.2 um apart,
so a cell is at most 17.8 um from a point before the moves clear of the
macros, and every cell stays within 25 um of a group.

Wire length and power
^^^^^^^^^^^^^^^^^^^^^

The wire is planned at about 570,000 um, 10% less than 2.0's. The memories
draw over half of 2.0's 86.9 mW and do not change. Of the rest (about 39 mW of
flip-flops, tree, gates and logic) only the part that charges wires falls, so
the block is planned at about 86.5 mW, under the 88 mW goal, and sign-off
measures it at the first routed run.

Targets of release 3.0
^^^^^^^^^^^^^^^^^^^^^^

Sign-off runs under ``signoff/mapd_compact.toml`` (``mapd-compact``) with the
limits of the grade, the die area goal, and goals of 88 mW at the workload,
40 ps of port-register skew and the block's 1.5% share of static drop. The own checks are those of release 2.0, with
the utilization at the floorplan within one point of 59.7%. ``make signoff``
compares the pins with release 1.4's record in the new outline. A target that
three different, well-founded floorplans miss stays in ``signoff/pending``
with its best figure and cause, and 2.0 then stays the signed-off release.

Layout in the compact outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two floorplans were laid out in the compact outline. The plan's floorplan,
above, routes without overflow and meets timing with room (whole run 55:
setup +39.1 ps at SS, hold +6.2 ps at FF), but 359 hold buffers stand on its
memory inputs against 312. Release 3.0 takes a second floorplan, which meets
every target (whole run 65). The lanes, regions, pins and grid stay as
planned, and the alpha memories and register files change ends
(``MAPD_ALPHA_END = inner``; ``edge`` gives the plan's floorplan):

.. code-block:: text

                                 north: clocks, resets, APB, scan
   +--------------------------------------------------------------------------+
   | [RF 0]  lane 0  [alpha 0] | [table] LMS regs  | [alpha 3]  lane 3  [RF 3]  |
   |                           |                    |                           |
   | [RF 1]  lane 1  [alpha 1] | corner turn  LMS   | [alpha 2]  lane 2  [RF 2]  |
   | left dec  .......  front end and canceller strip  .......        right dec |
   +--------------------------------------------------------------------------+
     left_dec_*     spine_valid spine_data   llr_valid llr_data    right_dec_*

==========================  ===========  ==================  ===============
Macro                       Orientation  Origin (um)         Pins face
==========================  ===========  ==================  ===============
Alpha memories, lanes 0, 1  ``R0``       (58.752, 86.40),    west, the lane
                                         (58.752, 23.76)
Alpha memories, lanes 3, 2  ``MY``       (187.920, 86.40),   east, the lane
                                         (187.920, 23.76)
Register files, lanes 0, 1  ``MY``       (2.160, 95.04),     east, the lane
                                         (2.160, 34.56)
Register files, lanes 3, 2  ``R0``       (253.152, 95.04),   west, the lane
                                         (253.152, 34.56)
Branch table                ``MY``       (123.120, 90.72)    east, the LMS
==========================  ===========  ==================  ===============

In the plan's floorplan, lane 0's alpha memory stands at the north-west
corner, the point of the die farthest from the ``clk_core`` pin, and no free
net of the tree within 40 um of its gate came early enough to lead it ahead
of its write registers. Those registers, a gated branch of lane 0's alpha
hold registers, are also the latest of the whole tree at FF (180.4 ps, while
99% of the registers arrive by 161.6 ps). Each memory may lead the latest
register by at most 56 ps, so that the skew at FF stays within 70 ps, and
that branch therefore bounded the lead of every other memory as well. Lane
2's register file and alpha memory and the table stood at that bound with
inputs still failing hold.

At the lanes' inner ends the alpha memories, which hold most of the memory
inputs, stand beside the tree's upper nets in the middle of the die, and
their write registers, which follow them, are no longer the latest. The
register files take their samples from the corner turn, which at the core
edges come over 90 to 200 um of wire, and that wire carries their hold. The
east register files stand 14 um of rows in from the core edge, the shortest
rows that get taps. The east edge lies 28 um east of the last VDD bump
column, and there lane 3's register file, at nine times the block's average
power density, dropped 1.65% on VDD (run 62) against the block's 1.5% share.
Moved in, they stand over that column's M9 straps. The west register files
stand over the first VDD column and drop 1.37% on VSS, the block's worst.

The buses keep their margins at SS in run 65: the samples from the corner
turn to the lanes +171.7 ps at worst, the alpha words to the LLR units
+128.9 ps, the table words +332.1 ps, the LLRs back to the corner turn
+126.7 ps (lane 3) and the decisions +100.8 ps (input) and +135.0 ps
(output). Other things differ from the plan as reviewed:

* The memory lead step of the tree takes its clock nets from ``clk_core``
  alone. In the compact floorplan the pclk tree reaches register files, and
  run 41 clocked their write gates from it.
* The routed ECO sets each memory's lead once more on the extraction
  (``flow/eco.tcl``, "Lead the memories again"), because the tree step leads
  the memories on placement estimates before repair. It moves a memory
  earlier until its inputs, without the hold buffers on their worst hold
  paths, hold 8 ps at FF at the 2nd percentile, within the setup floor, and
  later where its clock pin leads the latest register at FF by more than
  56 ps. A first version counted only a chain of hold buffers right at the
  pin, while repair mostly buffers the write register's output ahead of an
  inverter in front of the memory. It read lane 2's alpha memory inputs as
  15.7 ps clear of hold at the 2nd percentile, while 113 of them failed
  without their buffers (trial 58).
* The routed ECO's repair rounds first pad each endpoint that the extraction
  leaves under the 6 ps hold margin, since the rounds repair hold on
  global-route estimates, which read some endpoints better (trial 63).
* Global routing of run 65 ended with one track over capacity on one M2
  gcell edge under lane 0's alpha memory, and the detailed router routed it
  without a violation. Keeping the global placer out of the rows between the
  alpha memories and their bands' edges moved the overflow to four M4 edges
  in the centre (trial 66), so that was not taken.
* The flow gives the same layout at 4 and at 8 threads at 909 ps (trial 64
  and run 65, DEF MD5 8f0d4c65).

====================================  =================  =================  =================  =================
Figure                                Plan               2.0 (run 38)       First floorplan    3.0 (run 65)
                                                                            (run 55)
====================================  =================  =================  =================  =================
Die area                              39,273 um2         53,897 um2         39,273 um2         39,273 um2
Utilization at the floorplan          59.7%              43.2%              59.7% (60.0%       59.7% (60.1%
                                                                            with taps)         with taps)
Wire length                           about 570,000 um   634,003 um         599,130 um         628,414 um
Global-route overflow                 none               none               none               one track on one
                                                                                               M2 gcell edge
Setup at SS                           slack >= 0         +37.5 ps           +39.1 ps           +41.9 ps
Hold at FF                            slack >= 0         +7.1 ps            +6.2 ps            +8.5 ps
Power at the workload                 about 86.5 mW      86.9 mW            86.2 mW            87.3 mW
Static IR drop, VDD and VSS           under 1.5%         1.14%, 1.25%       0.98%, 0.95%       1.06%, 1.37%
Clock insertion at SS                 under 334 ps       334.0 ps           310.8 ps           333.5 ps
Clock skew at SS and FF               140, 70 ps         88.9, 62.4 ps      87.9, 59.2 ps      98.5, 64.0 ps
Hold buffers                          at most 8,000      2,412              2,014              2,184
Hold buffers on memory inputs         at most 312        235                359                158
====================================  =================  =================  =================  =================

The second floorplan takes 5% more wire than the first, since the samples
and LLRs now cross the lanes to the register files, and 1.1 mW more power,
which leaves 0.7 mW under the 88 mW goal.
