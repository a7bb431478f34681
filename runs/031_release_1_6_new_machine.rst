Run 031: release 1.6 rebuilt on a new machine, and mutant 99 proved
=====================================================================

The machine of run 030 was replaced by one of the same size (15 cores,
47 GB) with an empty ``/var/cache``. CI, the mutant proofs and the release
build ran on it one after the other, with nothing else beside them, and CI
ran once more at the end.

CI on a clean clone
-------------------

``.ci/run`` ran with an empty ``HOME`` on a clean clone of commit 84dc290
and passed 32 of 32 steps in 908 s. Its longest steps::

    439 s  passed  layout    release 1.6: root run fails on each bad RTL, late disable run and reset edge bench pass and refuse release 1.5's RTL, the status receiver without its catch register and mutant 101
    270 s  passed  function  release 1.6 sign-off: lock, design, bench, coverage, mutants
    189 s  passed  function  sign-off: lock, design, bench, coverage, mutants
    908 s  total

Mutant 99 on release 1.6
------------------------

Mutant 99 of release 1.6's control draw is mutant 98's change
(``record_sent`` never cleared). Until this run it was settled only on
release 1.0's sequencer. Release 1.6's sequencer has the ports of releases
1.1 to 1.6, and its formatter has ``port_rst_n``. The harness of the proofs
therefore takes a patch (``tests/cases/lp/record_end_harness.patch``), in
which the new inputs are free and change only at ``clk`` edges, like the
others. ``make prove-mutant98-lp`` then runs both proofs on
``build/lp/src/rtl`` (commit 05be79a), in 89 s. The equivalence tool
proved the mutant's sequencer equal to release 1.6's from reset under the
record-end rule (exit 0). The formal tool then proved the rule and its
invariants on release 1.6's record path and reached a record's first
value::

    Proving the record-end rule on release 1.6: svd_done never comes without record_done,
      summary: successful proof by k-induction.
      the model keeps 68 registers and latches of the RTL
    Reaching the formatter's first value of a record from reset under the same assumptions
      summary:   reached cover statement record_end.first_value at record_end.sv:90.7-90.63 step 94
    MUTANT 98 PROVED: the sequencer with record_sent kept equals release 1.6 from reset wherever

``make prove-mutant98-lp-bad`` refused all three bad cases on release 1.6,
in 4 s. The sequencer that drains on ``record_done`` alone came
out not equivalent, and so did the mutant without the rule. On the early
formatter, the rule and its invariants 22 and 23 failed.

The proof clocks the record path by ``clk``. In the design, that path is
clocked through the root gate. The join rests on the root gate rule (each
unit clock equals its twin on ``clk``), which ``make prove-root-rule``
proves, and ``make signoff`` below ran that proof again. Like the join of
release 1.0's two steps, it is an argument that no tool checks.

After commit 27875dd gave the script one copy step for the release and its
candidates, ``make prove-mutant98``, ``prove-mutant98-bad``,
``prove-mutant98-lp`` and ``prove-mutant98-lp-bad`` gave the same verdicts.

Release build from a fresh clone
--------------------------------

A fresh clone of commit 05be79a was placed beside the lock, with ``build``
linked to a new empty folder under ``/var/cache``. ``make release`` ran from
12:14 to 13:57 (1 h 43 min) and ended with status 0:

============================== ======================================================================
Step                           Result
============================== ======================================================================
``make signoff``               SIGNOFF PASS for release 1.0 in 30 checks, and for 1.1, 1.2, 1.3, 1.4
                               and 1.6 in 31 each. Every own check passes and every bad case is
                               refused. REBUILD CHECK PASS
``make handoff``               HANDOFF SDC CHECK PASS in both modes of all six releases
Release bars of release 1.6    SIGNOFF PASS in 31 checks, with the same items and notes as run 030
============================== ======================================================================

On the new machine, every release came out byte for byte as its run had
built it::

    REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's layouts, release 1.2 run 015's, release 1.3 run 017's, release 1.4 run 020's, release 1.6 run 029's
    check-rebuild-bad: the check refused the five wrong checksums, as it must

Release 1.6's power, from the same build::

    idle, N = 1 over release 1.4                      -        40.9%    50.0%  pass
    full load, N = 1 over release 1.4                 -       100.5%   101.0%  pass
    idle, N = 16 over release 1.4                     -        40.9%    50.0%  pass
    full load, N = 16 over release 1.4                -       100.0%   101.0%  pass

``031_make_signoff.txt`` holds the sign-off lines and own check verdicts of
``make signoff`` and ``make handoff``, taken from the build's log by grep.
Some of its FAIL lines are bad cases, each followed by its refusal. The root
rule's verdict line names its tools by their role, here and in runs 028 and
030, since tool names stand only in ``tools/``.
``031_release.txt`` holds the release bars' lines.

CI then passed 32 of 32 steps in 928 s on a clean clone of commit 59f9992,
which added this record, with release 1.0's mutant 98 proofs running
beside it for about two minutes.

Not run: the stricter antenna deck, because the GDS is byte for byte run
029's, which the deck passed with 0 markers. The mutant 98 proofs are not
part of ``make signoff`` or CI. They ran in the main tree, with ``make``.
