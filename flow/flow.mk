# Layout flow of vicuna_sma

DESIGN_JSON ?= design.json
SYNTH_BUILD ?= build/synth
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
SDC_FUNC ?= constraints/vicuna_sma_func.sdc
PLACEMENT_IMAGE ?= doc/images/placement.png
IMAGE_WIDTH ?= 600
IMAGE_MARK ?=

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
NETLIST := $(SYNTH_BUILD)/vicuna_sma.v
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/views.tcl $(SDC_FUNC)
FLOW_ENV := FLOW_DIR=$(FLOW_BUILD) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FUNC) THREADS=$(FLOW_THREADS) \
	FLOW_SETTINGS=$(FLOW_SETTINGS) PIN_REFERENCE=$(PIN_REFERENCE)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
# A level's own global placement script, which release 1.5 takes for its root clock gate
GLOBAL_PLACE_SCRIPT ?= flow/global_place.tcl
# A grade's settings over flow/settings.tcl, and the layout whose pins it copies
FLOW_SETTINGS ?=
PIN_REFERENCE ?=
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT ?= klayout

# Draw the DEF $(1) into the picture $(2)
draw_layout = DEF_FILE=$(1) IMAGE_FILE=$(2) IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_MARK=$(IMAGE_MARK) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	$(KLAYOUT) -zz -r flow/image.py 2>&1 | grep -v "No mapping for"

.PHONY: synth floorplan place check-floorplan check-floorplan-bad check-equivalence-bad image ci-flow FORCE

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/4_detail_place.odb

