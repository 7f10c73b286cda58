# Hand-off views of the block

-include tools/handoff.mk

# Inputs and results
HANDOFF_DIR       ?= build/handoff
HANDOFF_FINAL_DIR ?= build/final
HANDOFF_DB        ?= build/flow/results/asap7/mapd/base/6_final.odb
SIGNOFF_DIR       ?= build/signoff/mapd-compact
HANDOFF_THREADS   ?= 4
HANDOFF_WORK       = $(HANDOFF_DIR)/work
HANDOFF_COMMIT     = $(shell git rev-parse --short HEAD)

# Platform files
HANDOFF_PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_RCX_RULES  ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_MACRO_LEFS ?= $(HANDOFF_PLATFORM)/lef/fakeram7_64x256.lef $(HANDOFF_PLATFORM)/lef/fakeregfile_64x64.lef

# Model of the extraction rules for each corner, counted from 0
HANDOFF_RC_MODEL_SS ?= 0
HANDOFF_RC_MODEL_FF ?= 0

# Mode whose constraints the timing models are written from
HANDOFF_MODEL_MODE ?= func

# Set to 1 to hand off with a sign-off run of another layout, which every report then says
HANDOFF_OTHER_LAYOUT ?=

# Libraries and LEFs of the flow's corners
# Each list is asked of the flow once, at its first use.
handoff_flow = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(HANDOFF_WORK)/flow) print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_SS_LIBS ?= $(eval HANDOFF_SS_LIBS := $$(call handoff_flow,SLOW_LIB_FILES))$(HANDOFF_SS_LIBS)
HANDOFF_FF_LIBS ?= $(eval HANDOFF_FF_LIBS := $$(call handoff_flow,FAST_LIB_FILES))$(HANDOFF_FF_LIBS)
HANDOFF_LEFS    ?= $(eval HANDOFF_LEFS := $$(foreach lef,TECH_LEF SC_LEF ADDITIONAL_LEFS,$$(call handoff_flow,$$(lef))))$(HANDOFF_LEFS)
handoff_libs = $(or $(strip $(if $(filter ss,$(1)),$(HANDOFF_SS_LIBS),$(HANDOFF_FF_LIBS))),$(error handoff: no $(1) libraries from the flow))

# Stem parts of a mode_corner target
handoff_mode   = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

# Run the router, and show the log's end if it fails
handoff_run = test -x "$(firstword $(HANDOFF_TOOL))" || { echo "handoff: FAIL: the router is not installed"; exit 1; }; \
  $(HANDOFF_TOOL) $(1) > $(2) 2>&1 || { tail -20 $(2); echo "handoff: FAIL: $(1), log in $(2)"; exit 1; }

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,mapd.gds mapd.lef mapd.v mapd_ss.spef mapd_ff.spef \
  mapd_func.sdc mapd_shift.sdc mapd_ss.lib mapd_ff.lib mapd.pins)
HANDOFF_TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF_DIR)/reports/timing_$(mode)_$(corner).rpt))
HANDOFF_REPORTS = $(HANDOFF_TIMING_REPORTS) $(HANDOFF_DIR)/reports/ir.rpt $(HANDOFF_DIR)/reports/ir_map.png
HANDOFF_RESOLVED = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF_WORK)/resolve_$(mode)_$(corner).tsv))
HANDOFF_SDC_READS = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF_WORK)/sdc_read_$(mode)_$(corner).log))

.PHONY: handoff check-views FORCE
handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $<

# Redo the views when their inputs are other files
HANDOFF_SETTINGS = $(HANDOFF_WORK)/settings.txt
handoff_settings = final=$(abspath $(HANDOFF_FINAL_DIR)) db=$(abspath $(HANDOFF_DB)) signoff=$(abspath $(SIGNOFF_DIR)) \
  other_layout=$(HANDOFF_OTHER_LAYOUT) rules=$(HANDOFF_RCX_RULES) rc_models=$(HANDOFF_RC_MODEL_SS),$(HANDOFF_RC_MODEL_FF) \
  model_mode=$(HANDOFF_MODEL_MODE)
