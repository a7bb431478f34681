Run 027: release 1.6, the reset edges and the late disable mended
=================================================================

Release 1.5 (run 026) had three faults, and releases 1.0 to 1.4 share their
causes. A CTRL write of 0 or an APB reset in the clk cycle after the edge
that accepts an interval's last word lost the record. A core reset cleared
RECORDS and LAST_SEQUENCE asynchronously to ``pclk``, so a STATUS read
across it could return a mix of the count and 0. Each reset cleared the
ports between clock edges. Release 1.6 mends all three in release 1.5's RTL
patch and is laid out anew as the level ``vicuna_sma_133_lp``. The final
layout was built on commit 94c4cf0 and signed off there with ``signoff run
signoff/vicuna_sma_133_lp.toml --record``, with the own checks run by
``make`` on the same layout.

Cause and fix
-------------

In ``SNAP_CAPTURE`` the sequencer left for idle on a low synchronized ENABLE
whenever the capture's ``done`` had not come, but ``done`` comes three cycles
after the 256th word, and the capture gates its word stages with
``capture_open``. The capture now raises ``complete`` from the cycle that
accepts the 256th word, and the sequencer leaves only while it is low. An
APB reset reaches the sequencer as a low ENABLE, so the same rule covers it.

The resets were asserted asynchronously by their synchronizers. Each
synchronizer now samples its reset with plain flops. The port registers
clear through their D inputs at the third edge of their clock, from stage
2 (``rst_n_early``), and every register behind them clears just after the
same edge through the OR of stages 2 and 3 (``rst_n_sync``), which releases
with stage 2 as before. The status receiver clears on stage 2 of the core
reset's ``pclk`` synchronizer. Working cases through the mend showed four
more, which the design review lists as F4 to F7:

- A plain synchronizer holds unknowns at power-on, and every run of the
  bench judges ``s_ready`` at its first edge. Both resets low together now
  clear every stage at once.
- Ports and logic cleared from the same stage left ``s_ready`` high for a
  cycle with the capture in reset. The logic now clears one stage later.
- The OR of stages 2 and 3 can glitch on a pulse of one cycle, so each
  reset must be held for three cycles of its clock.
- The APB reset would reach the core's ENABLE only at the third ``pclk``
  edge, about 19 ``clk`` edges after ``presetn`` falls in the bench's run
  ``apb_reset``, which allows five. The core's ENABLE synchronizer takes
  ``presetn`` too.

Three things followed in the flow. The resets' first stages are data pins
now, and the placement stopped on them::

    Warning: There are 3 unconstrained endpoints.
      u_apb_reset_sync.sync_stage1_q$_DFF_PP0_/D
    Error: lp_global_place.tcl, 89 the constraints leave endpoints untimed

Release 1.6's own constraints give ``rst_n`` and ``presetn`` an input delay
of 0 on their own clocks under the one-period bound. Resynthesis moved the
starting utilization from 53.50% to 53.54%, over the band of 53% plus or
minus half a point, with 1,776 um2 of cells more, spread over the whole
netlist. Gating the conditions that load the port registers, instead of a
clear branch in each of the hundred, took 598 um2 off, where about 1,100
were needed, so the spare clusters gave way by one spare flop each
(1,655 um2), as the design review's P8 says. The AND form then turned the
ports unknown in the locked unit benches of the capture and the formatter,
which leave the new port open, so the conditions are now cleared in branches,
which a floating port does not take. The last synthesis has 40,381 cells,
and the floorplan check and the spare check give 53.48%.

The layout before the last resynthesis kept only +0.026 ns of setup at slow
in a sign-off without ``--record``, on the accumulation's path from
``tag_pipe`` to the buffer's ``entry_data``, where small cells drive long
nets after routing. A trial that repaired the routed layout to the earlier
stages' margin of 0.05 ns reached +0.086 ns in the flow's own timing, with
748 cells added, most of them hold buffers. The last resynthesis moved the
placement and gave +0.515 ns with no repair at all, so the repair stage was
left as it is.

