# MAPD build

NUM_CORES ?= 8
BUILD     := build

# Sign-off configuration of the head's release and its run's name
SIGNOFF_CONFIG := signoff/mapd_compact.toml
SIGNOFF_NAME   := $(shell sed -n '1,/^\[/s/^name *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG))
NETLIST   ?= $(BUILD)/synth/mapd.v
SDC       ?= constraints/mapd_func.sdc
OPENROAD  ?= openroad

.PHONY: all outline place floorplan cts route eco gds power-sources signoff handoff ci-flow check-floorplan picture ir-map enable-activity clean-flow FORCE
all: place

# Remove a stage's result when its recipe fails
.DELETE_ON_ERROR:
FORCE:

# Content stamps
STAMPS := $(BUILD)/stamps
STAMP  := scripts/stamp.sh

OUTLINE_INPUTS   := $(NETLIST) scripts/outline.tcl flow/config.mk
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) flow/config.mk flow/mapd.pins flow/pins.tcl flow/macros.tcl \
                    flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl flow/check_constraints.tcl \
                    flow/scan_swap.tcl flow/fastroute.tcl $(wildcard tools/flow.mk)
PLACE_INPUTS     := flow/detail_place_setup.tcl flow/memory_gates.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/spares.tcl flow/group_cells.tcl flow/release_scan_enable.tcl flow/restore_scan_enable.tcl flow/report.tcl flow/place_report.tcl
CTS_INPUTS       := $(wildcard tools/tree_even.tcl) flow/cts_setup.tcl flow/cts_repair.tcl flow/release_scan_enable.tcl flow/restore_scan_enable.tcl flow/memory_clock.tcl flow/scan_restitch.tcl flow/scan_domains.tcl flow/group_cells.tcl
ROUTE_INPUTS     := flow/fastroute.tcl flow/route_report.tcl
ECO_INPUTS       := flow/eco.tcl flow/extract_timing.tcl flow/memory_clock.tcl flow/group_cells.tcl flow/release_scan_enable.tcl flow/final_setup.tcl scripts/extract_spef.tcl
GDS_INPUTS       := flow/final_setup.tcl scripts/gds_write.py
CHECK_INPUTS     := scripts/check_floorplan.tcl flow/mapd.pins flow/config.mk
PICTURE_INPUTS   := scripts/layout_picture.tcl scripts/scale_picture.py scripts/indexed_png.py

$(STAMPS)/%.hash: FORCE
	@$(STAMP) $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)

# Stages of the tools, which use the stamps too
-include tools/synth.mk
-include tools/flow.mk
-include tools/equiv.mk
-include scripts/own_checks.mk
-include scripts/handoff.mk
-include formal/formal.mk

# Build the netlist first, but let only its content count
$(STAMPS)/outline.hash $(STAMPS)/floorplan.hash: | $(NETLIST)

# Flow
FLOW_DIR     := $(BUILD)/flow
PLACE_DIR    := $(BUILD)/place
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/mapd/base
OUTLINE      := $(FLOW_DIR)/outline.txt
# The platform sets its list of cells that repair may not take itself, so
# the list of flow/config.mk is given on the command line.
FLOW_DONT_USE = $(shell sed -n 's/^export MAPD_DONT_USE_CELLS *= *//p' flow/config.mk)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  MAPD_PLACE_DIR=$(CURDIR)/$(PLACE_DIR) SDC_FILE=$(CURDIR)/$(SDC) NUM_CORES=$(NUM_CORES) \
  "DONT_USE_CELLS=$(FLOW_DONT_USE)" $(FLOW_TOOL_VARIABLES)

# Outline derived from the netlist, against the one fixed in flow/config.mk
outline: $(OUTLINE)
$(OUTLINE): $(STAMPS)/outline.hash
	@mkdir -p $(FLOW_DIR)
	NETLIST=$(NETLIST) OUTLINE=$@ FLOW_CONFIG=flow/config.mk $(OPENROAD) -exit -no_init -no_splash scripts/outline.tcl \
	  > $(FLOW_DIR)/outline.log 2>&1 || (cat $(FLOW_DIR)/outline.log; exit 1)
	@grep '^outline:' $(FLOW_DIR)/outline.log

# Floorplan, scan swap, macros, taps and grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(PLACE_DIR)
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

# Global placement, stitching, repair and detailed placement
place: $(PLACE_DIR)/mapd_placed.def
$(PLACE_DIR)/mapd_placed.def: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	rm -rf $(PLACE_DIR) $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/[4-6]_*
	$(FLOW) do-place

