Run 030: release 1.6 built from a fresh clone
=============================================

Release 1.6 was built as a new user would build it: a fresh clone of commit
0d88e29 beside the lock, with ``build`` linked to a new empty folder under
``/var/cache``, then ``make release``, which runs ``make signoff``, ``make
handoff`` and ``signoff run signoff/vicuna_sma_133_lp.toml --release`` in
turn. The machine had 15 cores and 47 GB. Nothing else ran beside the build
except, in its last two minutes, ``make power-lp`` in the main tree.

``make release`` ran from 06:49 to 08:44 (1 h 55 min) and ended with status
0:

============================== ======================================================================
Step                           Result
============================== ======================================================================
``make signoff``               SIGNOFF PASS for release 1.0 in 30 checks, and for 1.1, 1.2, 1.3, 1.4
                               and 1.6 in 31 each, the record among them; every own check passes and
                               every bad case is refused; REBUILD CHECK PASS
``make handoff``               HANDOFF SDC CHECK PASS in both modes of all six releases, views in
                               ``build/handoff/1.0`` to ``1.4`` and ``1.6``
Release bars of release 1.6    SIGNOFF PASS in 31 checks
============================== ======================================================================

Every release came out byte for byte as its run had built it, release 1.6
as run 029::

    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's, release 1.4 run 020's, release 1.6 run 029's
    check-rebuild-bad: the check refused the five wrong checksums, as it must

Release 1.6's own checks in the build, from ``030_make_signoff.txt``::

    [1.6] SIGNOFF PASS vicuna_sma_133_lp: 31 passed; not applicable: rebuilt, levels, faults
    [1.6] bench-lp-no-catch: the short core reset refused on both counts
    [1.6] mutant101-lp: mutant 101 caught by the reset bench's case apb_reset_setup
    [1.6] ROOT RULE BAD REFUSED: both root gates differ from the reference and break the rule, as they must

The sign-off lines and own check verdicts of ``make signoff`` and ``make
handoff`` are in ``030_make_signoff.txt``, taken from the build's log by
grep, and the release bars' lines in ``030_release.txt``. The release bars
gave the same figures as run 029's, within the record's bounds.

Not run: the stricter antenna deck, which ran on the same GDS, byte for
byte, in run 029 with 0 markers. The power runs of this build used the
runner of commit 0d88e29, without ``+reset_edge=3``. Commit fd7be91 added
the plusarg, and ``make power-lp`` in the main tree then gave the same
figures to the last digit.

CI then ran on a clean clone of commit 9a40e7d, the first after this run's
record, on an otherwise idle machine and passed 32 of 32 steps in 907 s.
Its longest steps::

    448 s  passed  layout    release 1.6: root run fails on each bad RTL, late disable run and reset edge bench pass and refuse release 1.5's RTL and the status receiver without its catch register
    269 s  passed  function  release 1.6 sign-off: lock, design, bench, coverage, mutants
    190 s  passed  function  sign-off: lock, design, bench, coverage, mutants
    907 s  total
