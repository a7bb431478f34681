# Power of release 1.6 against release 1.4

LP_POWER_CHECKS := $(LP_POWER)/checks

LP_REFERENCE := --reference-design $(ECO2_FLOW)/final.odb --reference-design-file $(ECO2_DESIGN) \
	--reference-out $(ECO2_POWER) --reference-label "release 1.4"

.PHONY: power-lp power-lp-bad clock-split-eco2 clock-split-lp clock-split-bad

# Both releases in one run, judged on release 1.6's targets, with the idle clock split of each
# Release 1.4's cases are measured in its own folder, so that power-eco2 and this target share them.
power-lp: lp-source eco2-source
	@mkdir -p $(LP_POWER)
	set -o pipefail; python3 tools/power.py --design-file $(LP_DESIGN) --design $(LP_FLOW)/final.odb --out $(LP_POWER) \
		--label "release 1.6" $(LP_REFERENCE) --targets lp --clock-split --summary $(LP_POWER)/against_1_4.json \
		--jobs $(POWER_JOBS) --reuse --stage routed 2>&1 | tee $(LP_POWER)/routed.txt

# Release 1.4 against itself must miss the idle targets and meet the full-load ones
power-lp-bad: eco2-source
	@mkdir -p $(LP_POWER_CHECKS)
	@python3 tools/power.py --design-file $(ECO2_DESIGN) --design $(ECO2_FLOW)/final.odb --out $(ECO2_POWER) \
		--label "release 1.4" $(LP_REFERENCE) --targets lp --clock-split --summary $(LP_POWER_CHECKS)/bad_summary.json \
		--jobs $(POWER_JOBS) --reuse --stage routed > $(LP_POWER_CHECKS)/bad.log 2>&1; status=$$?; cat $(LP_POWER_CHECKS)/bad.log; \
	if [ $$status -eq 0 ]; then echo "power-lp-bad: the targets passed release 1.4 against itself"; exit 1; fi; \
	for average in 1 16; do \
		grep -q "^idle, N = $$average over release 1.4 .* 50.0%  FAIL$$" $(LP_POWER_CHECKS)/bad.log \
			&& grep -q "^full load, N = $$average over release 1.4 .* 101.0%  pass$$" $(LP_POWER_CHECKS)/bad.log \
			|| { echo "power-lp-bad: the targets did not fail on idle alone at N = $$average"; exit 1; }; \
	done; \
	grep -q "^POWER FAIL$$" $(LP_POWER_CHECKS)/bad.log || { echo "power-lp-bad: no POWER FAIL"; exit 1; }; \
	echo "power-lp-bad: the targets refused release 1.4's idle as release 1.6's, as they must"

# The split alone, from the idle dumps that the power runs keep
clock-split-eco2:
	@mkdir -p $(ECO2_POWER)
	set -o pipefail; python3 scripts/clock_power_split.py --router "$(ROUTER)" --design-file $(ECO2_DESIGN) \
		--cases $(ECO2_POWER)/routed/idle_n1 $(ECO2_POWER)/routed/idle_n16 | tee $(ECO2_POWER)/clock_split.txt

clock-split-lp:
	@mkdir -p $(LP_POWER)
	set -o pipefail; python3 scripts/clock_power_split.py --router "$(ROUTER)" --design-file $(LP_DESIGN) \
		--cases $(LP_POWER)/routed/idle_n1 $(LP_POWER)/routed/idle_n16 | tee $(LP_POWER)/clock_split.txt

# The split must pass release 1.4's layout, and refuse it with one unit gate off clk, with a logic input on
# a clk leaf, and against another case's total
CLOCK_SPLIT_RUN = python3 scripts/clock_power_split.py --router "$(ROUTER)" --design-file $(ECO2_DESIGN) \
	--cases $(ECO2_POWER)/routed/idle_n1