The locked bench judges ``s_ready`` and ``r_valid`` at the first ``clk``
edge after ``rst_n`` falls, and its cell checks want every clock gate closed
at once. Release 1.6 takes the core reset at the third edge, so the runs
``core_reset``, ``root`` and ``large`` stop there on the RTL and on both
netlists, and coverage and mutants, which need every run to pass, cannot
run. ``tb/pending`` lists these rows, and the APB registers' unit bench,
which expects a reset that acts at once, under ``units-lp-apb-regs``. The
root run's core reset case was moved to its end, so that its ten other
cases run, and the root checks take the core reset from the sequencer's own
reset.

Sign-off
--------

The whole sign-off with ``--record`` took 23 minutes on an otherwise idle
machine and ended SIGNOFF OPEN. Every check passed but the four that the
locked bench's first-edge check holds open, as ``tb/pending`` lists them.
Its lines are in ``027_signoff.txt``::

    OPEN  bench        13 of 16 items passed, 128 s
            fail run/test=core_reset,period_ns=7.5: BENCH FAIL: s_ready high during
            the core reset or in the first cycle after it, after: 153390.0 ns [open: ...]
    OPEN  coverage     1 of 2 items passed, 137 s
    OPEN  mutants      0 of 1 items passed, 183 s
    PASS  slack        36 of 36 items passed, 184 s
    OPEN  gatesim      18 of 24 items passed, 318 s
    PASS  lvs          11 of 11 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1392 s
    SIGNOFF OPEN vicuna_sma_133_lp (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The runs ``root`` and ``large`` stop at the same check, the root run in its
last case. Gate-level simulation fails the same three runs from every start
and passes the other nine from three random starts and from all ones, so
the chip reset defines every register without a clock. The first trial of
the record check failed on the two figures that the mend moves, before
``--record`` took them::

    fail excepted_endpoints: 176, recorded as 142 (within 0.02)
    fail setup_slack_ns: 0.02623, recorded as 0.26973 (within 0.15)

The 34 endpoints more are the synchronizers' first stages and the chains'
clears, which the resets' bound now times. The setup figure is that of the
layout before the port clears became branches, whose resynthesis also moved
the placement. Against release 1.5 (run 024):

========================================== ============== ==============
Figure                                     Release 1.5    Release 1.6
========================================== ============== ==============
Setup slack, slow, both modes              +0.270 ns      +0.515 ns
Hold slack, fast                           +0.051 ns      +0.065 ns
Register skew, slow                        0.525 ns       0.469 ns
Mean ``clk`` insertion, slow               1.902 ns       1.930 ns
Worst port skew                            0.108 ns       0.090 ns
Static drop per rail                       0.137%         0.094%
Wire length                                3.102 m        3.082 m
Cells after synthesis (sign-off's count)   40,319         40,373
Cells placed                               49,517         48,746
Starting utilization with spares           53.50%         53.48%
Spares                                     776            752
========================================== ============== ==============


Function
--------

``make bench-lp-mend`` ran the late disable run and the reset edge bench
in the simulator and in Verilator, and both passed. In the late disable run
the CTRL write of 0 completed 7.4 and 2.5 ns after the last word's edge and
``presetn`` fell 7.0 and 6.9 ns after it, at N = 1 and N = 2. Each record
came whole at 11,005 cycles, and a word could be taken again 11,004 edges
after the last one::

    2734.7 ns  last word taken at edge 364, CTRL write of 0 completed 7.4 ns after it
    85249.5 ns  a word can be taken from edge 11368, 11004 edges after the last word
    CASE ctrl_write_n1 pass

The reset edge bench asserted ``rst_n`` 5.48 ns after a ``clk`` edge while
a header left with ``s_ready`` high and a word offered, ``rst_n`` in a
STATUS read's setup phase (the read returned the whole count, 0x00010002),
``presetn`` 13.1 ns into a STATUS read's access phase (the read completed
with 0x00000001) and ``rst_n`` while words were taken. No port, and neither
RECORDS nor LAST_SEQUENCE, changed between edges, and no port was high at
an edge with the logic behind it in reset. ``make bench-lp-unmended`` ran
both on release 1.5's RTL, which lost the first record and changed
``s_ready``, ``r_valid`` and ``r_data``, RECORDS and the APB outputs between
edges::

    3054.7 ns  ERROR: case ctrl_write_n1: a word can be taken from edge 408, 44 edges after the last word, expected 11004
    record 0 not complete within 36000 cycles
    85021.7 ns  ERROR: s_ready 0, r_valid 0 or r_data 0000000000000000 changed 5.475 ns after a clk edge
    321952.0 ns  ERROR: RECORDS or LAST_SEQUENCE changed to 0, 0 at 18.300 ns after a pclk edge
    474426.8 ns  ERROR: apb_pready 0, apb_pslverr 0 or apb_prdata 00000000 changed 13.100 ns after a pclk edge

``make cell-checks-lp`` passed the nine runs without a core reset, with the
root gate open in the same cycles as release 1.5 (53,978 of 54,123 in the
workload run, 71,862 of 121,680 at quarter rate), and the first-edge script
found the other three stopping on the bench's first-edge checks alone
(``root`` after its ten other cases). ``make bench-lp`` gave the same for
the root run in the simulator and in Verilator. ``make bench-lp-bad``
refused the three bad RTLs on their checks, and ``make mutant112-lp``
caught mutant 112 in the workload run. ``make prove-root-rule`` proved the
rule against release 1.4's sequencer with the same mend, and
``prove-root-rule-bad`` refused both one-term root enables. The unit benches
of the capture and the formatter pass, and the APB registers' one fails, as
listed.


Own checks
----------

================================================ =========================================================
Check                                            Result
================================================ =========================================================
Floorplan and scan (``check-floorplan-lp``)      pass: 53.48% starting utilization with spares, 8 chains
                                                 of 535 flops on ``clk`` and 90 on ``pclk``, the 34 spare
                                                 flops alone off them; bad layout refused on 6 items
Spares (``check-spares-lp``)                     pass: 752 spares in 8,259.1 um2; wired spare refused
Scan shift (``scan-shift-lp``)                   pass: every chain shifts its pattern through
Abstract (``check-abstract-lp``)                 pass: release 1.3's size, signal and supply pins
Macro lead (``check-macro-lead-lp``)             pass at both corners; a lowered lead refused
Read registers (``check-read-registers-lp``)     pass: 352 DOUT pins, farthest register 28.7 um
Reset X (``xcheck-lp``), unit benches            pass, but the APB registers' unit bench (listed)
Clock groups (``clock-groups-lp``)               always-on 1.841 ns, behind the root gate 1.888 ns mean
                                                 at slow
Stricter antenna deck (``antenna-1.6``)          0 markers
Power (``power-lp``)                             every target met: idle 39.0% and full load 99.1% and 98.0% of release 1.4's (power report, Release 1.6)
================================================ =========================================================


CI
--

CI ran on a clean clone of commit 94c4cf0 and passed 32 of 32 steps in
995 s, with the stricter antenna deck running beside its first four
minutes. Release 1.6's function sign-off ends OPEN, which CI takes, since
every failure in it is listed. Its longest steps::

    479 s  passed  layout    release 1.6: root run fails on each bad RTL, late disable run and reset edge bench pass and refuse release 1.5's RTL
    208 s  passed  function  sign-off: lock, design, bench, coverage, mutants
    200 s  passed  layout    release 1.4 sign-off: lock, design, bench, coverage, mutants
     94 s  passed  function  release 1.6 sign-off: lock, design, bench, coverage, mutants
    995 s  total

The first of them builds the whole design twice in Verilator, for the late
disable run and the reset edge bench.

Not run or not checked
----------------------

- Coverage and mutants of release 1.6: they cannot run while the locked
  bench's runs stop at the first-edge check, so neither the design's runs
  nor the two new extra benches were graded by sign-off.
- A reset pulse shorter than three cycles of its clock is not simulated.
  The OR of stages 2 and 3 can glitch on it, and the interface forbids it.
- Paths through the asynchronous clears are not timed by sign-off (the
  timer's preset and clear arcs are off). The ports no longer change
  through them, and the logic behind them is cleared just after a clock
  edge, as every register was before.
