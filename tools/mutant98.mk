# Proofs on mutant 98 of the sequencer

MUTANT98_BUILD ?= build/mutant98

.PHONY: prove-mutant98 prove-mutant98-bad prove-mutant98-lp prove-mutant98-lp-bad

# Each run has a wall-clock budget of 570 s, and a run that ends undecided fails
prove-mutant98:
	timeout 570 tools/prove_mutant98.sh prove $(MUTANT98_BUILD)/prove

# The same proofs must refuse a sequencer that drains on record_done alone, mutant 98 without
# the record-end rule, and a formatter that ends a record one word early
prove-mutant98-bad:
	timeout 570 tools/prove_mutant98.sh bad $(MUTANT98_BUILD)/bad

# The same proofs on release 1.6, whose draw names the change mutant 99
prove-mutant98-lp: lp-source
	timeout 570 tools/prove_mutant98.sh prove $(MUTANT98_BUILD)/prove_lp 1.6 $(LP_SRC)/rtl

prove-mutant98-lp-bad: lp-source
	timeout 570 tools/prove_mutant98.sh bad $(MUTANT98_BUILD)/bad_lp 1.6 $(LP_SRC)/rtl
