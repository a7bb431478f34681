Run 029: release 1.6, the short core reset caught, signed off
=============================================================

Release 1.6 as run 027 laid it out (commit 94c4cf0) had one fault left by
its mend of the STATUS crossing, and its sign-off was open because the
locked bench judged the core reset at its first ``clk`` edge. This run
mends the fault, takes the locked bench with its new ``+reset_edge``
plusarg, lays release 1.6 out anew as the level ``vicuna_sma_133_lp`` on
commit 829c37f and signs it off there with ``signoff run
signoff/vicuna_sma_133_lp.toml --record``. The own checks ran by ``make``
on the same layout.

Cause and fix
-------------

A core reset may be as short as three ``clk`` cycles (22.5 ns), less than
a ``pclk`` cycle. The status receiver took the core reset from
``u_core_reset_pclk_sync``, whose stages sample ``rst_n`` at ``pclk``
edges and are cleared at once only by the chip reset. A core reset that
fell and rose between two ``pclk`` edges never reached the receiver, while
the core cleared its record toggle. After one record the receiver counted
the toggle's fall as a second record with SEQUENCE 0, and after two it kept
its count. The reset edge bench shows both on the RTL without the mend
(``make bench-lp-no-catch``)::

    628734.7 ns  ERROR: read of 008 returned 00000002, error 0, expected 00000000
    1018134.7 ns  ERROR: read of 008 returned 00010002, error 0, expected 00000000

``sma_reset_sync`` has a parameter ``CATCH``, set for that synchronizer
alone. A catch register in front of the stages is cleared by ``rst_n`` at
once and set at the first ``pclk`` edge after it rises, and the stages
sample it instead of ``rst_n``. The receiver now clears at the second
``pclk`` edge after any core reset, as the interface states, and is
released at the third edge after it ends. The core clears its toggle within
three ``clk`` cycles, and the synchronized toggle reaches the compare at the
third ``pclk`` edge at the earliest, with the receiver already in reset. No
other reset or event crosses between the clocks by sampling alone: the APB
reset reaches the core through the ENABLE synchronizer for at least three
``pclk`` cycles, fifteen ``clk`` cycles, and the record toggle is a level.

