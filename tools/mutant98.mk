# Proofs on mutant 98 of the sequencer

MUTANT98_BUILD ?= build/mutant98

.PHONY: prove-mutant98 prove-mutant98-bad

# Each run has a wall-clock budget of 570 s, and a run that ends undecided fails
prove-mutant98:
	timeout 570 tools/prove_mutant98.sh prove $(MUTANT98_BUILD)/prove

# The same proofs must refuse a sequencer that drains on record_done alone, mutant 98 without
# the record-end rule, and a formatter that ends a record one word early
prove-mutant98-bad:
	timeout 570 tools/prove_mutant98.sh bad $(MUTANT98_BUILD)/bad
