# Dace-CSG build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 6
SIGNOFF_CONFIG := signoff/dace_csg.toml

include flow/flow.mk
include flow/backend.mk
include flow/views.mk

.PHONY: help bench function xcheck west-east xcheck-final west-east-final scan-shift-final checks-negative ci signoff release \
        hold-buffers hold-buffers-bad

help:
	@echo "make bench          testbench runs on the RTL through signoff (lock, design, bench)"
	@echo "make function       bench, coverage and mutants, as CI runs them"
	@echo "make xcheck         four-state reset simulation of the RTL in Icarus"
	@echo "make west-east      west-to-east latency of the RTL in Icarus"
	@echo "make ci             everything CI runs"
	@echo "make signoff        the whole flow to GDS, the views and a full sign-off run"
	@echo "make views          the hand-off views of the final database"
	@echo "make release        the release bars of sign-off on the final database"

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Bench with mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Own simulation checks on the RTL
xcheck:
	scripts/sim_check.sh reset_xcheck $(BUILD)/checks/reset_xcheck_rtl rtl

west-east:
	scripts/sim_check.sh west_east $(BUILD)/checks/west_east_rtl rtl

# The same checks on the final netlist
FINAL_NETLIST ?= $(FLOW_BUILD)/6_final.v

xcheck-final:
	scripts/sim_check.sh reset_xcheck $(BUILD)/checks/reset_xcheck_final $(FINAL_NETLIST)

west-east-final:
	scripts/sim_check.sh west_east $(BUILD)/checks/west_east_final $(FINAL_NETLIST)

scan-shift-final:
	scripts/sim_check.sh scan_shift $(BUILD)/checks/scan_shift_final $(FINAL_NETLIST)

# Each check must fail on a bad input: no reset, a wrong latency, no chains
checks-negative:
	@if scripts/sim_check.sh reset_xcheck $(BUILD)/checks/negative_reset rtl +skip_reset; then \
	    echo "checks-negative: reset_xcheck passed without a reset"; exit 1; fi
	@if scripts/sim_check.sh west_east $(BUILD)/checks/negative_latency rtl +expect_cycles=4; then \
	    echo "checks-negative: west_east passed a latency of 4"; exit 1; fi
	@if scripts/sim_check.sh scan_shift $(BUILD)/checks/negative_scan rtl; then \
	    echo "checks-negative: scan_shift passed a design without chains"; exit 1; fi
	@echo "checks-negative: the three checks failed as they must"

# Every CI step, each counted
CI_STEPS := function xcheck west-east checks-negative ci-flow check-cells-bad check-floorplan-bad \
            check-pin-table check-pin-table-bad check-cell-list-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: running $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Everything from a clean checkout to GDS and the views, the own checks on the final netlist, then the whole
# sign-off, whose FAIL stops make
signoff: final
	$(call check_cells,$(FLOW_BUILD)/6_final.v)
	$(MAKE) --no-print-directory xcheck-final west-east-final scan-shift-final
	$(MAKE) --no-print-directory views check-abstract-bad check-views-sdc-bad check-model-bad
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory hold-buffers-bad hold-buffers

# Hold buffers in the final netlist against the target of half of release 1.0's 2,634. It runs after the
# sign-off, so that a miss still leaves the verdict.
HOLD_LIMIT ?= 1317

hold-buffers: final
	@if CHECK_DB=$(FLOW_BUILD)/6_final.odb HOLD_LIMIT=$(HOLD_LIMIT) $(OPENROAD) -no_init -exit scripts/hold_classes.tcl \
	    > $(FLOW_BUILD)/reports/6_final_hold_classes.txt 2>&1; then \
	    grep hold_classes: $(FLOW_BUILD)/reports/6_final_hold_classes.txt; \
	else \
	    cat $(FLOW_BUILD)/reports/6_final_hold_classes.txt; exit 1; fi

# The count must fail against a target below it
hold-buffers-bad: final
	@if CHECK_DB=$(FLOW_BUILD)/6_final.odb HOLD_LIMIT=10 $(OPENROAD) -no_init -exit scripts/hold_classes.tcl \
	    > $(FLOW_BUILD)/logs/hold_buffers_bad.log 2>&1; then \
	    echo "hold-buffers-bad: a target of 10 passed"; exit 1; fi
	@grep -q "over the target of 10" $(FLOW_BUILD)/logs/hold_buffers_bad.log
	@echo "hold-buffers-bad: failed against a target of 10 as it must"

# Release bars on the closure database
release: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release
