# Dace-CSG build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 6
SIGNOFF_CONFIG := signoff/dace_csg.toml

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/eco.mk

.PHONY: help bench function xcheck west-east xcheck-final west-east-final scan-shift-final checks-negative ci signoff release \
        signoff-base release-base hold-buffers hold-buffers-count hold-buffers-bad

help:
	@echo "make bench          testbench runs on the RTL through signoff (lock, design, bench)"
	@echo "make function       bench, coverage and mutants, as CI runs them"
	@echo "make xcheck         four-state reset simulation of the RTL in Icarus"
	@echo "make west-east      west-to-east latency of the RTL in Icarus"
	@echo "make ci             everything CI runs"
	@echo "make signoff        release 1.1 to its final database, the ECO of release 1.3 on it, its views, checks and sign-off"
	@echo "make release        the release bars of sign-off on the ECO database"
	@echo "make signoff-base   release 1.1 alone: the flow to GDS, the views and a full sign-off run"
	@echo "make release-base   the release bars of sign-off on release 1.1's final database"
	@echo "make eco-bench      testbench on the patched RTL of release 1.3"

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Bench with mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Own simulation checks on the RTL, release 1.1's unless CHECK_RTL names a design file
CHECK_RTL ?= rtl

xcheck:
	scripts/sim_check.sh reset_xcheck $(BUILD)/checks/reset_xcheck_rtl $(CHECK_RTL)

west-east:
	scripts/sim_check.sh west_east $(BUILD)/checks/west_east_rtl $(CHECK_RTL)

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
	@if scripts/sim_check.sh reset_xcheck $(BUILD)/checks/negative_reset $(CHECK_RTL) +skip_reset; then \
	    echo "checks-negative: reset_xcheck passed without a reset"; exit 1; fi
	@if scripts/sim_check.sh west_east $(BUILD)/checks/negative_latency $(CHECK_RTL) +expect_cycles=4; then \
	    echo "checks-negative: west_east passed a latency of 4"; exit 1; fi
	@if scripts/sim_check.sh scan_shift $(BUILD)/checks/negative_scan $(CHECK_RTL); then \
	    echo "checks-negative: scan_shift passed a design without chains"; exit 1; fi
	@echo "checks-negative: the three checks failed as they must"

# Every CI step, each counted. The RTL steps run on the patched RTL that the release delivers, the flow steps
# on release 1.1's, which the ECO starts from.
CI_STEPS := eco-function eco-xcheck eco-west-east eco-checks-negative ci-flow check-cells-bad check-floorplan-bad \
            check-pin-table check-pin-table-bad check-cell-list-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: running $$step at $$(date +%T)"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: done at $$(date +%T)"; echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.1 to its final database, then the ECO on it, the own checks on the ECO netlist,
# its views and its whole sign-off, whose FAIL stops make. Release 1.1 is not signed off again.
signoff: eco-layout
	$(MAKE) --no-print-directory -j 3 eco-checks eco-views eco-signoff-run
	$(MAKE) --no-print-directory eco-hold-buffers

# Release 1.1 alone, as released: everything from a clean checkout to GDS and the views, the own checks on
# the final netlist, then the whole sign-off
signoff-base: final
	$(call check_cells,$(FLOW_BUILD)/6_final.v)
	$(MAKE) --no-print-directory xcheck-final west-east-final scan-shift-final
	$(MAKE) --no-print-directory views check-abstract-bad check-views-sdc-bad check-model-bad
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory hold-buffers-bad hold-buffers

# Hold buffers in the final netlist against the target of half of release 1.0's 2,634. A miss listed in
# signoff/pending under the count's own key is reported and does not stop make.
HOLD_LIMIT ?= 1317

hold-buffers: final
	$(MAKE) --no-print-directory hold-buffers-count

hold-buffers-count:
	@if CHECK_DB=$(FLOW_BUILD)/6_final.odb HOLD_LIMIT=$(HOLD_LIMIT) $(OPENROAD) -no_init -exit scripts/hold_classes.tcl \
	    > $(FLOW_BUILD)/reports/6_final_hold_classes.txt 2>&1; then \
	    grep hold_classes: $(FLOW_BUILD)/reports/6_final_hold_classes.txt; \
	elif grep -q "over the target" $(FLOW_BUILD)/reports/6_final_hold_classes.txt && grep -q '^hold_buffers ' signoff/pending; then \
	    grep hold_classes: $(FLOW_BUILD)/reports/6_final_hold_classes.txt; \
	    echo "hold-buffers: the miss is listed in signoff/pending"; \
	else \
	    cat $(FLOW_BUILD)/reports/6_final_hold_classes.txt; exit 1; fi

# The count must fail against a target below it
hold-buffers-bad: final
	@if CHECK_DB=$(FLOW_BUILD)/6_final.odb HOLD_LIMIT=10 $(OPENROAD) -no_init -exit scripts/hold_classes.tcl \
	    > $(FLOW_BUILD)/logs/hold_buffers_bad.log 2>&1; then \
	    echo "hold-buffers-bad: a target of 10 passed"; exit 1; fi
	@grep -q "over the target of 10" $(FLOW_BUILD)/logs/hold_buffers_bad.log
	@echo "hold-buffers-bad: failed against a target of 10 as it must"

# Release bars on the ECO database
release: eco-layout
	$(SIGNOFF) run $(ECO_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release

# Release bars on release 1.1's final database
release-base: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff/release_base
