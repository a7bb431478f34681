# Vicuna-SMA build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/vicuna_sma.toml

.PHONY: help check-model check-model-bad vectors check-vectors units sim sim-verilator signoff-function early handoff signoff release release-1.1 release-1.2 release-1.3 release-1.4 ci

help:
	@echo "check-model     accumulation schedule check of the reference model"
	@echo "vectors         regenerate every generated file from its generator"
	@echo "check-vectors   regenerate and fail if a committed file differs"
	@echo "units           unit testbenches in the simulator"
	@echo "sim             bench runs of design.json in the simulator"
	@echo "synth, floorplan, place, check-floorplan, image, ci-flow   layout flow"
	@echo "early           early sign-off on the globally placed DEF"
	@echo "final, views    routed layout, GDS and hand-off views"
	@echo "handoff         GDS, LEF, Liberty, netlist, SPEF, SDC and power reports of each release in build/handoff"
	@echo "handoff-sdc, check-handoff-sdc   stand-alone SDC of each mode and its check against sign-off"
	@echo "timing-record   worst paths, hold budget and clock trees of the final layout"
	@echo "signoff         the whole sign-off of every release with its own checks, two levels side by side"
	@echo "release         signoff, handoff, then the release bars of release 1.6 (release-1.1 to release-1.4: earlier bars)"
	@echo "scan-shift, xcheck, power   the project's own checks"
	@echo "eco1-source, eco1-synth   the patched copy of release 1.1 and its synthesis"
	@echo "eco1-layout, eco1-gds, eco1-views, eco1-image   the ECO of release 1.1 on the release 1.0 layout"
	@echo "signoff-eco1    the sign-off of release 1.1, then its own checks (ECO, floorplan, scan shift, reset X, power)"
	@echo "g133-source, g133-synth, g133-place, g133-final and the flow's other targets   the 133 MHz grade's layout"
	@echo "layout-g133     the grade's layout to GDS, views and picture"
	@echo "signoff-g133    the sign-off of the grade, then its own checks (floorplan and scan, scan shift, reset X,"
	@echo "                cell checks, power, abstract and macro lead against release 1.0)"
	@echo "g133s-spares, g133s-place, g133s-final and the flow's later targets   release 1.3's layout, the grade with spare cells"
	@echo "layout-g133s    release 1.3's layout to GDS, views and picture"
	@echo "signoff-g133s   the sign-off of release 1.3, then its own checks (spares, floorplan and scan, scan shift,"
	@echo "                power, abstract, macro lead, read registers) and the grade's function checks"
	@echo "spare-cost      the spare list's area against the cap and the utilization band (spare-cost-bad: its bad case)"
	@echo "ci-g133s        the spares on the grade's global placement, their checks and the early sign-off"
	@echo "eco2-source, eco2-synth   release 1.4's patched copy of release 1.3's source and its synthesis"
	@echo "eco2-change, eco2-final, eco2-gds, eco2-views, eco2-image   release 1.4's metal-only change on release 1.3"
	@echo "layout-eco2     release 1.3's layout, then release 1.4's change, GDS, views and picture"
	@echo "signoff-eco2    the sign-off of release 1.4, then its own checks (masks, spares, floorplan and scan, scan shift,"
	@echo "                power, abstract, macro lead, read registers, equivalence) and its function checks"
	@echo "lp-source, lp-synth, lp-base, lp-spares, lp-place, lp-cts, lp-final and the flow's later targets   release 1.6's layout"
	@echo "layout-lp       release 1.6's layout to GDS, views and picture"
	@echo "signoff-lp      the sign-off of release 1.6, then its own checks (floorplan and scan, spares, scan shift, abstract,"
	@echo "                macro lead, read registers, clock groups, power against release 1.4) and its function checks"
	@echo "bench-lp, bench-lp-bad, mutant112-lp, prove-root-rule   release 1.6's root run, its bad RTL, mutant 112 and the root rule"
	@echo "bench-lp-mend, bench-lp-unmended   release 1.6's late disable run and reset edge bench, and both on release 1.5's RTL"
	@echo "bench-lp-no-catch   the reset edge bench on release 1.6's RTL without the status receiver's catch register"
	@echo "check-rebuild   releases 1.0 and 1.1 against run 012's checksums, release 1.2 against run 015's, release 1.3 against"
	@echo "                run 017's, release 1.4 against run 020's, release 1.6 against run 029's"
	@echo "antenna         the kit's antenna deck, crediting a diode only at the layers that join it, on each release's GDS"
	@echo "                (antenna-bad: its bad case)"
	@echo "ci              what continuous integration runs"

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/reports.mk
include tools/checks.mk
include tools/power.mk
include flow/eco1.mk
include scripts/eco_checks.mk
include tools/eco1_checks.mk
include tools/mutant98.mk
include grade/grade.mk
include grade/spare.mk
include grade/eco2.mk
include grade/eco2_bench.mk
include grade/lp.mk
include grade/lp_bench.mk
include grade/lp_proof.mk
include grade/lp_power.mk
include scripts/eco2_checks.mk
include scripts/antenna.mk

