# ECO check against release 1.0

ECO_START_DEF ?= build/flow/final.def
ECO_DEF ?= build/eco1/flow/final.def
ECO_CHECK := build/eco-check
ECO_BAD := $(ECO_CHECK)/bad

.PHONY: check-eco check-eco-bad

check-eco:
	@mkdir -p $(ECO_CHECK)
	python3 scripts/check_eco.py $(ECO_START_DEF) $(ECO_DEF) --report $(ECO_CHECK)/report.txt

# The check must refuse a layout with one 1.0 cell moved by four sites and one resized, and find nothing else.
# The bad layout is made from the ECO layout once it exists, else from release 1.0.
check-eco-bad:
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)
	@set -o pipefail; source=$$(if [ -f $(ECO_DEF) ]; then echo $(ECO_DEF); else echo $(ECO_START_DEF); fi); \
	python3 tests/cases/eco/make_bad_eco.py $$source $(ECO_BAD)/final.def --start $(ECO_START_DEF) | tee $(ECO_BAD)/make_bad.log
	@python3 scripts/check_eco.py $(ECO_START_DEF) $(ECO_BAD)/final.def --report $(ECO_BAD)/report.txt \
		> $(ECO_BAD)/check.log 2>&1; status=$$?; cat $(ECO_BAD)/check.log; \
	moved=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(ECO_BAD)/make_bad.log); \
	resized=$$(sed -n 's/^resized \([^ ]*\) .*/\1/p' $(ECO_BAD)/make_bad.log); \
	if [ $$status -eq 0 ]; then echo "check-eco-bad: the check passed a layout with a 1.0 cell moved and one resized"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "check-eco-bad: the check could not run"; exit 1; fi; \
	if [ "$$(grep -c '^  BREACH ' $(ECO_BAD)/check.log)" -ne 2 ] \
		|| ! grep -qF "  BREACH cell moved: $$moved (" $(ECO_BAD)/check.log \
		|| ! grep -qF "  BREACH cell resized: $$resized from " $(ECO_BAD)/check.log; then \
		echo "check-eco-bad: the check failed, but not on $$moved and $$resized alone"; exit 1; fi; \
	echo "check-eco-bad: the check refused $$moved moved and $$resized resized, as it must"
