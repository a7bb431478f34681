Run 018: release 1.3
====================

Release 1.3, the grade with spare cells, was built as a new user would build
it: a fresh clone of commit b540bd3 beside the lock, with ``build`` linked to
a new empty folder under ``/var/cache``, then ``make release``, which runs
``make signoff``, ``make handoff`` and ``signoff run
signoff/vicuna_sma_133_spare.toml --release`` in turn. ``make signoff``
built release 1.0 from synthesis and what the levels share, signed off
releases 1.0 and 1.1 side by side with their own checks, then releases 1.2
and 1.3 side by side, each laid out from synthesis, and held releases 1.0 to
1.2 to their checksums. ``make release`` ended with exit status 0 after
3 hours 2 minutes:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               2 h 38 min   SIGNOFF PASS for release 1.0 in 30 checks, for 1.1,
                                                            1.2 and 1.3 in 31 each; every own check passes;
                                                            REBUILD CHECK PASS
``make handoff``                               7 min        HANDOFF SDC CHECK PASS in both modes of the four
                                                            releases, views collected
``signoff run ... --release``                  18 min       SIGNOFF PASS in 31 checks with the release bars
============================================== ============ ======================================================

Release 1.0's layout was ready 3 minutes in. Releases 1.0 and 1.1 then took
79 minutes side by side and releases 1.2 and 1.3 75 minutes, most of it in
the sign-offs' DRC (52 to 54 minutes at each level, two at a time) and then
in the power runs of the own checks. Run 015 had signed off three levels one
after another in 3 h 14 min, with antenna runs sharing the machine.

Releases 1.0 and 1.1 came out byte for byte as in run 012 and release 1.2 as
in run 015 (``make check-rebuild``, and its bad case refused on the release
1.1 and the release 1.2 DEF). Release 1.3's layout equals run 017's:
``final.def`` sha256 b2694834..., ``final_slow.spef`` 1c46ac0f... and
``final_fast.spef`` f3a0e06b..., so the figures of run 017 hold for it.

The sign-off lines of ``make signoff`` are in ``018_make_signoff.txt`` and
those of the release bars in ``018_release.txt``::

    SIGNOFF PASS vicuna_sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133_spare: 31 passed; not applicable: rebuilt, levels, faults
    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's

    signoff run signoff/vicuna_sma_133_spare.toml --release --out build/signoff/release-1.3
    PASS  drc          3 of 3 items passed, 1080 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vicuna_sma_133_spare: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each level's figures with ``runs/signoff.csv``
and passed at all four.

``build/handoff/1.3`` holds the GDS, abstract, Liberty at slow and fast,
scan-inserted netlist, both SPEFs, the stand-alone SDCs of both modes, the
power reports and ``vicuna_sma_spares.txt``, with a manifest of checksums.
The hand-off SDC check passed in both modes of every release.

What failed or went unchecked
-----------------------------

Nothing failed. The release's DRC leaves out the kit's extra rules; the whole
deck ran in ``make signoff`` before it, with 0 markers. CI ran on the same
commit beside the first hour of this build and passed all 19 steps in
23 min 26 s. The commits after b540bd3 add release 1.3 to ``make antenna``
and mend its path to release 1.1's GDS, merge the two macro-lead bad cases
into one recipe, and change documents and run records. The stricter antenna deck was run
on run 017's GDS, which equals this build's layout, not on this build's GDS.
