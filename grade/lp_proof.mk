# Proof of release 1.5's root clock gate rule

LP_PROOF_BUILD ?= build/lp_proof

.PHONY: prove-root-rule prove-root-rule-bad

# The equivalence tool compares release 1.4's sequencer and enable registers with release 1.5's
# behind the root gate. Where it gives no answer, the proof goes on with SymbiYosys. Each run has
# a wall-clock budget of 570 s, and a run that ends undecided fails.
prove-root-rule: eco2-source lp-source
	timeout 570 tools/prove_root_rule.sh prove $(ECO2_SRC)/rtl $(LP_SRC)/rtl $(LP_PROOF_BUILD)/prove

# The same proof must refuse a root gate enabled by unit_enable alone and one enabled by
# unit_enable_q alone
prove-root-rule-bad: eco2-source lp-source
	timeout 570 tools/prove_root_rule.sh bad $(ECO2_SRC)/rtl $(LP_SRC)/rtl $(LP_PROOF_BUILD)/bad
