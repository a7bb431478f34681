# Tool commands of the flow

SYNTHESIZE ?= gatesyn
ROUTER ?= laypnr -exit

# Synthesize the RTL listed in $(1) under the constraints $(2) into the folder $(3)
synthesize = SYNTH_DIR=$(3) RTL_LIST=$(1) SDC_FILE=$(2) THREADS=$(FLOW_THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS) PIN_REFERENCE=$(PIN_REFERENCE) \
	$(SYNTHESIZE) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }

# Run the layout script $(1) with the environment $(2), logging to $(3)
lay_out = $(2) $(ROUTER) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# Prove the netlist $(1) equal to the RTL listed in $(2), with the synthesis stages $(3) as hints, in the folder $(4)
prove_equivalence = THREADS=$(FLOW_THREADS) tools/prove_equivalence.sh $(1) $(2) $(3) $(4)
