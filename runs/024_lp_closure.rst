Run 024: release 1.5, closure and sign-off
==========================================

The layout is trial G of run 023 (commit 6c4618b): the root gate fixed above
the ``clk`` pin, the 63 always-on sinks in their two regions and the tree's
skew bound at 0.3 ns. Its final DEF (sha256 fdf45e57...) did not change
after that commit, since the later commits changed the bench and the
accumulator memory's assertion alone, and synthesis wrote the same netlist.
The sign-off ran on commit 1310f29 with ``signoff run
signoff/vicuna_sma_133_lp.toml --record``, and the own checks on the same
layout with ``make``.

Sign-off
--------

The whole sign-off with ``--record`` took 50 minutes on a machine that also
ran release 1.5's build (run 025), with DRC last, and passed every check.
Its lines are in ``024_signoff.txt``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  placement    3 of 3 items passed, 266 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  crossings    8 of 8 items passed, 346 s
    PASS  antenna      1 of 1 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 449 s
    PASS  parasitics   3 of 3 items passed, 453 s
    PASS  slack        36 of 36 items passed, 471 s
    PASS  corners      12 of 12 items passed, 474 s
    PASS  bench        16 of 16 items passed, 474 s
    PASS  frozen       4 of 4 items passed, 565 s
    PASS  macros       11 of 11 items passed, 797 s
    PASS  constrained  19 of 19 items passed, 798 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  exceptions   3 of 3 items passed, 798 s
    PASS  sdc          23 of 23 items passed, 800 s
    PASS  coverage     13 of 13 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 908 s
    PASS  power        4 of 4 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  rtl          7 of 7 items passed, 1408 s
    PASS  lvs          11 of 11 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 2971 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vicuna_sma_133_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Against release 1.4 (run 020):

========================================== ============== ==============
Figure                                     Release 1.4    Release 1.5
========================================== ============== ==============
Setup slack, slow, both modes              +0.469 ns      +0.270 ns
Hold slack, fast                           +0.071 ns      +0.051 ns
Register skew, slow                        0.465 ns       0.525 ns
Mean ``clk`` insertion, slow               1.947 ns       1.902 ns
Worst port skew                            0.306 ns       0.108 ns
Static drop per rail                       0.151%         0.137%
Wire length                                2.900 m        3.102 m
Cells placed                               48,724         49,517
Idle power, N = 1                          1.569 mW       0.649 mW
Full-load power, N = 1                     17.849 mW      17.615 mW
========================================== ============== ==============

Function
--------

Sign-off's bench ran the twelve runs of the design file in Verilator on the
RTL, and its extra bench six of them with the cell checks and the root gate
checks, with the FIGURE lines of release 1.4 (snapshot period 11,259 cycles,
record latency 11,005 cycles). Its gate-level group ran them on the
synthesized and final netlists. ``make cell-checks-lp`` ran the twelve runs
in the simulator with both sets of checks in 426 s, all passing, with the
root gate open in these shares of the cycles::

    workload          53978 of 54123      quarter_rate        71862 of 121680
    root             279782 of 289321     quarter_rate N=16  189041 of 720683

The root run's eleven cases pass. ``make bench-lp-bad`` refused the three
bad RTLs: the root enable of ``unit_enable`` alone and of ``unit_enable_q``
alone on the root window check (first in case ``gap_1``), and the window
multiply gate behind the root gate on the free clock check. ``make
mutant112-lp`` caught mutant 112 in the workload run::

    first fault: ERROR: root check inner window in cycle 8754, case workload:
    clock gate u_accumulate.g_lane[0].g_used.u_lane.u_gate is open, its rule asks for closed

Release 1.4's bench does not catch it, plainly or with the cell checks, so
run 020's statement that no simulation test can kill it holds for that
bench alone, and its record now says so.

``make prove-root-rule prove-root-rule-bad`` passed in 203 s. The
equivalence tool gave no answer on the sequencer and enable registers as a
whole (exit 2), proved release 1.5's sequencer equal to release 1.4's on
every output but ``root_enable``, and the formal tool proved the rule by
induction from reset with every input free. Both root enables of one term
were refused by both tools.

Own checks
----------

================================================ =========================================================
Check                                            Result
================================================ =========================================================
Floorplan and scan (``check-floorplan-lp``)      pass: outline, release 1.0's macro places, 53.50% starting
                                                 utilization with spares, 9 chains balanced, spare flops
                                                 alone off them; bad layout refused on 6 items
Spares (``check-spares-lp``)                     pass: 776 spares, 24 clusters and 10 channel groups,
                                                 1,224 inputs on 164 tie nets; wired spare refused
Scan shift (``scan-shift-lp``)                   pass: every chain shifts its pattern through
Abstract (``check-abstract-lp``)                 pass: release 1.3's size, 252 signal and 2 supply pins
Macro lead (``check-macro-lead-lp``)             pass at both corners; a lead lowered by 0.1 ns refused
Read registers (``check-read-registers-lp``)     pass: 352 DOUT pins, farthest register 28.7 um
Reset X (``xcheck-lp``), unit benches            pass
Clock groups (``clock-groups-lp``)               always-on 1.801 ns, behind the root gate 1.843 ns mean at
                                                 slow
Stricter antenna deck (``antenna-1.5``)          0 markers
Power (``power-lp``)                             every target met, see the power report, Release 1.5
================================================ =========================================================

Cause and fix
-------------

The first sign-off of the test patch failed in three groups. Its probes
were bound to the gate cells and units in every run, and sign-off's design
check refuses a bench that reaches inside the design::

    fail bench/inside: 14 places where the bench reaches inside the design:
    .../tb/root_probes.svh:311 bind sg13g2_slgcp_1, ...

Sign-off's gate-level runs model the gate cells from Liberty, so no probe
was bound there and every run stopped on ``clock gate u_root_gate found 0
times in the design`` (gatesim, and the power and drop checks through their
activity run). The bindings now come with the cell checks, as the locked
cell checks' do, sign-off's extra bench takes the root and workload runs
besides its four, and a run without probes prints a note and lets the
checks stand down. The root run then waits 20,000 cycles where it would
wait for the root gate to close, and its watchdog grew to 700,000 cycles.

The accumulator memory's assertion of release 1.0 looked back two cycles
with ``$past``. Behind the root gate its clock stops in the core reset, so
after a reset it read a request from before it and failed the core reset
and window runs. A forward sequence fixed that but Verilator does not take
it. The assertion now checks the request's cycle and the next, and the
bench's memory window check covers the third.

The power script took the last line of a netlist run as the verdict, and
the simulator prints a count of repeated warnings after ``BENCH PASS`` when
the probes of RTL units find nothing. It now skips that line, for both
releases.

What failed or went unchecked
-----------------------------

- The root gate checks run only with the cell checks, not in the plain
  bench runs, and four of them need the RTL's units.
- The equivalence tool did not decide the root rule as a whole.
- Register skew rose by 0.060 ns over release 1.4's.
- The power figures are the power script's with ``make power-lp``'s options
  on this layout, measured before commit c1d47ae, whose change to the
  script does not touch the figures. Run 025 measures them again.
- Density, the SRAMs' insides and glitch power are not checked.
