# Vicuna-SMA release 1.4

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(G133_PATCHES) eco/eco2_rtl.patch eco/eco2_tests.patch
ECO2_CONFIG := signoff/vicuna_sma_133_eco2.toml
ECO2_DESIGN := grade/vicuna_sma_133_eco2.json
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_POWER := $(ECO2_DIR)/power
ECO2_MASK_REPORT := $(ECO2_CHECKS)/masks.log

# Copy rtl/ and tb/ with release 1.3's patches and the change's own
$(ECO2_DIR)/source.hash: $(ECO2_PATCHES) $(shell find rtl tb -type f | sort) FORCE
	$(hash_inputs)

$(ECO2_SRC)/applied: $(ECO2_DIR)/source.hash
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		echo "Applying $$patch"; \
		patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco2-source eco2-synth
eco2-source: $(ECO2_SRC)/applied

# The patched RTL with the grade's synthesis settings, only as the reference for equivalence
eco2-synth: eco2-source
	$(MAKE) --no-print-directory $(G133_VARS) DESIGN_JSON=$(ECO2_DESIGN) SYNTH_BUILD=$(ECO2_SYNTH) synth

# Function of release 1.4: unit benches, sign-off's function group, reset X and cell checks
.PHONY: units-eco2 signoff-function-eco2 xcheck-eco2 cell-checks-eco2

units-eco2: eco2-source
	python3 tools/run_units.py --design $(ECO2_DESIGN) --out $(ECO2_CHECKS)/units

signoff-function-eco2: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2-function

xcheck-eco2: eco2-source
	python3 tools/xcheck.py --design $(ECO2_DESIGN) --out $(ECO2_CHECKS)/xcheck

cell-checks-eco2: eco2-source
	python3 tools/run_bench.py --design $(ECO2_DESIGN) --cell-checks --out $(ECO2_CHECKS)/cell_checks

# The metal-only change on release 1.3's final layout
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_BASE_SUMS := tests/cases/rebuild/run017.sha256
ECO2_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO2_ENV := FLOW_DIR=$(ECO2_FLOW) START_DIR=$(G133S_FLOW) SDC_FILE=constraints/vicuna_sma_133_func.sdc \
	THREADS=$(FLOW_THREADS) FLOW_SETTINGS=flow/settings_133_spare.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) \
	SPARE_LIST=$(G133S_FLOW)/spares.txt TAPS=$(ECO2_FLOW)/taps.txt FLOW_HOOKS=$(ROUTER_HOOKS)
ECO2_COMMON := flow/eco2_common.tcl scripts/clock_report.tcl flow/corners.tcl flow/settings.tcl flow/settings_133.tcl \
	flow/settings_133_spare.tcl flow/views.tcl constraints/vicuna_sma_133_func.sdc
ECO2_BASE := $(G133S_FLOW)/final.odb $(G133S_FLOW)/final.def $(G133S_FLOW)/final.gds \
	$(G133S_FLOW)/final_slow.spef $(G133S_FLOW)/final_fast.spef $(G133S_FLOW)/spares.txt

.PHONY: eco2-base eco2-change

# The base must be release 1.3 as run 017 made it
eco2-base: $(ECO2_FLOW)/base.pass

$(ECO2_FLOW)/base.hash: $(ECO2_BASE) $(ECO2_BASE_SUMS) FORCE
	$(hash_inputs)

$(ECO2_FLOW)/base.pass: $(ECO2_FLOW)/base.hash
	@sha256sum --strict -c $(ECO2_BASE_SUMS) || { echo "The base is not release 1.3 as run 017 made it"; exit 1; }
	@touch $@

# The stage must refuse a base whose GDS differs from run 017's by its checksum
.PHONY: eco2-base-bad
eco2-base-bad:
	@mkdir -p $(ECO2_CHECKS)/bad_base
	@awk '$$2 ~ /final.gds$$/ { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } 1' OFS='  ' $(ECO2_BASE_SUMS) \
		> $(ECO2_CHECKS)/bad_base/run017.sha256
	@if $(MAKE) --no-print-directory eco2-base ECO2_FLOW=$(ECO2_CHECKS)/bad_base \
			ECO2_BASE_SUMS=$(ECO2_CHECKS)/bad_base/run017.sha256 > $(ECO2_CHECKS)/bad_base/make.log 2>&1; then \
		cat $(ECO2_CHECKS)/bad_base/make.log; echo "eco2-base-bad: the stage took a base whose GDS differs"; exit 1; fi
	@grep -E "FAILED|not release 1.3" $(ECO2_CHECKS)/bad_base/make.log
	@grep -q "final.gds: FAILED" $(ECO2_CHECKS)/bad_base/make.log \
		|| { echo "eco2-base-bad: the stage stopped, but not on the GDS"; exit 1; }
	@echo "eco2-base-bad: the stage refused the base, as it must"