$(HANDOFF_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "$(handoff_settings)" | cmp -s - $@ || echo "$(handoff_settings)" > $@
FORCE:

# Copy the layout, netlist and pin order
$(HANDOFF_DIR)/mapd.gds: $(HANDOFF_FINAL_DIR)/mapd.gds $(HANDOFF_SETTINGS)
$(HANDOFF_DIR)/mapd.v: $(HANDOFF_FINAL_DIR)/mapd.v $(HANDOFF_SETTINGS)
$(HANDOFF_DIR)/mapd.pins: flow/mapd.pins $(HANDOFF_SETTINGS)
$(HANDOFF_DIR)/mapd.gds $(HANDOFF_DIR)/mapd.v $(HANDOFF_DIR)/mapd.pins:
	@mkdir -p $(@D)
	cp $< $@.tmp
	@mv $@.tmp $@

# Write the abstract
$(HANDOFF_WORK)/abstract.lef: $(HANDOFF_DB) scripts/handoff_views.tcl $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract of $(HANDOFF_DB)"
	@export HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef; \
	  $(call handoff_run,scripts/handoff_views.tcl,$(HANDOFF_WORK)/views.log)
	@grep -i '^views:\|warning' $(HANDOFF_WORK)/views.log

# Extract each corner from the final DEF, as sign-off extracts its layout
HANDOFF_EXTRACTOR ?= $(or $(OPENROAD),openroad)
$(HANDOFF_DIR)/mapd_%.spef: $(HANDOFF_FINAL_DIR)/mapd.def scripts/extract_spef.tcl flow/final_setup.tcl $(HANDOFF_RCX_RULES) $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $* parasitics of $<"
	@export EXTRACT_LEFS="$(HANDOFF_LEFS)" EXTRACT_DEF=$< EXTRACT_LIB=$(firstword $(call handoff_libs,ss)) \
	  EXTRACT_SET_RC=$(HANDOFF_PLATFORM)/setRC.tcl EXTRACT_FINAL_SETUP=flow/final_setup.tcl \
	  EXTRACT_RC_MODEL=$(if $(filter ss,$*),$(HANDOFF_RC_MODEL_SS),$(HANDOFF_RC_MODEL_FF)) \
	  EXTRACT_RULES=$(HANDOFF_RCX_RULES) EXTRACT_SPEF=$@.tmp; \
	  $(HANDOFF_EXTRACTOR) -exit -no_init -no_splash scripts/extract_spef.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 && [ -f $@.tmp ] || \
	  { tail -20 $(HANDOFF_WORK)/extract_$*.log; echo "handoff: FAIL: the $* extraction, log in $(HANDOFF_WORK)/extract_$*.log"; exit 1; }
	@grep '^extract:' $(HANDOFF_WORK)/extract_$*.log
	@mv $@.tmp $@

$(HANDOFF_DIR)/mapd.lef: $(HANDOFF_WORK)/abstract.lef scripts/handoff_lef.py $(HANDOFF_SETTINGS)
	@python3 scripts/handoff_lef.py --abstract $< --output $@

# Resolve the port budgets at each mode and corner
$(HANDOFF_WORK)/resolve_%.tsv: $(HANDOFF_DB) $(HANDOFF_DIR)/mapd_ss.spef $(HANDOFF_DIR)/mapd_ff.spef \
    constraints/mapd_func.sdc constraints/mapd_shift.sdc scripts/handoff_resolve.tcl $(HANDOFF_SETTINGS)
	@export HANDOFF_LIBS="$(call handoff_libs,$(handoff_corner))" HANDOFF_ODB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/mapd_$(handoff_corner).spef HANDOFF_SDC=constraints/mapd_$(handoff_mode).sdc \
	  HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_RESULT=$@.tmp; \
	  $(call handoff_run,scripts/handoff_resolve.tcl,$(HANDOFF_WORK)/resolve_$*.log)
	@grep -i '^resolve:\|warning' $(HANDOFF_WORK)/resolve_$*.log
	@mv $@.tmp $@

# Write the stand-alone constraints of each mode
$(HANDOFF_DIR)/mapd_%.sdc $(HANDOFF_WORK)/mapd_%_model.sdc: constraints/mapd_%.sdc \
    $(HANDOFF_WORK)/resolve_%_ss.tsv $(HANDOFF_WORK)/resolve_%_ff.tsv scripts/handoff_sdc.py $(HANDOFF_SETTINGS)
	@python3 scripts/handoff_sdc.py --sdc $< --ss $(HANDOFF_WORK)/resolve_$*_ss.tsv --ff $(HANDOFF_WORK)/resolve_$*_ff.tsv \
	  --commit $(HANDOFF_COMMIT) --output $(HANDOFF_DIR)/mapd_$*.sdc --model-output $(HANDOFF_WORK)/mapd_$*_model.sdc

# Read each of them on the final netlist, with no warning allowed
$(HANDOFF_WORK)/sdc_read_%.log: $(HANDOFF_DIR)/mapd_func.sdc $(HANDOFF_DIR)/mapd_shift.sdc $(HANDOFF_DIR)/mapd.v \
    scripts/handoff_sdc_read.tcl $(HANDOFF_SETTINGS)
	@export HANDOFF_LIBS="$(call handoff_libs,$(handoff_corner))" HANDOFF_NETLIST=$(HANDOFF_DIR)/mapd.v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/mapd_$(handoff_mode).sdc HANDOFF_CORNER=$(handoff_corner); \
	  $(call handoff_run,scripts/handoff_sdc_read.tcl,$@.tmp)
	@grep -q '^sdc-read: end' $@.tmp || { echo "handoff: FAIL: mapd_$(handoff_mode).sdc was not read to its end"; exit 1; }
	@if sed -n '/^sdc-read: begin/,/^sdc-read: end/p' $@.tmp | grep -i 'warning\|error'; then \
	  echo "handoff: FAIL: mapd_$(handoff_mode).sdc reads with warnings at $(handoff_corner), log in $@.tmp"; exit 1; fi
	@echo "handoff: mapd_$(handoff_mode).sdc reads on the final netlist at $(handoff_corner) with no warning"
	@mv $@.tmp $@

# Write the timing model of each corner
$(HANDOFF_DIR)/mapd_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/mapd_%.spef $(HANDOFF_WORK)/mapd_$(HANDOFF_MODEL_MODE)_model.sdc \
    scripts/handoff_model.tcl $(HANDOFF_SETTINGS)
	@export HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/mapd_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/mapd_$(HANDOFF_MODEL_MODE)_model.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@.tmp; \
	  $(call handoff_run,scripts/handoff_model.tcl,$(HANDOFF_WORK)/model_$*.log)
	@grep -i '^model:\|warning' $(HANDOFF_WORK)/model_$*.log
	@mv $@.tmp $@

# Take the report excerpts from the sign-off run
$(HANDOFF_TIMING_REPORTS) $(HANDOFF_DIR)/reports/ir.rpt &: $(SIGNOFF_DIR)/report.json $(HANDOFF_RESOLVED) \
    $(HANDOFF_FINAL_DIR)/mapd.def scripts/handoff_reports.py $(HANDOFF_SETTINGS)
	@python3 scripts/handoff_reports.py --signoff $(SIGNOFF_DIR) --resolved $(HANDOFF_WORK) \
	  --final-def $(HANDOFF_FINAL_DIR)/mapd.def --commit $(HANDOFF_COMMIT) --output $(HANDOFF_DIR)/reports \
	  $(if $(HANDOFF_OTHER_LAYOUT),--allow-other-layout)

$(HANDOFF_DIR)/reports/ir_map.png: $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv \
    $(HANDOFF_FINAL_DIR)/mapd.def scripts/ir_map.py $(HANDOFF_SETTINGS)
	@mkdir -p $(@D)
	python3 scripts/ir_map.py --def $(HANDOFF_FINAL_DIR)/mapd.def $(addprefix --lef ,$(HANDOFF_MACRO_LEFS)) \
	  --ir $(SIGNOFF_DIR)/ir --output $@

# Check the views against the final layout
CHECK_VIEWS_COMMAND = python3 scripts/check_views.py --netlist $(HANDOFF_DIR)/mapd.v \
  --layout-def $(HANDOFF_FINAL_DIR)/mapd.def --lef $(HANDOFF_DIR)/mapd.lef --sdc $(HANDOFF_DIR)/mapd_$(HANDOFF_MODEL_MODE).sdc \
  --mode $(HANDOFF_MODEL_MODE) --resolved $(HANDOFF_WORK) \
  --ss-lib $(HANDOFF_DIR)/mapd_ss.lib --ss-spef $(HANDOFF_DIR)/mapd_ss.spef --ss-libs "$(call handoff_libs,ss)" \
  --ff-lib $(HANDOFF_DIR)/mapd_ff.lib --ff-spef $(HANDOFF_DIR)/mapd_ff.spef --ff-libs "$(call handoff_libs,ff)" \
  --lefs "$(HANDOFF_LEFS)" --tool "$(HANDOFF_TOOL)" --session scripts/check_views.tcl --work $(HANDOFF_WORK)/check

check-views:
	@$(CHECK_VIEWS_COMMAND)

$(HANDOFF_WORK)/check_views.log: $(HANDOFF_VIEWS) $(HANDOFF_RESOLVED) $(HANDOFF_FINAL_DIR)/mapd.def \
    scripts/check_views.py scripts/check_views.tcl $(HANDOFF_SETTINGS)
	@{ $(CHECK_VIEWS_COMMAND); echo $$? > $@.status; } | tee $@.tmp
	@[ "$$(cat $@.status)" = 0 ] && mv $@.tmp $@

# List what was written
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_SDC_READS) $(HANDOFF_WORK)/check_views.log \
    scripts/handoff_manifest.py $(HANDOFF_SETTINGS)
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --commit $(HANDOFF_COMMIT) \
	  --rcx-rules $(HANDOFF_RCX_RULES) --model-mode $(HANDOFF_MODEL_MODE) --output $@
