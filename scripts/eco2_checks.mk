# Own checks of release 1.4

# Masks of the GDS $(2) against the GDS $(1)
check_masks = BASE_GDS=$(1) NEW_GDS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r scripts/check_masks.py

# Floorplan and scan check of the DEF $(1), with only the unused spare flops exempt from the chains
# Release 1.4 keeps every cell of release 1.3 in place, so release 1.3's layout gives the macro places.
check_floorplan_eco2 = SPARE_LIST=$(G133S_FLOW)/spares.txt USED_SPARES=$(ECO2_FLOW)/spares_used.txt \
	$(call check_floorplan_spares,$(1),$(G133S_FLOW)/final.def)

ECO2_SPARE_INPUTS := $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/spares_used.txt $(G133S_FLOW)/spares.txt $(G133_FLOW)/1_floorplan.def
ECO2_FLOORPLAN_INPUTS := $(ECO2_FLOW)/final.def $(ECO2_FLOW)/spares_used.txt $(G133S_FLOW)/spares.txt \
	$(G133S_FLOW)/final.def $(G133_FLOW)/1_floorplan.def

.PHONY: check-masks-eco2 check-masks-eco2-bad check-spares-eco2 check-spares-eco2-bad \
	check-floorplan-eco2 check-floorplan-eco2-bad check-masks-small-bad

# Only Metal1 to Metal5 and Via1 to Via4 may differ from release 1.3
# Some KLayout versions end a script's sys.exit with status 0, so the verdict line is read as well.
check-masks-eco2: $(G133S_FLOW)/final.gds $(ECO2_FLOW)/final.gds
	@mkdir -p $(ECO2_CHECKS)
	set -o pipefail; $(call check_masks,$(G133S_FLOW)/final.gds,$(ECO2_FLOW)/final.gds) | tee $(ECO2_CHECKS)/masks.log
	@grep -q "^MASK CHECK PASS" $(ECO2_CHECKS)/masks.log

# The check must pass release 1.3's GDS against itself and refuse a copy with one Activ shape moved
check-masks-eco2-bad: $(G133S_FLOW)/final.gds
	@mkdir -p $(ECO2_CHECKS)
	@echo "Comparing release 1.3's GDS with itself"
	@$(call check_masks,$(G133S_FLOW)/final.gds,$(G133S_FLOW)/final.gds) > $(ECO2_CHECKS)/masks_same.log 2>&1 \
		&& grep -q "^MASK CHECK PASS: .* none differs" $(ECO2_CHECKS)/masks_same.log \
		|| { tail -5 $(ECO2_CHECKS)/masks_same.log; echo "check-masks-eco2-bad: the check did not pass release 1.3's GDS against itself"; exit 1; }
	@tail -1 $(ECO2_CHECKS)/masks_same.log
	BASE_GDS=$(G133S_FLOW)/final.gds BAD_GDS=$(ECO2_CHECKS)/bad_masks.gds $(KLAYOUT) -zz -r tests/cases/masks/move_shape.py
	@if $(call check_masks,$(G133S_FLOW)/final.gds,$(ECO2_CHECKS)/bad_masks.gds) > $(ECO2_CHECKS)/bad_masks.log 2>&1; then \
		tail -5 $(ECO2_CHECKS)/bad_masks.log; echo "check-masks-eco2-bad: the check passed a GDS with a moved Activ shape"; exit 1; fi
	@grep "FAIL" $(ECO2_CHECKS)/bad_masks.log
	@grep -q "FAIL Activ.drawing 1/0 differs" $(ECO2_CHECKS)/bad_masks.log \
		|| { echo "check-masks-eco2-bad: the check failed, but not on Activ"; exit 1; }
	@echo "check-masks-eco2-bad: the check refused the moved Activ shape, as it must"

# Used spares wired, the others tied, open, fixed and dont_touch as in release 1.3
check-spares-eco2: $(ECO2_SPARE_INPUTS)
	@mkdir -p $(ECO2_CHECKS)
	set -o pipefail; USED_SPARES=$(ECO2_FLOW)/spares_used.txt $(call check_spares,$(ECO2_FLOW)/final.odb) \
		| tee $(ECO2_CHECKS)/spares.log

# The check must refuse a layout with one unused spare wired into the logic
check-spares-eco2-bad: $(ECO2_SPARE_INPUTS)
	@mkdir -p $(ECO2_CHECKS)
	set -o pipefail; LAYOUT_ODB=$(ECO2_FLOW)/final.odb BAD_ODB=$(ECO2_CHECKS)/bad_spare.odb USED_SPARES=$(ECO2_FLOW)/spares_used.txt \
		$(ROUTER) tests/cases/spares/wire_spare.tcl | tee $(ECO2_CHECKS)/bad_spare_wiring.log
	@spare=$$(sed -n 's/^Wiring \([^ ]*\) between .*/\1/p' $(ECO2_CHECKS)/bad_spare_wiring.log); \
	if [ -z "$$spare" ]; then echo "check-spares-eco2-bad: no spare was wired"; exit 1; fi; \
	if USED_SPARES=$(ECO2_FLOW)/spares_used.txt $(call check_spares,$(ECO2_CHECKS)/bad_spare.odb) > $(ECO2_CHECKS)/bad_spare.log 2>&1; then \
		tail -5 $(ECO2_CHECKS)/bad_spare.log; echo "check-spares-eco2-bad: the check passed an unused spare wired into the logic"; exit 1; fi; \
	grep "FAIL" $(ECO2_CHECKS)/bad_spare.log; \
	grep -q "FAIL $$spare/Y output" $(ECO2_CHECKS)/bad_spare.log \
		|| { echo "check-spares-eco2-bad: the check failed, but not on the output of $$spare"; exit 1; }
	@echo "check-spares-eco2-bad: the check refused the wired spare, as it must"

