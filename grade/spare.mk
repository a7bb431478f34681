# Vicuna-SMA release 1.3: the 133 MHz grade with spare cells for metal-only changes
#
# The grade's copy of the source, synthesis, floorplan and global placement serve this
# level unchanged; its own flow starts with the spare stage on the grade's global placement
# and runs the grade's later stages in a folder of its own.

G133S_DIR := build/g133s
G133S_CONFIG := signoff/vicuna_sma_133_spare.toml
G133S_FLOW := $(G133S_DIR)/flow
G133S_CHECKS := $(G133S_DIR)/checks
G133S_POWER := $(G133S_DIR)/power
G133S_VARS := DESIGN_JSON=$(G133_DESIGN) SYNTH_BUILD=$(G133_DIR)/synth FLOW_BUILD=$(G133S_FLOW) \
	SDC_FUNC=constraints/vicuna_sma_133_func.sdc SDC_STEM=constraints/vicuna_sma_133 \
	FLOW_SETTINGS=flow/settings_133_spare.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) SPARE_BASE=$(G133_FLOW) \
	PLACEMENT_IMAGE=doc/images/g133s_placement.png LAYOUT_IMAGE=doc/images/g133s_layout.png \
	SIGNOFF_CONFIG=$(G133S_CONFIG) SIGNOFF_REPORT=build/signoff/vicuna_sma_133_spare/report.json \
	CHECKS_BUILD=$(G133S_CHECKS) POWER_BUILD=$(G133S_POWER) \
	TIMING_RECORD=$(G133S_DIR)/paths IMAGE_MARK=spare_

# The grade's global placement, which the spare stage starts from
.PHONY: g133s-base
g133s-base: g133-source $(G133_PIN_REFERENCE)
	$(MAKE) --no-print-directory $(G133_VARS) $(G133_FLOW)/3_global_place.odb

# The flow's own targets in this level's folders: make g133s-spares, g133s-place, g133s-final and so on
G133S_TARGETS := place image early cts global-route route routed-timing eco final gds views layout-image \
	handoff-sdc check-handoff-sdc timing-record timing-placed macro-lead
.PHONY: $(G133S_TARGETS:%=g133s-%) g133s-spares

g133s-spares: g133s-base
	$(MAKE) --no-print-directory $(G133S_VARS) $(G133S_FLOW)/3_global_place.def

$(G133S_TARGETS:%=g133s-%): g133s-%: g133s-base
	$(MAKE) --no-print-directory $(G133S_VARS) $*

# Cost of the spare list from the Liberty areas, against the cap and the utilization band
SPARE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
count_groups = $$(awk '$$2 == "$(1)" { print $$1 }' $(G133S_FLOW)/spares.txt | sort -u | wc -l)
spare_cost = python3 scripts/spare_cost.py flow/settings_133_spare.tcl $(SPARE_LIBERTY) --clusters $(1) \
	--channel-groups $(call count_groups,channel) --core-area 2763835.6 --start-utilization 53.09

.PHONY: spare-cost spare-cost-bad
spare-cost: g133s-spares
	$(call spare_cost,$(call count_groups,cluster))

# The cost must refuse a plan with one cluster more, which passes the cap
spare-cost-bad: g133s-spares
	@mkdir -p $(G133S_CHECKS)
	@if $(call spare_cost,$$(($(call count_groups,cluster) + 1))) > $(G133S_CHECKS)/bad_cost.log; then \
		cat $(G133S_CHECKS)/bad_cost.log; echo "spare-cost-bad: the cost passed a plan over the cap"; exit 1; fi
	@tail -2 $(G133S_CHECKS)/bad_cost.log
	@echo "spare-cost-bad: the cost refused the plan with one cluster more, as it must"

# The layout to GDS, views and picture, in one make so that no two stages run at once
.PHONY: layout-g133s
layout-g133s: g133s-base
	$(MAKE) --no-print-directory $(G133S_VARS) final gds views layout-image

# Floorplan and scan check with the spares counted, on the layout in $(1), with release 1.0's macro places in $(2)
# The floorplan is the grade's, which this level shares.
check_floorplan_spares = FLOORPLAN_DEF=$(G133_FLOW)/1_floorplan.def PLACED_DEF=$(1) MACRO_REFERENCE_DEF=$(2) \
	openroad -no_init -exit scripts/check_floorplan.tcl

# Spare check on the database $(1) against the spare list, in the router, which wrote the database
check_spares = LAYOUT_ODB=$(1) SPARE_LIST=$(G133S_FLOW)/spares.txt FLOORPLAN_DEF=$(G133_FLOW)/1_floorplan.def \
	FLOW_SETTINGS=flow/settings_133_spare.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) \
	$(ROUTER) scripts/check_spares.tcl

.PHONY: check-floorplan-g133s check-floorplan-g133s-bad check-spares-g133s check-spares-g133s-bad \
	check-floorplan-g133s-placed check-spares-g133s-placed ci-g133s \
	scan-shift-g133s power-g133s check-abstract-g133s check-macro-lead-g133s check-macro-lead-g133s-bad \
	check-read-registers-g133s signoff-g133s-layout signoff-g133s