# Clock tree and its timing repair
CTS_DIR := $(BUILD)/cts
cts: $(CTS_DIR)/cts_report.txt
$(CTS_DIR)/cts_report.txt: $(PLACE_DIR)/mapd_placed.def $(STAMPS)/cts.hash
	rm -rf $(CTS_DIR) $(FLOW_RESULTS)/[4-6]_*
	$(FLOW) MAPD_CTS_DIR=$(CURDIR)/$(CTS_DIR) do-cts

# Global and detailed routing
ROUTE_DIR := $(BUILD)/route
route: $(ROUTE_DIR)/mapd_routed.def
$(ROUTE_DIR)/mapd_routed.def: $(CTS_DIR)/cts_report.txt $(STAMPS)/route.hash
	rm -rf $(ROUTE_DIR) $(FLOW_RESULTS)/[5-6]_*
	$(FLOW) MAPD_ROUTE_DIR=$(CURDIR)/$(ROUTE_DIR) do-route

# Last hold, slew and setup fixes on the routed layout
ECO_DIR := $(BUILD)/eco
eco: $(ECO_DIR)/eco_report.txt
$(ECO_DIR)/eco_report.txt: $(ROUTE_DIR)/mapd_routed.def $(STAMPS)/eco.hash
	rm -rf $(ECO_DIR) $(FLOW_RESULTS)/6_*
	$(FLOW) MAPD_ECO_DIR=$(CURDIR)/$(ECO_DIR) MAPD_EXTRACTOR=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@ && cat $@

# Final report and layout
FINAL_DIR := $(BUILD)/final
gds: $(FINAL_DIR)/mapd.gds
$(FINAL_DIR)/mapd.gds: $(ECO_DIR)/eco_report.txt $(STAMPS)/gds.hash
	rm -rf $(FINAL_DIR) $(FLOW_RESULTS)/6_*
	$(FLOW) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/mapd.def
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/mapd.v
	python3 scripts/gds_write.py $(FLOW_RESULTS)/6_final.gds $@

# Sign-off feed points under the bump pads, from the final layout
power-sources: signoff/mapd_power.toml
signoff/mapd_power.toml: $(FINAL_DIR)/mapd.gds scripts/power_sources.tcl
	LAYOUT_DEF=$(FINAL_DIR)/mapd.def SOURCES=$@ $(OPENROAD) -exit -no_init -no_splash scripts/power_sources.tcl \
	  > $(FINAL_DIR)/power_sources.log 2>&1 || (cat $(FINAL_DIR)/power_sources.log; exit 1)
	@grep '^sources:' $(FINAL_DIR)/power_sources.log

# Floorplan and scan check
check-floorplan: $(PLACE_DIR)/check_floorplan.log
$(PLACE_DIR)/check_floorplan.log: $(PLACE_DIR)/mapd_placed.def $(STAMPS)/check.hash
	PLACED_DEF=$(PLACE_DIR)/mapd_placed.def NETLIST=$(NETLIST) PIN_ORDER=flow/mapd.pins FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $@.tmp 2>&1; \
	  status=$$?; grep '^check' $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Layout picture, from the final layout once there is one
PICTURE_DEF ?= $(firstword $(wildcard $(FINAL_DIR)/mapd.def) $(PLACE_DIR)/mapd_placed.def)
picture: doc/layout.png
doc/layout.png: $(PICTURE_DEF) $(STAMPS)/picture.hash
	mkdir -p $(BUILD)/picture
	LAYOUT_DEF=$(PICTURE_DEF) PICTURE=$(BUILD)/picture/layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash scripts/layout_picture.tcl
	python3 scripts/scale_picture.py $(BUILD)/picture/layout_full.png $@

# Congestion map of the route guides over the routed layout
CONGESTION_DEF   ?= $(ROUTE_DIR)/mapd_routed.def
CONGESTION_GUIDE ?= $(FLOW_RESULTS)/route.guide
CONGESTION_WORK  ?= $(BUILD)/congestion
CONGESTION_TITLE ?= Routed layout
.PHONY: congestion-map
congestion-map:
	mkdir -p $(CONGESTION_WORK)
	MEASURE_CORNER=SS MEASURE_PARASITICS=placement MEASURE_PARTS=layout MEASURE_DEF=$(CONGESTION_DEF) \
	  MEASURE_SDC=$(SDC) MEASURE_OUTPUT=$(CURDIR)/$(CONGESTION_WORK) $(OPENROAD) -exit -no_init -no_splash scripts/measure_layout.tcl \
	  > $(CONGESTION_WORK)/session.log 2>&1 || (tail -5 $(CONGESTION_WORK)/session.log; exit 1)
	python3 scripts/congestion_map.py --work $(CONGESTION_WORK) --guide $(CONGESTION_GUIDE) --title "$(CONGESTION_TITLE)" \
	  --output $(CONGESTION_WORK)/congestion.png

