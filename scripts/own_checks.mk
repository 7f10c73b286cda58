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

# Scan enable paths in shift at SS and FF
# Every SE pin and clock-gate test enable is timed from the budget of its own
# clock, and the two false paths of the shift constraints remove exactly the
# paths from the other clock's budget.
SCAN_ENABLE_DEF  ?= $(CLOCK_DEF)
SCAN_ENABLE_SDC  ?= constraints/mapd_shift.sdc
SCAN_ENABLE_WORK ?= build/own/scan_enable
SCAN_ENABLE_COMMAND = mkdir -p $(SCAN_ENABLE_WORK) && status=0 && for corner in SS FF; do \
    case $$corner in SS) spef=$(CLOCK_SPEF_SS);; FF) spef=$(CLOCK_SPEF_FF);; esac; \
    SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DEF=$(SCAN_ENABLE_DEF) SCAN_ENABLE_SPEF=$$spef SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) \
      $(CLOCK_TIMER) -exit -no_init -no_splash -threads 4 scripts/scan_enable.tcl > $(SCAN_ENABLE_WORK)/$$corner.log 2>&1 || status=1; \
    grep "^scan-enable" $(SCAN_ENABLE_WORK)/$$corner.log || echo "scan-enable $$corner: no report, log in $(SCAN_ENABLE_WORK)/$$corner.log"; \
    grep -q "^scan-enable $$corner: .* PASS$$" $(SCAN_ENABLE_WORK)/$$corner.log || status=1; \
  done; exit $$status

.PHONY: scan-shift check-targets clock-tree hold-check scan-enable own-checks
scan-shift:
	@$(SCAN_SHIFT_COMMAND)

check-targets:
	@$(CHECK_TARGETS_COMMAND)

clock-tree:
	@$(CLOCK_TREE_COMMAND)

hold-check:
	@$(HOLD_CLASSES_COMMAND)

scan-enable:
	@$(SCAN_ENABLE_COMMAND)

# Run them all, whatever fails, then sum up
own-checks:
	@failed=""; summary=""; \
	for check in scan-shift reset-xcheck check-targets clock-tree hold-check scan-enable; do \
	  case $$check in \
	    scan-shift)    command='$(SCAN_SHIFT_COMMAND)' ;; \
	    reset-xcheck)  command='$(RESET_XCHECK_COMMAND)' ;; \
	    check-targets) command='$(CHECK_TARGETS_COMMAND)' ;; \
	    clock-tree)    command='$(CLOCK_TREE_COMMAND)' ;; \
	    hold-check)    command='$(HOLD_CLASSES_COMMAND)' ;; \
	    scan-enable)   command='$(SCAN_ENABLE_COMMAND)' ;; \
	  esac; \
	  echo "own-checks: running $$check"; \
	  begin=$$(date +%s); \
	  if [ -n "$$command" ] && sh -c "$$command"; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	  summary="$$summary$$(printf '%-14s %-6s %5s s' $$check $$result $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf '\n%-14s %-6s %7s\n' check result time; printf "$$summary"; echo; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own-checks: PASS"
