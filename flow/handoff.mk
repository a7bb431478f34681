# Hand-off constraints of vicuna_sma

HANDOFF_LAYOUT ?= $(FLOW_BUILD)
SIGNOFF_REPORT ?= build/signoff/vicuna_sma/report.json
SIGNOFF_PROCS ?= /opt/signoff/sdc.tcl
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(FLOW_BUILD)/vicuna_sma_%_handoff.sdc)
HANDOFF_HASHES := $(HANDOFF_MODES:%=$(FLOW_BUILD)/handoff_sdc_%.hash)
SDC_STEM ?= constraints/vicuna_sma
HANDOFF_ENV = LAYOUT_DIR=$(HANDOFF_LAYOUT) OUT_DIR=$(FLOW_BUILD) THREADS=$(FLOW_THREADS) MODE=$* SDC_FILE=$(SDC_STEM)_$*.sdc

# Check the hand-off constraints $(2) of the mode $(1) against sign-off's figures
check_handoff_sdc = MODE=$(1) HANDOFF_SDC=$(2) LAYOUT_DIR=$(HANDOFF_LAYOUT) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	THREADS=$(FLOW_THREADS) sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad

handoff-sdc: $(HANDOFF_SDCS)

# Constraints of each mode with plain port delays, one session a corner
$(HANDOFF_HASHES): $(FLOW_BUILD)/handoff_sdc_%.hash: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final_slow.spef $(HANDOFF_LAYOUT)/final_fast.spef \
		$(SDC_STEM)_%.sdc $(SIGNOFF_PROCS) flow/handoff_sdc.tcl flow/settings.tcl flow/views.tcl FORCE
	$(hash_inputs)

$(HANDOFF_SDCS): $(FLOW_BUILD)/vicuna_sma_%_handoff.sdc: $(FLOW_BUILD)/handoff_sdc_%.hash
	@echo "Hand-off constraints of the $* mode"
	@$(call lay_out,flow/handoff_sdc.tcl,$(HANDOFF_ENV) CORNER=fast,$(FLOW_BUILD)/handoff_sdc_$*_fast.log)
	@$(call lay_out,flow/handoff_sdc.tcl,$(HANDOFF_ENV) CORNER=slow,$(FLOW_BUILD)/handoff_sdc_$*_slow.log)
	@grep -h -E "^(Mean insertion|Wrote)" $(FLOW_BUILD)/handoff_sdc_$*_fast.log $(FLOW_BUILD)/handoff_sdc_$*_slow.log

# Each mode's file read alone, with slacks against sign-off's
check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final_slow.spef $(HANDOFF_LAYOUT)/final_fast.spef
	@status=0; for mode in $(HANDOFF_MODES); do \
		$(call check_handoff_sdc,$$mode,$(FLOW_BUILD)/vicuna_sma_$${mode}_handoff.sdc) || status=1; \
	done; exit $$status

# The check must refuse a copy with one output delay 1 ns lower
check-handoff-sdc-bad: $(FLOW_BUILD)/vicuna_sma_func_handoff.sdc $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final_slow.spef $(HANDOFF_LAYOUT)/final_fast.spef
	python3 tests/cases/handoff_sdc/move_port_delay.py $< $(FLOW_BUILD)/bad_func_handoff.sdc
	@$(call check_handoff_sdc,func,$(FLOW_BUILD)/bad_func_handoff.sdc) > $(FLOW_BUILD)/bad_handoff_sdc.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/bad_handoff_sdc.log; \
	if [ $$status -eq 0 ]; then echo "check-handoff-sdc-bad: the check passed a moved port delay"; exit 1; fi; \
	if ! grep -q "^  read cleanly" $(FLOW_BUILD)/bad_handoff_sdc.log \
		|| ! grep -q "^  func   hold_fast .*, FAIL$$" $(FLOW_BUILD)/bad_handoff_sdc.log; then \
		echo "check-handoff-sdc-bad: the check failed, but not on the fast corner's hold"; exit 1; fi; \
	echo "check-handoff-sdc-bad: the check refused the moved port delay, as it must"
