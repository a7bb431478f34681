# Scan shift and reset checks in the simulator

CHECKS_BUILD ?= build/checks
SCAN_NETLIST ?= $(FLOW_BUILD)/3_global_place.v

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad cell-checks cell-checks-bad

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

xcheck:
	python3 tools/xcheck.py --out $(CHECKS_BUILD)/xcheck

# The check must refuse RTL whose capture_open register has no reset
xcheck-bad:
	@rm -rf $(CHECKS_BUILD)/xcheck_bad
	@mkdir -p $(CHECKS_BUILD)/xcheck_bad
	cp -r rtl $(CHECKS_BUILD)/xcheck_bad/
	patch -s -p1 -d $(CHECKS_BUILD)/xcheck_bad < tests/cases/xcheck/capture_open_no_reset.patch
	@python3 tools/xcheck.py --root $(CHECKS_BUILD)/xcheck_bad --out $(CHECKS_BUILD)/xcheck_bad \
		> $(CHECKS_BUILD)/xcheck_bad/runner.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/xcheck_bad/runner.log; \
	if [ $$status -eq 0 ]; then echo "xcheck-bad: the check passed RTL with a register left unknown"; exit 1; fi; \
	if ! grep -q "s_ready is unknown" $(CHECKS_BUILD)/xcheck_bad/runner.log; then \
		echo "xcheck-bad: the check failed, but not on s_ready"; exit 1; fi; \
	echo "xcheck-bad: the check refused RTL with a register left unknown, as it must"

cell-checks:
	python3 tools/run_bench.py --cell-checks --out $(CHECKS_BUILD)/cell_checks

# The checks must refuse RTL that leaves the SVD gate open after a record, and RTL that reads memory 1 early
CELL_BAD := $(CHECKS_BUILD)/cell_checks_bad

cell-checks-bad:
	@rm -rf $(CELL_BAD)
	@for case in svd_gate_left_open early_read; do \
		mkdir -p $(CELL_BAD)/$$case && cp -r rtl $(CELL_BAD)/$$case/ \
		&& patch -s -p1 -d $(CELL_BAD)/$$case < tests/cases/cell_checks/$$case.patch || exit 1; \
	done
	@python3 tools/run_bench.py --cell-checks test=workload --root $(CELL_BAD)/svd_gate_left_open --out $(CELL_BAD)/svd_gate_left_open \
		> $(CELL_BAD)/svd_gate_left_open/runner.log 2>&1; status=$$?; cat $(CELL_BAD)/svd_gate_left_open/runner.log; \
	if [ $$status -eq 0 ]; then echo "cell-checks-bad: the checks passed an SVD gate left open"; exit 1; fi; \
	if ! grep -q "BENCH FAIL: clock gate u_svd.u_clock_gate is open" $(CELL_BAD)/svd_gate_left_open/runner.log; then \
		echo "cell-checks-bad: the run failed, but not on the SVD gate"; exit 1; fi
	@python3 tools/run_bench.py --cell-checks test=edge_bins,seed=7 --root $(CELL_BAD)/early_read --out $(CELL_BAD)/early_read \
		> $(CELL_BAD)/early_read/runner.log 2>&1; status=$$?; cat $(CELL_BAD)/early_read/runner.log; \
	if [ $$status -eq 0 ]; then echo "cell-checks-bad: the checks passed an early read of memory 1"; exit 1; fi; \
	if ! grep -q "BENCH FAIL: 2 accumulator memories read in cycle" $(CELL_BAD)/early_read/runner.log; then \
		echo "cell-checks-bad: the run failed, but not on the reads"; exit 1; fi
	@echo "cell-checks-bad: the checks refused both faults, as they must"
