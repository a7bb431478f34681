# Timing record of the final layout

TIMING_LAYOUT ?= $(FLOW_BUILD)
TIMING_RECORD ?= build/paths
TIMING_SPEF_SLOW ?= $(TIMING_LAYOUT)/final_slow.spef
TIMING_SPEF_FAST ?= $(TIMING_LAYOUT)/final_fast.spef
TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast
TIMING_REPORTS := $(foreach session,$(TIMING_SESSIONS),$(TIMING_RECORD)/$(session).rpt)

.PHONY: timing-record

timing-record: $(TIMING_REPORTS)
	@for report in $^; do echo "$$report"; grep "sign-off " $$report; done

# One session for each mode and corner
$(TIMING_REPORTS): $(TIMING_RECORD)/%.rpt: scripts/timing_record.tcl flow/settings.tcl flow/views.tcl \
		constraints/vicuna_sma_func.sdc constraints/vicuna_sma_shift.sdc \
		$(TIMING_LAYOUT)/final.def $(TIMING_SPEF_SLOW) $(TIMING_SPEF_FAST)
	@mkdir -p $(@D)
	@set -o pipefail; \
	corner=$(lastword $(subst _, ,$*)); \
	spef=$$([ $$corner = slow ] && echo $(TIMING_SPEF_SLOW) || echo $(TIMING_SPEF_FAST)); \
	LAYOUT_DIR=$(TIMING_LAYOUT) RECORD_DIR=$(@D) MODE=$(firstword $(subst _, ,$*)) CORNER=$$corner SPEF=$$spef \
		THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/timing_record.tcl \
		2>&1 | tee $(@D)/$*.log | grep --line-buffered "^timing record" || { tail -20 $(@D)/$*.log; exit 1; }
