# Project checks outside sign-off

-include tools/sim.mk

# Scan shift through every chain of a netlist
SCAN_NETLIST ?= build/final/mapd.v
SCAN_CHAINS  ?= build/cts/chains.txt
SCAN_SEED    ?= 1
SCAN_WORK    ?= build/own/scan_shift
SCAN_SHIFT_COMMAND = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
    --seed $(SCAN_SEED) --work $(SCAN_WORK) --jobs 4

# Targets that sign-off does not measure
# The floorplan database is read by the program that wrote it, the one the flow runs.
TARGETS_FLOORPLAN_DB ?= build/flow/results/asap7/mapd/base/2_floorplan.odb
TARGETS_DB_TOOL      ?= $(or $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(FLOW_TOOL_VARIABLES))),openroad)
TARGETS_NETLIST      ?= build/final/mapd.v
TARGETS_DEF          ?= build/final/mapd.def
TARGETS_UTILIZATION  ?= $(shell sed -n 's/^export MAPD_PLAN_UTILIZATION *= *//p' flow/config.mk)
CHECK_TARGETS_COMMAND = python3 scripts/check_targets.py --floorplan-db $(TARGETS_FLOORPLAN_DB) \
    --db-tool $(TARGETS_DB_TOOL) --netlist $(TARGETS_NETLIST) --def $(TARGETS_DEF) --utilization $(TARGETS_UTILIZATION)

# Clock insertion delay, skew and macro alignment at SS and FF
CLOCK_DEF     ?= build/final/mapd.def
CLOCK_SPEF_SS ?= build/handoff/mapd_ss.spef
CLOCK_SPEF_FF ?= build/handoff/mapd_ff.spef
CLOCK_SDC     ?= constraints/mapd_func.sdc
CLOCK_TIMER   ?= $(or $(OPENROAD),openroad)
CLOCK_WORK    ?= build/own/clock_tree
CLOCK_TREE_COMMAND = python3 scripts/clock_tree.py --def $(CLOCK_DEF) --spef-ss $(CLOCK_SPEF_SS) \
    --spef-ff $(CLOCK_SPEF_FF) --sdc $(CLOCK_SDC) --timer $(CLOCK_TIMER) --work $(CLOCK_WORK)

# Hold buffers by class at FF, with those on memory inputs held to a quarter
# of release 1.3's 1,247
HOLD_CHECK_DEF    ?= $(CLOCK_DEF)
HOLD_CHECK_SPEF   ?= $(CLOCK_SPEF_FF)
HOLD_CHECK_WORK   ?= build/own/hold_classes
HOLD_MEMORY_LIMIT ?= 312
HOLD_CLASSES_COMMAND = python3 scripts/hold_classes.py --def $(HOLD_CHECK_DEF) --spef $(HOLD_CHECK_SPEF) \
    --timer $(CLOCK_TIMER) --work $(HOLD_CHECK_WORK) --memory-limit $(HOLD_MEMORY_LIMIT)

.PHONY: scan-shift check-targets clock-tree hold-check own-checks
scan-shift:
	@$(SCAN_SHIFT_COMMAND)

check-targets:
	@$(CHECK_TARGETS_COMMAND)

clock-tree:
	@$(CLOCK_TREE_COMMAND)

hold-check:
	@$(HOLD_CLASSES_COMMAND)

# Run them all, whatever fails, then sum up
own-checks:
	@failed=""; summary=""; \
	for check in scan-shift reset-xcheck check-targets clock-tree hold-check; do \
	  case $$check in \
	    scan-shift)    command='$(SCAN_SHIFT_COMMAND)' ;; \
	    reset-xcheck)  command='$(RESET_XCHECK_COMMAND)' ;; \
	    check-targets) command='$(CHECK_TARGETS_COMMAND)' ;; \
	    clock-tree)    command='$(CLOCK_TREE_COMMAND)' ;; \
	    hold-check)    command='$(HOLD_CLASSES_COMMAND)' ;; \
	  esac; \
	  echo "own-checks: running $$check"; \
	  begin=$$(date +%s); \
	  if [ -n "$$command" ] && sh -c "$$command"; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	  summary="$$summary$$(printf '%-14s %-6s %5s s' $$check $$result $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf '\n%-14s %-6s %7s\n' check result time; printf "$$summary"; echo; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own-checks: PASS"
