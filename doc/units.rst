MAPD units
==========

This document describes the RTL units of ``mapd`` and the signals between them.
All units except the APB side of ``mapd_regs`` run on ``clk_core`` with a
synchronous, active-high reset ``rst`` from the core reset tree.

========================  ===================  ===============================================================
Module                    Instance             Function
========================  ===================  ===============================================================
``mapd``                  top                  Reset synchronizers, core reset tree, unit instances
``mapd_frontend``         ``u_frontend``       Pin registers, slicer, decision output registers at both ends
``mapd_ici``              ``u_ici``            ICI canceller with look-ahead of one symbol
``mapd_cornerturn``       ``u_cornerturn``     Block cutter and dealer, LLR collection, output ordering and the -31 clamp
``mapd_lane``             ``u_lane[n].lane``      Branch metrics, forward and backward ACS, LLR unit, lane control
``mapd_acs``              inside the lane      One array of 16 add-compare-select units
``mapd_branch_metric``    inside the lane      32 branch metrics of one step
``mapd_llr``              inside the lane      32 branch sums, two pipelined minimum trees, saturation
``mapd_lms``              ``u_lms``            Window store, LMS update, level build, branch table, table arbiter
``mapd_regs``             ``u_regs``           APB completer, register file, configuration and counter crossings,
                                               sticky overrun flag
``mapd_sram_64x256``      ``u_alpha``,         Wrapper of ``fakeram7_64x256`` with gated clock and registered
                          ``u_table``          read data
``mapd_rf_64x64``         ``u_smpllr``         Wrapper of ``fakeregfile_64x64`` with gated clocks and registered
                                               read data
``mapd_clock_gate``       inside wrappers      ICG cell with ``scan_en`` as test enable
``mapd_sync``             several              Two-stage synchronizer
========================  ===================  ===============================================================

The RTL instantiates clock gates only for the memories. The register banks
that share an enable get their clock gates in synthesis, from the enables
that the units write (specification, "Clock gating"), so a register's enable
in the RTL may be a clock gate in the netlist.

Lane ports
----------

A lane is instantiated as ``mapd_lane #(.LANE(n), .LANES(LANES))`` under the
generate block ``u_lane[n]``, so its instance is ``u_lane[n].lane``. Block
``i`` of lane ``n`` is block ``j = n + LANES * i`` of the whole stream, of pair
``j >> 1`` and dimension ``j & 1``. The lane counts its own blocks and
computes the table address of each.

=====================  ====  =====  ==================================================================
Signal                 Dir   Bits   Function
=====================  ====  =====  ==================================================================
``clk``, ``rst``       in    1      Core clock and synchronous reset
``scan_en``            in    1      Test enable of the clock gates
``smp_valid``          in    1      Two samples of the lane's current block are on ``smp_data``
``smp_first``          in    1      With ``smp_valid``: these are steps 0 and 1 of a new block
``smp_data``           in    20     Step ``2i`` in bits 9:0, step ``2i + 1`` in bits 19:10
``table_req``          out   1      A table word is wanted, held until ``table_grant``
``table_addr``         out   6      ``{dim, epoch[4:0]}`` of the wanted word
``table_grant``        in    1      The request is taken this cycle
``table_rvalid``       in    1      ``table_rdata`` holds the granted word, one cycle
``table_rdata``        in    256    Table word, shared by all lanes
``updates_done``       in    16     Updates completed by the estimator, not read by the lane
``llr_avail``          out   1      A complete block of LLRs is ready to be read
``llr_rd``             in    1      Read the next word of LLRs, in time order
``llr_rvalid``         out   1      ``llr_rdata`` holds the next word
``llr_rdata``          out   24     Four LLRs in time order, earliest in bits 5:0
``dec_valid``          out   1      The backward pass made a decision
``dec_bit``            out   1      Decision bit (1 for a negative LLR)
``dec_step``           out   7      Step ``k`` of the decision, 119 down to 8
``dec_pair``           out   8      Pair index of the block, modulo 256
``dec_dim``            out   1      Dimension of the block
``overrun``            out   1      The lane lost data or broke its sequencing in the previous cycle
=====================  ====  =====  ==================================================================

A block arrives as exactly 64 transfers, in step order, at most one per
cycle. ``llr_rd`` pulses at most once a cycle and at most three words ahead
of ``llr_rvalid``, which follows its read by four cycles when the lane's
passes leave the read port free and by up to eight while both of them read. After the 28th word of a block the lane frees its LLR space
and drops ``llr_avail`` unless the next block is complete too. The lane serves
LLR reads at a lower priority than its two passes, and in order.

The lane raises ``overrun`` for one cycle after any cycle in which it loses
data or its sequencing breaks, for example a sample or LLR slot written before
it was read, or a block that arrives while the lane cannot take it. The
conditions are listed in the specification, "Overrun detection". A table fetch
of an epoch that is not written yet is flagged by the estimator at the grant,
so the lane does not read ``updates_done``.
