# Vicuna-SMA release 1.6: the 133 MHz grade with a root clock gate, a new base-layer revision of release 1.4
#
# Release 1.4's patched RTL with the patch of releases 1.5 and 1.6, laid out anew with spare cells in
# release 1.0's outline, pins and macro places, and with its own test patch on the locked bench.

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO2_PATCHES) eco/lp_rtl.patch $(wildcard eco/lp_tests.patch)
LP_CONFIG := signoff/vicuna_sma_133_lp.toml
LP_DESIGN := grade/vicuna_sma_133_lp.json
LP_CHECKS := $(LP_DIR)/checks
LP_POWER := $(LP_DIR)/power

# Copy rtl/ and tb/ with release 1.4's patches and release 1.6's own
$(LP_DIR)/source.hash: $(LP_PATCHES) $(shell find rtl tb -type f | sort) FORCE
	$(hash_inputs)

$(LP_SRC)/applied: $(LP_DIR)/source.hash
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		echo "Applying $$patch"; \
		patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: lp-source
lp-source: $(LP_SRC)/applied

# Function of release 1.6: unit benches, sign-off's function group, reset X and cell checks
.PHONY: units-lp signoff-function-lp xcheck-lp cell-checks-lp sim-lp sim-lp-verilator

units-lp: lp-source
	python3 tools/run_units.py --design $(LP_DESIGN) --out $(LP_CHECKS)/units

signoff-function-lp: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lp-function

xcheck-lp: lp-source
	python3 tools/xcheck.py --design $(LP_DESIGN) --out $(LP_CHECKS)/xcheck

cell-checks-lp: lp-source
	python3 tools/run_bench.py --design $(LP_DESIGN) --cell-checks --out $(LP_CHECKS)/cell_checks

sim-lp: lp-source
	python3 tools/run_bench.py --design $(LP_DESIGN) --out $(LP_DIR)/bench

sim-lp-verilator: lp-source
	python3 tools/run_bench.py --design $(LP_DESIGN) --verilator --out $(LP_DIR)/bench_verilator

# Layout of release 1.6: synthesis, floorplan and global placement in a base folder, then the spare
# stage and the later stages in the level's own folder
LP_SYNTH := $(LP_DIR)/synth
LP_BASE := $(LP_DIR)/base
LP_FLOW := $(LP_DIR)/flow
LP_COMMON_VARS := DESIGN_JSON=$(LP_DESIGN) SYNTH_BUILD=$(LP_SYNTH) \
	SDC_FUNC=constraints/vicuna_sma_133_lp_func.sdc SDC_STEM=constraints/vicuna_sma_133_lp \
	FLOW_SETTINGS=flow/settings_133_lp.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) \
	GLOBAL_PLACE_SCRIPT=flow/lp_global_place.tcl
LP_BASE_VARS := $(LP_COMMON_VARS) FLOW_BUILD=$(LP_BASE)
LP_VARS := $(LP_COMMON_VARS) FLOW_BUILD=$(LP_FLOW) SPARE_BASE=$(LP_BASE) \
	PLACEMENT_IMAGE=doc/images/lp_placement.png LAYOUT_IMAGE=doc/images/lp_layout.png \
	SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_REPORT=build/signoff/vicuna_sma_133_lp/report.json \
	CHECKS_BUILD=$(LP_CHECKS) POWER_BUILD=$(LP_POWER) TIMING_RECORD=$(LP_DIR)/paths IMAGE_MARK=u_root_gate

# Synthesis and the global placement without spares
.PHONY: lp-synth lp-base lp-ci-flow
lp-synth: lp-source
	$(MAKE) --no-print-directory $(LP_BASE_VARS) synth

# Synthesis to global placement with the equivalence proof, for continuous integration
lp-ci-flow: lp-source $(G133_PIN_REFERENCE)
	$(MAKE) --no-print-directory $(LP_BASE_VARS) ci-flow

lp-base: lp-source $(G133_PIN_REFERENCE)
	$(MAKE) --no-print-directory $(LP_BASE_VARS) $(LP_BASE)/3_global_place.odb