# IR drop map from sign-off's voltages
IR_RESULTS ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/ir
MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
ir-map: doc/ir_map.png
doc/ir_map.png: $(IR_RESULTS)/VDD.voltage.csv $(IR_RESULTS)/VSS.voltage.csv scripts/ir_map.py scripts/indexed_png.py
	python3 scripts/ir_map.py --def $(FINAL_DIR)/mapd.def $(addprefix --lef ,$(MACRO_LEFS)) --ir $(IR_RESULTS) --output $@

# Functional ECO
# A change of function comes as a patch of the RTL and a patch of the bench,
# which are applied to a copy of the sources. The copy is synthesized, and
# the difference is edited into the final database of the base layout (flow
# variant change). The sources and the base layout stay as they are.
.PHONY: change-copy change-synth change change-function change-signoff
CHANGE_PATCHES          ?=
CHANGE_PREFIX           ?= eco
CHANGE_INSERTION_BUDGET ?=
CHANGE_DIR     := $(BUILD)/change
CHANGE_SRC     := $(CHANGE_DIR)/src
CHANGE_SYNTH   := $(CHANGE_DIR)/synth/mapd.v
CHANGE_EDIT    := $(CHANGE_DIR)/eco
CHANGE_RESULTS := $(FLOW_DIR)/results/asap7/mapd/change
CHANGE_FINAL   := $(CHANGE_DIR)/final
CHANGE_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
CHANGE_BENCH    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHANGE_COPY_INPUTS  = design.json $(RTL_FILES) $(wildcard tb/* model/* tests/cases/*) $(CHANGE_PATCHES) scripts/eco_copy.py
CHANGE_PATCH_INPUTS = $(CHANGE_SYNTH) $(FINAL_DIR)/mapd.v scripts/eco_patch.py $(CHANGE_EDIT)/settings.txt
CHANGE_EDIT_INPUTS  = $(CHANGE_EDIT)/patch.tcl $(FINAL_DIR)/mapd.def flow/functional_eco.tcl flow/extract_timing.tcl \
                      flow/release_scan_enable.tcl scripts/extract_spef.tcl
CHANGE_FINAL_INPUTS = $(GDS_INPUTS) scripts/eco_chains.py $(CTS_DIR)/chains.txt

# Stop at once without the change's patches
ifneq ($(filter change-copy change-synth change change-function change-signoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(CHANGE_PATCHES)),)
$(error change: no patches given, name them as CHANGE_PATCHES="eco/NAME_rtl.patch eco/NAME_tb.patch")
endif
ifneq ($(filter-out $(wildcard $(CHANGE_PATCHES)),$(CHANGE_PATCHES)),)
$(error change: patch $(filter-out $(wildcard $(CHANGE_PATCHES)),$(CHANGE_PATCHES)) is missing)
endif
endif

# Patched copy of the RTL, bench and design description
change-copy: $(CHANGE_SRC)/design.json
$(CHANGE_SRC)/design.json: $(STAMPS)/change_copy.hash
	python3 scripts/eco_copy.py --copy $(CHANGE_SRC) $(addprefix --patch ,$(CHANGE_PATCHES))

# Synthesis of the copy, with the settings of the base
change-synth: $(CHANGE_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(CHANGE_DIR)/synth STAMPS=$(CHANGE_DIR)/stamps \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(CHANGE_SRC)/design.json"))["files"]))')"

# Patch of the final netlist: the new registers and the cones that they read
$(CHANGE_EDIT)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "prefix=$(CHANGE_PREFIX)" | cmp -s - $@ || echo "prefix=$(CHANGE_PREFIX)" > $@
$(STAMPS)/change_patch.hash: | change-synth $(FINAL_DIR)/mapd.gds $(CHANGE_EDIT)/settings.txt
$(CHANGE_EDIT)/patch.tcl: $(STAMPS)/change_patch.hash
	mkdir -p $(CHANGE_EDIT)
	python3 scripts/eco_patch.py --base $(FINAL_DIR)/mapd.v --new $(CHANGE_SYNTH) $(addprefix --lef ,$(CHANGE_LEFS)) \
	  --prefix $(CHANGE_PREFIX) --tcl $@.tmp --report $(CHANGE_EDIT)/patch_report.txt
	mv $@.tmp $@

# Edit of the routed base layout
$(STAMPS)/change_edit.hash: | $(CHANGE_EDIT)/patch.tcl
$(CHANGE_RESULTS)/5_route.odb: $(STAMPS)/change_edit.hash
	rm -rf $(CHANGE_RESULTS) $(FLOW_DIR)/logs/asap7/mapd/change $(FLOW_DIR)/reports/asap7/mapd/change
	mkdir -p $(CHANGE_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(CHANGE_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CHANGE_RESULTS)/eco_start.sdc
	$(FLOW) FLOW_VARIANT=change MAPD_ECO_CHANGE_DIR=$(CURDIR)/$(CHANGE_EDIT) MAPD_ECO_CHANGE_PATCH=$(CURDIR)/$(CHANGE_EDIT)/patch.tcl \
	  MAPD_EXTRACTOR=$(OPENROAD) \
	  RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_change run
	cp $(FLOW_RESULTS)/5_route.sdc $(CHANGE_RESULTS)/5_route.sdc

# Final report, layout and scan chains of the changed layout
change: $(CHANGE_FINAL)/mapd.gds
$(CHANGE_FINAL)/mapd.gds: $(CHANGE_RESULTS)/5_route.odb $(STAMPS)/change_final.hash
	rm -rf $(CHANGE_FINAL) $(CHANGE_RESULTS)/6_*
	$(FLOW) FLOW_VARIANT=change do-finish do-gds
	mkdir -p $(CHANGE_FINAL)
	cp $(CHANGE_RESULTS)/6_final.def $(CHANGE_FINAL)/mapd.def
	cp $(CHANGE_RESULTS)/6_final.v $(CHANGE_FINAL)/mapd.v
	python3 scripts/eco_chains.py --chains $(CTS_DIR)/chains.txt --inserts $(CHANGE_EDIT)/chain_inserts.txt \
	  --output $(CHANGE_FINAL)/chains.txt
	python3 scripts/gds_write.py $(CHANGE_RESULTS)/6_final.gds $@

# Lock, design, bench, mutants and coverage of the patched copy
CHANGE_SIGNOFF = signoff run signoff/mapd_change.toml -D build=$(BUILD)
change-function: change-copy
	$(CHANGE_SIGNOFF) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CHANGE_DIR)/signoff_function

# Sign-off of the changed layout, with its hand-off views and the own checks
# CHANGE_INSERTION_BUDGET replaces the clock check's insertion budget where the
# change's configuration keeps a margin of its own.
CHANGE_VIEWS = HANDOFF_DIR=$(CHANGE_DIR)/handoff HANDOFF_FINAL_DIR=$(CHANGE_FINAL) \
  HANDOFF_DB=$(CHANGE_RESULTS)/6_final.odb SIGNOFF_DIR=$(BUILD)/signoff/mapd-change
CHANGE_OWN = SCAN_NETLIST=$(CHANGE_FINAL)/mapd.v SCAN_CHAINS=$(CHANGE_FINAL)/chains.txt \
  SCAN_WORK=$(CHANGE_DIR)/own/scan_shift RESET_XCHECK_RTL_DIR=$(CHANGE_SRC)/rtl \
  TARGETS_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb TARGETS_NETLIST=$(CHANGE_FINAL)/mapd.v \
  TARGETS_DEF=$(CHANGE_FINAL)/mapd.def CLOCK_DEF=$(CHANGE_FINAL)/mapd.def \
  CLOCK_SPEF_SS=$(CHANGE_DIR)/handoff/mapd_ss.spef CLOCK_SPEF_FF=$(CHANGE_DIR)/handoff/mapd_ff.spef \
  CLOCK_WORK=$(CHANGE_DIR)/own/clock_tree CLOCK_INSERTION_BUDGET=$(CHANGE_INSERTION_BUDGET) \
  HOLD_CHECK_WORK=$(CHANGE_DIR)/own/hold_classes
change-signoff: change signoff/mapd_power.toml
	$(CHANGE_SIGNOFF) -j $(NUM_CORES) --out $(BUILD)/signoff/mapd-change $(SIGNOFF_FLAGS); command=$$?; \
	  $(MAKE) --no-print-directory handoff $(CHANGE_VIEWS); views=$$?; \
	  $(MAKE) --no-print-directory own-checks $(CHANGE_OWN); own=$$?; \
	  echo "change-signoff: command exit $$command, hand-off exit $$views, own checks exit $$own"; \
	  [ $$command -eq 0 ] && [ $$views -eq 0 ] && [ $$own -eq 0 ]

# Metal-only ECO
# The change of a patched copy is built from the spare cells of the base
# layout. Synthesis maps the changed logic onto the spares' types, each gate
# takes the nearest free spare, and the touched nets are routed on the lower
# metal while every other wire stays as it is. No cell is added or moved.
.PHONY: metal metal-function metal-signoff
METAL_BAR      ?=
METAL_CONFIG   ?= signoff/mapd_metal.toml
METAL_NAME      = $(shell sed -n '1,/^\[/s/^name *= *"\(.*\)"/\1/p' $(METAL_CONFIG))
METAL_PREFIX   ?= eco_metal
METAL_REACH    ?= 60
METAL_LAYERS   ?= M2-M5
METAL_KEPT     ?= V5 M6 V6 M7 V7 M8 V8 M9
METAL_DIR      := $(CHANGE_DIR)/metal
METAL_RESULTS  := $(FLOW_DIR)/results/asap7/mapd/metal
METAL_FINAL    := $(CHANGE_DIR)/metal_final
METAL_LEFS      = $(CHANGE_LEFS)
METAL_CONE_INPUTS  = $(CHANGE_SYNTH) $(FINAL_DIR)/mapd.v $(FINAL_DIR)/mapd.def $(PLACE_DIR)/spares.txt \
                     scripts/metal_patch.py scripts/eco_patch.py $(METAL_DIR)/settings.txt
METAL_MAP_INPUTS   = $(METAL_DIR)/patch_logic.v $(METAL_DIR)/patch_logic.sdc $(METAL_DIR)/dont_use.txt $(wildcard tools/synth.mk)
METAL_BIND_INPUTS  = $(METAL_DIR)/mapped.v $(METAL_DIR)/cuts.txt $(FINAL_DIR)/mapd.def $(PLACE_DIR)/spares.txt \
                     scripts/metal_patch.py $(METAL_DIR)/settings.txt
METAL_EDIT_INPUTS  = $(METAL_DIR)/edits.txt $(METAL_DIR)/touched.txt $(FINAL_DIR)/mapd.def flow/metal_eco.tcl \
                     flow/metal_load.tcl scripts/def_splice.py $(METAL_DIR)/settings.txt
METAL_FINAL_INPUTS = $(GDS_INPUTS) $(CTS_DIR)/chains.txt

ifneq ($(filter metal metal-function metal-signoff metal-paths,$(MAKECMDGOALS)),)
ifeq ($(strip $(CHANGE_PATCHES)),)
$(error metal: no patches given, name them as CHANGE_PATCHES="eco/NAME_rtl.patch eco/NAME_tb.patch")
endif
endif

$(METAL_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "prefix=$(METAL_PREFIX) reach=$(METAL_REACH) layers=$(METAL_LAYERS) kept=$(METAL_KEPT) bar=$(METAL_BAR)" | \
	  cmp -s - $@ || echo "prefix=$(METAL_PREFIX) reach=$(METAL_REACH) layers=$(METAL_LAYERS) kept=$(METAL_KEPT) bar=$(METAL_BAR)" > $@

# Changed pins, the nets of the base that feed their new function, and that function
$(STAMPS)/metal_cone.hash: | change-synth $(FINAL_DIR)/mapd.gds $(METAL_DIR)/settings.txt
$(METAL_DIR)/patch_logic.v $(METAL_DIR)/patch_logic.sdc $(METAL_DIR)/cuts.txt $(METAL_DIR)/dont_use.txt &: \
    $(STAMPS)/metal_cone.hash
	python3 scripts/metal_patch.py cone --base $(FINAL_DIR)/mapd.v --new $(CHANGE_SYNTH) --def $(FINAL_DIR)/mapd.def \
	  $(addprefix --lef ,$(METAL_LEFS)) $(addprefix --liberty ,$(SYNTH_LIBS)) --spares $(PLACE_DIR)/spares.txt \
	  --hold scan_en=0 --ignore-port 'scan_out*' $(addprefix --held-layer ,$(METAL_KEPT)) $(addprefix --bar ,$(METAL_BAR)) \
	  --logic $(METAL_DIR)/patch_logic.v --constraints $(METAL_DIR)/patch_logic.sdc --cuts $(METAL_DIR)/cuts.txt \
	  --dont-use $(METAL_DIR)/dont_use.txt

# Gates of the spares' types
$(STAMPS)/metal_map.hash: | $(METAL_DIR)/patch_logic.v
$(METAL_DIR)/mapped.v: $(STAMPS)/metal_map.hash
	$(call metal_map,$(METAL_DIR)/patch_logic.v,$(METAL_DIR)/patch_logic.sdc,$(METAL_DIR)/dont_use.txt,$@) \
	  > $(METAL_DIR)/map.log 2>&1 || \
	  { tail -20 $(METAL_DIR)/map.log; exit 1; }

# Each gate on the nearest free spare of its type
$(STAMPS)/metal_bind.hash: | $(METAL_DIR)/mapped.v
$(METAL_DIR)/edits.txt $(METAL_DIR)/touched.txt $(METAL_DIR)/patch_report.txt &: $(STAMPS)/metal_bind.hash
	python3 scripts/metal_patch.py bind --base $(FINAL_DIR)/mapd.v --def $(FINAL_DIR)/mapd.def \
	  $(addprefix --lef ,$(METAL_LEFS)) --spares $(PLACE_DIR)/spares.txt --cuts $(METAL_DIR)/cuts.txt \
	  --mapped $(METAL_DIR)/mapped.v --reach $(METAL_REACH) --prefix $(METAL_PREFIX) $(addprefix --held-layer ,$(METAL_KEPT)) \
	  --edits $(METAL_DIR)/edits.txt --touched $(METAL_DIR)/touched.txt --report $(METAL_DIR)/patch_report.txt
	python3 scripts/metal_patch.py check --base $(FINAL_DIR)/mapd.v --new $(CHANGE_SYNTH) --edits $(METAL_DIR)/edits.txt \
	  $(addprefix --lef ,$(METAL_LEFS)) $(addprefix --liberty ,$(SYNTH_LIBS)) --spares $(PLACE_DIR)/spares.txt \
	  --hold scan_en=0 --ignore-port 'scan_out*' --seed 2
	@cat $(METAL_DIR)/patch_report.txt

# Joined and routed on the base layout, then spliced into its DEF
$(STAMPS)/metal_edit.hash: | $(METAL_DIR)/edits.txt
$(METAL_RESULTS)/5_route.odb: $(STAMPS)/metal_edit.hash
	rm -rf $(METAL_RESULTS) $(FLOW_DIR)/logs/asap7/mapd/metal $(FLOW_DIR)/reports/asap7/mapd/metal
	mkdir -p $(METAL_RESULTS)
	$(FLOW) FLOW_VARIANT=metal MAPD_METAL_DIR=$(CURDIR)/$(METAL_DIR) MAPD_METAL_START_DEF=$(CURDIR)/$(FINAL_DIR)/mapd.def \
	  MAPD_METAL_LAYERS=$(METAL_LAYERS) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_5_metal run
	grep -q "^metal-eco: every cell of the start stands unchanged" $(FLOW_DIR)/logs/asap7/mapd/metal/5_5_metal.log
	python3 scripts/def_splice.py --into $(METAL_DIR)/patched.def --source $(METAL_DIR)/routed.def \
	  --frame $(FINAL_DIR)/mapd.def --nets $(METAL_DIR)/touched.txt --output $(METAL_DIR)/changed.def
	$(FLOW) FLOW_VARIANT=metal MAPD_METAL_DEF=$(CURDIR)/$(METAL_DIR)/changed.def \
	  RUN_SCRIPT=$(CURDIR)/flow/metal_load.tcl RUN_LOG_NAME_STEM=5_6_metal_load run
	cp $(FLOW_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc

# Final report, layout and scan chains of the changed layout
metal: $(METAL_FINAL)/mapd.gds
$(METAL_FINAL)/mapd.gds: $(METAL_RESULTS)/5_route.odb $(STAMPS)/metal_final.hash
	rm -rf $(METAL_FINAL) $(METAL_RESULTS)/6_*
	$(FLOW) FLOW_VARIANT=metal do-finish do-gds
	mkdir -p $(METAL_FINAL)
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL)/mapd.def
	cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL)/mapd.v
	cp $(CTS_DIR)/chains.txt $(METAL_FINAL)/chains.txt
	python3 scripts/gds_write.py $(METAL_RESULTS)/6_final.gds $@

# Lock, design, bench, mutants and coverage of the patched copy
METAL_SIGNOFF = signoff run $(METAL_CONFIG) -D build=$(BUILD)
metal-function: change-copy
	$(METAL_SIGNOFF) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CHANGE_DIR)/signoff_function

# Sign-off of the changed layout, with its hand-off views, the own checks and
# the abstract against the base layout's
METAL_VIEWS = HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_FINAL_DIR=$(METAL_FINAL) \
  HANDOFF_DB=$(METAL_RESULTS)/6_final.odb SIGNOFF_DIR=$(BUILD)/signoff/$(METAL_NAME)
METAL_OWN = SCAN_NETLIST=$(METAL_FINAL)/mapd.v SCAN_CHAINS=$(METAL_FINAL)/chains.txt \
  SCAN_WORK=$(METAL_DIR)/own/scan_shift RESET_XCHECK_RTL_DIR=$(CHANGE_SRC)/rtl \
  TARGETS_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb TARGETS_NETLIST=$(METAL_FINAL)/mapd.v \
  TARGETS_DEF=$(METAL_FINAL)/mapd.def CLOCK_DEF=$(METAL_FINAL)/mapd.def \
  CLOCK_SPEF_SS=$(METAL_DIR)/handoff/mapd_ss.spef CLOCK_SPEF_FF=$(METAL_DIR)/handoff/mapd_ff.spef \
  CLOCK_WORK=$(METAL_DIR)/own/clock_tree HOLD_CHECK_WORK=$(METAL_DIR)/own/hold_classes
# Slack at the changed pins, on the base layout and the changed one, at SS
# and FF with the hand-off views' parasitics; it fails below METAL_PATHS_MARGIN
METAL_PATHS_MARGIN ?= 0
.PHONY: metal-paths
metal-paths:
	@mkdir -p $(METAL_DIR)/paths
	@sed -n 's/^pin [^ ]* \([^ ]*\) \([^ ]*\) .*/\1\/\2/p' $(METAL_DIR)/cuts.txt | sed 's/\[/\\[/g; s/\]/\\]/g' \
	  > $(METAL_DIR)/paths/pins.txt
	@status=0; for layout in base changed; do for corner in SS FF; do \
	  if [ $$layout = base ]; then def=$(FINAL_DIR)/mapd.def; spef=$(BUILD)/handoff/mapd_$$(echo $$corner | tr A-Z a-z).spef; \
	  else def=$(METAL_FINAL)/mapd.def; spef=$(METAL_DIR)/handoff/mapd_$$(echo $$corner | tr A-Z a-z).spef; fi; \
	  PATHS_CORNER=$$corner PATHS_DEF=$$def PATHS_SPEF=$$spef PATHS_SDC=constraints/mapd_func.sdc \
	    PATHS_PINS=$(METAL_DIR)/paths/pins.txt PATHS_MARGIN=$$([ $$layout = changed ] && echo $(METAL_PATHS_MARGIN) || echo 0) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/changed_paths.tcl > $(METAL_DIR)/paths/$${layout}_$$corner.log 2>&1 \
	    || status=1; \
	  sed -n "s/^changed-paths /$$layout /p" $(METAL_DIR)/paths/$${layout}_$$corner.log; \
	done; done; exit $$status

metal-signoff: metal signoff/mapd_power.toml
	$(METAL_SIGNOFF) -j $(NUM_CORES) --out $(BUILD)/signoff/$(METAL_NAME) $(SIGNOFF_FLAGS); command=$$?; \
	  $(MAKE) --no-print-directory handoff $(METAL_VIEWS); views=$$?; \
	  $(MAKE) --no-print-directory own-checks $(METAL_OWN); own=$$?; \
	  $(MAKE) --no-print-directory $(BUILD)/handoff/mapd.lef $(BUILD)/handoff/mapd_ss.spef && \
	  python3 scripts/lef_compare.py --reference $(BUILD)/handoff/mapd.lef --lef $(METAL_DIR)/handoff/mapd.lef; lef=$$?; \
	  $(MAKE) --no-print-directory metal-paths CHANGE_PATCHES="$(CHANGE_PATCHES)"; paths=$$?; \
	  echo "metal-signoff: command exit $$command, hand-off exit $$views, own checks exit $$own, abstract exit $$lef, changed paths exit $$paths"; \
	  [ $$command -eq 0 ] && [ $$views -eq 0 ] && [ $$own -eq 0 ] && [ $$lef -eq 0 ] && [ $$paths -eq 0 ]

# Picture of a metal-only change: the routed nets alone, with the cells around
METAL_PICTURE      ?= $(BUILD)/picture/metal_eco.png
METAL_PICTURE_AREA ?= 165 10 270 95
.PHONY: metal-picture
metal-picture:
	mkdir -p $(BUILD)/picture
	LAYOUT_DEF=$(METAL_FINAL)/mapd.def PICTURE_NETS=$(METAL_DIR)/touched.txt PICTURE_AREA="$(METAL_PICTURE_AREA)" \
	  PICTURE=$(BUILD)/picture/metal_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash scripts/eco_picture.tcl
	python3 scripts/scale_picture.py --factor 2 $(BUILD)/picture/metal_full.png $(METAL_PICTURE)

# Sign-off
# The command's verdict, the hand-off views with their check, the project's
# own checks and the abstract's pins against release 1.4's record all decide.
# The outline is the derivative's, so the pins are compared by name, edge,
# order and pitch inside each group, with the outline of flow/config.mk. The
# views take their reports from the sign-off run, and the clock tree check
# reads their parasitics. SIGNOFF_FLAGS takes --record for a run whose
# figures are to be kept, or --release.
SIGNOFF_FLAGS   ?=
ABSTRACT_RECORD := flow/abstract_1_4.txt
DIE_SIZE        := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk))
signoff: gds signoff/mapd_power.toml
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(BUILD)/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS); command=$$?; \
	  $(MAKE) --no-print-directory handoff; views=$$?; \
	  $(MAKE) --no-print-directory own-checks; own=$$?; \
	  python3 scripts/lef_compare.py --reference $(ABSTRACT_RECORD) --lef $(BUILD)/handoff/mapd.lef --order --size $(DIE_SIZE); lef=$$?; \
	  echo "signoff: command exit $$command, hand-off exit $$views, own checks exit $$own, abstract exit $$lef"; \
	  [ $$command -eq 0 ] && [ $$views -eq 0 ] && [ $$own -eq 0 ] && [ $$lef -eq 0 ]

