# Synthesis with gatesyn

# Design
LANES ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/mapd_func.sdc
SYNTH_THREADS ?= 4

# Libraries of the slow corner, memories last
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
# SLVT is offered too. Its price counts the 30 to 70% more internal power of
# its cells as well as their leakage, which keeps it to about 1% of cells at 909 ps.
SYNTH_VTS ?= LVT RVT SLVT
asap7_slow = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
MACRO_LIBS ?= $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(call asap7_slow,$(vt))) $(MACRO_LIBS)

# Cells left out
# DFFHQx4 has no scan twin, SDF* come in with the scan swap, and the rest are the platform's list.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_LEAK_PRICE ?= 0.2
# Register clock gate
# SLVT, since RVT gates (run 29 and trial 30a) saved 0.6 mW but widened the
# tree at FF, so that the memories could not lead their registers and hold
# buffers rose from 2,489 to 4,320 (trial 30b against 30a).
SYNTH_CLOCK_GATE ?= ICGx3_ASAP7_75t_SL
# Aim at 92% of the period, so that the lanes' paths leave synthesis with the margin that placement spends.
SYNTH_AIM ?= 0.92

# Synthesis and the reference read one copy of the RTL, which others may edit meanwhile.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_LANES=$(LANES) SYNTH_SDC=$(SYNTH_SDC) \
            SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
            SYNTH_RTL="$(SYNTH_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

.PHONY: synth
synth: $(SYNTH_DIR)/mapd.v

# Rebuild when the settings change
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "LANES=$(LANES) VTS=$(SYNTH_VTS) LEAK=$(SYNTH_LEAK_PRICE) AIM=$(SYNTH_AIM) GATE=$(SYNTH_CLOCK_GATE) DONT_USE=$(SYNTH_DONT_USE)" | cmp -s - $@ || \
	    echo "LANES=$(LANES) VTS=$(SYNTH_VTS) LEAK=$(SYNTH_LEAK_PRICE) AIM=$(SYNTH_AIM) GATE=$(SYNTH_CLOCK_GATE) DONT_USE=$(SYNTH_DONT_USE)" > $@

# Redo synthesis when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk $(SYNTH_DIR)/settings.txt
$(STAMPS)/synth.hash: | $(SYNTH_DIR)/settings.txt
$(SYNTH_DIR)/mapd.v: $(STAMPS)/synth.hash
	@echo "synth: $$(gatesyn --version | head -1), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@$(SYNTH_ENV) gatesyn tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|OUT-012\|SDC-002" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: FORCE
FORCE:

# Mapping of a metal-only patch onto the spare cells' types
# Every other cell is left out by the list that the patch script writes. The
# patch's delay bound makes gatesyn take the shallowest form, with little more
# area than its smallest, since each gate takes one spare.
metal_map = gatesyn --top metal_patch $(addprefix --lib ,$(call asap7_slow,RVT)) --sdc $(2) \
  $$(sed 's/^/--dont-use /' $(3)) --goal area --threads 1 -o $(4) $(1)