# Continuous integration: the spares on the grade's global placement, the two checks and the early sign-off
# Release 1.0's macros are fixed at its floorplan, so its placed layout gives their final places.
check-floorplan-g133s-placed: g133s-spares
	$(call check_floorplan_spares,$(G133S_FLOW)/3_global_place.def,$(G133_PIN_REFERENCE))

check-spares-g133s-placed: g133s-spares
	$(call check_spares,$(G133S_FLOW)/3_global_place.odb)

ci-g133s: check-floorplan-g133s-placed check-spares-g133s-placed g133s-early

# Own checks on the final layout
check-floorplan-g133s: layout-g133s final
	$(call check_floorplan_spares,$(G133S_FLOW)/final.def,$(FLOW_BUILD)/final.def)

# The check must still refuse a layout with a turned macro and a pin on the north edge
check-floorplan-g133s-bad: layout-g133s final
	@mkdir -p $(G133S_CHECKS)
	BAD_DEF_IN=$(G133S_FLOW)/final.def BAD_DEF_OUT=$(G133S_CHECKS)/bad_placement.def \
		openroad -no_init -exit tests/cases/floorplan/make_bad_placement.tcl
	@if $(call check_floorplan_spares,$(G133S_CHECKS)/bad_placement.def,$(FLOW_BUILD)/final.def) > $(G133S_CHECKS)/bad_floorplan.log 2>&1; then \
		tail -5 $(G133S_CHECKS)/bad_floorplan.log; echo "check-floorplan-g133s-bad: the check passed a bad layout"; exit 1; fi
	@grep "FAIL" $(G133S_CHECKS)/bad_floorplan.log
	@echo "check-floorplan-g133s-bad: the check refused the bad layout, as it must"

check-spares-g133s: layout-g133s
	$(call check_spares,$(G133S_FLOW)/final.odb)

# The check must refuse a layout with one spare wired into the logic
check-spares-g133s-bad: layout-g133s
	@mkdir -p $(G133S_CHECKS)
	LAYOUT_ODB=$(G133S_FLOW)/final.odb BAD_ODB=$(G133S_CHECKS)/bad_spare.odb \
		$(ROUTER) tests/cases/spares/wire_spare.tcl
	@if $(call check_spares,$(G133S_CHECKS)/bad_spare.odb) > $(G133S_CHECKS)/bad_spare.log 2>&1; then \
		tail -5 $(G133S_CHECKS)/bad_spare.log; echo "check-spares-g133s-bad: the check passed a spare wired into the logic"; exit 1; fi
	@grep "FAIL" $(G133S_CHECKS)/bad_spare.log
	@grep -q "FAIL.*output" $(G133S_CHECKS)/bad_spare.log \
		|| { echo "check-spares-g133s-bad: the check failed, but not on the wired output"; exit 1; }
	@echo "check-spares-g133s-bad: the check refused the wired spare, as it must"

scan-shift-g133s: layout-g133s
	python3 tools/scan_shift.py $(G133S_FLOW)/final.v --out $(G133S_CHECKS)/scan_shift

power-g133s: layout-g133s
	@mkdir -p $(G133S_POWER)
	set -o pipefail; python3 tools/power.py --design-file $(G133_DESIGN) --design $(G133S_FLOW)/final.odb \
		--out $(G133S_POWER) --jobs $(POWER_JOBS) --reuse --stage routed 2>&1 | tee $(G133S_POWER)/routed.txt

# Release 1.0's size, signal pins and supply pins
check-abstract-g133s: layout-g133s views
	python3 scripts/compare_abstracts.py $(FLOW_BUILD)/vicuna_sma.lef $(G133S_FLOW)/vicuna_sma.lef

# At least release 1.0's macro clock lead at both corners
G133S_LEADS := $(G133S_DIR)/paths/lead_slow.txt $(G133S_DIR)/paths/lead_fast.txt

check-macro-lead-g133s: macro-lead g133s-macro-lead
	python3 scripts/compare_leads.py --reference $(LEAD_TABLES) --candidate $(G133S_LEADS)

check-macro-lead-g133s-bad: macro-lead g133s-macro-lead
	$(call check_lead_bad,$(G133S_DIR)/paths,$(G133S_CHECKS))

# Every read DOUT pin drives one register alone, with no buffer, within 40 um
check-read-registers-g133s: layout-g133s
	LAYOUT_DEF=$(G133S_FLOW)/final.def openroad -no_init -no_splash -exit scripts/check_read_registers.tcl

# The whole sign-off of release 1.3, then its own checks on the layout
signoff-g133s-layout: layout-g133s
	signoff run $(G133S_CONFIG)
	$(MAKE) check-floorplan-g133s check-floorplan-g133s-bad check-spares-g133s check-spares-g133s-bad \
		spare-cost spare-cost-bad scan-shift-g133s power-g133s check-abstract-g133s \
		check-macro-lead-g133s check-macro-lead-g133s-bad check-read-registers-g133s

# Alone, with the grade's function checks (reset X, cell checks) and the bad cases of
# the abstract and read-register checks, which make signoff runs once with the grade
signoff-g133s: signoff-g133s-layout
	$(MAKE) xcheck-g133 cell-checks-g133 check-abstract-g133-bad check-read-registers-g133-bad
