MAPD interface specification
============================

This document gives everything that you can see at the ports and registers of
``mapd``, fully enough to verify the block from outside. The detection itself
(formats, blocks, epochs and the LMS update) is defined in the MAPD
specification, and its C model gives the expected LLRs of any symbol stream.

Ports
-----

=========================  ====  ======  ================  =========================================================
Port                       Dir   Width   Edge              Function
=========================  ====  ======  ================  =========================================================
``spine_valid``            in    1       south             Two symbols are on ``spine_data``
``spine_data``             in    40      south             Bits 9:0 slot 0 I, 19:10 slot 0 Q, 29:20 slot 1 I,
                                                           39:30 slot 1 Q. Slot 0 is the earlier symbol.
``llr_valid``              out   1       south             Two symbols of LLRs are on ``llr_data``
``llr_data``               out   24      south             Bits 5:0 slot 0 I, 11:6 slot 0 Q, 17:12 slot 1 I,
                                                           23:18 slot 1 Q. Undefined while ``llr_valid`` is 0.
``left_dec_in``            in    4       south, west end   Left neighbor's tentative decisions, bit 0 slot 0 I,
                                                           bit 1 slot 0 Q, bit 2 slot 1 I, bit 3 slot 1 Q
``left_dec_in_valid``      in    1       south, west end   ``left_dec_in`` holds decisions
``left_dec_out``           out   4       south, west end   Tentative decisions to the left neighbor, undefined
                                                           while ``left_dec_out_valid`` is 0
``left_dec_out_valid``     out   1       south, west end   ``left_dec_out`` holds decisions
``right_dec_in``           in    4       south, east end   Right neighbor's tentative decisions
``right_dec_in_valid``     in    1       south, east end   ``right_dec_in`` holds decisions
``right_dec_out``          out   4       south, east end   Tentative decisions to the right neighbor, undefined
                                                           while ``right_dec_out_valid`` is 0
``right_dec_out_valid``    out   1       south, east end   ``right_dec_out`` holds decisions
``apb_psel``               in    1       north             APB select
``apb_penable``            in    1       north             APB enable
``apb_pwrite``             in    1       north             APB write
``apb_paddr``              in    12      north             APB byte address
``apb_pwdata``             in    32      north             APB write data
``apb_prdata``             out   32      north             APB read data
``apb_pready``             out   1       north             APB ready
``apb_pslverr``            out   1       north             APB error
``clk_core``               in    1       north             Core clock, 1.0 GHz
``pclk``                   in    1       north             APB clock, 200 MHz, asynchronous to ``clk_core``
``rst_core_n``             in    1       north             Core reset, active low, asynchronous
``rst_apb_n``              in    1       north             APB reset, active low, asynchronous
``scan_en``                in    1       north             Scan shift enable
``scan_in``                in    16      north             Scan chain inputs
``scan_out``               out   16      north             Scan chain outputs
=========================  ====  ======  ================  =========================================================

Every port except the clocks, resets and scan ports is synchronous to the
clock of its group: the spine, LLR and decision ports to ``clk_core``, the APB
ports to ``pclk``. ``scan_en`` is 0 in functional operation. Along the south
edge, from west to east, the pins are the left neighbor ports, ``spine_valid``
and ``spine_data``, ``llr_valid`` and ``llr_data``, then the right neighbor
ports. Within a bus the order is time slot, then I before Q, then LSB first.

``clk_core`` must be faster than ``pclk``, at a period of 909 ps or more.
Bounds in ``pclk`` cycles hold at the nominal periods unless they say
otherwise.

Spine
-----

A symbol is two 10-bit two's complement samples. The sender must keep to this
condition: at most 57 valid cycles in any 64 consecutive cycles of
``clk_core``. Pauses of any length are allowed. The block never stalls the
spine.

The block accepts ``spine_valid`` only while core ready is set (``STATUS``).
Accepted symbols are numbered from 0 after each core reset. Valid cycles before
core ready are discarded. They are counted in ``DISCARD_COUNT``, except those
while ``rst_core_n`` is low and in the 4 ``clk_core`` cycles after it rises.

