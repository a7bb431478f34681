# Vicuna-SMA 133 MHz grade

G133_DIR := build/g133
G133_SRC := $(G133_DIR)/src
G133_PATCHES := eco/rtl.patch eco/tests.patch $(sort $(wildcard grade/*.patch))
G133_CONFIG := signoff/vicuna_sma_133.toml
G133_DESIGN := grade/vicuna_sma_133.json
G133_FLOW := $(G133_DIR)/flow
G133_PIN_REFERENCE := build/flow/3_global_place.def
G133_VARS := DESIGN_JSON=$(G133_DESIGN) SYNTH_BUILD=$(G133_DIR)/synth FLOW_BUILD=$(G133_FLOW) \
	SDC_FUNC=constraints/vicuna_sma_133_func.sdc SDC_STEM=constraints/vicuna_sma_133 \
	FLOW_SETTINGS=flow/settings_133.tcl PIN_REFERENCE=$(G133_PIN_REFERENCE) \
	PLACEMENT_IMAGE=doc/images/g133_placement.png LAYOUT_IMAGE=doc/images/g133_layout.png \
	SIGNOFF_CONFIG=$(G133_CONFIG) SIGNOFF_REPORT=build/signoff/vicuna_sma_133/report.json \
	CHECKS_BUILD=$(G133_DIR)/checks POWER_BUILD=$(G133_DIR)/power \
	TIMING_RECORD=$(G133_DIR)/paths

# Copy rtl/ and tb/ with release 1.1's patches and the grade's own (grade/*.patch, none so far)
# The copy keeps rtl/ and tb/ building releases 1.0 and 1.1.
$(G133_DIR)/source.hash: $(G133_PATCHES) $(shell find rtl tb -type f | sort) FORCE
	$(hash_inputs)

$(G133_SRC)/applied: $(G133_DIR)/source.hash
	@rm -rf $(G133_SRC)
	@mkdir -p $(G133_SRC)
	@cp -r rtl tb $(G133_SRC)/
	@for patch in $(G133_PATCHES); do \
		echo "Applying $$patch"; \
		patch -s -p1 -d $(G133_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: g133-source
g133-source: $(G133_SRC)/applied

# Run the flow's own targets in the grade's folders: make g133-synth, g133-place, g133-final and so on
# The pins are copied from release 1.0's placed layout, which is built first.
G133_TARGETS := synth floorplan place check-floorplan check-floorplan-bad image ci-flow early \
	cts global-route route routed-timing eco final gds views layout-image handoff-sdc check-handoff-sdc \
	timing-record timing-placed macro-lead
.PHONY: $(G133_TARGETS:%=g133-%)

$(G133_TARGETS:%=g133-%): g133-%: g133-source $(G133_PIN_REFERENCE)
	$(MAKE) --no-print-directory $(G133_VARS) $*

# Function of the grade: unit benches, sign-off's function group and the reset X check
G133_CHECKS := $(G133_DIR)/checks
G133_POWER := $(G133_DIR)/power

.PHONY: units-g133 signoff-function-g133 xcheck-g133 cell-checks-g133 layout-g133 check-floorplan-g133 \
	scan-shift-g133 power-g133 check-abstract-g133 check-abstract-g133-bad check-macro-lead-g133 check-macro-lead-g133-bad \
	check-read-registers-g133 check-read-registers-g133-bad signoff-g133

units-g133: g133-source
	python3 tools/run_units.py --design $(G133_DESIGN) --out $(G133_CHECKS)/units

signoff-function-g133: g133-source
	signoff run $(G133_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/g133-function

xcheck-g133: g133-source
	python3 tools/xcheck.py --design $(G133_DESIGN) --out $(G133_CHECKS)/xcheck

cell-checks-g133: g133-source
	python3 tools/run_bench.py --design $(G133_DESIGN) --cell-checks --out $(G133_CHECKS)/cell_checks

# The layout to GDS, views and hand-off constraints, in one make so that no two stages run at once
layout-g133: g133-source $(G133_PIN_REFERENCE)
	$(MAKE) --no-print-directory $(G133_VARS) synth final gds views layout-image

# Own checks on the grade's layout
check-floorplan-g133: layout-g133
	FLOORPLAN_DEF=$(G133_FLOW)/1_floorplan.def PLACED_DEF=$(G133_FLOW)/final.def \
		openroad -no_init -exit scripts/check_floorplan.tcl

scan-shift-g133: layout-g133
	python3 tools/scan_shift.py $(G133_FLOW)/final.v --out $(G133_CHECKS)/scan_shift

power-g133: layout-g133
	@mkdir -p $(G133_POWER)
	set -o pipefail; python3 tools/power.py --design-file $(G133_DESIGN) --design $(G133_FLOW)/final.odb \
		--out $(G133_POWER) --jobs $(POWER_JOBS) --reuse --stage routed 2>&1 | tee $(G133_POWER)/routed.txt

# The grade's abstract must have release 1.0's size, signal pins and supply pins
check-abstract-g133: layout-g133 views
	python3 scripts/compare_abstracts.py $(FLOW_BUILD)/vicuna_sma.lef $(G133_FLOW)/vicuna_sma.lef

# The check must refuse an abstract with one pin moved by a micron
check-abstract-g133-bad: views
	@mkdir -p $(G133_CHECKS)
	python3 tests/cases/abstract/move_pin.py $(FLOW_BUILD)/vicuna_sma.lef $(G133_CHECKS)/bad.lef r_valid
	@if python3 scripts/compare_abstracts.py $(FLOW_BUILD)/vicuna_sma.lef $(G133_CHECKS)/bad.lef > $(G133_CHECKS)/bad_abstract.log; then \
		cat $(G133_CHECKS)/bad_abstract.log; echo "check-abstract-g133-bad: the check passed a moved pin"; exit 1; fi; \
	cat $(G133_CHECKS)/bad_abstract.log; \
	if ! grep -q "FAIL pin r_valid has other shapes" $(G133_CHECKS)/bad_abstract.log; then \
		echo "check-abstract-g133-bad: the check failed, but not on r_valid"; exit 1; fi; \
	echo "check-abstract-g133-bad: the check refused the moved pin, as it must"

# Every macro of the grade must lead its read registers by at least release 1.0's lead, at both corners
G133_LEADS := $(G133_DIR)/paths/lead_slow.txt $(G133_DIR)/paths/lead_fast.txt

check-macro-lead-g133: macro-lead g133-macro-lead
	python3 scripts/compare_leads.py --reference $(LEAD_TABLES) --candidate $(G133_LEADS)

# The check must refuse a table with A2's lead lowered by 0.1 ns
# Lower A2's lead at fast by 0.1 ns in the lead tables of $(1), compare them in the folder $(2), and
# fail unless the check refuses them on A2 at fast; $@ names the target in the messages
define check_lead_bad
@mkdir -p $(2)
python3 tests/cases/macro_lead/lower_lead.py $(1)/lead_fast.txt $(2)/bad_lead_fast.txt A2 0.1
@if python3 scripts/compare_leads.py --reference $(LEAD_TABLES) --candidate $(1)/lead_slow.txt \
	$(2)/bad_lead_fast.txt > $(2)/bad_lead.log; then \
	cat $(2)/bad_lead.log; echo "$@: the check passed a lowered lead"; exit 1; fi; \
cat $(2)/bad_lead.log; \
if ! grep -q "^A2 .* fast .*FAIL$$" $(2)/bad_lead.log; then \
	echo "$@: the check failed, but not on A2 at fast"; exit 1; fi; \
echo "$@: the check refused the lowered lead, as it must"
endef

check-macro-lead-g133-bad: macro-lead g133-macro-lead
	$(call check_lead_bad,$(G133_DIR)/paths,$(G133_CHECKS))

# Every read DOUT pin of the grade drives one register alone, with no buffer, within 40 um
check-read-registers-g133: layout-g133
	LAYOUT_DEF=$(G133_FLOW)/final.def openroad -no_init -no_splash -exit scripts/check_read_registers.tcl

# The check must refuse release 1.0's layout, whose DOUT nets carry repair buffers to distant registers
check-read-registers-g133-bad: final
	@mkdir -p $(G133_CHECKS)
	@if LAYOUT_DEF=$(FLOW_BUILD)/final.def openroad -no_init -no_splash -exit scripts/check_read_registers.tcl \
		> $(G133_CHECKS)/bad_read_registers.log 2>&1; then \
		tail -3 $(G133_CHECKS)/bad_read_registers.log; echo "check-read-registers-g133-bad: the check passed release 1.0"; exit 1; fi; \
	grep -E "READ REGISTER|rebuffer" $(G133_CHECKS)/bad_read_registers.log | head -3; \
	if ! grep -q "drives 1 pins, the first on sg13g2_.* rebuffer" $(G133_CHECKS)/bad_read_registers.log; then \
		echo "check-read-registers-g133-bad: the check failed, but not on a repair buffer"; exit 1; fi; \
	echo "check-read-registers-g133-bad: the check refused release 1.0's read registers, as it must"

# The grade's whole sign-off, then its own checks
signoff-g133: layout-g133
	signoff run $(G133_CONFIG)
	$(MAKE) check-floorplan-g133 scan-shift-g133 xcheck-g133 cell-checks-g133 power-g133 check-abstract-g133 check-abstract-g133-bad \
		check-macro-lead-g133 check-macro-lead-g133-bad check-read-registers-g133 check-read-registers-g133-bad
