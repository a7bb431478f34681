# ECO of release 1.1 on the routed release 1.0 layout

ECO1_BUILD ?= build/eco1/flow
ECO1_START ?= $(FLOW_BUILD)
ECO1_REFERENCE ?= build/eco1/synth
ECO1_ENV := FLOW_DIR=$(ECO1_BUILD) START_DIR=$(ECO1_START) SDC_FILE=$(SDC_FUNC) THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(ROUTER_HOOKS)
ECO1_COMMON := flow/eco1_common.tcl $(BACKEND_COMMON)
ECO1_START_FILES := $(ECO1_START)/final.odb $(ECO1_START)/final_slow.spef $(ECO1_START)/final_fast.spef
ECO1_FINAL := $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.sdc \
	$(ECO1_BUILD)/final_slow.spef $(ECO1_BUILD)/final_fast.spef
ECO1_HANDOFF_SDCS := $(HANDOFF_MODES:%=$(ECO1_BUILD)/vicuna_sma_%_handoff.sdc)
ECO1_HANDOFF_HASHES := $(HANDOFF_MODES:%=$(ECO1_BUILD)/handoff_sdc_%.hash)
ECO1_HANDOFF_ENV = LAYOUT_DIR=$(ECO1_BUILD) OUT_DIR=$(ECO1_BUILD) THREADS=$(FLOW_THREADS) MODE=$* SDC_FILE=constraints/vicuna_sma_$*.sdc

.PHONY: eco1-place eco1-equivalence eco1-route eco1-layout eco1-gds eco1-views eco1-handoff-sdc

eco1-place: $(ECO1_BUILD)/eco1_place.odb
eco1-equivalence: $(ECO1_BUILD)/equivalence.pass
eco1-route: $(ECO1_BUILD)/eco1_route.odb
eco1-layout: $(ECO1_BUILD)/goals.pass
eco1-gds: $(ECO1_BUILD)/final.gds
eco1-views: $(ECO1_BUILD)/vicuna_sma.lef $(ECO1_BUILD)/vicuna_sma_slow.lib $(ECO1_BUILD)/vicuna_sma_fast.lib
eco1-handoff-sdc: $(ECO1_HANDOFF_SDCS)

# Hash the release 1.0 layout with the prerequisites
# The release 1.0 files are order-only prerequisites, hashed here, so that
# a clean checkout builds them first and a rebuilt release 1.0 of the same
# content starts no new ECO.
define eco1_hash_start
@mkdir -p $(@D)
@sha256sum $(ECO1_START_FILES) $(filter-out FORCE,$^) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# New logic, placed into the release 1.0 layout
$(ECO1_BUILD)/place.hash: flow/eco1_place.tcl $(ECO1_COMMON) FORCE | $(ECO1_START_FILES)
	$(eco1_hash_start)

$(ECO1_BUILD)/eco1_place.odb $(ECO1_BUILD)/eco1_place.v $(ECO1_BUILD)/eco1_start.rpt \
$(ECO1_BUILD)/eco1_start_sram_hold.txt $(ECO1_BUILD)/eco1_start_cells.txt &: $(ECO1_BUILD)/place.hash
	@echo "ECO logic and placement"
	@$(call lay_out,flow/eco1_place.tcl,$(ECO1_ENV),$(ECO1_BUILD)/eco1_place.log)
	@grep -E "^(ECO|Clock of)" $(ECO1_BUILD)/eco1_place.log

# Equivalence of the placed netlist with the patched RTL, before routing
$(ECO1_BUILD)/equivalence.hash: $(ECO1_BUILD)/eco1_place.v $(ECO1_REFERENCE)/vicuna_sma.v tools/prove_equivalence.sh \
		tools/equivalence.yaml flow/views.tcl FORCE
	$(hash_inputs)

$(ECO1_BUILD)/equivalence.pass: $(ECO1_BUILD)/equivalence.hash
	@$(call prove_equivalence,$(ECO1_BUILD)/eco1_place.v,$(ECO1_REFERENCE)/rtl.f,$(ECO1_REFERENCE)/stages,$(ECO1_BUILD)/equivalence)
	@touch $@

# Incremental route and repair on extracted wires
$(ECO1_BUILD)/route.hash: $(ECO1_BUILD)/eco1_place.odb $(ECO1_BUILD)/equivalence.pass flow/eco1_route.tcl \
		$(ECO1_COMMON) FORCE
	$(hash_inputs)

$(ECO1_BUILD)/eco1_route.odb $(ECO1_BUILD)/eco1_rerouted.txt &: $(ECO1_BUILD)/route.hash
	@echo "ECO route"
	@$(call lay_out,flow/eco1_route.tcl,$(ECO1_ENV),$(ECO1_BUILD)/eco1_route.log)
	@grep -E "^(ECO|Router violations|Antenna)" $(ECO1_BUILD)/eco1_route.log