# The flow's own targets in the level's folder: make lp-spares, lp-place, lp-cts, lp-final and so on
LP_TARGETS := place image early cts global-route route routed-timing eco final gds views layout-image \
	handoff-sdc check-handoff-sdc timing-record timing-placed macro-lead
.PHONY: $(LP_TARGETS:%=lp-%) lp-spares layout-lp

lp-spares: lp-base
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_FLOW)/3_global_place.def

$(LP_TARGETS:%=lp-%): lp-%: lp-base
	$(MAKE) --no-print-directory $(LP_VARS) $*

# The layout to GDS, views and picture, in one make so that no two stages run at once
layout-lp: lp-base
	$(MAKE) --no-print-directory $(LP_VARS) final gds views layout-image
	$(MAKE) --no-print-directory lp-root-image

# Floorplan and scan check on the layout in $(1), with release 1.6's own floorplan and release 1.0's macro places
# in $(2): its final layout, or its placed one in CI, since its macros are fixed at its floorplan
check_floorplan_lp = FLOORPLAN_DEF=$(LP_BASE)/1_floorplan.def PLACED_DEF=$(1) MACRO_REFERENCE_DEF=$(2) \
	openroad -no_init -exit scripts/check_floorplan.tcl

# Spare check on the database $(1) against the level's spare list
check_spares_lp = LAYOUT_ODB=$(1) SPARE_LIST=$(LP_FLOW)/spares.txt FLOORPLAN_DEF=$(LP_BASE)/1_floorplan.def \
	FLOW_SETTINGS=flow/settings_133_lp.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) \
	$(ROUTER) scripts/check_spares.tcl

.PHONY: check-floorplan-lp check-floorplan-lp-bad check-spares-lp check-spares-lp-bad check-floorplan-lp-placed \
	check-spares-lp-placed ci-lp scan-shift-lp check-abstract-lp check-macro-lead-lp check-macro-lead-lp-bad \
	check-read-registers-lp clock-groups-lp signoff-lp-layout signoff-lp

# Continuous integration: the spares on the level's global placement, the two checks and the early sign-off
check-floorplan-lp-placed: lp-spares
	$(call check_floorplan_lp,$(LP_FLOW)/3_global_place.def,$(G133_PIN_REFERENCE))

check-spares-lp-placed: lp-spares
	$(call check_spares_lp,$(LP_FLOW)/3_global_place.odb)

ci-lp: check-floorplan-lp-placed check-spares-lp-placed lp-early

# Own checks on the final layout
check-floorplan-lp: layout-lp final
	$(call check_floorplan_lp,$(LP_FLOW)/final.def,$(FLOW_BUILD)/final.def)

# The check must still refuse a layout with a turned macro and a pin on the north edge
check-floorplan-lp-bad: layout-lp final
	@mkdir -p $(LP_CHECKS)
	BAD_DEF_IN=$(LP_FLOW)/final.def BAD_DEF_OUT=$(LP_CHECKS)/bad_placement.def \
		openroad -no_init -exit tests/cases/floorplan/make_bad_placement.tcl
	@if $(call check_floorplan_lp,$(LP_CHECKS)/bad_placement.def,$(FLOW_BUILD)/final.def) > $(LP_CHECKS)/bad_floorplan.log 2>&1; then \
		tail -5 $(LP_CHECKS)/bad_floorplan.log; echo "check-floorplan-lp-bad: the check passed a bad layout"; exit 1; fi
	@grep "FAIL" $(LP_CHECKS)/bad_floorplan.log
	@echo "check-floorplan-lp-bad: the check refused the bad layout, as it must"

check-spares-lp: layout-lp
	$(call check_spares_lp,$(LP_FLOW)/final.odb)