# Reference model and generated files
check-model:
	python3 model/sma_model.py schedule

# The check must fail on a schedule without the empty cycle after every third bin
check-model-bad:
	@if python3 model/sma_model.py schedule-without-gaps; then \
		echo "check-model-bad: the schedule check passed a schedule that overflows"; exit 1; \
	else echo "check-model-bad: the schedule check refused it, as it must"; fi

vectors:
	python3 model/gen_roms.py
	python3 model/gen_unit_front.py
	python3 model/gen_unit_middle.py
	python3 model/gen_unit_back.py
	python3 model/gen_unit_svd.py
	python3 tests/cases/generate_bench.py
	python3 tests/cases/eco1/generate.py

check-vectors: vectors
	@git diff --exit-code --stat -- rtl tests/cases || { echo "generated files differ from their generators"; exit 1; }
	@echo "generated files match their generators"

# Simulation
units:
	python3 tools/run_units.py

sim:
	python3 tools/run_bench.py

sim-verilator:
	python3 tools/run_bench.py --verilator

# Release 1.1: the flat window, as an ECO on the release 1.0 layout
# The patches apply to a copy, so that rtl/ and tb/ keep building release 1.0.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_PATCHES := eco/rtl.patch eco/tests.patch
ECO1_CONFIG := signoff/vicuna_sma_eco1.toml

.PHONY: eco1-source eco1-synth

$(ECO1_DIR)/source.hash: $(ECO1_PATCHES) $(shell find rtl tb -type f | sort) FORCE
	$(hash_inputs)

$(ECO1_SRC)/applied: $(ECO1_DIR)/source.hash
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		echo "Applying $$patch"; \
		patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco1-source: $(ECO1_SRC)/applied

# Synthesis of the patched RTL, the reference for equivalence only
$(ECO1_SYNTH)/rtl.f: $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	@printf '$(ECO1_SRC)/%s\n' $(RTL_FILES) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO1_SYNTH)/synth.hash: $(ECO1_SYNTH)/rtl.f $(ECO1_SRC)/applied tools/synth.tcl flow/settings.tcl flow/views.tcl $(SDC_FUNC) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_SYNTH)/rtl.f $$(cat $(ECO1_SYNTH)/rtl.f) tools/synth.tcl flow/settings.tcl flow/views.tcl $(SDC_FUNC) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO1_SYNTH)/vicuna_sma.v: $(ECO1_SYNTH)/synth.hash
	@echo "Synthesizing the patched RTL"
	@rm -rf $(ECO1_SYNTH)/stages
	@$(call synthesize,$(ECO1_SYNTH)/rtl.f,$(SDC_FUNC),$(ECO1_SYNTH))
	@grep -E "FLOW-040|^worst slack" $(ECO1_SYNTH)/synth.log

eco1-synth: $(ECO1_SYNTH)/vicuna_sma.v

# Sign-off of release 1.1 and the own checks on its layout
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_DESIGN := eco/vicuna_sma_eco1.json
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_POWER := $(ECO1_DIR)/power

.PHONY: units-eco1 sim-eco1 signoff-function-eco1 signoff-eco1 check-floorplan-eco1 scan-shift-eco1 xcheck-eco1 power-eco1

units-eco1: eco1-source
	python3 tools/run_units.py --design $(ECO1_DESIGN) --out $(ECO1_CHECKS)/units

