# Vicuna-SMA 133 MHz grade: release 1.1's RTL laid out anew at 7.5 ns
#
# The grade's RTL and bench are copies of rtl/ and tb/ with release 1.1's
# patches and the grade's own (grade/*.patch, none until a path asks for one),
# so that rtl/ and tb/ keep building releases 1.0 and 1.1. Its layout runs the
# flow's own rules in a make of its own, with the grade's folders, constraints
# and settings; the pins are copied from release 1.0's placed layout.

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
	CHECKS_BUILD=$(G133_DIR)/checks POWER_BUILD=$(G133_DIR)/power POWER_DESIGN=$(G133_DESIGN) \
	TIMING_RECORD=$(G133_DIR)/paths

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

# The flow's targets, run for the grade: make g133-synth, g133-place, g133-final and so on
G133_TARGETS := synth floorplan place check-floorplan check-floorplan-bad image ci-flow early \
	cts global-route route routed-timing eco final gds views layout-image handoff-sdc check-handoff-sdc \
	timing-record
.PHONY: $(G133_TARGETS:%=g133-%)

$(G133_TARGETS:%=g133-%): g133-%: g133-source $(G133_PIN_REFERENCE)
	$(MAKE) --no-print-directory $(G133_VARS) $*
