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

STATUS_BOUND_SOURCE := formal/status_bound
STATUS_BOUND_DIR    := $(abspath $(BUILD)/formal/status_bound)
STATUS_BOUND_BROKEN := $(STATUS_BOUND_DIR)/broken

.PHONY: prove-status-bound prove-status-bound-broken

# Prove the first status transfers after an APB reset within their bounds, then reach the latest reads of 0
prove-status-bound:
	@mkdir -p $(STATUS_BOUND_DIR)
	@echo "prove-status-bound: clk_core over 3 times pclk, log $(STATUS_BOUND_DIR)/prove.log"
	@cd $(STATUS_BOUND_SOURCE) && sby -f -j 1 -d $(STATUS_BOUND_DIR)/prove status_bound.sby prove > $(STATUS_BOUND_DIR)/prove.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(STATUS_BOUND_DIR)/prove.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "prove-status-bound: FAIL (sby exit $$status)"; exit 1; fi
	@echo "prove-status-bound: clk_core faster than pclk, log $(STATUS_BOUND_DIR)/slow.log"
	@cd $(STATUS_BOUND_SOURCE) && sby -f -j 1 -d $(STATUS_BOUND_DIR)/slow status_bound.sby slow > $(STATUS_BOUND_DIR)/slow.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(STATUS_BOUND_DIR)/slow.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "prove-status-bound: FAIL (sby exit $$status)"; exit 1; fi
	@echo "prove-status-bound: covers, log $(STATUS_BOUND_DIR)/cover.log"
	@cd $(STATUS_BOUND_SOURCE) && sby -f -j 1 -d $(STATUS_BOUND_DIR)/cover status_bound.sby cover > $(STATUS_BOUND_DIR)/cover.log 2>&1 && \
	  sby -f -j 1 -d $(STATUS_BOUND_DIR)/cover_slow status_bound.sby cover_slow >> $(STATUS_BOUND_DIR)/cover.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(STATUS_BOUND_DIR)/cover.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "prove-status-bound: FAIL (sby exit $$status)"; exit 1; fi
	@echo "prove-status-bound: PASS"

# Patch a copy of the RTL with a third stage on the status request synchronizer, and expect a counterexample
prove-status-bound-broken:
	@rm -rf $(STATUS_BOUND_BROKEN)
	@mkdir -p $(STATUS_BOUND_BROKEN)/formal
	@cp -r rtl $(STATUS_BOUND_BROKEN)/rtl
	@cp -r $(STATUS_BOUND_SOURCE) $(STATUS_BOUND_BROKEN)/formal/status_bound
	@echo "prove-status-bound-broken: applying broken_status.patch in $(STATUS_BOUND_BROKEN)"
	@patch --batch --quiet -d $(STATUS_BOUND_BROKEN) -p1 < $(STATUS_BOUND_SOURCE)/broken_status.patch
	@echo "prove-status-bound-broken: bounded check to 96 steps, log $(STATUS_BOUND_BROKEN)/bmc.log"
	@cd $(STATUS_BOUND_BROKEN)/formal/status_bound && sby -f -j 1 -d $(STATUS_BOUND_BROKEN)/bmc status_bound.sby prove > $(STATUS_BOUND_BROKEN)/bmc.log 2>&1; \
	  status=$$?; grep -E "summary:|DONE" $(STATUS_BOUND_BROKEN)/bmc.log | sed 's/^.*\] //'; \
	  if [ $$status -eq 2 ] && [ -f $(STATUS_BOUND_BROKEN)/bmc/engine_0/trace.vcd ]; then \
	    echo "prove-status-bound-broken: PASS (the proof fails on the broken copy with a counterexample)"; \
	  else \
	    echo "prove-status-bound-broken: FAIL (sby exit $$status, no counterexample)"; exit 1; \
	  fi
