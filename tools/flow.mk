# Place and route with laypnr

LAYPNR ?= $(shell command -v laypnr)

# The flow takes laypnr in place of openroad
FLOW_TOOL_VARIABLES = OPENROAD_EXE=$(LAYPNR)

# Clock tree options
# CTS_ARGS replaces the flow's own tree options, so the cluster settings of
# flow/config.mk are repeated here. -max_sink_slew holds the clock pins to the
# 60 ps limit at the slow corner, where the tree is built, and -max_slew aims
# the tree at four fifths of it, so that a clock gate drives its registers
# alone where it can. -max_skew bounds the skew that laypnr would otherwise
# spend on timing, at the bound that the specification derives.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
#
# The tree is built of LVT buffers of BUFx4 and up, which keeps the insertion
# delay at SS inside its budget (the specification, "Clock tree").
CTS_BUFFERS = $(addsuffix _ASAP7_75t_L,BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24)
CTS_ARGS = -repair_clock_nets \
  -sink_clustering_size $(call flow_setting,CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(call flow_setting,CTS_CLUSTER_DIAMETER) \
  -max_sink_slew 60 -max_slew 48 -max_skew 100 \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {$(CTS_BUFFERS)}
FLOW_TOOL_VARIABLES += "CTS_ARGS=$(strip $(CTS_ARGS))"

# laypnr's own tree evening, sourced by flow/cts_repair.tcl
FLOW_TOOL_VARIABLES += MAPD_TREE_EVEN_TCL=$(CURDIR)/tools/tree_even.tcl