LLR output
----------

The block returns one 6-bit LLR for each sample of every accepted symbol, in
time order, two symbols per ``llr_valid`` cycle. There is no backpressure. A
positive LLR favors the bit value 0, which is the symbol value +1. The LLRs are
the C model's, bit for bit. They depend only on the accepted symbols, the
neighbor decisions paired with them, the seeds, and the block pair at which
step and freeze changes take effect. They do not depend on where the spine
pauses.

From release 1.4 every LLR on ``llr_data`` lies in -31 to +31. The FEC
decoder that takes ``llr_data`` codes each LLR as a sign and a 5-bit
magnitude, so an LLR that the detector saturates at -32 leaves as -31. Release
1.3 and earlier can send -32. The LLRs inside the block, and so the decisions
and the LMS update, still reach -32.

The LLRs of symbols ``112b`` to ``112b + 111`` leave once the spine has
delivered symbol ``112b + 121``. A sender that ends a stream therefore
appends 10 symbols after the last one that it wants detected. Once that
symbol has arrived, the LLRs leave within 600 cycles, even if the spine stops.
The output rate is at most two symbols a cycle, so ``llr_valid`` is high in
bursts.

Tentative decisions
-------------------

For each accepted spine cycle the block sends the sign bits of its four
samples (bit set for a negative sample) on both ``left_dec_out`` and
``right_dec_out``, with ``*_dec_out_valid`` high, exactly 3 cycles after the
samples were on the spine pins. In every other cycle ``*_dec_out_valid`` is 0.

The decisions that a neighbor sends about its spine cycle ``c`` must arrive on
``*_dec_in`` in cycle ``c + 3``. They are used only where this block accepted
spine cycle ``c``. A decision with ``*_dec_in_valid`` low in that cycle is
absent and contributes nothing to the cancellation or to the ICI tap update.
At the edges of the band you can tie the unused ``*_dec_in`` and
``*_dec_in_valid`` to 0.

APB
---

The APB port is an AMBA APB completer on ``pclk`` with zero wait states. An
access completes in its access phase with ``apb_pready`` high. While the APB
side is in reset, including the synchronizer cycles after ``rst_apb_n`` rises,
``apb_pready`` is 0, so an access that starts then is held until the reset
has ended and then completes normally. Accesses work while the core is in
reset. ``apb_paddr[1:0]`` is ignored. A read of an unmapped address returns 0
with ``apb_pslverr`` high, and a write to an unmapped or read-only address has
no effect and sets ``apb_pslverr``. Bits that a register does not define read
as 0 and ignore writes.

Registers
^^^^^^^^^

===========  ========================  ======  =========================================================================================  ==========
Address      Name                      Access  Bits                                                                                       Reset
===========  ========================  ======  =========================================================================================  ==========
0x000        ``CONTROL``               RW      0: ``FREEZE``, hold the taps                                                               0
0x004        ``STEP``                  RW      3:0: ``SHIFT``, LMS step 2^-SHIFT                                                          6
0x008        ``STATUS``                RO      0: ``CORE_READY``, 1: ``CONFIG_PENDING``, 2: ``OVERRUN``                                   0x2
0x00C        ``ID``                    RO      31:0: 0x4D415044                                                                           0x4D415044
0x010        ``DISCARD_COUNT``         RO      31:0: spine valid cycles discarded before core ready                                       0
0x014        ``PAIR_COUNT``            RO      31:0: block pairs dealt to the lanes, pair 0 at initialization and pair ``b`` when its     0
                                               first sample (symbol ``112b - 8``) is dealt