# Hash the prerequisites; the file changes only when their content does
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Synthesis
$(SYNTH_BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(SYNTH_BUILD)/synth.hash: $(SYNTH_BUILD)/rtl.f $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/views.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(NETLIST): $(SYNTH_BUILD)/synth.hash
	@echo "Synthesizing $(words $(RTL_FILES)) RTL files"
	@rm -rf $(SYNTH_BUILD)/stages
	@$(call synthesize,$(SYNTH_BUILD)/rtl.f,$(SDC_FUNC),$(SYNTH_BUILD))
	@grep -E "FLOW-040|^worst slack" $(SYNTH_BUILD)/synth.log

# Floorplan: outline, macros, pins and power grid
$(FLOW_BUILD)/floorplan.hash: $(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_from_def.tcl flow/power_grid.tcl $(PIN_REFERENCE) $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	@echo "Floorplan"
	@$(call lay_out,flow/floorplan.tcl,$(FLOW_ENV),$(FLOW_BUILD)/1_floorplan.log)
	@grep -E "^(Standard|Core) " $(FLOW_BUILD)/1_floorplan.log

# Scan flops
$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/scan.hash
	@echo "Scan flops"
	@$(call lay_out,flow/scan_swap.tcl,$(FLOW_ENV),$(FLOW_BUILD)/2_scan.log)
	@grep -E "^Swapped" $(FLOW_BUILD)/2_scan.log

# Global placement and scan chains
# A level with spare cells (SPARE_BASE, the folder of the layout without them) takes that
# layout's global placement and adds the spares in a stage of its own.
ifeq ($(SPARE_BASE),)
$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/2_scan.odb $(GLOBAL_PLACE_SCRIPT) flow/read_registers.tcl flow/scan_stitch.tcl flow/pins.tcl flow/pins_from_def.tcl $(PIN_REFERENCE) $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/3_global_place.odb $(FLOW_BUILD)/3_global_place.def $(FLOW_BUILD)/3_global_place.v &: $(FLOW_BUILD)/global_place.hash
	@echo "Global placement"
	@$(call lay_out,$(GLOBAL_PLACE_SCRIPT),$(FLOW_ENV),$(FLOW_BUILD)/3_global_place.log)
	@grep -E "^Chain " $(FLOW_BUILD)/3_global_place.log
else
$(FLOW_BUILD)/spares.hash: $(SPARE_BASE)/3_global_place.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/3_global_place.odb $(FLOW_BUILD)/3_global_place.def $(FLOW_BUILD)/3_global_place.v &: $(FLOW_BUILD)/spares.hash
	@echo "Spare cells"
	@$(call lay_out,flow/spares.tcl,$(FLOW_ENV) SPARE_BASE=$(SPARE_BASE),$(FLOW_BUILD)/3_spares.log)
	@grep -E "^(Spares|Grid|Cluster|Channel group|  sg13g2)" $(FLOW_BUILD)/3_spares.log
endif

# Detailed placement and placed timing
$(FLOW_BUILD)/detail_place.hash: $(FLOW_BUILD)/3_global_place.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/4_detail_place.odb $(FLOW_BUILD)/4_detail_place.def &: $(FLOW_BUILD)/detail_place.hash
	@echo "Detailed placement"
	@$(call lay_out,flow/detail_place.tcl,$(FLOW_ENV),$(FLOW_BUILD)/4_detail_place.log)
	@cat $(FLOW_BUILD)/4_detail_place.rpt

# Floorplan check on the placed layout
check-floorplan: $(FLOW_BUILD)/4_detail_place.def $(FLOW_BUILD)/1_floorplan.odb
	FLOORPLAN_DEF=$(FLOW_BUILD)/1_floorplan.def PLACED_DEF=$(FLOW_BUILD)/4_detail_place.def \
		openroad -no_init -exit scripts/check_floorplan.tcl

# The check must refuse a layout with a turned macro and a pin on the north edge
check-floorplan-bad: $(FLOW_BUILD)/4_detail_place.def
	BAD_DEF_IN=$(FLOW_BUILD)/4_detail_place.def BAD_DEF_OUT=$(FLOW_BUILD)/bad_placement.def \
		openroad -no_init -exit tests/cases/floorplan/make_bad_placement.tcl
	@if FLOORPLAN_DEF=$(FLOW_BUILD)/1_floorplan.def PLACED_DEF=$(FLOW_BUILD)/bad_placement.def \
		openroad -no_init -exit scripts/check_floorplan.tcl; then \
		echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else echo "check-floorplan-bad: the check refused the bad layout, as it must"; fi

# Names of the cells that the pictures frame, kept in a file so that a change redraws them
$(FLOW_BUILD)/image_mark.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(IMAGE_MARK)" > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Picture of the placed layout
$(FLOW_BUILD)/image.hash: $(FLOW_BUILD)/4_detail_place.def $(FLOW_BUILD)/image_mark.txt flow/image.py FORCE
	$(hash_inputs)

image: $(PLACEMENT_IMAGE)
$(PLACEMENT_IMAGE): $(FLOW_BUILD)/image.hash
	@mkdir -p $(@D)
	@$(call draw_layout,$(FLOW_BUILD)/4_detail_place.def,$@)

# Continuous integration: synthesis to global placement, equivalence, DEF for the early sign-off
$(FLOW_BUILD)/equivalence.hash: $(FLOW_BUILD)/3_global_place.v $(SYNTH_BUILD)/synth.hash tools/prove_equivalence.sh tools/equivalence.yaml flow/views.tcl FORCE
	$(hash_inputs)

$(FLOW_BUILD)/equivalence.pass: $(FLOW_BUILD)/equivalence.hash
	@$(call prove_equivalence,$(FLOW_BUILD)/3_global_place.v,$(SYNTH_BUILD)/rtl.f,$(SYNTH_BUILD)/stages,$(FLOW_BUILD)/equivalence)
	@touch $@

# The check must refuse a netlist with two register inputs swapped
check-equivalence-bad: $(FLOW_BUILD)/3_global_place.v $(SYNTH_BUILD)/synth.hash
	python3 tests/cases/equivalence/break_netlist.py $(FLOW_BUILD)/3_global_place.v $(FLOW_BUILD)/bad_netlist.v
	@if $(call prove_equivalence,$(FLOW_BUILD)/bad_netlist.v,$(SYNTH_BUILD)/rtl.f,$(SYNTH_BUILD)/stages,$(FLOW_BUILD)/bad_equivalence); then \
		echo "check-equivalence-bad: the check passed a broken netlist"; exit 1; \
	else echo "check-equivalence-bad: the check refused the broken netlist, as it must"; fi

ci-flow: $(FLOW_BUILD)/3_global_place.def $(FLOW_BUILD)/equivalence.pass
	@echo "DEF for the early sign-off: $(FLOW_BUILD)/3_global_place.def"
