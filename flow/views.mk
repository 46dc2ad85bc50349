# Dace-CSG hand-off views

VIEW_DB ?= $(FLOW_BUILD)/6_final.odb
VIEW_CORNERS ?= slow fast typ
VIEW_MODES := func shift
VIEWS := $(FLOW_BUILD)/views
SDC_HELPER := /opt/signoff/sdc.tcl
VIEW_RUN = VIEW_DB=$(VIEW_DB) $(OPENROAD) -no_init -exit flow/views.tcl
VIEW_INPUTS = flow/views.tcl $(SETUP) $(VIEW_DB)
PIN_TABLE_DOC := doc/pin_table.txt

.PHONY: views views-only views-layout views-cells views-pins check-pin-table check-pin-table-bad check-cell-list-bad \
        check-abstract-bad check-views-sdc-bad check-model-bad

# Every view of the final database
views: final
	$(MAKE) --no-print-directory views-only

# The views of an existing database, without rebuilding it
views-only: views-layout views-cells views-pins $(foreach corner,$(VIEW_CORNERS),views-liberty-$(corner))
	cp $(dir $(VIEW_DB))6_final.gds $(VIEWS)/dace_csg.gds
	@echo "views: every view is in $(VIEWS)"

# Abstract, netlists and parasitics
views-layout:
	$(call stage,views_layout,$(VIEW_INPUTS),VIEW_STEP=layout $(VIEW_RUN))

# Constraints of one mode at one corner, with the latencies written out and checked against the repository's
define view_sdc
views-sdc-$(1)-$(2): views-layout
	$$(call stage,views_sdc_$(1)_$(2),$$(VIEW_INPUTS) constraints/$(1).sdc $$(SDC_HELPER) $$(VIEWS)/dace_csg.spef,VIEW_STEP=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_RUN))
	$$(call stage,views_sdc_check_$(1)_$(2),$$(VIEW_INPUTS) $$(VIEWS)/dace_csg.spef $$(VIEWS)/sdc/dace_csg_$(1)_$(2).sdc $$(VIEWS)/sdc/dace_csg_$(1)_$(2).slacks,VIEW_STEP=sdc_check VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_RUN))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# Timing model of one corner from the functional constraints, with every mode's constraints written first
define view_liberty
views-liberty-$(1): $(foreach mode,$(VIEW_MODES),views-sdc-$(mode)-$(1))
	$$(call stage,views_liberty_$(1),$$(VIEW_INPUTS) $$(VIEWS)/dace_csg.spef $$(VIEWS)/sdc/dace_csg_func_$(1).sdc,VIEW_STEP=liberty VIEW_CORNER=$(1) $$(VIEW_RUN))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(corner))))

# Cell list of the final netlist, approved cells only
views-cells: views-layout
	$(PYTHON) scripts/check_cells.py $(VIEWS)/dace_csg_physical.v --approved $(FLOW_BUILD)/approved_cells.txt \
	    --table $(FLOW_BUILD)/cells.tsv --design design.json --top dace_csg --report $(FLOW_BUILD)/reports/cells_final.txt \
	    --list $(VIEWS)/dace_csg_cells.txt

# Pin table of the final database, held to the pin order and to the committed copy
views-pins:
	$(call stage,views_pins,scripts/pin_table.tcl $(SETUP) constraints/func.sdc $(SDC_HELPER) flow/pin_order.txt $(VIEW_DB),PIN_TABLE_DB=$(VIEW_DB) PIN_TABLE=$(VIEWS)/dace_csg_pins.txt $(OPENROAD) -no_init -exit scripts/pin_table.tcl)
	@if ! cmp -s $(VIEWS)/dace_csg_pins.txt $(PIN_TABLE_DOC); then \
	    diff $(PIN_TABLE_DOC) $(VIEWS)/dace_csg_pins.txt | head -10; \
	    echo "views: $(PIN_TABLE_DOC) differs from the final database; copy $(VIEWS)/dace_csg_pins.txt over it"; exit 1; fi
	@echo "views: $(PIN_TABLE_DOC) equals the pin table of the final database"

# The committed pin table against the pin order, with no database
check-pin-table:
	PIN_TABLE=$(PIN_TABLE_DOC) $(OPENROAD) -no_init -exit scripts/pin_table.tcl