0x018        ``EPOCH_COUNT``           RO      31:0: epochs written after epoch 0                                                         0
0x01C        ``LLR_COUNT``             RO      31:0: ``llr_valid`` cycles                                                                 0
0x100-0x110  ``SEED_ISI_I[0..4]``      RW      11:0: ISI seed tap ``h_I[m]`` at 0x100 + 4m                                                see below
0x120-0x130  ``SEED_ISI_Q[0..4]``      RW      11:0: ISI seed tap ``h_Q[m]`` at 0x120 + 4m                                                see below
0x140-0x154  ``SEED_ICI_LEFT[0..5]``   RW      11:0: left ICI seeds ``cr[-1]``, ``ci[-1]``, ``cr[0]``, ``ci[0]``, ``cr[+1]``, ``ci[+1]``  0
0x160-0x174  ``SEED_ICI_RIGHT[0..5]``  RW      11:0: right ICI seeds, same order                                                          0
===========  ========================  ======  =========================================================================================  ==========

The ISI seeds reset to ``h[0] = 512`` (128 sample LSBs) and ``h[1..4] = 0``.
Taps are 12-bit two's complement, read back sign-extended to 32 bits.

A read of a configuration register returns the value last written, whether or
not the core has received it. ``CONFIG_PENDING`` is 1 from a write or an APB
reset until the core has captured a transfer of the new values. With the core
out of reset, ``CONFIG_PENDING`` reads 0 at most 12 ``pclk`` cycles after the
last write, at the nominal periods. A write at the start of a transfer waits
for that transfer and the next one, which starts 7 cycles later and ends 3
cycles after that. A read shows the flag as it stood two cycles before it
completes.

The counters belong to the core and are captured by the APB side
continuously. From 12 ``pclk`` cycles after the end of either reset, a read
returns them and ``CORE_READY`` as they stood at most 16 ``pclk`` cycles
earlier, at the nominal periods. While the core is in reset, a read returns
the last value captured. A core reset clears them.

``pclk`` can stop between accesses while neither reset is asserted. The
transfers wait for it, and the status is current 16 ``pclk`` cycles after it
restarts.

Spine overrun
^^^^^^^^^^^^^

``OVERRUN`` (``STATUS`` bit 2) is set when the block loses or corrupts data
because the spine broke its rate rule. The core sets it two ``clk_core``
cycles after the first cycle in which any of these happens:

* a block is dealt to a lane that still holds two blocks, or a block has other
  than 64 transfers
* a sample, alpha word or LLR is written into a slot that has not been read
* a forward write meets a full holding register, or an LLR write finds the
  previous one still pending
* a lane fetches the table word of an epoch, or the canceller uses the tap set
  of an epoch, that has not been written yet
* an LMS window is overwritten before its update ran, or a decision arrives
  for a pair whose window is not held
* a lane clears its metrics during a step, its backward pass runs out of
  samples, or more LLR reads are outstanding than the lane accepts

``OVERRUN`` stays set until a core reset clears it. An APB reset alone leaves
it set in the core, like the counters, and the APB side receives it again with
the next status transfer. It travels to the APB side in the status word that
carries ``CORE_READY`` and the counters, and the APB side masks both bits with
the same level of core activity. A read returns 1 at most 16 ``pclk`` cycles
after the ``clk_core`` cycle of the loss, with both clocks at their nominal
periods.

``OVERRUN`` counts only in a read that also returns ``CORE_READY`` = 1. Both
bits read 0 from at most 4 ``pclk`` plus 5 ``clk_core`` cycles after
``rst_core_n`` falls (5 ``pclk`` cycles at the nominal periods) until the core
is ready again, and after an APB reset until the next status transfer has
arrived. At the nominal periods a read in the first cycle after a core reset
therefore returns 0. No read returns ``OVERRUN`` = 1 with ``CORE_READY`` = 0.

While the spine keeps its rate rule, ``OVERRUN`` is never set. If a read
returns ``OVERRUN`` = 0 and ``CORE_READY`` = 1, every LLR that left the block
after the last core reset and at least 16 ``pclk`` cycles before that read is
the C model's. A core reset within 16 ``pclk`` cycles of a loss can clear the
flag before any read shows it, which is why the rule starts at the last core
reset. After an overrun the LLRs are undefined until the next core reset. The
block still accepts the spine, never stalls it, and completes every APB
access. After the core reset it detects traffic as the C model does, with
``OVERRUN`` at 0.

