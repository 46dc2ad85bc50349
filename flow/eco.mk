# Dace-CSG ECO on release 1.1's final database

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_BACKEND := $(ECO_BUILD)/backend
ECO_CONFIG := signoff/dace_csg_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Release 1.1's build, which the ECO starts from
START_FLOW ?= $(FLOW_BUILD)
START_BACKEND ?= $(BACKEND_BUILD)

.PHONY: eco-src eco-synth eco-bench eco-function eco-xcheck eco-west-east eco-checks-negative eco-layout eco-stages eco-views eco-checks eco-signoff-run \
        eco-hold-buffers

# Patched copy of the RTL, testbench and design file, replaced only when its content changes, so that
# a run that reads it meanwhile never sees it half written
eco-src:
	@mkdir -p $(ECO_BUILD)
	@copy=$$(mktemp -d $(ECO_BUILD)/src.XXXXXX); \
	cp -r rtl tb design.json $$copy/; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -s -d $$copy -p1 --fuzz=0 < $$patch || { echo "eco: $$patch does not apply"; rm -rf $$copy; exit 1; }; \
	done; \
	$(PYTHON) scripts/eco_design.py $$copy || { rm -rf $$copy; exit 1; }; \
	sed -i "s|$$copy/|$(ECO_SRC)/|g" $$copy/design.json; \
	if diff -rq $$copy $(ECO_SRC) > /dev/null 2>&1; then \
	    rm -rf $$copy; echo "eco: $(ECO_SRC) is up to date"; \
	else \
	    rm -rf $(ECO_SRC); mv $$copy $(ECO_SRC); echo "eco: $(ECO_SRC) written"; fi

# Synthesis of the patched RTL with the frozen script
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# Testbench on the patched RTL
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco_bench

# Bench with coverage and mutants on the patched RTL
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco_function

# Reset, latency and failing-case checks on the patched RTL
eco-xcheck eco-west-east eco-checks-negative: eco-src
	$(MAKE) --no-print-directory $(@:eco-%=%) CHECK_RTL=$(ECO_SRC)/design.json BUILD=$(ECO_BUILD)

# Every ECO stage on release 1.1's final database, each in the ECO's own folder
eco-layout: final eco-synth
	$(MAKE) --no-print-directory eco-stages FLOW_BUILD=$(ECO_FLOW) BACKEND_BUILD=$(ECO_BACKEND) \
	    START_FLOW=$(FLOW_BUILD) START_BACKEND=$(BACKEND_BUILD)

ECO_RUN = ECO_START_DB=$(START_FLOW)/6_final.odb ECO_START_SPEF=$(START_BACKEND)/6_final.spef $(BACKEND_RUN)

ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_64x64.lef)

eco-stages:
	@mkdir -p $(BACKEND_BUILD)
	$(call stage,7_1_netlist,flow/eco_netlist.tcl scripts/eco_cones.py $(SETUP) $(CORE_SDC) $(START_FLOW)/6_final.odb \
	    $(START_FLOW)/1_synth.v $(FLOW_BUILD)/1_synth.v,ECO_OLD_SYNTH=$(START_FLOW)/1_synth.v ECO_NEW_SYNTH=$(FLOW_BUILD)/1_synth.v \
	    ECO_OUT_DB=$(FLOW_BUILD)/7_1_netlist.odb $(ECO_RUN) flow/eco_netlist.tcl)
	$(PYTHON) scripts/eco_except.py $(FLOW_BUILD)/7_1_netlist_removed.txt $(FLOW_BUILD)/7_1_netlist_added.txt \
	    $(FLOW_BUILD)/eco_except.toml
	@cmp -s $(FLOW_BUILD)/eco_except.toml signoff/dace_csg_eco_except.toml || { \
	    diff signoff/dace_csg_eco_except.toml $(FLOW_BUILD)/eco_except.toml | head; \
	    echo "eco: signoff/dace_csg_eco_except.toml differs from the netlist patch; copy $(FLOW_BUILD)/eco_except.toml over it"; exit 1; }
	$(call stage,7_2_hold,flow/eco_hold.tcl flow/eco_spares.tcl flow/eco_route.tcl $(SETUP) $(CORE_SDC) \
	    $(START_FLOW)/6_final.odb $(START_BACKEND)/6_final.spef $(FLOW_BUILD)/7_1_netlist.odb,ECO_ROUND=1 $(ECO_RUN) flow/eco_hold.tcl)
	$(call stage,7_3_repair,flow/eco_repair.tcl flow/eco_route.tcl $(SETUP) $(CORE_SDC) $(START_FLOW)/6_final.odb \
	    $(FLOW_BUILD)/7_2_hold.odb,$(ECO_RUN) flow/eco_repair.tcl)
	$(call stage,6_final,flow/final.tcl flow/layout_image.py $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/7_3_repair.odb,\
	    FINAL_SOURCE=$(FLOW_BUILD)/7_3_repair.odb $(BACKEND_RUN) flow/final.tcl)
	CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_SPEF=$(BACKEND_BUILD)/6_final.spef $(OPENROAD) -no_init -exit scripts/clock_groups.tcl \
	    | grep clock_groups: > $(FLOW_BUILD)/reports/6_final_clock_groups.txt
	klayout -zz -rd def_file=$(FLOW_BUILD)/6_final.def -rd start_def=$(START_FLOW)/6_final.def -rd lefs="$(ECO_LEFS)" \
	    -rd png=$(FLOW_BUILD)/reports/7_eco_layout.png -rd width=900 -r scripts/eco_image.py

# Hand-off views of the ECO database, with the same checks as release 1.1's. This and the next three
# rules work on the ECO database as it stands, so that make signoff can run them side by side.
eco-views:
	$(MAKE) --no-print-directory views-only check-abstract-bad check-views-sdc-bad check-model-bad \
	    FLOW_BUILD=$(ECO_FLOW) VIEW_DB=$(ECO_FLOW)/6_final.odb

# Own checks on the ECO netlist: approved cells and SLVT share, reset, five-cycle path, scan shift
eco-checks:
	$(MAKE) --no-print-directory check-cells-eco xcheck-final west-east-final scan-shift-final \
	    FLOW_BUILD=$(ECO_FLOW) FINAL_NETLIST=$(ECO_FLOW)/6_final.v BUILD=$(ECO_BUILD)

check-cells-eco:
	$(call check_cells,$(FLOW_BUILD)/6_final.v)

# Whole sign-off of the ECO database
eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT)

# Hold buffers of the ECO database beside release 1.1's
eco-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers-count FLOW_BUILD=$(START_FLOW)
	$(MAKE) --no-print-directory hold-buffers-count FLOW_BUILD=$(ECO_FLOW)