# Nets that the change taps, found by simulating release 1.3's netlist
$(ECO2_FLOW)/taps.hash: $(ECO2_FLOW)/base.pass $(G133S_FLOW)/final.v scripts/eco2_taps.py FORCE
	$(hash_inputs)

$(ECO2_FLOW)/taps.txt: $(ECO2_FLOW)/taps.hash
	@echo "Finding the tapped nets"
	@set -o pipefail; python3 scripts/eco2_taps.py $(G133S_FLOW)/final.v $(ECO2_LIBERTY) --out $@ | tee $(ECO2_FLOW)/taps.log

# Spares wired and the changed nets routed
$(ECO2_FLOW)/change.hash: $(ECO2_FLOW)/base.pass $(ECO2_FLOW)/taps.txt flow/eco2_change.tcl $(ECO2_COMMON) FORCE
	$(hash_inputs)

$(ECO2_FLOW)/eco2_route.odb $(ECO2_FLOW)/eco2_plan.rpt $(ECO2_FLOW)/spares_used.txt $(ECO2_FLOW)/spares_left.txt \
$(ECO2_FLOW)/eco2_rerouted.txt \
$(ECO2_FLOW)/eco2_start_slacks.txt $(ECO2_FLOW)/eco2_start_cells.txt $(ECO2_FLOW)/eco2_start_spread.txt &: $(ECO2_FLOW)/change.hash
	@echo "Metal-only change"
	@$(call lay_out,flow/eco2_change.tcl,$(ECO2_ENV),$(ECO2_FLOW)/eco2_change.log)
	@grep -E "^(ECO|Router violations|Antenna)" $(ECO2_FLOW)/eco2_change.log

eco2-change: $(ECO2_FLOW)/eco2_route.odb

# Final database, netlist, parasitics, constraints and the change's report
ECO2_FINAL := $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.sdc \
	$(ECO2_FLOW)/final_slow.spef $(ECO2_FLOW)/final_fast.spef

$(ECO2_FLOW)/final.hash: $(ECO2_FLOW)/eco2_route.odb $(ECO2_FLOW)/eco2_plan.rpt $(ECO2_FLOW)/spares_used.txt \
		$(ECO2_FLOW)/eco2_rerouted.txt $(ECO2_FLOW)/eco2_start_slacks.txt $(ECO2_FLOW)/eco2_start_cells.txt \
		$(ECO2_FLOW)/eco2_start_spread.txt flow/eco2_final.tcl $(ECO2_COMMON) FORCE
	$(hash_inputs)

$(ECO2_FINAL) $(ECO2_FLOW)/eco2.rpt &: $(ECO2_FLOW)/final.hash
	@echo "Final layout of the change"
	@$(call lay_out,flow/eco2_final.tcl,$(ECO2_ENV),$(ECO2_FLOW)/final.log)
	@cat $(ECO2_FLOW)/final.rpt

# The change's goals, judged again on every call until they are met
$(ECO2_FLOW)/goals.pass: $(ECO2_FLOW)/eco2.rpt
	@sed -n '/^Goals/,$$p' $<
	@grep -q "^Goals" $< || { echo "$< judges no goals"; exit 1; }
	@! grep -q "MISSED" $< || { echo "The change misses goals: see $<"; exit 1; }
	@touch $@

.PHONY: eco2-final eco2-layout
eco2-final: $(ECO2_FLOW)/final.def
eco2-layout: $(ECO2_FLOW)/goals.pass

# Equivalence of the changed netlist with the patched RTL
$(ECO2_FLOW)/equivalence.hash: $(ECO2_FLOW)/final.v $(ECO2_SYNTH)/vicuna_sma.v tools/prove_equivalence.sh \
		tools/equivalence.yaml flow/views.tcl FORCE
	$(hash_inputs)

$(ECO2_FLOW)/equivalence.pass: $(ECO2_FLOW)/equivalence.hash
	@$(call prove_equivalence,$(ECO2_FLOW)/final.v,$(ECO2_SYNTH)/rtl.f,$(ECO2_SYNTH)/stages,$(ECO2_FLOW)/equivalence)
	@touch $@

