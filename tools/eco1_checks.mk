# Cell checks of release 1.1 in the simulator

ECO1_CELL_CHECKS ?= $(ECO1_CHECKS)/cell_checks
ECO1_CELL_BAD ?= $(ECO1_CHECKS)/cell_checks_bad
ECO1_CELL_FAULTS := accum_wen_no_reset
ECO1_CELL_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))

.PHONY: cell-checks-eco1 cell-checks-eco1-bad

cell-checks-eco1: eco1-source
	python3 tools/run_bench.py --design $(ECO1_DESIGN) --cell-checks --out $(ECO1_CELL_CHECKS)

# Run core_reset with the cell checks on the copy in folder $(1), every register of the design starting at 1
# as in sign-off's mutant runs. run_bench.py has no such start, so poppy is called directly.
define eco1_cell_run
poppy sim --top vicuna_sma_tb --seed 1 --threads 1 -nospecify --two-state=1 --two-state-module vicuna_sma \
	+define+CELL_CHECKS $(patsubst $(ECO1_SRC)/%,$(1)/%,$(ECO1_CELL_RTL)) $$(python3 scripts/filelist.py models) \
	$(1)/tb/vicuna_sma_tb.sv +incdir+$(1)/tb +test=core_reset +period_ns=8.333 > $(1)/run.log 2>&1
endef

# The checks must pass the patched RTL from all ones, and refuse it once wen_q of the accumulator
# memories has lost its reset
cell-checks-eco1-bad:
	@rm -rf $(ECO1_CELL_BAD)
	@for case in patched $(ECO1_CELL_FAULTS); do \
		echo "cell-checks-eco1-bad: preparing $$case"; \
		mkdir -p $(ECO1_CELL_BAD)/$$case && cp -r rtl tb $(ECO1_CELL_BAD)/$$case/ || exit 1; \
		for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_CELL_BAD)/$$case < $$patch || exit 1; done; \
		if [ $$case != patched ]; then \
			patch -s -p1 -d $(ECO1_CELL_BAD)/$$case < tests/cases/cell_checks/$$case.patch || exit 1; \
		fi; \
	done
	@echo "cell-checks-eco1-bad: running the patched RTL from all ones"
	@$(call eco1_cell_run,$(ECO1_CELL_BAD)/patched); status=$$?; \
	grep -E "BENCH|cell checks:" $(ECO1_CELL_BAD)/patched/run.log; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(ECO1_CELL_BAD)/patched/run.log \
		|| ! grep -q "cell checks:" $(ECO1_CELL_BAD)/patched/run.log \
		|| [ "$$(grep -v '^- ' $(ECO1_CELL_BAD)/patched/run.log | grep . | tail -1)" != "BENCH PASS" ]; then \
		echo "cell-checks-eco1-bad: the patched RTL does not pass from all ones"; exit 1; fi
	@echo "cell-checks-eco1-bad: running accum_wen_no_reset from all ones"
	@$(call eco1_cell_run,$(ECO1_CELL_BAD)/accum_wen_no_reset); status=$$?; \
	grep -E "BENCH|cell checks:" $(ECO1_CELL_BAD)/accum_wen_no_reset/run.log; \
	if [ $$status -eq 0 ]; then echo "cell-checks-eco1-bad: the checks passed a write enable left high"; exit 1; fi; \
	if ! grep -q "BENCH FAIL: memory u_accum_ram\[[0-2]\].u_ram.u_macro has A_WEN high while A_MEN is low" \
		$(ECO1_CELL_BAD)/accum_wen_no_reset/run.log; then \
		echo "cell-checks-eco1-bad: the run failed, but not on A_WEN of an accumulator memory"; exit 1; fi
	@echo "cell-checks-eco1-bad: the checks passed the patched RTL and refused the fault, as they must"
