ECOs
====

A functional ECO changes the function of the block on its routed layout. The
change is made to a copy of the sources, and its difference from the base is
edited into the final database of the base layout. The RTL in ``rtl/``, the
bench in ``tb/``, ``design.json`` and the flow's scripts stay untouched, so
``make gds`` still builds the base layout and ``make signoff`` still
signs it off. The base layout is that of the head, the compact layout at
909 ps since release 3.0 (release 3.1 at the head), and the change's sign-off runs
under the compact limits (``signoff/mapd_change.toml`` and
``signoff/mapd_metal.toml`` include them) and the release's goals, the
block's 1.5% share of the static drop among them. There are two kinds. The
functional ECO adds cells where the change needs them. The metal-only ECO
builds the change from the spare cells of the base layout and changes only
the lower metal, so the base layers and upper masks are reused.

Both kinds time OpenROAD's extraction, which equals sign-off's: the
functional ECO's script (``flow/functional_eco.tcl``) extracts through
``flow/extract_timing.tcl`` after each step, as the routed layout's repair
(``flow/eco.tcl``) does, and ``make metal-paths`` reads the hand-off views'
parasitics. Both were tried in the compact outline, on the layouts of the
plan's floorplan (run 48) and of release 3.0 (run 65), with a throw-away
change each (``eco/trial_field_rtl.patch``, a one-bit control field, and
``eco/trial_invert_rtl.patch``, an inverted status bit), and each routed
clean with every changed pin positive at SS and FF (run record "Release
3.0"). No trial was signed off. The trials ran at commit c48a890 on release
3.0's layout. Both patches still apply to the sources of release 3.1, but
neither ran on its layout.

Run the ECO targets in the build folder of the base layout. With another
``BUILD``, the floorplan's stamp, which hashes the netlist's path with its
content, differs, and make rebuilds the whole layout first.

Functional ECO
--------------

What a change supplies
^^^^^^^^^^^^^^^^^^^^^^

================================  ============================================================
Item                              Content
================================  ============================================================
RTL patch                         The change to ``rtl/`` and, where needed, ``design.json``,
                                  for ``patch -p1`` from the project's root
Bench patch                       The matching change to the bench and its run list
``except`` in ``[frozen]``        Each new register and each removed cell, named as the
                                  frozen check prints them
ECO goals                         Bounds on ``cells_added``, ``cells_removed`` and
                                  ``nets_rerouted``
================================  ============================================================

Both patches are kept in this folder (``eco/NAME_rtl.patch`` and
``eco/NAME_tb.patch``) and are named to every target by ``CHANGE_PATCHES``.
The list and the goals are set in ``signoff/mapd_change.toml``. Its goals
stand at 0 until the change sets them, so the sign-off of a change fails
until they are set. ``cells_moved`` stays at 0 for every change.

Building
^^^^^^^^

Each target takes the patches, for example
``make change CHANGE_PATCHES="eco/NAME_rtl.patch eco/NAME_tb.patch"``, and
stops with an error when none are given.

========================  ========================================================================
Command                   Result
========================  ========================================================================
``make change-copy``      Copy of the RTL, bench and design description in ``build/change/src``,
                          with the patches applied
``make change-synth``     Synthesis of the copy with the settings of the base,
                          ``build/change/synth/mapd.v``
``make change``           The base layout, then the ECO on its final database, and the final
                          report, layout and scan chains of the change in ``build/change/final``
``make change-function``  Lock, design, bench, mutants and coverage of the patched copy
``make change-signoff``   Sign-off of the changed layout under ``signoff/mapd_change.toml``, its
                          hand-off views in ``build/change/handoff`` and the own checks
========================  ========================================================================

The ECO runs in four steps. ``scripts/eco_patch.py`` compares the final
netlist of the base with the synthesized netlist of the patched copy. It finds
the registers that are new, and the registers whose next state now reads a new
register, and copies the cone of logic in front of each, down to registers,
ports and macros. Cells of the cone that the base netlist already has, with the
same function on the same nets, are reused. It writes the edit as a Tcl script
(``build/change/eco/patch.tcl``), lists the cells that lose their last load in
``patch_report.txt``, and names every new cell and net with the prefix
``CHANGE_PREFIX`` (``eco`` unless set).

``flow/functional_eco.tcl`` applies the edit to the final database of the base
as flow variant ``change``. Each new register takes the clock branch, scan
enable and scan position of a neighbour, away from the branches that set the
port-register skew and the insertion delay. Where a clock has no such branch
(on pclk, every ungated leaf carries port registers), the register joins the
nearest ungated register, and the log says so. The new cells are placed with every
start cell locked, the changed nets are routed on M2 to M5 and then once more
over the flow's whole layer range, and only the cells of the patch are repaired.
The start's fill cells are put back where they still fit. The ECO stops on any
routing violation that is left. ``scripts/eco_chains.py`` writes the scan chains
of the changed layout, and the flow's final stage writes the DEF, netlist and
GDS.

The patch handles new registers of the plain flip-flop type and changed
registers. Synthesis places its clock gates by a timing estimate of the whole
design, so the patched netlist can number, add or drop gates far from the
change. Gates of the patched netlist are therefore never copied, and every
register of the base keeps its own clock. The patch script stops with a
message on an output port whose logic changes without a register in front of
it, on a new register behind a gate with no register that the base gates, and
on a changed register that only the patched netlist gates. The ECO log reports the cells added, moved and
removed, and the timing at each step (``functional-eco:`` lines).

Where the change may spend part of the clock tree's insertion margin,
``CHANGE_INSERTION_BUDGET`` (in ps) sets the budget of the own clock check in
``make change-signoff``.

Metal-only ECO
--------------

A metal-only change supplies the same patches, and a model patch where the
reference model changes (``eco/NAME_model.patch``). The copy then holds the
model and the test cases, which the patched model regenerates and checks, and
the copy's bench reads them. The goals of ``signoff/mapd_metal.toml`` hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at
0, and each change sets its bound on ``nets_rerouted`` from its patch report.

========================  ========================================================================
Command                   Result
========================  ========================================================================
``make metal``            The base layout, then the ECO on its final DEF, and the final report,
                          layout and scan chains of the change in ``build/change/metal_final``
``make metal-function``   Lock, design, bench, mutants and coverage of the patched copy
``make metal-signoff``    Sign-off of the changed layout under ``METAL_CONFIG``
                          (``signoff/mapd_metal.toml``), its hand-off views in
                          ``build/change/metal/handoff``, the own checks, the abstract
                          against the base layout's and ``make metal-paths``
``make metal-paths``      Setup and hold slack of every changed pin on the base layout and the
                          changed one, at SS and FF, failing below ``METAL_PATHS_MARGIN``
``make metal-picture``    The routed nets of the change alone, over the cells around it
                          (``METAL_PICTURE_AREA``, into ``METAL_PICTURE``)
========================  ========================================================================

The ECO runs in five steps, with its work in ``build/change/metal``.

#. ``scripts/metal_patch.py cone`` simulates the final netlist of the base
   and the synthesized netlist of the patched copy on 8,192 random states of
   their registers, macros and inputs, with ``scan_en`` at 0, and lists the
   register, macro and port pins whose function changes. For each it looks
   for the fewest nets of the base that the new function is a function of,
   first among the nets near the pin and those of its sibling registers, and
   skips nets that have wires on the kept layers (``METAL_KEPT``, V5 and up)
   where it can. It writes the new functions over these cut nets as a module
   (``patch_logic.v``) as prime implicants, with the combinations that never
   occur left free. Where a candidate net is a hold buffer's output, it takes
   the buffer's input, which carries the same function earlier.
#. Synthesis maps that module onto the gate types of the spare cells alone
   (``mapped.v``), for area under a 60 ps bound on the patch, which gives the
   shallowest form.
#. ``scripts/metal_patch.py bind`` gives each gate the nearest free spare of
   its type to the cells that it drives, from the changed pins back, and then
   moves and swaps gates among the spares of their type while that shortens
   the longest path's wire and then all of the patch's wire. A group whose tie
   net runs on a kept layer gives no spares. The stage writes the
   pin edits (``edits.txt``), the nets to route (``touched.txt``) and
   ``patch_report.txt``. ``scripts/metal_patch.py check`` then simulates the
   base with the edits against the patched copy's netlist on other random
   states, and stops unless every pin agrees.
#. ``flow/metal_eco.tcl`` reads the final DEF of the base, joins the spares'
   pins to the patch's nets, takes the wires off every touched net, holds every
   other net's wires as special wiring and routes the touched nets on
   ``METAL_LAYERS`` (M2 to M5). It stops if the router leaves a violation or
   any cell differs from the start.
#. ``scripts/def_splice.py`` puts the new routes into the DEF of the base,
   whose other sections stay byte for byte, and the flow's final stage writes
   the DEF, netlist and GDS as flow variant ``metal``.

The script stops with a message when the change adds a register, when a
changed pin needs more than ten cut nets, when the patch needs a constant,
when a spare type runs out within ``METAL_REACH`` (60 um) of a gate (the
message names the type), and when a net that it must route again has wires
on the kept layers. ``METAL_BAR`` maps the patch again without a type that
ran out. A spare flip-flop is not used by this mode. A changed path that
misses hold is mended by an edit of ``patch_logic.v`` that puts spare
``BUFx2`` cells in series, as the specification's plan for the change
describes, and the scripts do not make that step.

At 909 ps a spare gate costs about 41 ps with its wire to the group (five
gates took 204 ps in release 1.4), so a patch should put no more than about
three spare gates in series on a path between registers. ``make
metal-paths`` gives the changed pins' setup at SS on the changed layout.

Release 1.2
-----------

Release 1.2 added the sticky ``OVERRUN`` flag to release 1.1 in this way. Its
patches and configuration are in commit 17fa9ba, which still builds it. Since
release 1.3 the flag is part of the sources, and the base layout holds it.

Release 1.4
-----------

Release 1.4 clamped the LLRs on ``llr_data`` at -31 as a metal-only ECO on
the layout of release 1.3, with an RTL, a model and a bench patch. Its
patches and configuration are in commit b1c8c88, where ``make signoff``
builds and signs it off. Since release 2.0 the clamp is part of the sources.

Two broken copies of the overrun logic, which the bench of release 1.3
passes, are kept as patches: ``eco/overrun_broken_core.patch`` (the core flag
also cleared by the APB reset) and ``eco/overrun_broken_status.patch`` (the
APB side's copy left set by the APB reset). With either, the bench of
release 1.4 fails, for example::

    make change-function BUILD=build/broken CHANGE_PATCHES=eco/overrun_broken_core.patch
