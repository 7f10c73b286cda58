# Formal proofs

BUILD ?= build

LANE_FLAGS_SOURCE := formal/lane_flags
LANE_FLAGS_DIR    := $(abspath $(BUILD)/formal/lane_flags)
LANE_FLAGS_BROKEN := $(LANE_FLAGS_DIR)/broken

.PHONY: prove-lane-flags prove-lane-flags-broken

# Prove the lane flags equal, then reach the start-up lag and the lockstep after it
prove-lane-flags:
	@mkdir -p $(LANE_FLAGS_DIR)
	@echo "prove-lane-flags: k-induction, log $(LANE_FLAGS_DIR)/prove.log"
	@cd $(LANE_FLAGS_SOURCE) && sby -f -j 2 -d $(LANE_FLAGS_DIR)/prove lane_flags.sby prove > $(LANE_FLAGS_DIR)/prove.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(LANE_FLAGS_DIR)/prove.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "prove-lane-flags: FAIL (sby exit $$status)"; exit 1; fi
	@echo "prove-lane-flags: covers, log $(LANE_FLAGS_DIR)/cover.log"
	@cd $(LANE_FLAGS_SOURCE) && sby -f -j 1 -d $(LANE_FLAGS_DIR)/cover lane_flags.sby cover > $(LANE_FLAGS_DIR)/cover.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(LANE_FLAGS_DIR)/cover.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "prove-lane-flags: FAIL (sby exit $$status)"; exit 1; fi
	@echo "prove-lane-flags: PASS"

# Patch a copy of the RTL so that lane 0 can flag a cycle before lane 1, and expect a counterexample
prove-lane-flags-broken:
	@rm -rf $(LANE_FLAGS_BROKEN)
	@mkdir -p $(LANE_FLAGS_BROKEN)/formal
	@cp -r rtl $(LANE_FLAGS_BROKEN)/rtl
	@cp -r $(LANE_FLAGS_SOURCE) $(LANE_FLAGS_BROKEN)/formal/lane_flags
	@echo "prove-lane-flags-broken: applying broken_lanes.patch in $(LANE_FLAGS_BROKEN)"
	@patch --batch --quiet -d $(LANE_FLAGS_BROKEN) -p1 < $(LANE_FLAGS_SOURCE)/broken_lanes.patch
	@echo "prove-lane-flags-broken: base case to 40 cycles, log $(LANE_FLAGS_BROKEN)/bmc.log"
	@cd $(LANE_FLAGS_BROKEN)/formal/lane_flags && sby -f -j 1 -d $(LANE_FLAGS_BROKEN)/bmc lane_flags.sby bmc > $(LANE_FLAGS_BROKEN)/bmc.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(LANE_FLAGS_BROKEN)/bmc.log | sed 's/^.*\] //'; \
	  if [ $$status -eq 2 ] && [ -f $(LANE_FLAGS_BROKEN)/bmc/engine_0/trace.vcd ]; then \
	    echo "prove-lane-flags-broken: PASS (the proof fails on the broken copy with a counterexample)"; \
	  else \
	    echo "prove-lane-flags-broken: FAIL (sby exit $$status, no counterexample)"; exit 1; \
	  fi
