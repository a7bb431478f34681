Run 028: release 1.6 built from a fresh clone
=============================================

Release 1.6 was built as a new user would build it: a fresh clone of commit
4499387 beside the lock, with ``build`` linked to a new empty folder under
``/var/cache``, then ``make release``, which runs ``make signoff``, ``make
handoff`` and ``signoff run signoff/vicuna_sma_133_lp.toml --release`` in
turn. The machine had 15 cores and 47 GB, and nothing ran beside the build.

``make signoff`` ran from 02:00 to 03:36 (1 h 36 min) and ended with status
0. ``make handoff`` then stopped on release 1.6's hand-off constraints, and
``make release`` ended there with status 2 after 1 h 41 min:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               1 h 36 min   SIGNOFF PASS for release 1.0 in 30 checks, for 1.1,
                                                            1.2, 1.3 and 1.4 in 31 each; SIGNOFF OPEN for 1.6
                                                            with 27 passed and bench, coverage, mutants and
                                                            gatesim open as ``tb/pending`` lists; every own
                                                            check passes or stops on the listed first-edge
                                                            checks alone; REBUILD CHECK PASS
``make handoff``                               5 min        stopped: the hand-off writer refused release 1.6's
                                                            input delays of the resets
============================================== ============ ======================================================

A first build, from commit 94c4cf0, was stopped after an hour. That commit
held release 1.6's code but not run 027's record in ``runs/signoff.csv``,
so its sign-off would have failed the record check on the figures that the
mend moves. Before it was stopped, it had passed the first group of
sign-offs (releases 1.0, 1.1 and 1.4) with their own checks, and had built
release 1.6's layout with run 027's checksums::

    build/lp/flow/final.def: OK
    build/lp/flow/final.gds: OK
    build/lp/flow/final_slow.spef: OK
    build/lp/flow/final_fast.spef: OK

The sign-off lines and own check verdicts of ``make signoff`` are in
``028_make_signoff.txt``, taken from the build's log by grep::

    [1.6] SIGNOFF OPEN vicuna_sma_133_lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; ...
    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's, release 1.4 run 020's, release 1.6 run 027's
    check-rebuild-bad: the check refused the five wrong checksums, as it must

Release 1.6's record check passed on run 027's figures, and every release
came out byte for byte as its run had built it.

The hand-off writer moves every port delay to the clock port and refused
the new delays, which have no reference pin::

    Error: handoff_sdc.tcl, 131 port delay without a reference pin: set_input_delay 0.000000 -clock [get_clocks {pclk}] -add_delay [get_ports {presetn}]

Commit 3fa9cc1 keeps such a delay as written, since it only gives a
reset's bound a launch and the bound ignores clock latency, and HANDOFF SDC
CHECK PASS followed in both modes of release 1.6 in the main tree. In the
clone, moved to that commit, ``make handoff`` and the release bars were run
again. ``make handoff`` passed in 7 min: HANDOFF SDC CHECK PASS in both
modes of all six releases, and ``build/handoff/1.6`` written. The release
bars then started and had failed the bench and gate-level items that
``tb/pending`` lists (the bars allow nothing open) when this record was
written; their last lines were not read.

The release bars cannot pass while anything is open, so release 1.6 is not
released. The stricter antenna deck was not run on this build; run 027 ran
it on the same GDS, byte for byte, with 0 markers.