sim-eco1: eco1-source
	python3 tools/run_bench.py --design $(ECO1_DESIGN) --out $(ECO1_CHECKS)/sim

signoff-function-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1-function

check-floorplan-eco1: $(ECO1_FLOW)/final.def $(FLOW_BUILD)/1_floorplan.odb
	FLOORPLAN_DEF=$(FLOW_BUILD)/1_floorplan.def PLACED_DEF=$(ECO1_FLOW)/final.def \
		openroad -no_init -exit scripts/check_floorplan.tcl

scan-shift-eco1: $(ECO1_FLOW)/final.v
	python3 tools/scan_shift.py $(ECO1_FLOW)/final.v --out $(ECO1_CHECKS)/scan_shift

xcheck-eco1: eco1-source
	python3 tools/xcheck.py --design $(ECO1_DESIGN) --out $(ECO1_CHECKS)/xcheck

power-eco1: $(ECO1_FLOW)/final.odb eco1-source
	@mkdir -p $(ECO1_POWER)
	set -o pipefail; python3 tools/power.py --design-file $(ECO1_DESIGN) --design $(ECO1_FLOW)/final.odb \
		--out $(ECO1_POWER) --jobs $(POWER_JOBS) --reuse --stage routed 2>&1 | tee $(ECO1_POWER)/routed.txt

signoff-eco1: eco1-layout eco1-gds eco1-views eco1-synth
	signoff run $(ECO1_CONFIG)
	$(MAKE) check-eco check-floorplan-eco1 scan-shift-eco1 xcheck-eco1 cell-checks-eco1 power-eco1

# Sign-off
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# In a folder of its own, since a run empties its folder first
early: $(FLOW_BUILD)/3_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_global_place.def --out build/signoff/early-$(basename $(notdir $(SIGNOFF_CONFIG)))

# Hand-off views, one folder for each release
HANDOFF := build/handoff
POWER_CASES := full_n1 quarter_n1 idle_n1 full_n16 quarter_n16 idle_n16

# Collect the views of the layout in $(1), with the power results in $(2), into $(3), with the extra files
# in $(4) given as source=name
define collect_views
@rm -rf $(3)
@mkdir -p $(3)/power
cp $(1)/final.gds $(3)/vicuna_sma.gds
cp $(1)/vicuna_sma.lef $(3)/vicuna_sma.lef
cp $(1)/vicuna_sma_slow.lib $(3)/vicuna_sma_slow.lib
cp $(1)/vicuna_sma_fast.lib $(3)/vicuna_sma_fast.lib
cp $(1)/final.v $(3)/vicuna_sma.v
cp $(1)/final_slow.spef $(3)/vicuna_sma_slow.spef
cp $(1)/final_fast.spef $(3)/vicuna_sma_fast.spef
cp $(1)/vicuna_sma_func_handoff.sdc $(3)/vicuna_sma_func.sdc
cp $(1)/vicuna_sma_shift_handoff.sdc $(3)/vicuna_sma_shift.sdc
cp $(2)/routed.txt $(3)/power/summary.txt
for case in $(POWER_CASES); do cp $(2)/routed/$$case/power.rpt $(3)/power/$$case.rpt; done
$(foreach extra,$(4),cp $(word 1,$(subst =, ,$(extra))) $(3)/$(word 2,$(subst =, ,$(extra)));)
@{ echo "vicuna_sma hand-off views"; \
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	echo "layout $(1)/final.def, sha256 $$(sha256sum $(1)/final.def | cut -d' ' -f1)"; \
	echo "power reports from the routed layout above, with parasitics extracted from it"; \
	echo; cd $(3) && find . -type f ! -name MANIFEST.txt | sort | xargs sha256sum; } > $(3)/MANIFEST.txt
@cat $(3)/MANIFEST.txt
endef

.PHONY: handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.6 check-handoff-sdc-eco1

handoff: handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.6
	@ls -lR $(HANDOFF)

handoff-1.0: final views power check-handoff-sdc
	$(call collect_views,$(FLOW_BUILD),$(POWER_BUILD),$(HANDOFF)/1.0)

