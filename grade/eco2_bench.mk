# Vicuna-SMA release 1.4 bench

ECO2_BENCH := $(ECO2_DIR)/bench
ECO2_BAD := $(ECO2_CHECKS)/bench_bad
ECO2_MUTANTS := $(ECO2_CHECKS)/mutants
ECO2_MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutants/eco2/*.patch))
ECO2_EQUIVALENT := tests/cases/mutants/eco2/equivalent.txt
ECO2_MUTANT_JOBS ?= 4
ECO2_LARGE_RUN := test=large,period_ns=7.5
ECO2_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(p.replace("+", "").replace(" ", ",") \
	for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO2_DESIGN))

.PHONY: vectors-eco2 sim-eco2 sim-eco2-verilator bench-eco2 bench-eco2-bad mutants-eco2 mutants-eco2-bad

# Vectors of the large run and the LARGE of every earlier run's records, with the other generated files
vectors: vectors-eco2

vectors-eco2:
	python3 tests/cases/eco2/generate.py

# Every run of release 1.4, and the large run alone, in the simulator and in Verilator
sim-eco2: eco2-source
	python3 tools/run_bench.py --design $(ECO2_DESIGN) --out $(ECO2_BENCH)

sim-eco2-verilator: eco2-source
	python3 tools/run_bench.py --design $(ECO2_DESIGN) --verilator --out $(ECO2_BENCH)_verilator

bench-eco2: eco2-source
	python3 tools/run_bench.py --design $(ECO2_DESIGN) --out $(ECO2_BENCH) $(ECO2_LARGE_RUN)
	@grep -h "^CASE " $(ECO2_BENCH)/test_large,period_ns_7.5.log
	python3 tools/run_bench.py --design $(ECO2_DESIGN) --verilator --out $(ECO2_BENCH)_verilator $(ECO2_LARGE_RUN)
	@grep -h "^CASE " $(ECO2_BENCH)_verilator/test_large,period_ns_7.5.verilator.log

# The large run of release 1.4's bench must fail on release 1.3's RTL in every case, and run to its end
bench-eco2-bad: eco2-source g133-source
	@rm -rf $(ECO2_BAD)
	@mkdir -p $(ECO2_BAD)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace(sys.argv[2], sys.argv[3]) for name in design["files"]]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' \
		$(ECO2_DESIGN) $(ECO2_SRC)/rtl/ $(G133_SRC)/rtl/ $(ECO2_BAD)/release_1.3.json
	@echo "bench-eco2-bad: running the large run on $(G133_SRC)/rtl"
	@python3 tools/run_bench.py --design $(ECO2_BAD)/release_1.3.json --out $(ECO2_BAD) $(ECO2_LARGE_RUN) \
		> $(ECO2_BAD)/runner.log 2>&1; status=$$?; cat $(ECO2_BAD)/runner.log; \
	log=$(ECO2_BAD)/test_large,period_ns_7.5.log; \
	if [ $$status -eq 0 ]; then echo "bench-eco2-bad: the large run passed release 1.3"; exit 1; fi; \
	grep "^CASE " $$log; \
	if ! grep -q "BENCH FAIL: [0-9]* deviations reported above" $$log \
		|| [ $$(grep -c "BENCH FAIL" $$log) -ne 1 ]; then \
		echo "bench-eco2-bad: the run stopped before its last case"; exit 1; fi; \
	if grep -q "^CASE .* pass$$" $$log || ! grep -q "^CASE " $$log; then \
		echo "bench-eco2-bad: release 1.3 passed the cases $$(grep '^CASE .* pass$$' $$log | cut -d' ' -f2 | xargs)"; \
		exit 1; fi; \
	echo "bench-eco2-bad: every case failed on release 1.3, as it must: $$(grep '^CASE ' $$log | cut -d' ' -f2 | xargs)"

# Run the mutant in patch $(1), or none if it is empty, in folder $(2) on the runs $(3) until one fails
define eco2_mutant
rm -rf $(2) && mkdir -p $(2)/copy/$(ECO2_SRC) && cp -r $(ECO2_SRC)/rtl $(2)/copy/$(ECO2_SRC)/; \
if [ -n "$(1)" ] && ! patch -s -p1 -d $(2)/copy/$(ECO2_SRC) < $(1) > $(2)/patch.log 2>&1; then \
	echo "ERROR: the patch does not apply, see $(2)/patch.log" > $(2)/verdict; \
else \
	verdict=survived; \
	for run in $(3); do \
		python3 tools/run_bench.py --design $(ECO2_DESIGN) --root $(2)/copy --out $(2) $$run \
			> $(2)/runner.log 2>&1 && continue; \
		log=$(2)/$$(echo $$run | tr = _).log; \
		if ! grep -q "^run " $$log; then verdict="ERROR: $$run did not start, see $$log"; break; fi; \
		verdict="caught by $$run: $$(grep -m1 -E 'ERROR:|BENCH FAIL' $$log | sed -E 's/^ *[0-9.]+ ns  //')"; \
		break; \
	done; \
	echo "$$verdict" > $(2)/verdict; \
fi
endef

# Run the unmutated copy and each patch of $(1) under folder $(2) on the runs $(3), $(ECO2_MUTANT_JOBS) at a time
define eco2_mutants
@echo "running the unmutated copy and $(words $(1)) mutants, $(ECO2_MUTANT_JOBS) at a time"
@for patch in "" $(1); do \
	while [ $$(jobs -rp | wc -l) -ge $(ECO2_MUTANT_JOBS) ]; do wait -n; done; \
	name=$$(basename "$${patch:-none}" .patch); \
	{ $(call eco2_mutant,$$patch,$(2)/$$name,$(3)); echo "  $$name: $$(cat $(2)/$$name/verdict)"; } & \
done; wait
endef

# Print each verdict of the patches $(1) in folder $(2), and fail unless the unmutated copy passed and every mutant
# was caught, those listed in $(3) as equivalent aside, which must survive
define eco2_judge
status=0; \
verdict=$$(cat $(2)/none/verdict); \
if [ "$$verdict" != survived ]; then echo "the unmutated copy fails: $$verdict"; status=1; fi; \
for patch in $(1); do \
	name=$$(basename $$patch .patch); \
	verdict=$$(cat $(2)/$$name/verdict); \
	reason=$$(awk -v name=$$name '$$1 == name { $$1 = ""; print substr($$0, 2) }' $(3)); \
	if [ -n "$$reason" ]; then \
		if [ "$$verdict" = survived ]; then line="survived, equivalent: $$reason"; \
		else line="FAIL, listed as equivalent but $$verdict"; status=1; fi; \
	elif [ "$${verdict#caught}" != "$$verdict" ]; then line=$$verdict; \
	else line="FAIL, $$verdict"; status=1; fi; \
	printf '%-26s %s\n' $$name "$$line"; \
done; \
if [ $$status -ne 0 ]; then echo "MUTANTS FAIL"; else \
	echo "MUTANTS PASS: $(words $(1)) mutants, each caught or listed as equivalent"; fi; \
[ $$status -eq 0 ]
endef

# Mutants of every line that release 1.4 changes in the RTL, the large run first
mutants-eco2: eco2-source
	@rm -rf $(ECO2_MUTANTS)
	$(call eco2_mutants,$(ECO2_MUTANT_PATCHES),$(ECO2_MUTANTS),$(ECO2_LARGE_RUN) $(filter-out $(ECO2_LARGE_RUN),$(ECO2_RUNS)))
	@$(call eco2_judge,$(ECO2_MUTANT_PATCHES),$(ECO2_MUTANTS),$(ECO2_EQUIVALENT))

# The judgement must refuse the old ID when only the workload run, which reads no ID, may catch it
ECO2_BAD_MUTANT := tests/cases/mutants/eco2/id_release_1_3.patch
ECO2_WORKLOAD_RUN := test=workload,period_ns=7.5

mutants-eco2-bad: eco2-source
	@rm -rf $(ECO2_MUTANTS)_bad
	$(call eco2_mutants,$(ECO2_BAD_MUTANT),$(ECO2_MUTANTS)_bad,$(ECO2_WORKLOAD_RUN))
	@($(call eco2_judge,$(ECO2_BAD_MUTANT),$(ECO2_MUTANTS)_bad,$(ECO2_EQUIVALENT))) > $(ECO2_MUTANTS)_bad/judge.log 2>&1; \
	status=$$?; cat $(ECO2_MUTANTS)_bad/judge.log; \
	if [ $$status -eq 0 ]; then echo "mutants-eco2-bad: the judgement passed a surviving mutant"; exit 1; fi; \
	if ! grep -q "^id_release_1_3 *FAIL, survived$$" $(ECO2_MUTANTS)_bad/judge.log; then \
		echo "mutants-eco2-bad: the judgement failed, but not on the surviving mutant"; exit 1; fi; \
	echo "mutants-eco2-bad: the judgement refused the surviving mutant, as it must"