# GDS of the changed layout
$(ECO2_FLOW)/gds.hash: $(ECO2_FLOW)/final.def flow/merge_gds.py FORCE
	$(hash_inputs)

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/gds.hash
	@echo "GDS of the change"
	@DEF_FILE=$(ECO2_FLOW)/final.def GDS_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		$(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO2_FLOW)/gds.log 2>&1 || { tail -30 $(ECO2_FLOW)/gds.log; exit 1; }
	@tail -3 $(ECO2_FLOW)/gds.log

# Abstract and timing views, one session for each corner
$(ECO2_FLOW)/views.hash: $(ECO2_FINAL) flow/views_out.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(ECO2_FLOW)/view.sdc: constraints/vicuna_sma_133_func.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

$(ECO2_FLOW)/vicuna_sma.lef: $(ECO2_FLOW)/views.hash $(ECO2_FLOW)/view.sdc
	@echo "Abstract of the change"
	@$(call lay_out,flow/views_out.tcl,$(ECO2_ENV) VIEW=abstract,$(ECO2_FLOW)/view_abstract.log)

$(ECO2_FLOW)/vicuna_sma_%.lib: $(ECO2_FLOW)/views.hash $(ECO2_FLOW)/view.sdc
	@echo "Timing view of the change at the $* corner"
	@$(call lay_out,flow/views_out.tcl,$(ECO2_ENV) VIEW=$* SDC_FILE=$(ECO2_FLOW)/view.sdc,$(ECO2_FLOW)/view_$*.log)

.PHONY: eco2-equivalence eco2-gds eco2-views
eco2-equivalence: $(ECO2_FLOW)/equivalence.pass
eco2-gds: $(ECO2_FLOW)/final.gds
eco2-views: $(ECO2_FLOW)/vicuna_sma.lef $(ECO2_FLOW)/vicuna_sma_slow.lib $(ECO2_FLOW)/vicuna_sma_fast.lib

# Picture of the change: used spares in red, new nets in orange, release 1.3's nets routed anew in blue
ECO2_IMAGE := doc/images/eco2_change.png

.PHONY: eco2-image
eco2-image: $(ECO2_IMAGE)

$(ECO2_FLOW)/image.hash: $(ECO2_FLOW)/final.def $(ECO2_FLOW)/spares_used.txt $(ECO2_FLOW)/eco2_rerouted.txt flow/eco2_image.py FORCE
	$(hash_inputs)

$(ECO2_IMAGE): $(ECO2_FLOW)/image.hash
	@mkdir -p $(@D)
	@DEF_FILE=$(ECO2_FLOW)/final.def IMAGE_FILE=$@ USED_SPARES=$(ECO2_FLOW)/spares_used.txt \
		REROUTED_NETS=$(ECO2_FLOW)/eco2_rerouted.txt PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		$(KLAYOUT) -zz -r flow/eco2_image.py 2>&1 | grep -v "No mapping for"

# Release 1.3's layout, then the change, GDS, views and picture, in one make so that no two stages run at once
.PHONY: layout-eco2
layout-eco2: layout-g133s eco2-synth
	$(MAKE) --no-print-directory eco2-layout eco2-gds eco2-views eco2-image

# Hand-off constraints of each mode, one session a corner
ECO2_HANDOFF_SDCS := $(HANDOFF_MODES:%=$(ECO2_FLOW)/vicuna_sma_%_handoff.sdc)
ECO2_HANDOFF_HASHES := $(HANDOFF_MODES:%=$(ECO2_FLOW)/handoff_sdc_%.hash)
ECO2_HANDOFF_ENV = LAYOUT_DIR=$(ECO2_FLOW) OUT_DIR=$(ECO2_FLOW) THREADS=$(FLOW_THREADS) MODE=$* \
	SDC_FILE=constraints/vicuna_sma_133_$*.sdc FLOW_SETTINGS=flow/settings_133_spare.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE)

$(ECO2_HANDOFF_HASHES): $(ECO2_FLOW)/handoff_sdc_%.hash: $(ECO2_FINAL) constraints/vicuna_sma_133_%.sdc $(SIGNOFF_PROCS) \
		flow/handoff_sdc.tcl flow/settings.tcl flow/settings_133.tcl flow/views.tcl FORCE
	$(hash_inputs)

