# Dace-CSG clock tree, routing and final views

BACKEND_BUILD ?= build/backend
SIGNOFF_OUT ?= build/signoff/full
export BACKEND_BUILD

BACKEND_RUN = FLOW_THREADS=$(THREADS) $(OPENROAD) -no_init -exit

.PHONY: cts route eco final signoff-run

# Clock trees and repair, on a copy of the placed design so that a rebuilt placement never changes a run under way
cts: place
	@mkdir -p $(BACKEND_BUILD)
	@cmp -s $(FLOW_BUILD)/3_3_place.odb $(BACKEND_BUILD)/3_3_place.odb || cp $(FLOW_BUILD)/3_3_place.odb $(BACKEND_BUILD)/3_3_place.odb
	$(call stage,4_cts,flow/cts.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/dont_use.txt $(BACKEND_BUILD)/3_3_place.odb,$(BACKEND_RUN) flow/cts.tcl)
	CHECK_DB=$(FLOW_BUILD)/4_cts.odb $(OPENROAD) -no_init -exit scripts/hold_classes.tcl | grep hold_classes: > $(FLOW_BUILD)/reports/4_cts_hold_classes.txt

# Global route, repair, antennas, detailed route and fill
route: cts
	$(call stage,5_route,flow/route.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/dont_use.txt $(FLOW_BUILD)/4_cts.odb,$(BACKEND_RUN) flow/route.tcl)

# Repair of the last misses on the extracted routed design, with the changed nets routed again, in two
# rounds: the second repairs what the first round's reroute left, and keeps the design when nothing misses
eco: route
	$(call stage,5_eco_1,flow/eco.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/dont_use.txt $(FLOW_BUILD)/5_route.odb,ECO_ROUND=1 $(BACKEND_RUN) flow/eco.tcl)
	$(call stage,5_eco,flow/eco.tcl $(SETUP) $(CORE_SDC) $(FLOW_BUILD)/dont_use.txt $(FLOW_BUILD)/5_eco_1.odb,ECO_ROUND=2 $(BACKEND_RUN) flow/eco.tcl)

# Take the final views from the routed repair, or from the routed design with ROUTED_REPAIR=0
ROUTED_REPAIR ?= 1
ifeq ($(ROUTED_REPAIR),1)
FINAL_SOURCE := $(FLOW_BUILD)/5_eco.odb
FINAL_AFTER := eco
else
FINAL_SOURCE := $(FLOW_BUILD)/5_route.odb
FINAL_AFTER := route
endif
export FINAL_SOURCE

# Final database, netlist, DEF, GDS and picture
final: $(FINAL_AFTER)
	$(call stage,6_final,flow/final.tcl flow/layout_image.py $(SETUP) $(CORE_SDC) $(FINAL_SOURCE),$(BACKEND_RUN) flow/final.tcl)
	CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_SPEF=$(BACKEND_BUILD)/6_final.spef $(OPENROAD) -no_init -exit scripts/clock_groups.tcl \
	    | grep clock_groups: > $(FLOW_BUILD)/reports/6_final_clock_groups.txt

# Whole sign-off of the final views
signoff-run: final
	$(SIGNOFF) run signoff/dace_csg.toml -j $(THREADS) --out $(SIGNOFF_OUT)