# Every used spare flop on a chain, the unused ones off them
check-floorplan-eco2: $(ECO2_FLOORPLAN_INPUTS)
	@mkdir -p $(ECO2_CHECKS)
	set -o pipefail; $(call check_floorplan_eco2,$(ECO2_FLOW)/final.def) | tee $(ECO2_CHECKS)/floorplan.log

# The check must refuse a layout with a used spare flop taken off its chain, and name the flop
check-floorplan-eco2-bad: $(ECO2_FLOORPLAN_INPUTS)
	@mkdir -p $(ECO2_CHECKS)
	@BAD_DEF_IN=$(ECO2_FLOW)/final.def BAD_DEF_OUT=$(ECO2_CHECKS)/bad_scan.def USED_SPARES=$(ECO2_FLOW)/spares_used.txt \
		openroad -no_init -exit tests/cases/floorplan/skip_used_flop.tcl > $(ECO2_CHECKS)/bad_scan_edit.log 2>&1 \
		|| { tail -5 $(ECO2_CHECKS)/bad_scan_edit.log; exit 1; }
	@grep "^Took" $(ECO2_CHECKS)/bad_scan_edit.log
	@flop=$$(sed -n 's/^Took \([^ ]*\) off its chain.*/\1/p' $(ECO2_CHECKS)/bad_scan_edit.log); \
	if [ -z "$$flop" ]; then echo "check-floorplan-eco2-bad: no flop was taken off its chain"; exit 1; fi; \
	if $(call check_floorplan_eco2,$(ECO2_CHECKS)/bad_scan.def) > $(ECO2_CHECKS)/bad_scan.log 2>&1; then \
		tail -5 $(ECO2_CHECKS)/bad_scan.log; echo "check-floorplan-eco2-bad: the check passed a used spare flop off its chain"; exit 1; fi; \
	grep "FAIL" $(ECO2_CHECKS)/bad_scan.log; \
	grep "FAIL" $(ECO2_CHECKS)/bad_scan.log | grep -qF "$$flop" \
		|| { echo "check-floorplan-eco2-bad: the check failed, but did not name $$flop"; exit 1; }
	@echo "check-floorplan-eco2-bad: the check refused the used spare flop off its chain, as it must"

# The same bad case on a small layout of two kit cells, for CI, which builds no GDS
# The check must pass a moved Metal2 shape and refuse a moved Activ shape.
check-masks-small-bad:
	@mkdir -p $(ECO2_CHECKS)/small
	@BASE_GDS=$(ECO2_CHECKS)/small/base.gds METAL_GDS=$(ECO2_CHECKS)/small/metal.gds PLATFORM_DIR=$(PLATFORM_DIR) \
		$(KLAYOUT) -zz -r tests/cases/masks/small_layout.py
	@$(call check_masks,$(ECO2_CHECKS)/small/base.gds,$(ECO2_CHECKS)/small/metal.gds) > $(ECO2_CHECKS)/small/metal.log 2>&1 \
		&& grep -q "^MASK CHECK PASS" $(ECO2_CHECKS)/small/metal.log \
		|| { tail -8 $(ECO2_CHECKS)/small/metal.log; echo "check-masks-small-bad: the check refused a moved Metal2 shape"; exit 1; }
	@grep -E "Metal2|MASK CHECK" $(ECO2_CHECKS)/small/metal.log
	@BASE_GDS=$(ECO2_CHECKS)/small/base.gds BAD_GDS=$(ECO2_CHECKS)/small/bad.gds $(KLAYOUT) -zz -r tests/cases/masks/move_shape.py
	@if $(call check_masks,$(ECO2_CHECKS)/small/base.gds,$(ECO2_CHECKS)/small/bad.gds) > $(ECO2_CHECKS)/small/bad.log 2>&1; then \
		tail -5 $(ECO2_CHECKS)/small/bad.log; echo "check-masks-small-bad: the check passed a moved Activ shape"; exit 1; fi
	@grep "FAIL" $(ECO2_CHECKS)/small/bad.log
	@grep -q "FAIL Activ.drawing 1/0 differs" $(ECO2_CHECKS)/small/bad.log \
		|| { echo "check-masks-small-bad: the check failed, but not on Activ"; exit 1; }
	@echo "check-masks-small-bad: the check passed the Metal2 change and refused the moved Activ shape, as it must"