The catch register feeds stage 1 as data, so the scan stitch now keeps
stage 1 in front of stage 2 too, where a catch register leads (release
1.6's settings alone), and the reset crossing of ``rst_n`` names it. The
``pclk`` chain holds 91 flops, one more.

The locked bench and its README were copied in. Every release 1.6 run of
it takes ``+reset_edge=3`` (the design's run list, so gatesim too, the cell
checks, the late disable run and the power workload's name), and release
1.6's test patch was refreshed to the new file. Release 1.6's copy of the
APB registers' unit bench now builds the resets as the top does and judges
the stated edges. The first-edge rows of ``tb/pending`` were removed.

The first sign-off on the new layout stopped on two things. The pending rows
that no longer matched a failure fail by themselves::

    fail pending/run/test=core_reset,period_ns=7.5: nothing fails under the pending row ...: remove the row

and the coverage and mutant builds of the reset edge bench did not compile
in Verilator with line coverage, on its ``fork ... join`` blocks::

    Vbench___024root__0.cpp:1973:79: error: '__Vfork_3__sync' was not declared in this scope

The bench now forks the reset with ``join_none`` beside the transfer. The
second sign-off passed every check up to the mutants, whose survivors were
mutant 99 (mutant 98's change, ``record_sent`` never cleared) and mutant
101, which takes the APB outputs' early reset from ``presetn`` itself. The
reset edge bench gained the case ``apb_reset_setup``, a CTRL read whose
setup phase meets the fall of ``presetn`` and must complete at its normal
time with the value before the reset, and ``make mutant101-lp`` shows that
it refuses mutant 101::

    first fault, case apb_reset_setup: ERROR: CTRL read across the APB reset returned 00000000, error 0, expected 00000001

The third sign-off, on commit 829c37f, is this run's record.

Layout
------

Synthesis of the mended RTL gave 40,226 cells (sign-off counts 40,218),
155 fewer than run 027's, with the catch register as the one new flop. The
floorplan starts at 53.13% without spares and 53.43% with them. Release
1.3's whole spare plan would give 53.49%, 0.01 point inside the band, so
the clusters keep run 027's one spare flop fewer (752 spares), and the
settings say why. The flow took 111 s from synthesis to GDS and needed no
repair after routing. Its own figures at the end::

    slow  setup WNS   0.377 ns  TNS     0.000 ns  hold WNS   0.186 ns  TNS     0.000 ns
    fast  setup WNS   2.665 ns  TNS     0.000 ns  hold WNS   0.028 ns  TNS     0.000 ns

The worst hold path at fast runs from an accumulator memory's ``din_q``
register into its ``A_DIN`` pin. A rebuild from synthesis after the
settings' comment changed gave the same DEF, GDS and SPEF files, byte for
byte (``tests/cases/rebuild/run029.sha256``), and ``make check-rebuild``
gave releases 1.0 to 1.4 as their runs built them after the scan stitch
changed.

Sign-off
--------

The whole sign-off with ``--record`` took 24 minutes while the own checks,
the power runs and the stricter antenna deck ran beside it, and ended
SIGNOFF PASS. Its lines are in ``029_signoff.txt``::

    PASS  bench        16 of 16 items passed, 153 s
    PASS  coverage     13 of 13 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 559 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): ...sma_sequencer.sv:354: 'record_done || record_sent' stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1440 s
    SIGNOFF PASS vicuna_sma_133_lp: 30 passed; not applicable: rebuilt, levels, faults, record

With the extra benches the mutants caught 30 of 30 in the whole draw and 19
of 20 in control logic, and the design's own runs 27 and 15. Three mutants
of the whole draw and three of the control draw were replaced as proved
equivalent. Coverage reached 99.9% of lines and 99.6% of branches by the
design's own runs. Against release 1.6's first layout (run 027):

========================================== ============== ==============
Figure                                     Run 027        Run 029
========================================== ============== ==============
Sign-off                                   OPEN           PASS
Setup slack, slow, both modes              +0.515 ns      +0.391 ns
Hold slack, fast                           +0.065 ns      +0.039 ns
Register skew, slow                        0.469 ns       0.525 ns
Mean ``clk`` insertion, slow               1.930 ns       2.036 ns
Worst port skew                            0.090 ns       0.078 ns
Static drop per rail                       0.094%         0.084%
Wire length                                3.082 m        2.991 m
Cells after synthesis (sign-off's count)   40,373         40,218
Cells placed                               48,746         48,912
Starting utilization with spares           53.48%         53.43%
Flops on the ``pclk`` chain                90             91
Idle power, N = 1                          0.612 mW       0.642 mW
Full-load power, N = 1                     17.682 mW      17.932 mW
========================================== ============== ==============

Function
--------

``make bench-lp-mend`` ran the late disable run and the reset edge bench
in the simulator and in Verilator, and both passed. The reset edge bench's
new cases::

    475254.7 ns  CTRL read across the APB reset returned 00000001
    476214.7 ns  case core_reset_short
    1170214.7 ns  9 records, 3843 words taken

``make units-lp`` passed all seven unit benches, the APB registers' one
with its short core reset after 25 records (toggle at 1) and after 2
(toggle at 0). ``make cell-checks-lp`` passed the twelve runs with the cell
checks, and ``make bench-lp`` the root run in the simulator and in
Verilator. ``make bench-lp-unmended`` refused release 1.5's RTL on its four
checks, ``make bench-lp-no-catch`` the RTL without the catch register on
both counts, ``make mutant101-lp`` mutant 101, ``make bench-lp-bad`` the
three bad RTLs and ``make mutant112-lp`` mutant 112. ``make
prove-root-rule`` proved the rule again, and ``prove-root-rule-bad``
refused both one-term root enables. ``make xcheck-lp`` found no unknown
control output after reset.

Own checks
----------

================================================ =========================================================
Check                                            Result
================================================ =========================================================
Floorplan and scan (``check-floorplan-lp``)      pass: 8 chains of 535 flops on ``clk`` and 91 on
                                                 ``pclk``, the 34 spare flops alone off them; bad layout
                                                 refused on 6 items
Spares (``check-spares-lp``)                     pass: 752 spares in 8,259.1 um2, 53.43%; wired spare
                                                 refused
Scan shift (``scan-shift-lp``)                   pass: every chain shifts its pattern through
Abstract (``check-abstract-lp``)                 pass: release 1.3's size, signal and supply pins
Macro lead (``check-macro-lead-lp``)             pass at both corners; a lowered lead refused
Read registers (``check-read-registers-lp``)     pass: 352 DOUT pins, farthest register 28.7 um
Clock groups (``clock-groups-lp``)               always-on 1.987 ns, behind the root gate 1.994 ns mean
                                                 at slow
Stricter antenna deck (``antenna-1.6``)          0 markers
Power (``power-lp``)                             every target met: idle 40.9%, full load 100.5% and
                                                 100.0% of release 1.4's (power report, Release 1.6)
================================================ =========================================================

Release bars
------------

``signoff run signoff/vicuna_sma_133_lp.toml --release`` on the same layout
and commit ended SIGNOFF PASS in 31 checks, the record among them, in 698 s
(lines in ``029_release.txt``). At a release only the design's own runs
count for coverage and mutants. They catch 27 of 30 mutants and 15 of 20 in
control logic, against bars of 26 and 14. The survivors there are mutants
23, 27 and 32 of the whole draw and 96, 99, 101, 105 and 108 of the
control draw. Every one of them but 99 is caught by an extra bench of
sign-off (the cell checks, the late disable run or the reset edge bench),
as the record's own sign-off shows.

CI
--

CI ran on a clean clone of commit 4990d7b and passed 32 of 32 steps in
1,408 s, with the release bars running beside its first 9 minutes. Release
1.6's function sign-off now runs its coverage and mutants. Its longest
steps::

    580 s  passed  layout    release 1.6: root run fails on each bad RTL, late disable run and reset edge bench pass and refuse release 1.5's RTL and the status receiver without its catch register
    362 s  passed  function  release 1.6 sign-off: lock, design, bench, coverage, mutants
    335 s  passed  layout    release 1.4 sign-off: lock, design, bench, coverage, mutants
    322 s  passed  function  sign-off: lock, design, bench, coverage, mutants
   1408 s  total

Not run or not checked
----------------------

- A reset pulse shorter than three cycles of its clock is not simulated.
  The OR of stages 2 and 3 can glitch on it, and the catch register takes a
  glitch on ``rst_n`` of any width as a core reset, which the core's own
  synchronizer may miss. Both resets changing in opposite directions at
  once can pulse the chip reset. The interface forbids the first and the
  integration notes the others.
- Paths through the asynchronous clears are not timed by sign-off. The
  catch register's clear from ``rst_n`` stands under the one-period bound
  of the resets' constraints like the stages' data pins.
- The port registers' clears on the early reset cannot be told from the
  asynchronous clear in a simulation without delays, except where a
  transfer's setup phase meets the reset's fall, which ``apb_reset_setup``
  now tests for ``presetn``. A copy of the APB registers without their
  response clear still passes their unit bench (found while the unit bench
  was brought in line, not kept as a test).
- Mutant 99 (mutant 98's change) survives. ``make prove-mutant98`` runs on
  release 1.0's sequencer, whose record states release 1.6 keeps as they
  are, and was not run on release 1.6's.
- The power runs of this record used the bench without ``+reset_edge``.
  None of their cases has a core reset after the chip reset. Commit fd7be91
  gives them the plusarg, and ``make power-lp`` then gave the same figures
  to the last digit (run 030).
- Full load at N = 1 is 100.5% of release 1.4's, 0.5 points inside its
  limit, where run 027's layout gave 99.1%. The difference comes from the
  layout, and was not traced further.
