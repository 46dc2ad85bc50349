# Dace-CSG flow stages

ifeq ($(wildcard flow/flow.mk),)
$(error run make from the repository root, for example make -f flow/flow.mk place)
endif

THREADS ?= 6
FLOW_THREADS := $(THREADS)
FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_THREADS FLOW_BUILD

# Leave RTL_FILES empty to take the sources from design.json
RTL_FILES ?=
export RTL_FILES
DESIGN_SOURCES := $(if $(strip $(RTL_FILES)),$(RTL_FILES),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Rerun a stage only when the sha256 of its inputs changes: $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@for input in $(2); do test -f $$input || { echo "flow: $(1) is missing its input $$input"; exit 1; }; done
	@key=$$( { sha256sum $(2); echo "threads $(FLOW_THREADS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_BUILD)/$(1).sha256 ] && [ "$$(cat $(FLOW_BUILD)/$(1).sha256)" = "$$key" ]; then \
	    echo "flow: $(1) is up to date"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).sha256; \
	    echo "flow: running $(1), log in $(FLOW_BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(3) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	        grep -v 'STA-1212\|STA-1111\|STA-1140' $(FLOW_BUILD)/logs/$(1).log | tail -25; \
	        echo "flow: $(1) failed"; exit 1; \
	    fi; \
	    echo "$$key" > $(FLOW_BUILD)/$(1).sha256; \
	    echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	    echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/reports/stage_times.txt; \
	fi
endef

KIT_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)
SETUP := flow/setup.tcl
CORE_SDC := constraints/func.sdc

.PHONY: cells synth floorplan place gplace scan check-cells check-floorplan early ci-flow \
        check-cells-bad check-floorplan-bad flow-clean

# Approved cell set
cells:
	$(call stage,cells,scripts/approved_cells.py $(KIT_LIBS),$(PYTHON) scripts/approved_cells.py --out $(FLOW_BUILD))

# Synthesis
synth: cells
	$(call stage,synth,flow/synth.tcl $(SETUP) design.json $(DESIGN_SOURCES) $(FLOW_BUILD)/dont_use.txt,TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

# Floorplan, pins and power grid
floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/1_synth.v,$(OPENROAD) -no_init -exit flow/floorplan.tcl)
	$(call stage,pins,flow/pins.tcl $(SETUP) flow/pin_order.txt $(FLOW_BUILD)/2_1_floorplan.odb,$(OPENROAD) -no_init -exit flow/pins.tcl)
	$(call stage,pdn,flow/pdn.tcl $(SETUP) $(FLOW_BUILD)/2_2_pins.odb,$(OPENROAD) -no_init -exit flow/pdn.tcl)

# Global placement
gplace: floorplan
	$(call stage,gplace,flow/place.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/dont_use.txt $(FLOW_BUILD)/2_3_pdn.odb,$(OPENROAD) -no_init -exit flow/place.tcl)

# Scan replacement and stitching
scan: gplace
	$(call stage,scan,flow/scan.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/3_1_gplace.odb,$(OPENROAD) -no_init -exit flow/scan.tcl)

# Repair and detailed placement
place: scan
	$(call stage,detail,flow/detail.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/dont_use.txt $(FLOW_BUILD)/3_2_scan.odb,$(OPENROAD) -no_init -exit flow/detail.tcl)

# Checks as commands, so that CI can aim them at an earlier stage
check_cells = $(PYTHON) scripts/check_cells.py $(1) --approved $(FLOW_BUILD)/approved_cells.txt \
    --table $(FLOW_BUILD)/cells.tsv --design design.json --top dace_csg --report $(FLOW_BUILD)/reports/cells.txt
check_floorplan = CHECK_DB=$(1) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
early_signoff = $(SIGNOFF) run signoff/dace_csg.toml --early $(1) --out $(FLOW_BUILD)/early

# Cells of the placed netlist against the approved set, and the SLVT share
check-cells: place
	$(call check_cells,$(FLOW_BUILD)/3_place.v)

# Placed design and flow settings against the floorplan and scan targets
check-floorplan: place
	$(call check_floorplan,$(FLOW_BUILD)/3_3_place.odb)

# Sign-off of constraints and taps on the placed design
early: place
	$(call early_signoff,$(FLOW_BUILD)/3_3_place.odb)

# The flow through global placement and scan stitching, with its checks, for CI
ci-flow: scan
	$(call check_cells,$(FLOW_BUILD)/1_synth.v)
	$(call check_floorplan,$(FLOW_BUILD)/3_2_scan.odb)
	$(call early_signoff,$(FLOW_BUILD)/3_2_scan.odb)

# The cell check must fail on a netlist with refused cells and too much SLVT
check-cells-bad: cells
	@echo "flow: expecting check_cells to fail on tests/cases/cells_bad.v"
	@if $(PYTHON) scripts/check_cells.py tests/cases/cells_bad.v --approved $(FLOW_BUILD)/approved_cells.txt \
	    --table $(FLOW_BUILD)/cells.tsv > $(FLOW_BUILD)/logs/cells_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/cells_bad.log; echo "flow: check_cells passed a bad netlist"; exit 1; fi
	@cat $(FLOW_BUILD)/logs/cells_bad.log
	@for expected in 'REFUSED AND5x1_ASAP7_75t_L' 'REFUSED HAxp5_ASAP7_75t_R' 'REFUSED DFFHQNx1_ASAP7_75t_SL' 'over the cap'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/logs/cells_bad.log || { echo "flow: check_cells did not report $$expected"; exit 1; }; done
	@echo "flow: check_cells failed as expected"

# The floorplan check must fail with wrong settings
check-floorplan-bad: scan
	@echo "flow: expecting check_floorplan to fail with tests/cases/floorplan_bad.tcl"
	@if CHECK_DB=$(FLOW_BUILD)/3_2_scan.odb CHECK_SETTINGS=tests/cases/floorplan_bad.tcl $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/floorplan_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/floorplan_bad.log; echo "flow: check_floorplan passed wrong settings"; exit 1; fi
	@grep check_floorplan $(FLOW_BUILD)/logs/floorplan_bad.log
	@for expected in 'FAIL setting aspect' 'FAIL setting signal layers' 'FAIL pin sides'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/logs/floorplan_bad.log || { echo "flow: check_floorplan did not report $$expected"; exit 1; }; done
	@echo "flow: check_floorplan failed as expected"

# Forget the stage hashes, so that every stage runs again
flow-clean:
	rm -f $(FLOW_BUILD)/*.sha256