# Hold buffers of the final layout by class, at FF with the hand-off parasitics
HOLD_DEF  ?= $(FINAL_DIR)/mapd.def
HOLD_SPEF ?= $(BUILD)/handoff/mapd_ff.spef
HOLD_WORK ?= $(BUILD)/hold
.PHONY: hold-classes compare-lef
hold-classes:
	python3 scripts/hold_classes.py --def $(HOLD_DEF) --spef $(HOLD_SPEF) --work $(HOLD_WORK) --table $(HOLD_WORK)/table.rst

# Pins of the hand-off abstract against those of an earlier release, given as
# its abstract or as a record of one (release 1.4's by default), in the
# outline of flow/config.mk
LEF_REFERENCE ?= $(ABSTRACT_RECORD)
compare-lef:
	python3 scripts/lef_compare.py --reference $(LEF_REFERENCE) --lef $(BUILD)/handoff/mapd.lef --order --size $(DIE_SIZE)

# Share of cycles in which each clock gate is open at the workload
enable-activity: $(NETLIST)
	python3 scripts/enable_activity.py --netlist $(NETLIST) --work $(BUILD)/activity \
	  --gates runs/09_enable_gates.tsv --banks runs/09_enable_banks.tsv --jobs $(NUM_CORES)

# Continuous integration
ci-flow: place check-floorplan

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(PLACE_DIR) $(STAMPS)

