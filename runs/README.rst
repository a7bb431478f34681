Runs
====

Each run that decided something has a record in this folder. The table gives
its main figures. Slack is in ns at the slow corner for setup and at the fast
corner for hold, from sign-off where the run reached it. Overflow is the
global route's, in tracks over the adjusted capacity, and the DRC count is
that of the router and, after sign-off, of the kit's deck. The slack of run
001 is the synthesis estimate.

=============================== ================= ======== ======= ======== ============ ========= ===========================
Run                             Stage reached     WNS      TNS     Hold     Overflow     DRC count Area
=============================== ================= ======== ======= ======== ============ ========= ===========================
001_first_synthesis             synthesis         +0.16                                               39,896 cells
002_first_routed_layout         whole sign-off    +0.312   0       +0.029   60 (0 real)  0         47,198 cells, 59.0% of core
003_signoff_pass                whole sign-off    +0.628   0       +0.043   35 (0 real)  0         46,763 cells, 58.8% of core
004_idle_clocks                 whole sign-off    +0.376   0       +0.040   73 (0 real)  0         46,682 cells, 58.9% of core
005_power                       power analysis                                                     layouts of 003 and 004
006_make_signoff                whole sign-off    +0.376   0       +0.040   73 (0 real)  0         layout of 004
007_mutants                     function checks                                                    RTL of 172edae
008_worst_paths                 timing record     +0.376   0       +0.040                          layout of 004 and 009
009_freeze_limits               whole sign-off    +0.376   0       +0.040   73 (0 real)  0         46,684 cells, 58.9% of core
010_release_1_0                 release           +0.376   0       +0.040   73 (0 real)  0         46,684 cells, 58.9% of core
011_eco_flat_window             whole sign-off    +0.376   0       +0.040                0         46,726 cells, 34 added by ECO
012_release_1_1                 release           +0.376   0       +0.040                0         layouts of 010 and 011
013_grade_trial                 placement         +0.149   0                                       40,487 cells, 53.09% at floorplan
014_grade_closure               whole sign-off    +0.431   0       +0.066   15 (0 real)  0         47,586 cells, 59.1% of core
015_release_1_2                 release           +0.431   0       +0.066                0         layouts of 012 and 014
016_spare_plan                  spare placement                                                    776 spares, 9,913 um2, 53.45% at floorplan
017_spare_closure               whole sign-off    +0.469   0       +0.071   23 (0 real)  0         48,723 cells, 59.6% of core
018_release_1_3                 release           +0.469   0       +0.071                0         layouts of 012, 015 and 017
019_eco2_plan                   change plan                                                        20 spares of 776 chosen, 65 nets to route
020_eco2_closure                whole sign-off    +0.469   0       +0.071                0         48,724 cells, none added, 20 spares used
021_release_1_4                 release           +0.469   0       +0.071                0         layouts of 012, 015, 017 and 020
022_lp_plan                     power plan                                                         release 1.4's idle split, 1.569 mW
023_lp_trial                    routed trials     +0.180   0       +0.038   57 (0 real)  0         six trials, 49,517 cells in trial G
024_lp_closure                  whole sign-off    +0.270   0       +0.051   57 (0 real)  0         49,517 cells, 59.7% of core
025_release_1_5                 release, cut      +0.270   0       +0.051                0         1.3 and the bars not run
026_release_1_5                 release           +0.270   0       +0.051                0         layouts of 012, 015, 017, 020 and 024
027_release_1_6_mend            whole sign-off    +0.515   0       +0.065   77 (0 real)  0         48,746 cells, 59.4% of core
028_release_1_6                 release, stopped  +0.515   0       +0.065                0         layouts of 012, 015, 017, 020 and 027
029_release_1_6_short_reset     whole sign-off    +0.391   0       +0.039   60 (0 real)  0         48,912 cells, 59.7% of core
030_release_1_6                 release           +0.391   0       +0.039                0         layouts of 012, 015, 017, 020 and 029
031_release_1_6_new_machine     release           +0.391   0       +0.039                0         layouts of 012, 015, 017, 020 and 029
=============================== ================= ======== ======= ======== ============ ========= ===========================

Run 006 is ``make signoff`` from the layout flow to the own checks on commit
07bf13d. Its sign-off lines are in ``006_make_signoff.txt``. Every layout
stage of run 004 was up to date by content, so nothing was rebuilt, and the
figures matched the recorded ones.

Run 009 is the whole sign-off with ``--record`` at the limits of the RTL
freeze, on commit b12aab6, with ``signoff/pending`` empty. Its sign-off lines
are in ``009_signoff.txt``.

Run 010 is release 1.0, built from a fresh clone of commit 6c4208a by
``make signoff``, ``make handoff`` and the sign-off's release bars. Its
sign-off lines are in ``010_make_signoff.txt`` and ``010_release.txt``.

