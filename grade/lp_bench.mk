# Vicuna-SMA release 1.5 and 1.6 bench

LP_BENCH := $(LP_DIR)/bench
LP_BAD := $(LP_CHECKS)/bench_bad
LP_MUTANT112 := $(LP_CHECKS)/mutant112
LP_ROOT_RUN := test=root,reset_edge=3,period_ns=7.5
LP_ROOT_LOG := test_root,reset_edge_3,period_ns_7.5.log
LP_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(p.replace("+", "").replace(" ", ",") \
	for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_DESIGN))

# Each bad case and the check that must refuse it
LP_BAD_CASES := next_alone:root_window present_alone:root_window product_behind_root:free_clock

.PHONY: vectors-lp bench-lp bench-lp-bad mutant112-lp bench-lp-mend bench-lp-unmended bench-lp-no-catch mutant101-lp

# Vectors of the root run, with the other generated files
vectors: vectors-lp

vectors-lp:
	python3 tests/cases/lp/generate.py

# The root run with the root gate checks in the simulator, and its cases alone in Verilator, which the runner
# refuses with the cell checks
bench-lp: lp-source
	python3 tools/run_bench.py --design $(LP_DESIGN) --cell-checks --out $(LP_BENCH) $(LP_ROOT_RUN)
	@grep -h "^CASE \|^ROOT " $(LP_BENCH)/$(LP_ROOT_LOG)
	python3 tools/run_bench.py --design $(LP_DESIGN) --verilator --out $(LP_BENCH)_verilator $(LP_ROOT_RUN)
	@grep -h "^CASE " $(LP_BENCH)_verilator/$(LP_ROOT_LOG:.log=.verilator.log)

# Print the first fault of log $(1) with the case in which it came
lp_first_fault = awk '/ ns  case [a-z_0-9]+$$/ { name = $$NF } /ERROR:|BENCH FAIL/ && !shown { sub(/^ *[0-9.]+ ns  /, ""); print "first fault" (name == "" ? "" : ", case " name) ": " $$0; shown = 1 }' $(1)

# Copy release 1.6's RTL to $(1)/copy with the patch $(2) applied, for a bench run with --root
lp_patched_rtl = rm -rf $(1) && mkdir -p $(1)/copy/$(LP_SRC) && cp -r $(LP_SRC)/rtl $(1)/copy/$(LP_SRC)/ \
	&& patch -s -p1 -d $(1)/copy/$(LP_SRC) < $(2)