# Release 1.1 beside 1.0, with the abstracts compared
handoff-1.1: eco1-layout eco1-gds eco1-views power-eco1 check-handoff-sdc-eco1 handoff-1.0
	$(call collect_views,$(ECO1_FLOW),$(ECO1_POWER),$(HANDOFF)/1.1)
	@if cmp -s $(HANDOFF)/1.0/vicuna_sma.lef $(HANDOFF)/1.1/vicuna_sma.lef; then \
		echo "The abstracts of release 1.0 and 1.1 are identical"; \
	else echo "The abstracts of release 1.0 and 1.1 differ:"; diff $(HANDOFF)/1.0/vicuna_sma.lef $(HANDOFF)/1.1/vicuna_sma.lef | head -40; fi

# Release 1.2, the 133 MHz grade, with its abstract compared with release 1.0's
handoff-1.2: layout-g133 power-g133 g133-check-handoff-sdc check-abstract-g133 handoff-1.0
	$(call collect_views,$(G133_FLOW),$(G133_POWER),$(HANDOFF)/1.2)

# Release 1.3, the grade with spare cells, with its abstract compared with release 1.0's and its spare list
handoff-1.3: layout-g133s power-g133s g133s-check-handoff-sdc check-abstract-g133s handoff-1.0
	$(call collect_views,$(G133S_FLOW),$(G133S_POWER),$(HANDOFF)/1.3,$(G133S_FLOW)/spares.txt=vicuna_sma_spares.txt)

# Release 1.4, the metal-only change on release 1.3, with the spares used and left and the mask comparison
handoff-1.4: layout-eco2 power-eco2 check-handoff-sdc-eco2 check-abstract-eco2 check-masks-eco2 handoff-1.0
	$(call collect_views,$(ECO2_FLOW),$(ECO2_POWER),$(HANDOFF)/1.4,$(ECO2_FLOW)/spares_used.txt=vicuna_sma_spares_used.txt \
		$(ECO2_FLOW)/spares_left.txt=vicuna_sma_spares_left.txt $(ECO2_MASK_REPORT)=vicuna_sma_masks.txt)

# Release 1.6, the root clock gate on new base layers with the reset edges mended, with its abstract compared with
# release 1.3's and its spare list
handoff-1.6: layout-lp power-lp lp-check-handoff-sdc check-abstract-lp handoff-1.0
	$(call collect_views,$(LP_FLOW),$(LP_POWER),$(HANDOFF)/1.6,$(LP_FLOW)/spares.txt=vicuna_sma_spares.txt)

# The hand-off constraints of release 1.1 against its own sign-off
check-handoff-sdc-eco1: HANDOFF_LAYOUT := $(ECO1_FLOW)
check-handoff-sdc-eco1: SIGNOFF_REPORT := build/signoff/vicuna_sma_eco1/report.json
check-handoff-sdc-eco1: eco1-handoff-sdc eco1-layout
	@status=0; for mode in $(HANDOFF_MODES); do \
		$(call check_handoff_sdc,$$mode,$(ECO1_FLOW)/vicuna_sma_$${mode}_handoff.sdc) || status=1; \
	done; exit $$status

# Release 1.0's sign-off and its own checks
.PHONY: signoff-1.0
signoff-1.0: final views
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) check-floorplan scan-shift xcheck power

# Run the make targets of $(1), given as target:label, side by side, each serially, with its lines labelled
define in_lanes
@set -o pipefail; pids=""; \
for lane in $(1); do \
	$(MAKE) -j1 $${lane%%:*} 2>&1 | sed -u "s/^/[$${lane##*:}] /" & pids="$$pids $$!"; \
done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
[ $$status -eq 0 ] || echo "make signoff: a level failed, see the lines above"; exit $$status
endef

# The whole sign-off rebuilds release 1.0's layout first, which every other level starts from,
# and what the levels share. Releases 1.0, 1.1 and 1.4 then run side by side, then 1.2, 1.3 and 1.6.
# Release 1.4's lane lays out release 1.3 first, and its change stage holds that to run 017's
# checksums, as check-rebuild does at the end. Release 1.6 compares its abstract with release 1.3's,
# which is built by then.
# Release 1.3's function checks are the grade's, since it has the same source, bench and design file.
signoff: final views
	$(MAKE) macro-lead eco1-source g133s-base eco2-source lp-source
	$(call in_lanes,signoff-1.0:1.0 signoff-eco1:1.1 signoff-eco2:1.4)
	$(call in_lanes,signoff-g133:1.2 signoff-g133s-layout:1.3 signoff-lp:1.6)
	$(MAKE) check-rebuild check-rebuild-bad