After an APB reset the status crosses in the same handshake as at any other
time. The reset holds the acknowledge of the APB side low, so the core raises
its request and keeps the word that it held when the reset took effect. The
APB side takes that word at the first ``pclk`` edge with ``apb_pready`` high,
and the handshake then passes two synchronizers in each direction before the
core samples a new word, which arrives 6 edges later. Read data is loaded in
the setup phase, so a read returns the status as it stood two edges before
the read completes.

===============================  ==========================================================
Read completes at ``pclk`` edge  ``STATUS`` and the counters show
===============================  ==========================================================
1 or 2                           Reset values, with ``CORE_READY`` and ``OVERRUN`` at 0
3 to 8                           The core's status when the APB reset took effect
9 and later                      The core's current status, updated every 6 edges
===============================  ==========================================================

Edge 1 comes at most 4 edges after ``rst_apb_n`` rises, so a read that
completes 12 or more ``pclk`` cycles after the release returns the current
status, and an access that waited on the reset always returns the reset
values. These counts hold with ``clk_core`` faster than 600 MHz, ``rst_apb_n``
low for at least 20 ns and the core out of reset. With a slower ``clk_core``
that is still faster than ``pclk``, the current status arrives by edge 14, and
each later transfer takes at most 6 ``pclk`` plus 6 ``clk_core`` cycles. No
bit tells the old status from the current one, because both can show
``CORE_READY`` = 1. After an APB reset the rule above on reads of
``OVERRUN`` = 0 therefore holds only for reads from edge 9 on.

Configuration and resets
------------------------

Every configuration write reaches the core, including writes while the core is
initializing or in reset. ``FREEZE`` and ``STEP`` take effect at the first
block pair ``q`` whose symbol ``112q`` the corner turn takes after the core has
received them. The corner turn takes a symbol once the next valid spine cycle
has arrived. The seeds take effect at the next core initialization only.

=====================================  =================================================================
Case                                   Outcome
=====================================  =================================================================
Core reset alone                       The core stops, discards its blocks in flight and clears its
                                       counters. After the reset it takes the whole configuration from
                                       the register file, builds epoch 0 from the seeds and asserts
                                       ``CORE_READY``. Outputs of the ending session can still leave in
                                       the 5 ``clk_core`` cycles after ``rst_core_n`` falls. No other
                                       LLR or decision leaves in between.
APB reset alone                        The register file returns to its reset values. These are sent to
                                       the core, whose step and freeze follow them at the next block
                                       pair. Traffic and taps continue.
Both resets                            Both happen, and the core starts from the reset seeds.
Write while the core is not ready      Stored, and sent to the core as soon as it is out of reset.
Two writes to one register             The last one wins in the register file and in the core.
=====================================  =================================================================

==========================================================================================  =========================================================
Rule                                                                                        Value
==========================================================================================  =========================================================
Minimum low time of ``rst_core_n``                                                          20 ns, with both clocks running
Minimum low time of ``rst_apb_n``                                                           20 ns (4 ``pclk`` cycles), with ``pclk`` running
End of ``rst_core_n``, or of ``rst_apb_n`` if that is later, to ``CORE_READY`` in the core  at most 300 ``clk_core`` cycles, with ``pclk`` at 200 MHz
End of ``rst_apb_n`` to the first completed access                                          at most 4 ``pclk`` cycles
==========================================================================================  =========================================================

No port accepts a transfer while the logic behind it is in reset. The spine is
not accepted before core ready, APB accesses wait on ``apb_pready`` during the
APB reset, and no output is valid while its logic is in reset.

Scan
----

In scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 hold
``clk_core`` flip-flops and chain 15 holds the ``pclk`` flip-flops. In
functional mode ``scan_out`` is 0 in the RTL.
