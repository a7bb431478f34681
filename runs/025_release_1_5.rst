Run 025: release 1.5, release build from a fresh clone
======================================================

The release build started at 04:09 from a fresh clone of commit 63ec3e6 in
``/work/release15`` with an empty build folder, as ``make signoff`` followed
by ``make handoff``. It was not started before the other long runs: release
1.5's sign-off with ``--record`` (run 024), CI and the own checks ran beside
it on the same machine. Before release 1.5's lane began, the clone was
fast-forwarded to commit 1310f29, which moved the root gate checks'
bindings under the cell checks (run 024), and then to 461ab2a and 900fcc5,
which add the picture of the root gate and run 024's records. Release 1.5
was therefore built and signed off from the inputs of commit 900fcc5.

What ran
--------

- Release 1.0 (``signoff-1.0``): SIGNOFF PASS in 30 checks, every own
  check passed.
- Release 1.1 (``signoff-eco1``): SIGNOFF PASS in 31 checks, every own
  check passed.
- Release 1.4 (``signoff-eco2``): killed at 05:22 by the kernel's
  out-of-memory killer in its sign-off, so ``make signoff`` stopped after
  the first group. Run again from 05:38 beside 1.2 and 1.5: SIGNOFF PASS
  in 31 checks, then ``power-eco2`` failed (below).
- Release 1.2 (``signoff-g133``, from 05:38): SIGNOFF PASS in 31 checks,
  every own check passed.
- Release 1.5 (``signoff-lp``, from 05:38): SIGNOFF PASS in 31 checks, the
  record check included. The floorplan and scan, spare, scan shift,
  abstract, macro lead and read register checks passed with their bad
  cases. ``power-lp`` gave POWER PASS with run 024's figures,
  ``power-lp-bad`` and ``clock-split-bad`` refused their bad inputs, and
  the cell checks passed 12 of 12 runs. ``bench-lp`` stopped (below).
- Release 1.3 (``signoff-g133s-layout``, from 06:33): killed at 06:46 by
  the out-of-memory killer while four sign-offs ran DRC at once, and not
  run again.

The machine has 47 GB. Each sign-off took up to 6.3 GB in its own process
and more in its DRC, and the first kill came with three release sign-offs,
run 024's sign-off and CI at once, the second with four sign-offs in DRC.

Release 1.4's ``power-eco2`` failed on its two N = 16 cases::

    [1.4] fault: full_n16: the dump run took other snapshot times than the first run
    [1.4] fault: quarter_n16: the dump run took other snapshot times than the first run

``power-lp`` measures release 1.4's cases in the same folder as
``power-eco2``, and the resumed lanes ran both at once, so each overwrote the
other's logs. ``make signoff`` runs them in different groups, one after the
other. The resumed run did not keep that order, and ``power-eco2`` was not
run again.

``make check-rebuild check-rebuild-bad`` then ran in the clone at 07:19::

    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's, release 1.4 run 020's
    check-rebuild-bad: the check refused the four wrong checksums, as it must


Not done
--------

``bench-lp`` passed its root run with the root gate checks in the simulator
(11 of 11 cases), then stopped: the bench runner refuses Verilator with the
cell checks, which its Verilator half asked for. Commit 3830dd5 runs that
half without them. The clone was fast-forwarded to it, and ``make bench-lp
bench-lp-bad mutant112-lp prove-root-rule prove-root-rule-bad units-lp
xcheck-lp`` then passed in 762 s: the root run's cases in both simulators,
the three bad RTLs refused, mutant 112 caught in the workload run and the
root rule proved with both bad roots refused.

Release 1.3's sign-off and own checks, release 1.4's power run, ``make
handoff`` and the release bars of release 1.5 (``signoff run
signoff/vicuna_sma_133_lp.toml --release``) did not run to their end in
this session. The
release build of release 1.5 is therefore open. Release 1.5's own sign-off
(run 024) passed on the same layout, and CI passed 32 of 32 steps on commit
900fcc5 in 53 min 42 s beside this build.
