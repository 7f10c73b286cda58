Repeatable flow runs
====================

The flow was run from an empty build folder twice at commit 56a5a41 with
``make gds NUM_CORES=8`` (runs 8a and 8b), once more from a fresh clone of
that commit at ``NUM_CORES=4`` (run 8c), and once each from fresh clones of
commits aa872b1 (run 4) and 5df2808 (run 6) at ``NUM_CORES=4``. Each run took
2.3 to 3.5 minutes, synthesis included.

Comparison by stage
-------------------

The result of every stage was compared byte for byte (MD5) between runs 8a,
8b and 8c: the synthesized netlist, every database of the flow from
``2_1_floorplan.odb`` to ``6_final.odb``, the placed, routed and final DEFs,
the final netlist, the flow's SPEF and the ECO report.

=============================  ==========  ==========  ==========
Stage result                   Run 8a      Run 8b      Run 8c
=============================  ==========  ==========  ==========
``synth/mapd.v``               2631b1e7    equal       equal
``2_floorplan.odb``            b384db9e    equal       equal
``3_3_place_gp.odb``           033c4077    equal       equal
``place/mapd_placed.def``      905bb153    equal       equal
``4_cts.odb``                  dace3096    equal       equal
``route/mapd_routed.def``      f3bd2e91    equal       equal
``eco/eco_report.txt``         bd3d69c3    equal       equal
``final/mapd.def``             bc06491f    equal       equal
``final/mapd.gds``             5ab67204    differs     differs
=============================  ==========  ==========  ==========

The first and only result that differed was the merged GDS. The 1,084 bytes
that differ all lie in the modification and access dates that the merge
writes into the library header and into each structure. Everything upstream,
the router's own SPEF and the final DEF included, is equal at 4 and at 8
threads, so no stage depends on its thread count, a seed or the order of a
collection.

The DEFs of the reproduced runs 4 and 6 have the same components, in the
same places, as the layouts that sign-off exported in those runs (the
``COMPONENTS`` sections compared after sorting), and their ECO reports
give the flow's last figures of those runs, which the correlation table in
the specification uses.

Fix
---

``scripts/gds_write.py`` writes the final GDS again without dates, and
checks that the cell and shape counts are unchanged (1,043,599 shapes in 272
cells). Two runs now give the same GDS (MD5 23691931).

Conclusion
----------

The flow repeats exactly from the same inputs, at any of the thread counts
tried. The earlier statement that the flow's figures move by a few
picoseconds between identical runs does not hold: the moves that were seen
came between runs whose inputs differed. A small change of input still moves
the layout as a whole. The narrower M8 straps of run 7 changed the grid's
blockages, and so the routability-driven placement, the repair and the
worst paths (see the sign-off record of run 9). The flow's margins are set
against the difference between its last slack and sign-off's, not against a
spread between identical runs.

Not checked: thread counts other than 4 and 8, and a run on another machine.