# The pin table check must fail on a pin order with the west and east edges swapped
check-pin-table-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "views: expecting the pin table check to fail with tests/cases/pin_order_bad.txt"
	@if PIN_TABLE=$(PIN_TABLE_DOC) PIN_ORDER=tests/cases/pin_order_bad.txt $(OPENROAD) -no_init -exit scripts/pin_table.tcl \
	    > $(FLOW_BUILD)/logs/pin_table_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/pin_table_bad.log; echo "views: the pin table check passed a wrong pin order"; exit 1; fi
	@grep pin_table: $(FLOW_BUILD)/logs/pin_table_bad.log | cut -c1-160
	@for expected in 'FAIL east  M4' 'FAIL west  M4' 'obs_valid is on the west edge'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/logs/pin_table_bad.log || { echo "views: the pin table check did not report $$expected"; exit 1; }; done
	@echo "views: the pin table check failed as expected"

# The cell list must count the refused cells of a bad netlist
check-cell-list-bad: cells
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "views: expecting the cell list of tests/cases/cells_bad.v to count refused cells"
	@if $(PYTHON) scripts/check_cells.py tests/cases/cells_bad.v --approved $(FLOW_BUILD)/approved_cells.txt \
	    --table $(FLOW_BUILD)/cells.tsv --list $(FLOW_BUILD)/logs/cell_list_bad.txt > $(FLOW_BUILD)/logs/cell_list_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/cell_list_bad.log; echo "views: check_cells passed a bad netlist"; exit 1; fi
	@cat $(FLOW_BUILD)/logs/cell_list_bad.txt
	@for expected in 'cells outside the approved set 3' 'AND5x1_ASAP7_75t_L .* refused'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/logs/cell_list_bad.txt || { echo "views: the cell list did not report $$expected"; exit 1; }; done
	@echo "views: the cell list counted the refused cells as expected"

# The abstract check must fail on an abstract with a wrong outline, pins and obstructions
check-abstract-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "views: expecting the abstract check to fail on tests/cases/abstract_bad.lef"
	@if VIEW_STEP=abstract_check VIEW_LEF=tests/cases/abstract_bad.lef $(VIEW_RUN) > $(FLOW_BUILD)/logs/abstract_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/abstract_bad.log; echo "views: the abstract check passed a bad abstract"; exit 1; fi
	@grep -c 'views: FAIL abstract no pin' $(FLOW_BUILD)/logs/abstract_bad.log | sed 's/.*/views: & pins missing from the bad abstract/'
	@grep 'views:' $(FLOW_BUILD)/logs/abstract_bad.log | grep -v 'no pin\|lacks its M9' | head -12
	@for expected in 'outline is not' 'no pin ann_valid' 'pin obs_valid lacks its M4 shape' 'supply pin VDD is not a POWER pin on M9' \
	    'no obstruction over the outline on M9'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/logs/abstract_bad.log || { echo "views: the abstract check did not report $$expected"; exit 1; }; done
	@echo "views: the abstract check failed as expected"

# The constraint check must fail when the port budgets count from the ideal clock edge
check-views-sdc-bad: views-sdc-func-$(firstword $(VIEW_CORNERS))
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "views: expecting the constraint check to fail on the functional constraints without the clock latencies"
	@sed -e '/^source /d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/{-clock \1}/' constraints/func.sdc > $(FLOW_BUILD)/logs/func_ideal.sdc
	@if VIEW_STEP=sdc_check VIEW_MODE=func VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_SDC=$(FLOW_BUILD)/logs/func_ideal.sdc $(VIEW_RUN) \
	    > $(FLOW_BUILD)/logs/views_sdc_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/views_sdc_bad.log; echo "views: the constraint check passed constraints without latencies"; exit 1; fi
	@grep 'views:' $(FLOW_BUILD)/logs/views_sdc_bad.log | cut -c1-160 | head -12
	@grep -q 'obs_data\[0\] setup and hold slack' $(FLOW_BUILD)/logs/views_sdc_bad.log || { echo "views: the constraint check did not report obs_data[0]"; exit 1; }
	@echo "views: the constraint check failed as expected"

# The timing model check must fail on a model without ports and arcs
check-model-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "views: expecting the timing model check to fail on tests/cases/model_bad.lib"
	@if VIEW_STEP=model_check VIEW_LIB=tests/cases/model_bad.lib $(VIEW_RUN) > $(FLOW_BUILD)/logs/model_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/logs/model_bad.log; echo "views: the timing model check passed a bad model"; exit 1; fi
	@grep -c 'views: FAIL model no pin' $(FLOW_BUILD)/logs/model_bad.log | sed 's/.*/views: & pins missing from the bad model/'
	@grep 'views:' $(FLOW_BUILD)/logs/model_bad.log | grep -v 'no pin' | head -12
	@for expected in 'no pin obs_valid' 'no pg_pin VDD' 'no setup_rising arc' 'no rising_edge arc'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/logs/model_bad.log || { echo "views: the timing model check did not report $$expected"; exit 1; }; done
	@echo "views: the timing model check failed as expected"