Run 011 is the ECO of release 1.1 on the release 1.0 layout and its whole
sign-off with ``--record``. It has no global route of its own, so its
overflow column is empty. Its sign-off lines are in ``011_signoff.txt``.

Run 012 is release 1.1, built from a fresh clone of commit ad6d693 by
``make signoff`` (both releases), ``make handoff`` and the release bars of
release 1.1. Its sign-off lines are in ``012_make_signoff.txt`` and
``012_release.txt``.

Runs 013 and 014 are the 133 MHz grade (7.5 ns): its first synthesis and
placed timing, then its clock tree, routing and whole sign-off with
``--record``. The slack of run 013 is the flow's, at placement with ideal
clocks. Run 014's sign-off lines are in ``014_signoff.txt``.

Run 015 is release 1.2, built from a fresh clone of commit bbe4a56 by
``make signoff`` (all three releases), ``make handoff`` and the release bars
of the grade. Its sign-off lines are in ``015_make_signoff.txt`` and
``015_release.txt``.

Runs 016 and 017 are release 1.3, the grade with spare cells: its spare
plan, fixed from the grade's netlist and placement before the spares were
inserted, then the layout with the spares, its own checks and its whole
sign-off with ``--record``. Run 017's sign-off lines are in
``017_signoff.txt``.

Run 018 is release 1.3, built from a fresh clone of commit b540bd3 by
``make signoff`` (all four releases, two at a time), ``make handoff`` and
the release bars of release 1.3. Its sign-off lines are in
``018_make_signoff.txt`` and ``018_release.txt``.

Runs 019 and 020 are release 1.4, the input-range flag as a metal-only
change on release 1.3: the change stage's plan (taps, spares and repeaters,
fixed before any wire was touched), then the change, its own checks and its
whole sign-off with ``--record``. Run 020 reuses release 1.3's global route,
so its overflow column is empty. Its sign-off lines are in
``020_signoff.txt``.

Run 021 is release 1.4, built from a fresh clone of commit 7db42eb by
``make signoff`` (all five releases, three then two at a time), ``make
handoff`` and the release bars of release 1.4. Its sign-off lines are in
``021_make_signoff.txt`` and ``021_release.txt``.

Each release is named by the commit that its build started from:

======= ======== ===================================================
Release Commit   Run
======= ======== ===================================================
1.0     6c4208a  010: ``make signoff``, ``make handoff``, release bars
1.1     ad6d693  012: ``make signoff``, ``make handoff``, release bars
1.2     bbe4a56  015: ``make signoff``, ``make handoff``, release bars
1.3     b540bd3  018: ``make signoff``, ``make handoff``, release bars
1.4     7db42eb  021: ``make signoff``, ``make handoff``, release bars
1.5     8f1c9cd  026: ``make signoff``, ``make handoff``, release bars
1.6     0d88e29  030: ``make signoff``, ``make handoff``, release bars
======= ======== ===================================================

Run 022 is the power plan of release 1.5: release 1.4's idle power split by
part on its routed layout, and release 1.5's estimate. Run 023 is release
1.5's six routed trials of the always-on placement and the tree's skew
bound. Run 024 is release 1.5's closure, the whole sign-off with
``--record`` on commit 1310f29, with its lines in ``024_signoff.txt``. Run
025 is release 1.5's first release build from a fresh clone, which did not
finish (its record says what ran). Run 026 is release 1.5, built from a
fresh clone of commit 8f1c9cd by ``make release`` on an idle machine. Its
sign-off lines are in ``026_make_signoff.txt`` and ``026_release.txt``.
Run 027 is release 1.6, the mend of release 1.5's late disable, reset edges
and status clear, laid out anew and signed off with ``--record`` on commit
94c4cf0, with its lines in ``027_signoff.txt``. Run 028 built release 1.6 from a
fresh clone of commit 4499387. ``make signoff`` gave SIGNOFF PASS for
releases 1.0 to 1.4, SIGNOFF OPEN for 1.6 and REBUILD CHECK PASS, and ``make
handoff`` stopped on release 1.6's hand-off constraints until commit
3fa9cc1 (its record says what followed). Its lines are in
``028_make_signoff.txt``. Run 029 is release 1.6 with a short core reset
caught for the status receiver and the locked bench at the third edge,
laid out anew and signed off with ``--record`` on commit 829c37f, with its
lines in ``029_signoff.txt``, and its release bars in
``029_release.txt``. Run 030 is release 1.6, built from a fresh clone of
commit 0d88e29 by ``make release``. Its lines are in
``030_make_signoff.txt`` and ``030_release.txt``. Run 031 is CI on a
clean clone of commit 84dc290 on a new machine, the mutant 98 proofs on
release 1.6 (its mutant 99), and ``make release`` from a fresh clone of
commit 05be79a on that machine, byte for byte as run 029. Its lines are in
``031_make_signoff.txt`` and ``031_release.txt``. Release 1.6's first
layout was named by commit 4499387 (run 028) and not released.
