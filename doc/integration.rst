MAPD integration notes
======================

These notes are for you if you place ``mapd`` in the receiver. The block is
one of 48 slices along the spine, one for each subcarrier and polarization,
and each slice talks only to the spine, the FEC and its two neighbors.

Placement along the spine
-------------------------

The outline is a 2:1 rectangle of 328.32 x 164.16 um with its long edge
south. The spine, LLR and neighbor pins are on the south edge, the left
neighbor ports at its west end and the right neighbor ports at its east end.
Place the slices in a row along the spine, all in the same orientation, so
that the right neighbor ports of one slice face the left neighbor ports of
the next. Clocks, resets, APB and scan enter from the north.

The power grid is fed from the chip's bumps. Each rail has a bump every 50 um
in x and y, with the VSS bumps offset by 25 um in both, each on a 16 um pad
over the block's M9 straps. The slices must be placed at a pitch that is a
multiple of 50 um (350 um at the least), with the block's origin on the VDD
bump grid, so that every slice sees the bump offset that its IR-drop sign-off
assumed. The IR figures of the block do not hold at any other offset.

Neighbor connections
--------------------

Connect ``right_dec_out`` and ``right_dec_out_valid`` of slice ``n`` to
``left_dec_in`` and ``left_dec_in_valid`` of slice ``n + 1``, and
``left_dec_out`` and ``left_dec_out_valid`` of slice ``n + 1`` to
``right_dec_in`` and ``right_dec_in_valid`` of slice ``n``. The wires are
short and run between the facing ends of the south edges. A slice at the edge
of the band gets 0 on its unused ``*_dec_in`` and ``*_dec_in_valid`` pins.
The decisions are aligned by a fixed latency of 3 cycles at every slice, so
every slice must get the same spine cycle on the same ``clk_core`` edge,
within the port budgets below.

Timing budgets
--------------

The budgets below are the outside parts of each path, counted from the mean
clock arrival at the block's port registers. The top level must meet them
with its own wiring and the neighbor's or FEC's registers.

===========================================  ==========  ============================
Path                                         Clock       Outside budget
===========================================  ==========  ============================
``spine_*`` inputs                           clk_core    450 ps
``*_dec_in*`` inputs                         clk_core    550 ps
``*_dec_out*`` outputs                       clk_core    550 ps
``llr_*`` outputs                            clk_core    400 ps
``apb_*`` inputs, outputs                    pclk        2.5 ns
``scan_in[14:0]``, ``scan_out[14:0]``        clk_core    400 ps
``scan_in[15]``, ``scan_out[15]``            pclk        2.0 ns
===========================================  ==========  ============================

Every input is budgeted with a ``BUFx2_ASAP7_75t_R`` driving it and every
output with a 10 fF load. Minimum input and output delays are 0 ns. The scan
ports carry no data in functional operation, and their budgets are 40% of the
period of their chain's clock. In scan shift every port except the clocks and
resets has 40% of the 10 ns shift period (4 ns) outside the block.

Resets and configuration
------------------------

Hold ``rst_core_n`` low for at least 20 ns with both clocks running, and
``rst_apb_n`` for at least 20 ns with ``pclk`` running. The two resets can be
applied in any order and alone. The effect of each is given in the interface
specification. Software can program the block at any time, also while the
core is in reset, and should wait for ``STATUS.CORE_READY`` before it starts
the spine, since earlier spine cycles are discarded.

Scan
----

The block has 16 scan chains. Chain 15 holds the ``pclk`` flip-flops and the
others the ``clk_core`` flip-flops. ASAP7's scan flip-flop has only an
inverted output, so each flip-flop holds the inverse of the bit before it and
a chain of odd length inverts the data that it shifts. The chain description
that the flow writes (``build/place/chains.txt``) gives the length and
polarity of every chain and of every flip-flop in it.
