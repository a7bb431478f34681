# Back end of vicuna_sma: clock tree to GDS and views

include tools/router.mk

BACKEND_ENV := $(FLOW_ENV) FLOW_HOOKS=$(ROUTER_HOOKS)
BACKEND_COMMON := flow/corners.tcl $(FLOW_COMMON) $(ROUTER_HOOK_FILES)
LAYOUT_IMAGE ?= doc/images/layout.png
# A level's own clock tree script, which release 1.5 takes for its root clock gate
CLOCK_TREE_SCRIPT ?= flow/clock_tree.tcl

.PHONY: cts global-route route routed-timing eco final gds views layout-image backend

cts: $(FLOW_BUILD)/5_clock_tree.odb
global-route: $(FLOW_BUILD)/6_global_route.odb
route: $(FLOW_BUILD)/7_detail_route.odb
routed-timing: $(FLOW_BUILD)/7_detail_route_slow.spef
eco: $(FLOW_BUILD)/8_eco.odb
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
gds: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/vicuna_sma.lef $(FLOW_BUILD)/vicuna_sma_slow.lib $(FLOW_BUILD)/vicuna_sma_fast.lib
layout-image: $(LAYOUT_IMAGE)
backend: final views layout-image

# Clock trees, macro clocks and repair at both corners
$(FLOW_BUILD)/clock_tree.hash: $(FLOW_BUILD)/4_detail_place.odb $(CLOCK_TREE_SCRIPT) flow/read_register_lead.tcl scripts/clock_report.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/5_clock_tree.odb: $(FLOW_BUILD)/clock_tree.hash
	@echo "Clock tree"
	@$(call lay_out,$(CLOCK_TREE_SCRIPT),$(BACKEND_ENV),$(FLOW_BUILD)/5_clock_tree.log)
	@head -3 $(FLOW_BUILD)/5_clock_tree.rpt
	@cat $(FLOW_BUILD)/5_clock_tree_clocks.rpt

# Global route, repair on routed wires and antennas
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/5_clock_tree.odb flow/global_route.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/6_global_route.odb: $(FLOW_BUILD)/global_route.hash
	@echo "Global route"
	@$(call lay_out,flow/global_route.tcl,$(BACKEND_ENV),$(FLOW_BUILD)/6_global_route.log)
	@grep -E "^Global route overflow|^Antenna" $(FLOW_BUILD)/6_global_route.log
	@head -3 $(FLOW_BUILD)/6_global_route.rpt

# Detailed route
$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/6_global_route.odb flow/detail_route.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/7_detail_route.odb: $(FLOW_BUILD)/detail_route.hash
	@echo "Detailed route"
	@$(call lay_out,flow/detail_route.tcl,$(BACKEND_ENV),$(FLOW_BUILD)/7_detail_route.log)
	@grep -E "^Router violations|^Antenna" $(FLOW_BUILD)/7_detail_route.log

# Timing on extracted wires
$(FLOW_BUILD)/routed_timing.hash: $(FLOW_BUILD)/7_detail_route.odb flow/routed_timing.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/7_detail_route_slow.spef $(FLOW_BUILD)/7_detail_route_fast.spef &: $(FLOW_BUILD)/routed_timing.hash
	@echo "Routed timing"
	@$(call lay_out,flow/routed_timing.tcl,$(BACKEND_ENV),$(FLOW_BUILD)/7_routed_timing.log)
	@head -3 $(FLOW_BUILD)/7_detail_route.rpt

# Repair of what misses, routed again
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/7_detail_route.odb $(FLOW_BUILD)/7_detail_route_slow.spef $(FLOW_BUILD)/7_detail_route_fast.spef flow/eco.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/eco.hash
	@echo "ECO"
	@$(call lay_out,flow/eco.tcl,$(BACKEND_ENV),$(FLOW_BUILD)/8_eco.log)
	@grep -E "^Router violations|^ECO" $(FLOW_BUILD)/8_eco.log

# Fill, final database, netlist, parasitics and constraints
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/8_eco.odb flow/final.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.sdc \
$(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef &: $(FLOW_BUILD)/final.hash
	@echo "Final layout"
	@$(call lay_out,flow/final.tcl,$(BACKEND_ENV),$(FLOW_BUILD)/final.log)
	@cat $(FLOW_BUILD)/final.rpt

# GDS of the layout with the kit's cells and memories
$(FLOW_BUILD)/gds.hash: $(FLOW_BUILD)/final.def flow/merge_gds.py FORCE
	$(hash_inputs)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash
	@echo "GDS"
	@DEF_FILE=$(FLOW_BUILD)/final.def GDS_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		$(KLAYOUT) -zz -r flow/merge_gds.py > $(FLOW_BUILD)/gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/gds.log; exit 1; }
	@tail -3 $(FLOW_BUILD)/gds.log

# Abstract and timing views, one session for each corner
$(FLOW_BUILD)/views.hash: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef flow/views_out.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/view.sdc: $(SDC_FUNC)
	@grep -v set_driving_cell $< > $@

$(FLOW_BUILD)/vicuna_sma.lef: $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/view.sdc
	@echo "Abstract"
	@$(call lay_out,flow/views_out.tcl,$(BACKEND_ENV) VIEW=abstract,$(FLOW_BUILD)/view_abstract.log)

$(FLOW_BUILD)/vicuna_sma_%.lib: $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/view.sdc
	@echo "Timing view at the $* corner"
	@$(call lay_out,flow/views_out.tcl,$(BACKEND_ENV) VIEW=$* SDC_FILE=$(FLOW_BUILD)/view.sdc,$(FLOW_BUILD)/view_$*.log)

# Picture of the routed layout
$(FLOW_BUILD)/layout_image.hash: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/image_mark.txt flow/image.py FORCE
	$(hash_inputs)

$(LAYOUT_IMAGE): $(FLOW_BUILD)/layout_image.hash
	@mkdir -p $(@D)
	@IMAGE_WIRES=1 $(call draw_layout,$(FLOW_BUILD)/final.def,$@)
