Run 021: release 1.4
====================

Release 1.4, the input-range flag as a metal-only change on release 1.3,
was built as a new user would build it: a fresh clone of commit 7db42eb
beside the lock, with ``build`` linked to a new empty folder under
``/var/cache``, then ``make release``, which runs ``make signoff``, ``make
handoff`` and ``signoff run signoff/vicuna_sma_133_eco2.toml --release`` in
turn. ``make signoff`` built release 1.0 from synthesis and what the levels
share, signed off releases 1.0, 1.1 and 1.4 side by side with their own
checks (release 1.4's lane laid out release 1.3 first and ran the change
on it), then releases 1.2 and 1.3 side by side, and held releases 1.0 to
1.3 to their checksums. ``make release`` ended with exit status 0 after
3 hours 8 minutes:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               2 h 43 min   SIGNOFF PASS for release 1.0 in 30 checks, for 1.1,
                                                            1.2, 1.3 and 1.4 in 31 each; every own check passes;
                                                            REBUILD CHECK PASS
``make handoff``                               9 min        HANDOFF SDC CHECK PASS in both modes of the five
                                                            releases, views collected, masks compared
``signoff run ... --release``                  16 min       SIGNOFF PASS in 31 checks with the release bars
============================================== ============ ======================================================

Release 1.0's layout was ready 2 minutes in, release 1.3's 8 minutes in and
release 1.4's change 10 minutes in. The three sign-offs of the first group
ended 58 to 63 minutes in, and release 1.4's lane then ran its own checks and
function checks until 95 minutes in (power and the mutants of the changed
lines last). Releases 1.2 and 1.3 then took 68 minutes side by side, their sign-offs
ending 48 and 51 minutes in, with DRC the longest check at every level (47
to 53 minutes, three or two at a time).
Run 018 had signed off four levels, two at a time, in 2 h 38 min.

Releases 1.0 and 1.1 came out byte for byte as in run 012, release 1.2 as in
run 015 and release 1.3 as in run 017, GDS included (``make check-rebuild``,
and its bad case refused on release 1.1's and release 1.2's DEF and on
release 1.3's GDS). Release 1.4's change stage held its base to run 017's
checksums and then gave run 020's layout byte for byte: ``final.def`` sha256
0ac59db1..., ``final.gds`` dfabcbc4..., ``final_slow.spef`` 9b7d4d9c...,
so the figures of run 020 hold for it.

The sign-off lines of ``make signoff`` are in ``021_make_signoff.txt`` and
those of the release bars in ``021_release.txt``::

    SIGNOFF PASS vicuna_sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133_spare: 31 passed; not applicable: rebuilt, levels, faults
    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's

    signoff run signoff/vicuna_sma_133_eco2.toml --release --out build/signoff/release-1.4
    PASS  mutants      2 of 2 items passed, 560 s
    PASS  drc          3 of 3 items passed, 959 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vicuna_sma_133_eco2: 31 passed; not applicable: rebuilt, levels, faults

At a release only the design's own bench counts for mutants. Of this draw,
23, 27 and 32 of the whole draw and 96, 99 and 106 of the control draw
survive it (90% and 85%, at both bars). With the cell checks, in ``make
signoff``, only 99 survives, which is mutant 98 of the earlier draws. The
grade's draw gave the same survivors, the control ones numbered one lower.

The record check compared each level's figures with ``runs/signoff.csv``
and passed at all five.

``build/handoff/1.4`` holds the GDS, abstract, Liberty at slow and fast,
scan-inserted netlist, both SPEFs, the stand-alone SDCs of both modes, the
power reports, ``vicuna_sma_spares_used.txt``,
``vicuna_sma_spares_left.txt`` and ``vicuna_sma_masks.txt``, with a manifest
of checksums. The hand-off SDC check passed in both modes of every release,
and the mask comparison found only Metal1 to Metal5 and Via1 to Via4
different from release 1.3's GDS.

What failed or went unchecked
-----------------------------

Nothing failed. The release's DRC leaves out the kit's extra rules; the whole
deck ran in ``make signoff`` before it, with 0 markers. The stricter antenna
deck was run on run 020's GDS, which equals this build's, not on this
build's GDS. CI was not run beside this build. The commits after 7db42eb
add this record, change README and run records, and drop an unused procedure
and a stray heading from the change stage's scripts. The stage, run again
with them, gave the same final DEF.