$(ECO2_HANDOFF_SDCS): $(ECO2_FLOW)/vicuna_sma_%_handoff.sdc: $(ECO2_FLOW)/handoff_sdc_%.hash
	@echo "Hand-off constraints of the $* mode"
	@$(call lay_out,flow/handoff_sdc.tcl,$(ECO2_HANDOFF_ENV) CORNER=fast,$(ECO2_FLOW)/handoff_sdc_$*_fast.log)
	@$(call lay_out,flow/handoff_sdc.tcl,$(ECO2_HANDOFF_ENV) CORNER=slow,$(ECO2_FLOW)/handoff_sdc_$*_slow.log)
	@grep -h -E "^(Mean insertion|Wrote)" $(ECO2_FLOW)/handoff_sdc_$*_fast.log $(ECO2_FLOW)/handoff_sdc_$*_slow.log

# The hand-off constraints against release 1.4's own sign-off
.PHONY: eco2-handoff-sdc check-handoff-sdc-eco2
eco2-handoff-sdc: $(ECO2_HANDOFF_SDCS)

check-handoff-sdc-eco2: HANDOFF_LAYOUT := $(ECO2_FLOW)
check-handoff-sdc-eco2: SIGNOFF_REPORT := build/signoff/vicuna_sma_133_eco2/report.json
check-handoff-sdc-eco2: eco2-handoff-sdc
	@status=0; for mode in $(HANDOFF_MODES); do \
		$(call check_handoff_sdc,$$mode,$(ECO2_FLOW)/vicuna_sma_$${mode}_handoff.sdc) || status=1; \
	done; exit $$status

# Own checks on release 1.4's layout
.PHONY: scan-shift-eco2 power-eco2 check-abstract-eco2 eco2-macro-lead check-macro-lead-eco2 check-macro-lead-eco2-bad \
	check-read-registers-eco2 signoff-eco2-layout signoff-eco2

scan-shift-eco2:
	python3 tools/scan_shift.py $(ECO2_FLOW)/final.v --out $(ECO2_CHECKS)/scan_shift

power-eco2:
	@mkdir -p $(ECO2_POWER)
	set -o pipefail; python3 tools/power.py --design-file $(ECO2_DESIGN) --design $(ECO2_FLOW)/final.odb \
		--out $(ECO2_POWER) --jobs $(POWER_JOBS) --reuse --stage routed 2>&1 | tee $(ECO2_POWER)/routed.txt

# Release 1.3's size, signal pins and supply pins
check-abstract-eco2:
	python3 scripts/compare_abstracts.py $(G133S_FLOW)/vicuna_sma.lef $(ECO2_FLOW)/vicuna_sma.lef

# At least release 1.0's macro clock lead at both corners
ECO2_LEADS := $(ECO2_DIR)/paths/lead_slow.txt $(ECO2_DIR)/paths/lead_fast.txt

eco2-macro-lead:
	$(MAKE) --no-print-directory $(G133S_VARS) TIMING_LAYOUT=$(ECO2_FLOW) TIMING_RECORD=$(ECO2_DIR)/paths macro-lead

check-macro-lead-eco2: macro-lead eco2-macro-lead
	python3 scripts/compare_leads.py --reference $(LEAD_TABLES) --candidate $(ECO2_LEADS)

check-macro-lead-eco2-bad: macro-lead eco2-macro-lead
	$(call check_lead_bad,$(ECO2_DIR)/paths,$(ECO2_CHECKS))

# Every read DOUT pin drives one register alone, with no buffer, within 40 um
check-read-registers-eco2:
	LAYOUT_DEF=$(ECO2_FLOW)/final.def openroad -no_init -no_splash -exit scripts/check_read_registers.tcl

# The whole sign-off of release 1.4, then its own checks on the layout
signoff-eco2-layout: layout-eco2
	signoff run $(ECO2_CONFIG)
	$(MAKE) eco2-equivalence eco2-base-bad check-masks-eco2 check-masks-eco2-bad check-spares-eco2 check-spares-eco2-bad \
		check-floorplan-eco2 check-floorplan-eco2-bad scan-shift-eco2 power-eco2 check-abstract-eco2 \
		check-macro-lead-eco2 check-macro-lead-eco2-bad check-read-registers-eco2

# With release 1.4's own function checks
signoff-eco2: signoff-eco2-layout
	$(MAKE) units-eco2 xcheck-eco2 cell-checks-eco2 bench-eco2-bad mutants-eco2
