# MAPD flow settings

MAPD_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME     = mapd
export DESIGN_NICKNAME = mapd
export PLATFORM        = asap7

# Constraints, set by the top-level Makefile, which also copies the
# synthesized netlist in as the flow's first result
export SDC_FILE ?=
export MAPD_SDC  = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# The compact derivative's 2:1 outline, given by its limits, with core
# margins of 2.16 um. The netlist's cells at their scan sizes and the macros
# fill 59.7% of the core (the specification, "Compact derivative"), against
# 46% in the outline of RTL freeze that scripts/outline.tcl derives.
export DIE_AREA  = 0 0 280.26 140.13
export CORE_AREA = 2.16 2.16 278.10 137.97
export MAPD_PLAN_UTILIZATION = 59.7

# Floorplan
export PRE_FLOORPLAN_TCL    = $(MAPD_FLOW_DIR)/check_constraints.tcl
export IO_CONSTRAINTS       = $(MAPD_FLOW_DIR)/pins.tcl
export MAPD_PIN_ORDER       = $(MAPD_FLOW_DIR)/mapd.pins
export POST_FLOORPLAN_TCL   = $(MAPD_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(MAPD_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MAPD_FLOW_DIR)/regions.tcl
export TAPCELL_TCL          = $(MAPD_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(MAPD_FLOW_DIR)/pdn.tcl
export MAPD_M9_STRAP_WIDTH  = 3.2
export POST_PDN_TCL         = $(MAPD_FLOW_DIR)/check_supply.tcl

# Macro keep-outs
# No rows lie within the hard halo. The soft halo on the pin side keeps the
# global placer out and is left to pin escape and hold buffers.
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 1.08
export MAPD_SOFT_HALO       = 6.48

# Lane bands sit above a strip for the front end and canceller along the
# south edge, and lanes are sized for this density of their own cells. The
# compact outline takes a lower strip and denser lanes, which keeps the lanes,
# the strip and the centre within 3 points of one another.
export MAPD_STRIP_HEIGHT    = 12.96
export MAPD_LANE_DENSITY    = 0.58
export MAPD_STRIP_DENSITY   = 0.50

# The alpha memories stand at the lanes' inner ends (inner), where the clock
# tree has nets early enough to lead them ahead of their write registers
# within the skew at FF, and the register files at the core edges. At the
# core edges (edge, the plan's first floorplan) lane 0's alpha memory found
# no such net, and 359 memory inputs kept hold buffers.
export MAPD_ALPHA_END       = inner

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PLACE_DENSITY          = 0.75
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(MAPD_FLOW_DIR)/scan_stitch.tcl

# Spare cells
# A grid of 12 by 5 groups of 14 cells puts a group within about 20 um of
# every standard cell, for 840 cells, 1% of the placed cells.
export MAPD_SPARE_COLUMNS = 12
export MAPD_SPARE_ROWS    = 5
export PRE_RESIZE_TCL         = $(MAPD_FLOW_DIR)/release_scan_enable.tcl
export POST_RESIZE_TCL        = $(MAPD_FLOW_DIR)/restore_scan_enable.tcl
export PRE_DETAIL_PLACE_TCL   = $(MAPD_FLOW_DIR)/detail_place_setup.tcl
export POST_DETAIL_PLACE_TCL  = $(MAPD_FLOW_DIR)/place_report.tcl
export MAPD_PLACE_DIR        ?= $(WORK_HOME)/../place

# Cells that repair may not take
# The platform's list, with SLVT added, which synthesis alone places where
# its leakage price allows, because an SLVT cell draws 30 to 70% more
# internal power than its RVT twin.
export MAPD_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL

# Repair, in the SDC's picoseconds
# Slews are repaired to 80% of the limit, which leaves room for routed wires
# that come out slower than their estimates. Memory inputs are repaired for
# hold apart, at the ECO's 6 ps plus the 8.5 ps by which the placement
# estimate read their hold better than the extraction at the 10th percentile
# in release 2.0.
export HOLD_SLACK_MARGIN   = 20
export MAPD_MEMORY_HOLD_MARGIN = 15
export SETUP_SLACK_MARGIN  = 0
export SLEW_MARGIN         = 20
export SKIP_REPORT_METRICS = 1

# Clock tree
# Leaf clusters are kept small and round so that the clock pins see under
# 60 ps of slew at the slow corner. Timing is repaired in the hook, once the
# constraints are read again with the tree built.
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MAPD_FLOW_DIR)/cts_setup.tcl
# Memories are clocked this far ahead of the registers that write them, so
# that their inputs meet the 50 ps hold time without hold buffers. Each
# memory is then moved earlier until nine inputs in ten hold 25 ps at FF,
# as long as its inputs and its gate's enable keep 20 ps of setup at SS and
# it leads the earliest register at FF by at most 10 ps. A step at SS moves
# the memory by about 0.6 of it at FF.
export MAPD_MACRO_CLOCK_LEAD  = 30
export MAPD_MACRO_CLOCK_REACH = 40
export MAPD_MACRO_HOLD_AIM    = 25
export MAPD_MACRO_HOLD_SHARE  = 0.1
export MAPD_MACRO_SETUP_FLOOR = 20
export MAPD_MACRO_FAST_SHARE  = 0.6
export MAPD_MACRO_AHEAD_FF    = 10
export POST_CTS_TCL           = $(MAPD_FLOW_DIR)/cts_repair.tcl
export MAPD_CTS_DIR          ?= $(WORK_HOME)/../cts

# Routing
# The routed layout is repaired after detailed routing in the ECO, from
# extracted wires, where the cells that repair adds join the regions of
# their loads.
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL          = $(MAPD_FLOW_DIR)/fastroute.tcl
export POST_DETAIL_ROUTE_TCL  = $(MAPD_FLOW_DIR)/route_report.tcl
export MAPD_ROUTE_DIR        ?= $(WORK_HOME)/../route

# ECO on the routed layout
# The ECO times the wires of OpenROAD's extraction, which equals sign-off's,
# so its margin is the one that the block leaves for a top's flat timing,
# where hold inside a block reads 4 to 6 ps worse than alone. Hold is
# repaired where it is within 6 ps of failing, and a hold buffer that only
# memory inputs need is taken out where its ends keep the 6 ps.
export MAPD_ECO_HOLD_MARGIN = 6
# A load that is within a tenth of the period of failing setup is taken off
# a hold buffer chain that it shares with a short path, where its own hold
# margin allows.
export MAPD_ECO_SETUP_WINDOW = 100
# An input port whose nearest load stands more than 40 um from its pin gets a
# buffer at the pin, where it has 50 ps of setup at SS to spare.
export MAPD_ECO_PORT_REACH       = 40
export MAPD_ECO_PORT_SETUP_FLOOR = 50
# The memories' lead is set again on the extracted wires: a memory moves
# earlier until its inputs at the 2nd percentile hold 8 ps at FF without
# their hold buffers, and later where its clock pin leads the latest register
# at FF by more than 56 ps by early arrivals, which is 59 ps midway between
# early and late arrivals, inside the 60 ps budget of a memory against its
# registers and the 70 ps skew budget.
export MAPD_ECO_MEMORY_HOLD_AIM = 8
export MAPD_ECO_MEMORY_SKEW     = 56
export MAPD_ECO_DIR        ?= $(WORK_HOME)/../eco

# Final report and layout
# The register files have no layout view.
export PRE_FINAL_REPORT_TCL   = $(MAPD_FLOW_DIR)/final_setup.tcl
export GDS_ALLOW_EMPTY        = fake.*