# Releases 1.0 and 1.1 must come out byte for byte as run 012 built them, release 1.2 as run 015 did
# (final DEF and both SPEFs of each), release 1.3 as run 017 did (final DEF, GDS and both SPEFs),
# since release 1.4's metal layers are drawn on release 1.3's base layers, release 1.4 as run 020 did
# and release 1.6 as run 029 did (final DEF, GDS and both SPEFs). Release 1.5's layout is built at commit
# 8f1c9cd, where run026.sha256 holds it, and release 1.6's layout of run 027 at commit 74ee066, where
# run027.sha256 holds it.
REBUILD_SUMS := tests/cases/rebuild/run012.sha256 tests/cases/rebuild/run015.sha256 tests/cases/rebuild/run017.sha256 \
	tests/cases/rebuild/run020.sha256 tests/cases/rebuild/run029.sha256
REBUILD_FILES := $(foreach layout,$(FLOW_BUILD) $(ECO1_FLOW),$(layout)/final.def $(layout)/final_slow.spef $(layout)/final_fast.spef)

.PHONY: check-rebuild check-rebuild-bad

check-rebuild: $(REBUILD_FILES) layout-g133 layout-g133s layout-eco2 layout-lp
	@sha256sum --strict -c $(REBUILD_SUMS) && echo "REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's, release 1.4 run 020's, release 1.6 run 029's"

# The check must refuse a checksum list in which one figure of a sum differs: release 1.1's DEF,
# release 1.2's DEF, release 1.3's GDS, release 1.4's GDS and release 1.6's GDS
check-rebuild-bad: $(REBUILD_FILES) layout-g133 layout-g133s layout-eco2 layout-lp
	@mkdir -p build/checks
	@for case in "4 $(ECO1_FLOW)/final.def" "7 $(G133_FLOW)/final.def" "11 $(G133S_FLOW)/final.gds" "15 $(ECO2_FLOW)/final.gds" "19 $(LP_FLOW)/final.gds"; do \
		set -- $$case; \
		cat $(REBUILD_SUMS) | awk -v line=$$1 'NR == line { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } 1' OFS='  ' \
			> build/checks/bad_rebuild.sha256; \
		if sha256sum --strict -c build/checks/bad_rebuild.sha256 > build/checks/bad_rebuild.log 2>&1; then \
			cat build/checks/bad_rebuild.log; echo "check-rebuild-bad: the check passed a wrong checksum of $$2"; exit 1; fi; \
		grep FAILED build/checks/bad_rebuild.log; \
		grep -q "^$$2: FAILED$$" build/checks/bad_rebuild.log \
			|| { echo "check-rebuild-bad: the check failed, but not on $$2"; exit 1; }; \
	done
	@echo "check-rebuild-bad: the check refused the five wrong checksums, as it must"

# Release 1.6: the whole sign-off of every release with the own checks, the
# hand-off views, then the release bars of release 1.6's configuration
release: signoff handoff
	signoff run $(LP_CONFIG) --release --out build/signoff/release-1.6

# The release bars of release 1.4, as run 021 ran them
release-1.4:
	signoff run $(ECO2_CONFIG) --release --out build/signoff/release-1.4

# The release bars of release 1.3, as run 018 ran them
release-1.3:
	signoff run $(G133S_CONFIG) --release --out build/signoff/release-1.3

# The release bars of release 1.2, as run 015 ran them
release-1.2:
	signoff run $(G133_CONFIG) --release --out build/signoff/release-1.2

# The release bars of release 1.1, as run 012 ran them
release-1.1:
	signoff run $(ECO1_CONFIG) --release --out build/signoff/release-1.1

ci: check-model check-vectors units signoff-function ci-flow early check-floorplan scan-shift xcheck check-floorplan-bad \
	units-eco1 signoff-function-eco1 xcheck-eco1 units-g133 signoff-function-g133 g133-ci-flow g133-early xcheck-g133 ci-g133s