clock-split-bad:
	@mkdir -p $(LP_POWER_CHECKS)
	@$(CLOCK_SPLIT_RUN) --out $(LP_POWER_CHECKS)/good > $(LP_POWER_CHECKS)/split_good.log 2>&1 \
		|| { tail -30 $(LP_POWER_CHECKS)/split_good.log; echo "clock-split-bad: the split failed on the good layout"; exit 1; }
	@echo "clock-split-bad: the split passed release 1.4's own layout"
	@LAYOUT_ODB=$(ECO2_FLOW)/final.odb BAD_ODB=$(LP_POWER_CHECKS)/gate_off.odb \
		$(ROUTER) tests/cases/power/disconnect_gate.tcl > $(LP_POWER_CHECKS)/gate_off_edit.log 2>&1 \
		|| { tail -5 $(LP_POWER_CHECKS)/gate_off_edit.log; exit 1; }
	@grep "^Disconnected" $(LP_POWER_CHECKS)/gate_off_edit.log
	@if $(CLOCK_SPLIT_RUN) --design $(LP_POWER_CHECKS)/gate_off.odb --out $(LP_POWER_CHECKS)/gate_off \
		> $(LP_POWER_CHECKS)/split_gate_off.log 2>&1; then \
		echo "clock-split-bad: the split passed a gate with its CLK on no net"; exit 1; fi; \
	grep -m 3 "^fault:" $(LP_POWER_CHECKS)/split_gate_off.log; grep "CLOCK SPLIT FAIL" $(LP_POWER_CHECKS)/split_gate_off.log; \
	grep -q "^fault: clock pin on no net: u_svd.u_clock_gate.u_cell " $(LP_POWER_CHECKS)/split_gate_off.log \
		|| { echo "clock-split-bad: the split failed, but not on the disconnected gate"; exit 1; }
	@LAYOUT_ODB=$(ECO2_FLOW)/final.odb BAD_ODB=$(LP_POWER_CHECKS)/logic_on_clock.odb \
		$(ROUTER) tests/cases/power/clock_into_logic.tcl > $(LP_POWER_CHECKS)/logic_on_clock_edit.log 2>&1 \
		|| { tail -5 $(LP_POWER_CHECKS)/logic_on_clock_edit.log; exit 1; }
	@grep "^Moved" $(LP_POWER_CHECKS)/logic_on_clock_edit.log
	@cell=$$(sed -n 's/^Moved \([^/]*\)\/A onto .*/\1/p' $(LP_POWER_CHECKS)/logic_on_clock_edit.log); \
	if $(CLOCK_SPLIT_RUN) --design $(LP_POWER_CHECKS)/logic_on_clock.odb --out $(LP_POWER_CHECKS)/logic_on_clock \
		> $(LP_POWER_CHECKS)/split_logic_on_clock.log 2>&1; then \
		echo "clock-split-bad: the split passed a logic input on clk"; exit 1; fi; \
	grep "^fault:" $(LP_POWER_CHECKS)/split_logic_on_clock.log; grep "CLOCK SPLIT FAIL" $(LP_POWER_CHECKS)/split_logic_on_clock.log; \
	grep -q "^fault: sink on clk in no part: $$cell/A (sg13g2_nand2_1)" $(LP_POWER_CHECKS)/split_logic_on_clock.log \
		|| { echo "clock-split-bad: the split failed, but not on $$cell/A"; exit 1; }
	@full=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["Standard-cell power"])' \
		$(ECO2_POWER)/routed/full_n1/result.json) || exit 1; \
	if $(CLOCK_SPLIT_RUN) --expected-mw $$full --out $(LP_POWER_CHECKS)/mismatch > $(LP_POWER_CHECKS)/split_mismatch.log 2>&1; then \
		echo "clock-split-bad: the split passed idle parts against the full-load total $$full mW"; exit 1; fi; \
	grep "^fault:" $(LP_POWER_CHECKS)/split_mismatch.log; grep "CLOCK SPLIT FAIL" $(LP_POWER_CHECKS)/split_mismatch.log; \
	grep -q "^fault: the total is .* mW, the power report of the case gave $$full" $(LP_POWER_CHECKS)/split_mismatch.log \
		|| { echo "clock-split-bad: the split failed, but not on the total"; exit 1; }
	@echo "clock-split-bad: the split refused the three bad inputs, as it must"
