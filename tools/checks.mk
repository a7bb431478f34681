# Scan shift check in the simulator

CHECKS_BUILD ?= build/checks
SCAN_NETLIST ?= $(FLOW_BUILD)/3_global_place.v

.PHONY: scan-shift scan-shift-bad

scan-shift: $(SCAN_NETLIST)
	python3 tools/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_BUILD)/scan_shift

# The check must refuse a netlist in which chain 3 stops at a tied scan input
scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	python3 tests/cases/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_shift_bad/broken.v
	@python3 tools/scan_shift.py $(CHECKS_BUILD)/scan_shift_bad/broken.v --out $(CHECKS_BUILD)/scan_shift_bad \
		> $(CHECKS_BUILD)/scan_shift_bad/runner.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/scan_shift_bad/runner.log; \
	if [ $$status -eq 0 ]; then echo "scan-shift-bad: the check passed a broken chain"; exit 1; fi; \
	if ! grep -q "^  chain 3: .*pattern never seen, FAIL$$" $(CHECKS_BUILD)/scan_shift_bad/runner.log \
		|| ! grep -q "^8 passed, 1 failed$$" $(CHECKS_BUILD)/scan_shift_bad/runner.log; then \
		echo "scan-shift-bad: the check failed, but not on chain 3 alone"; exit 1; fi; \
	echo "scan-shift-bad: the check refused the broken chain, as it must"
