# Timing record of the final layout

TIMING_LAYOUT ?= $(FLOW_BUILD)
TIMING_RECORD ?= build/paths
TIMING_SPEF_SLOW ?= $(TIMING_LAYOUT)/final_slow.spef
TIMING_SPEF_FAST ?= $(TIMING_LAYOUT)/final_fast.spef
SDC_STEM ?= constraints/vicuna_sma
TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast
TIMING_REPORTS := $(foreach session,$(TIMING_SESSIONS),$(TIMING_RECORD)/$(session).rpt)
TIMING_PLACED := $(TIMING_RECORD)/placed_func_slow.rpt

.PHONY: timing-record timing-placed

timing-record: $(TIMING_REPORTS)
	@for report in $^; do echo "$$report"; grep "sign-off " $$report; done

# Run one session of the record in $(1), with the layout stage $(2) and the mode and corner in $(3)
define timing_session
@mkdir -p $(dir $(1))
@set -o pipefail; \
corner=$(lastword $(subst _, ,$(3))); \
spef=$$([ $$corner = slow ] && echo $(TIMING_SPEF_SLOW) || echo $(TIMING_SPEF_FAST)); \
LAYOUT_DIR=$(TIMING_LAYOUT) RECORD_DIR=$(dir $(1)) MODE=$(firstword $(subst _, ,$(3))) CORNER=$$corner SPEF=$$spef \
	STAGE=$(2) SDC_STEM=$(SDC_STEM) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/timing_record.tcl \
	2>&1 | tee $(1:.rpt=.log) | grep --line-buffered "^timing record" || { tail -20 $(1:.rpt=.log); exit 1; }
endef

# One session for each mode and corner
$(TIMING_REPORTS): $(TIMING_RECORD)/%.rpt: scripts/timing_record.tcl flow/settings.tcl flow/views.tcl \
		$(SDC_STEM)_func.sdc $(SDC_STEM)_shift.sdc \
		$(TIMING_LAYOUT)/final.def $(TIMING_SPEF_SLOW) $(TIMING_SPEF_FAST)
	$(call timing_session,$@,final,$*)

# Worst paths of the placed layout at slow, with ideal clocks, before the tree
timing-placed: $(TIMING_PLACED)
	@grep -A20 "pair of units" $<

$(TIMING_PLACED): scripts/timing_record.tcl flow/settings.tcl flow/views.tcl $(SDC_STEM)_func.sdc $(TIMING_LAYOUT)/4_detail_place.def
	$(call timing_session,$@,placed,func_slow)

# Clock lead of each macro over its read registers, and its read setup and input hold, one session a corner
LEAD_TABLES := $(TIMING_RECORD)/lead_slow.txt $(TIMING_RECORD)/lead_fast.txt

.PHONY: macro-lead
macro-lead: $(LEAD_TABLES)

$(LEAD_TABLES): $(TIMING_RECORD)/lead_%.txt: scripts/macro_lead.tcl flow/settings.tcl flow/views.tcl $(SDC_STEM)_func.sdc \
		$(TIMING_LAYOUT)/final.def $(TIMING_LAYOUT)/final_%.spef
	@mkdir -p $(@D)
	@LAYOUT_DIR=$(TIMING_LAYOUT) CORNER=$* SDC_FILE=$(SDC_STEM)_func.sdc LEAD_TABLE=$@ THREADS=$(FLOW_THREADS) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/macro_lead.tcl > $(@:.txt=.log) 2>&1 \
		|| { tail -20 $(@:.txt=.log); exit 1; }
	@cat $@
