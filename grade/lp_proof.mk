# Proof of the root clock gate rule of release 1.5 and 1.6

LP_PROOF_BUILD ?= build/lp_proof

.PHONY: prove-root-rule prove-root-rule-bad

# The reference is release 1.4's RTL with release 1.6's mend of the sequencer, the capture and the reset
# synchronizer, which has no root gate.
LP_GOLDEN := $(LP_PROOF_BUILD)/golden

.PHONY: lp-golden
lp-golden: eco2-source
	@rm -rf $(LP_GOLDEN)
	@mkdir -p $(LP_GOLDEN)
	@cp -r $(ECO2_SRC)/rtl $(LP_GOLDEN)/
	@patch -s -p1 -d $(LP_GOLDEN) < tests/cases/lp/proof/golden_mend.patch

# The equivalence tool compares the reference's sequencer and enable registers with release 1.6's
# behind the root gate. Where it gives no answer, the proof goes on with SymbiYosys. Each run has
# a wall-clock budget of 570 s, and a run that ends undecided fails.
prove-root-rule: lp-golden lp-source
	timeout 570 tools/prove_root_rule.sh prove $(LP_GOLDEN)/rtl $(LP_SRC)/rtl $(LP_PROOF_BUILD)/prove

# The same proof must refuse a root gate enabled by unit_enable alone and one enabled by
# unit_enable_q alone
prove-root-rule-bad: lp-golden lp-source
	timeout 570 tools/prove_root_rule.sh bad $(LP_GOLDEN)/rtl $(LP_SRC)/rtl $(LP_PROOF_BUILD)/bad