# Model cases against the committed ones
.PHONY: check-cases
check-cases:
	$(MAKE) --no-print-directory -C model check

# Peak-rate run of the testbench, with the design at five lanes and at its default
# Only this target defines MAPD_TB_LANES, so the bench's run list keeps the
# design's own parameters.
BENCH_DIR     := $(BUILD)/tb
BENCH_SOURCES := tb/mapd_tb.sv $(wildcard rtl/*.v sim/*.v) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PEAK_LANES    := 5 4
PEAK_DEFINE_5 := +define+MAPD_TB_LANES=5
PEAK_RUN      := +test=peak +period_ns=0.909
.PHONY: bench-peak
bench-peak: $(foreach lanes,$(PEAK_LANES),$(BENCH_DIR)/peak_lanes$(lanes)/Vmapd_tb)
	@status=0; summary=; for lanes in $(PEAK_LANES); do \
	  log=$(BENCH_DIR)/peak_lanes$$lanes.log; \
	  echo "bench-peak: LANES = $$lanes"; \
	  $(BENCH_DIR)/peak_lanes$$lanes/Vmapd_tb $(PEAK_RUN) > $$log 2>&1; \
	  grep -v '^- ' $$log; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  summary="$$summary, LANES = $$lanes $$verdict"; \
	done; echo "bench-peak:$${summary#,}"; exit $$status

$(BENCH_DIR)/peak_lanes%/Vmapd_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module mapd_tb -Mdir $(@D) $(PEAK_DEFINE_$*) $(BENCH_SOURCES) \
	  > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)