# Final database, netlist, parasitics, constraints and the ECO's report
$(ECO1_BUILD)/final.hash: $(ECO1_BUILD)/eco1_route.odb $(ECO1_BUILD)/eco1_rerouted.txt $(ECO1_BUILD)/eco1_start.rpt \
		$(ECO1_BUILD)/eco1_start_sram_hold.txt $(ECO1_BUILD)/eco1_start_cells.txt flow/eco1_final.tcl \
		scripts/clock_report.tcl $(ECO1_COMMON) FORCE
	$(hash_inputs)

$(ECO1_FINAL) $(ECO1_BUILD)/eco1.rpt &: $(ECO1_BUILD)/final.hash
	@echo "ECO final layout"
	@$(call lay_out,flow/eco1_final.tcl,$(ECO1_ENV),$(ECO1_BUILD)/final.log)
	@cat $(ECO1_BUILD)/final.rpt

# The ECO's goals, judged again on every call until they are met
$(ECO1_BUILD)/goals.pass: $(ECO1_BUILD)/eco1.rpt
	@sed -n '/^Goals/,$$p' $<
	@grep -q "^Goals" $< || { echo "$< judges no goals"; exit 1; }
	@! grep -q "MISSED" $< || { echo "The ECO misses goals: see $<"; exit 1; }
	@touch $@

# GDS of the ECO layout
$(ECO1_BUILD)/gds.hash: $(ECO1_BUILD)/final.def flow/merge_gds.py FORCE
	$(hash_inputs)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/gds.hash
	@echo "ECO GDS"
	@DEF_FILE=$(ECO1_BUILD)/final.def GDS_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		$(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO1_BUILD)/gds.log 2>&1 || { tail -30 $(ECO1_BUILD)/gds.log; exit 1; }
	@tail -3 $(ECO1_BUILD)/gds.log

# Abstract and timing views, one session for each corner
$(ECO1_BUILD)/views.hash: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final_slow.spef $(ECO1_BUILD)/final_fast.spef \
		flow/views_out.tcl $(BACKEND_COMMON) FORCE
	$(hash_inputs)

$(ECO1_BUILD)/view.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

$(ECO1_BUILD)/vicuna_sma.lef: $(ECO1_BUILD)/views.hash $(ECO1_BUILD)/view.sdc
	@echo "ECO abstract"
	@$(call lay_out,flow/views_out.tcl,$(ECO1_ENV) VIEW=abstract,$(ECO1_BUILD)/view_abstract.log)

$(ECO1_BUILD)/vicuna_sma_%.lib: $(ECO1_BUILD)/views.hash $(ECO1_BUILD)/view.sdc
	@echo "ECO timing view at the $* corner"
	@$(call lay_out,flow/views_out.tcl,$(ECO1_ENV) VIEW=$* SDC_FILE=$(ECO1_BUILD)/view.sdc,$(ECO1_BUILD)/view_$*.log)

# Hand-off constraints of each mode, one session a corner
$(ECO1_HANDOFF_HASHES): $(ECO1_BUILD)/handoff_sdc_%.hash: $(ECO1_FINAL) constraints/vicuna_sma_%.sdc $(SIGNOFF_PROCS) \
		flow/handoff_sdc.tcl flow/settings.tcl flow/views.tcl FORCE
	$(hash_inputs)

$(ECO1_HANDOFF_SDCS): $(ECO1_BUILD)/vicuna_sma_%_handoff.sdc: $(ECO1_BUILD)/handoff_sdc_%.hash
	@echo "ECO hand-off constraints of the $* mode"
	@$(call lay_out,flow/handoff_sdc.tcl,$(ECO1_HANDOFF_ENV) CORNER=fast,$(ECO1_BUILD)/handoff_sdc_$*_fast.log)
	@$(call lay_out,flow/handoff_sdc.tcl,$(ECO1_HANDOFF_ENV) CORNER=slow,$(ECO1_BUILD)/handoff_sdc_$*_slow.log)
	@grep -h -E "^(Mean insertion|Wrote)" $(ECO1_BUILD)/handoff_sdc_$*_fast.log $(ECO1_BUILD)/handoff_sdc_$*_slow.log

# Pictures of the areas that the ECO changed, with the added cells in red
ECO1_IMAGES := doc/images/eco1_east.png doc/images/eco1_west.png
ECO1_AREAS := east,2080,0,311,460;west,0,270,140,440

.PHONY: eco1-image
eco1-image: $(ECO1_IMAGES)

$(ECO1_BUILD)/image.hash: $(ECO1_BUILD)/final.def flow/eco1_image.py FORCE
	$(hash_inputs)

$(ECO1_IMAGES) &: $(ECO1_BUILD)/image.hash
	@mkdir -p doc/images
	@DEF_FILE=$(ECO1_BUILD)/final.def IMAGE_FILE=doc/images/eco1.png IMAGE_WIDTH=500 IMAGE_AREAS="$(ECO1_AREAS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(KLAYOUT) -zz -r flow/eco1_image.py 2>&1 | grep -v "No mapping for"
