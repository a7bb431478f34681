Run 026: release 1.5
====================

Release 1.5, the root clock gate on new base layers of the 133 MHz grade,
was built as a new user would build it: a fresh clone of commit 8f1c9cd
beside the lock, with ``build`` linked to a new empty folder under
``/var/cache``, then ``make release``, which runs ``make signoff``, ``make
handoff`` and ``signoff run signoff/vicuna_sma_133_lp.toml --release`` in
turn. The machine had 15 cores and 47 GB and was otherwise idle: the build
was the first long run of the session, and nothing ran beside it. ``make
release`` ended with exit status 0 after 1 hour 38 minutes:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               1 h 26 min   SIGNOFF PASS for release 1.0 in 30 checks, for 1.1,
                                                            1.2, 1.3, 1.4 and 1.5 in 31 each; every own check
                                                            and function check passes; REBUILD CHECK PASS
``make handoff``                               5 min        HANDOFF SDC CHECK PASS in both modes of the six
                                                            releases, views collected, masks compared
``signoff run ... --release``                  8 min        SIGNOFF PASS in 31 checks with the release bars
============================================== ============ ======================================================

The first group's sign-offs (releases 1.0, 1.1 and 1.4) ended 26 to 28
minutes in, and release 1.4's lane ran its own and function checks until 42
minutes in. The second group's sign-offs (releases 1.2, 1.3 and 1.5) ended
67 to 69 minutes in, and release 1.5's lane then ran its own checks, the
power of both releases, the cell checks and its function checks until 85
minutes in. No process was killed. Run 025 had lost two lanes to the
out-of-memory killer on a machine with as much memory, where other
sign-offs and CI ran beside the build.

Releases 1.0 and 1.1 came out byte for byte as in run 012, release 1.2 as in
run 015, release 1.3 as in run 017 and release 1.4 as in run 020 (``make
check-rebuild``, whose bad case refused the four wrong checksums). Release
1.5's final DEF has run 024's checksum (sha256 fdf45e57...), so the figures
of run 024 hold for it. Its final DEF, GDS and both SPEFs are now in
``tests/cases/rebuild/run026.sha256``::

    fdf45e57d0fe28e5...  build/lp/flow/final.def
    77d14001f4975e17...  build/lp/flow/final.gds
    52fbb4770e5981ab...  build/lp/flow/final_slow.spef
    d138b0e77d149b49...  build/lp/flow/final_fast.spef

``make check-rebuild`` holds release 1.5 to them from commit 9e68d79 on. In
the clone, after the build, it passed on all five releases, and its bad
case refused a wrong checksum of release 1.5's GDS as well.

The sign-off lines of ``make signoff`` are in ``026_make_signoff.txt`` and
those of the release bars in ``026_release.txt``::

    SIGNOFF PASS vicuna_sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133_lp: 31 passed; not applicable: rebuilt, levels, faults
    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's, release 1.4 run 020's

    signoff run signoff/vicuna_sma_133_lp.toml --release --out build/signoff/release-1.5
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  drc          3 of 3 items passed, 421 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.26973 hold_slack_ns=0.051212 ... wire_length_um=3.102e+06 ...
    SIGNOFF PASS vicuna_sma_133_lp: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each level's figures with ``runs/signoff.csv``
and passed at all six levels and at the release bars.

At a release only the design's own bench counts for mutants. Of release
1.5's draw, 23, 27 and 32 of the whole draw and 99, 104 and 107 of the
control draw survive it (27 of 30 and 17 of 20 caught, 90% and 85%, against
bars of 85% and 70%), and 96 was set aside by rule and redrawn. With the
extra bench, in ``make signoff``, only 99 survives (30 of 30 and 19 of 20):
the edge-bin run with the cell checks and the root gate checks catches the
other five, and 96 as well. 99 is mutant 98 of the earlier draws. 104 holds
``unit_enable_q`` at 0, so that the root enable takes the present value
alone, which is the second bad RTL of ``make bench-lp-bad``. 107 leaves a
sample memory's gate enable without reset. Neither changed a record in the
own bench's twelve runs. The checks that catch them look inside the design,
and sign-off admits those only in an extra bench.

Release 1.5's lane in ``make signoff`` repeated run 024's power figures with
``power-lp`` (POWER PASS), reusing release 1.4's cases that ``power-eco2``
had measured in the first group with the same script and settings::

    Case                     Cycles     release 1.4 (mW)     release 1.5 (mW)   Change
    full load, N = 1          22518               17.849               17.615    -1.3%
    quarter rate, N = 1       45036                5.768                5.157   -10.6%
    idle, N = 1               19999                1.569                0.649   -58.6%
    full load, N = 16        189116               12.098               11.870    -1.9%
    quarter rate, N = 16     720576                4.159                3.409   -18.0%
    idle, N = 16              19999                1.569                0.649   -58.6%

The lane's cell checks passed 12 of 12 runs, and ``bench-lp`` its root run
(11 of 11 cases) in both simulators, ``bench-lp-bad`` refused the three bad
RTLs, ``mutant112-lp`` caught mutant 112 and the root rule proof passed with
its bad cases.

``build/handoff/1.5`` holds the GDS, abstract, Liberty at slow and fast,
scan-inserted netlist, both SPEFs, the stand-alone SDCs of both modes, the
power reports at idle, quarter rate and full load with their summary, and
``vicuna_sma_spares.txt``, with a manifest of checksums. The hand-off SDC
check passed in both modes of every release. The release build drew the
pictures ``doc/images/lp_root.png`` and ``lp_layout.png`` byte for byte as
committed.

CI
--

After the release build, with the machine idle again, CI ran on clean
clones with an empty ``HOME``:

=================================================== ============ ==========
CI                                                  Steps        Time
=================================================== ============ ==========
Release 1.1's function sign-off in the function     32, passed   709 s
lane: clone of 8f1c9cd with the CI script that
commit 512dbd4 committed
Release 1.1's function sign-off in the layout lane: 32, passed   751 s
clone of commit 9e68d79 (CI script of 5a90f85)
As the first, on a clean clone of commit b9548d7    32, passed   847 s
=================================================== ============ ==========

In the layout lane it shared the cores with release 1.4's mutants, which
slowed every function sign-off (release 1.5's from 188 to 236 s), so it
went back to the function lane, as before commit ad03d9e. CI thus runs
every release's function group whole again. The same script took 709 and
847 s on the same idle machine, since the function sign-offs' mutant runs
meet release 1.4's in the layout lane at different times (release 1.1's
took 164 and 203 s), so CI's time varies by about a fifth from run to run. The landing of commit 8f1c9cd,
without release 1.1's function sign-off (31 steps), took 985 s on the
landing machine, which is not this one.

What failed or went unchecked
-----------------------------

Nothing failed. The release's DRC leaves out the kit's extra rules; the
whole deck ran in ``make signoff`` before it, with 0 markers. The stricter
antenna deck (``make antenna-1.5``) ran on this build's GDS after it and
found 0 markers in 11 minutes::

    ANTENNA CHECK PASS: 0 markers in build/antenna/1.5/antenna.lyrdb

The commits after 8f1c9cd change CI, add release 1.5's checksums to ``make
check-rebuild``, add this record and the README's lines, and make the power
script lock each case folder that it writes. Run 025's resumed lanes had
run ``power-eco2`` and ``power-lp`` at once on release 1.4's cases, and each
overwrote the other's logs. With the lock, ``power-lp`` started beside
``power-eco2`` in the clone waited for it, and both gave POWER PASS. None of
these commits changes a layout input or a measured case.