# The check must refuse a layout with one spare wired into the logic
check-spares-lp-bad: layout-lp
	@mkdir -p $(LP_CHECKS)
	LAYOUT_ODB=$(LP_FLOW)/final.odb BAD_ODB=$(LP_CHECKS)/bad_spare.odb \
		$(ROUTER) tests/cases/spares/wire_spare.tcl
	@if $(call check_spares_lp,$(LP_CHECKS)/bad_spare.odb) > $(LP_CHECKS)/bad_spare.log 2>&1; then \
		tail -5 $(LP_CHECKS)/bad_spare.log; echo "check-spares-lp-bad: the check passed a spare wired into the logic"; exit 1; fi
	@grep "FAIL" $(LP_CHECKS)/bad_spare.log
	@grep -q "FAIL.*output" $(LP_CHECKS)/bad_spare.log \
		|| { echo "check-spares-lp-bad: the check failed, but not on the wired output"; exit 1; }
	@echo "check-spares-lp-bad: the check refused the wired spare, as it must"

scan-shift-lp: layout-lp
	python3 tools/scan_shift.py $(LP_FLOW)/final.v --out $(LP_CHECKS)/scan_shift

# Release 1.3's size, signal pins and supply pins, shape for shape
check-abstract-lp: layout-lp layout-g133s
	python3 scripts/compare_abstracts.py $(G133S_FLOW)/vicuna_sma.lef $(LP_FLOW)/vicuna_sma.lef

# At least release 1.0's macro clock lead at both corners
LP_LEADS := $(LP_DIR)/paths/lead_slow.txt $(LP_DIR)/paths/lead_fast.txt

check-macro-lead-lp: macro-lead lp-macro-lead
	python3 scripts/compare_leads.py --reference $(LEAD_TABLES) --candidate $(LP_LEADS)

check-macro-lead-lp-bad: macro-lead lp-macro-lead
	$(call check_lead_bad,$(LP_DIR)/paths,$(LP_CHECKS))

# Every read DOUT pin drives one register alone, with no buffer, within 40 um
check-read-registers-lp: layout-lp
	LAYOUT_DEF=$(LP_FLOW)/final.def openroad -no_init -no_splash -exit scripts/check_read_registers.tcl

# Clock arrival of the always-on sinks against those behind the root gate, at both corners
clock-groups-lp: layout-lp
	@mkdir -p $(LP_DIR)/paths
	LAYOUT_ODB=$(LP_FLOW)/final.odb SDC_FILE=constraints/vicuna_sma_133_lp_func.sdc FLOW_DIR=$(LP_FLOW) THREADS=$(FLOW_THREADS) \
		FLOW_SETTINGS=flow/settings_133_lp.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) OUT=$(LP_DIR)/paths/clock_groups.txt \
		$(ROUTER) scripts/clock_groups.tcl

# The whole sign-off of release 1.6, then its own checks on the layout
signoff-lp-layout: layout-lp
	signoff run $(LP_CONFIG)
	$(MAKE) check-floorplan-lp check-floorplan-lp-bad check-spares-lp check-spares-lp-bad scan-shift-lp \
		check-abstract-lp check-macro-lead-lp check-macro-lead-lp-bad check-read-registers-lp clock-groups-lp \
		power-lp power-lp-bad clock-split-bad

# With release 1.6's own function checks and the proof of the root gate rule
signoff-lp: signoff-lp-layout
	$(MAKE) units-lp xcheck-lp cell-checks-lp bench-lp bench-lp-bad mutant112-lp bench-lp-mend \
		bench-lp-unmended bench-lp-no-catch mutant101-lp prove-root-rule prove-root-rule-bad

# Picture of the layout with the root gate in black, the always-on clock trunks in orange and their sinks in red
LP_ROOT_IMAGE := doc/images/lp_root.png

.PHONY: lp-root-image
lp-root-image: $(LP_ROOT_IMAGE)

$(LP_FLOW)/root_image.hash: $(LP_FLOW)/final.def flow/lp_image.py FORCE
	$(hash_inputs)

$(LP_ROOT_IMAGE): $(LP_FLOW)/root_image.hash
	@mkdir -p $(@D)
	@DEF_FILE=$(LP_FLOW)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=900 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		$(KLAYOUT) -zz -r flow/lp_image.py 2>&1 | grep -v "No mapping for"
