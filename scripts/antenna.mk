# Stricter antenna check of each release's GDS

# The kit's antenna deck credits a diode on a net at every metal layer, even
# where only a higher metal joins it to the gate, so that it is not there while
# the lower metal is etched. This copy credits a diode only at the layers that
# already join it.
ANTENNA_DIR := build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
# Set when used, since release 1.1's folder is named after this file is read
ANTENNA_GDS.1.0 = $(FLOW_BUILD)/final.gds
ANTENNA_GDS.1.1 = $(ECO1_FLOW)/final.gds
ANTENNA_GDS.1.2 = $(G133_FLOW)/final.gds
ANTENNA_GDS.1.3 = $(G133S_FLOW)/final.gds
ANTENNA_GDS.1.4 = $(ECO2_FLOW)/final.gds
ANTENNA_GDS.1.6 = $(LP_FLOW)/final.gds

ANTENNA_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.6

.PHONY: antenna $(ANTENNA_RELEASES:%=antenna-%) antenna-bad

antenna: $(ANTENNA_RELEASES:%=antenna-%)

# Fail if the kit's deck no longer has the lines that the edit expects
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@grep -qF "put('has_diode', 0)" $@ && grep -qF '"d" => diode, var =>' $@ \
		|| { echo "The kit's antenna deck has changed: its diode credit is not where the edit expects it"; rm $@; exit 1; }

# Run the deck on the GDS $(1) into the folder $(2)
run_antenna = mkdir -p $(2) && echo "Stricter antenna deck on $(1)" && \
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=vicuna_sma -rd report=$(abspath $(2))/antenna.lyrdb \
		-rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(2))/antenna.log > $(2)/run.log 2>&1 && \
	python3 scripts/count_markers.py $(2)/antenna.lyrdb

$(ANTENNA_RELEASES:%=antenna-%): antenna-%: $(ANTENNA_DIR)/strict.drc
	@rm -rf $(ANTENNA_DIR)/$*
	@$(call run_antenna,$(ANTENNA_GDS.$*),$(ANTENNA_DIR)/$*)

# The check must refuse one gate on a long Metal1 wire
antenna-bad: $(ANTENNA_DIR)/strict.drc
	@rm -rf $(ANTENNA_DIR)/bad
	@mkdir -p $(ANTENNA_DIR)/bad
	@GDS_FILE=$(ANTENNA_DIR)/bad/long_wire.gds $(KLAYOUT) -zz -r tests/cases/antenna/long_wire.py
	@$(call run_antenna,$(ANTENNA_DIR)/bad/long_wire.gds,$(ANTENNA_DIR)/bad); status=$$?; \
	if [ $$status -eq 0 ]; then echo "antenna-bad: the check passed a gate on a long wire"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "antenna-bad: the check could not run"; exit 1; fi; \
	echo "antenna-bad: the check refused the gate on a long wire, as it must"