# The reset bench must fail on the copy in $(1), reporting each error of the list $(2)
lp_reset_refuses = status=0; \
	echo "$@: running the reset bench on $(1)/copy"; \
	python3 tools/run_bench.py --design $(LP_RESET_DESIGN) --root $(1)/copy --out $(1)/reset > $(1)/reset.log 2>&1 \
		&& { echo "$@: the reset bench passed"; status=1; }; \
	$(call lp_first_fault,$(1)/reset/*.log); \
	for pattern in $(2); do \
		if grep -q "ERROR: $$pattern" $(1)/reset/*.log; then echo "$@: refused: $$pattern"; \
		else echo "$@: not reported: $$pattern"; status=1; fi; \
	done; \
	[ $$status -eq 0 ]

# The root run must refuse each bad case of tests/cases/lp/bad/, on the check named for it
bench-lp-bad: lp-source
	@rm -rf $(LP_BAD)
	@status=0; \
	for entry in $(LP_BAD_CASES); do \
		name=$${entry%%:*}; check=$$(echo $${entry#*:} | tr _ ' '); folder=$(LP_BAD)/$$name; \
		mkdir -p $$folder/copy/$(LP_SRC) && cp -r $(LP_SRC)/rtl $$folder/copy/$(LP_SRC)/ || exit 1; \
		patch -s -p1 -d $$folder/copy/$(LP_SRC) < tests/cases/lp/bad/$$name.patch || exit 1; \
		echo "bench-lp-bad: running the root run on $$name"; \
		python3 tools/run_bench.py --design $(LP_DESIGN) --cell-checks --root $$folder/copy --out $$folder $(LP_ROOT_RUN) \
			> $$folder/runner.log 2>&1; code=$$?; log=$$folder/$(LP_ROOT_LOG); \
		grep -h "^CASE " $$log; \
		$(call lp_first_fault,$$log); \
		if [ $$code -eq 0 ]; then echo "bench-lp-bad: $$name passed the root run"; status=1; \
		elif ! grep -q "ERROR: root check $$check " $$log; then \
			echo "bench-lp-bad: $$name failed, but not on the $$check check"; status=1; \
		else echo "bench-lp-bad: $$name refused by the $$check check, as it must"; fi; \
	done; \
	[ $$status -eq 0 ] && echo "bench-lp-bad: every bad case failed" || exit 1

# Mutant 112 of release 1.0's draw holds lane 0's gate enable at 1. Every record stays exact, so only the root
# checks can refuse it. The runs go on in the design file's order until one fails.
mutant112-lp: lp-source
	@$(call lp_patched_rtl,$(LP_MUTANT112),tests/cases/lp/mutant112.patch)
	@caught=""; \
	for run in $(LP_RUNS); do \
		echo "mutant112-lp: running $$run"; \
		python3 tools/run_bench.py --design $(LP_DESIGN) --cell-checks --root $(LP_MUTANT112)/copy --out $(LP_MUTANT112) $$run \
			> $(LP_MUTANT112)/runner.log 2>&1 && continue; \
		log=$(LP_MUTANT112)/$$(echo $$run | tr = _).log; \
		if ! grep -q "^run " $$log; then echo "mutant112-lp: $$run did not start, see $$log"; exit 1; fi; \
		$(call lp_first_fault,$$log); \
		caught=$$run; break; \
	done; \
	if [ -z "$$caught" ]; then echo "mutant112-lp: mutant 112 survived every run"; exit 1; fi; \
	if ! grep -q "ERROR: root check .*u_lane.u_gate" $(LP_MUTANT112)/$$(echo $$caught | tr = _).log; then \
		echo "mutant112-lp: $$caught failed, but not on the lane's gate"; exit 1; fi; \
	echo "mutant112-lp: mutant 112 caught by $$caught, on the lane's gate"

# Release 1.6's cases: ENABLE cleared right after an interval's last word, and each reset alone between edges.
# Each has a design file of its own, since the design's run list is full and the second is another bench.
LP_LATE_DESIGN := grade/vicuna_sma_133_lp_late.json
LP_RESET_DESIGN := grade/vicuna_sma_133_lp_reset.json
LP_UNMENDED := $(LP_CHECKS)/unmended

bench-lp-mend: lp-source
	python3 tools/run_bench.py --design $(LP_LATE_DESIGN) --out $(LP_DIR)/bench_late
	@grep -h "^CASE " $(LP_DIR)/bench_late/*.log
	python3 tools/run_bench.py --design $(LP_LATE_DESIGN) --verilator --out $(LP_DIR)/bench_late_verilator
	python3 tools/run_bench.py --design $(LP_RESET_DESIGN) --out $(LP_DIR)/bench_reset
	python3 tools/run_bench.py --design $(LP_RESET_DESIGN) --verilator --out $(LP_DIR)/bench_reset_verilator

# Both on release 1.5's RTL, which each must refuse on the checks named here
LP_UNMENDED_CHECKS := "late:record 0 not complete within" "reset:ERROR: s_ready .* changed .* after a clk edge" \
	"reset:ERROR: RECORDS or LAST_SEQUENCE changed" "reset:ERROR: apb_pready .* changed .* after a pclk edge"

bench-lp-unmended: lp-source
	@$(call lp_patched_rtl,$(LP_UNMENDED),tests/cases/lp/unmended.patch)
	@status=0; \
	for bench in late reset; do \
		design=$$([ $$bench = late ] && echo $(LP_LATE_DESIGN) || echo $(LP_RESET_DESIGN)); \
		echo "bench-lp-unmended: running the $$bench bench on release 1.5's RTL"; \
		python3 tools/run_bench.py --design $$design --root $(LP_UNMENDED)/copy --out $(LP_UNMENDED)/$$bench \
			> $(LP_UNMENDED)/$$bench.log 2>&1 && { echo "bench-lp-unmended: the $$bench bench passed"; status=1; }; \
	done; \
	for entry in $(LP_UNMENDED_CHECKS); do \
		bench=$${entry%%:*}; pattern=$${entry#*:}; \
		if grep -q "$$pattern" $(LP_UNMENDED)/$$bench/*.log; then echo "bench-lp-unmended: $$bench bench refused it: $$pattern"; \
		else echo "bench-lp-unmended: $$bench bench did not report: $$pattern"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "bench-lp-unmended: release 1.5's RTL refused on every check" || exit 1

# Release 1.6 without the catch register of the status receiver's core reset, as run 027 laid it out. The reset
# bench must refuse it after an odd and after an even number of records.
LP_NO_CATCH := $(LP_CHECKS)/no_catch
LP_NO_CATCH_CHECKS := "read of 008 returned 00000002, error 0, expected 00000000" \
	"read of 008 returned 00010002, error 0, expected 00000000"

bench-lp-no-catch: lp-source
	@$(call lp_patched_rtl,$(LP_NO_CATCH),tests/cases/lp/no_catch.patch)
	@$(call lp_reset_refuses,$(LP_NO_CATCH),$(LP_NO_CATCH_CHECKS)) \
		&& echo "bench-lp-no-catch: the short core reset refused on both counts"

# Mutant 101 of release 1.6's draw takes the APB outputs' early reset from presetn itself, so a read whose setup
# phase meets the reset's fall waits for the reset and returns the reset value. Only the reset bench's case
# apb_reset_setup can refuse it.
LP_MUTANT101 := $(LP_CHECKS)/mutant101
LP_MUTANT101_CHECKS := "CTRL read across the APB reset returned 00000000"

mutant101-lp: lp-source
	@$(call lp_patched_rtl,$(LP_MUTANT101),tests/cases/lp/mutant101.patch)
	@$(call lp_reset_refuses,$(LP_MUTANT101),$(LP_MUTANT101_CHECKS)) \
		&& echo "mutant101-lp: mutant 101 caught by the reset bench's case apb_reset_setup"
