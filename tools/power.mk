# Standard-cell power from bench activity

POWER_BUILD ?= build/power
POWER_JOBS ?= 4
POWER_RUN = python3 tools/power.py --out $(POWER_BUILD) --jobs $(POWER_JOBS) --reuse

.PHONY: power power-placed power-bad

# Keep the printed tables for the hand-off
power: $(FLOW_BUILD)/final.odb
	@mkdir -p $(POWER_BUILD)
	set -o pipefail; $(POWER_RUN) --stage routed 2>&1 | tee $(POWER_BUILD)/routed.txt

power-placed: $(FLOW_BUILD)/4_detail_place.odb
	$(POWER_RUN) --stage placed

# The check must fail when the idle limit is tightened below the routed idle ratios
power-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p $(POWER_BUILD)
	@$(POWER_RUN) --stage routed --idle-limit 0.05 --summary $(POWER_BUILD)/bad_summary.json > $(POWER_BUILD)/bad.log 2>&1; status=$$?; cat $(POWER_BUILD)/bad.log; \
	if [ $$status -eq 0 ]; then echo "power-bad: the check passed an idle limit of 5%"; exit 1; fi; \
	if ! grep -q "^idle / full load, N = 1 .* 5.0%  FAIL$$" $(POWER_BUILD)/bad.log \
		|| ! grep -q "^POWER FAIL$$" $(POWER_BUILD)/bad.log; then \
		echo "power-bad: the check failed, but not on the idle ratio"; exit 1; fi; \
	echo "power-bad: the check refused the tightened idle limit, as it must"
