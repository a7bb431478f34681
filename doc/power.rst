Standard-cell power
===================

Vicuna-SMA is busy only a few percent of the orbit, inside a fixed power
allocation, so the requirements bound the standard-cell power of
``vicuna_sma`` at the typical corner (1.20 V, 25 C) in two partial loads
against full load, from testbench activity:

============================================ ============================
Load                                         Limit
============================================ ============================
Idle, enabled and awaiting samples           At most 15% of full load
Snapshots at a quarter of the highest rate   At most 40% of full load
============================================ ============================

Full load is snapshots back to back. Each load is measured at N = 1 and at
N = 16, and both limits must hold at both. The SRAM macros are left out of
every figure.

Method
------

Layout and parasitics
~~~~~~~~~~~~~~~~~~~~~

The analysis reads a database of the layout flow with the typical Liberty
views of the cells and macros and the functional constraints.

=========== ======================= ==================================================
Stage       Database                Parasitics
=========== ======================= ==================================================
Placed      ``4_detail_place.odb``  Estimated from placement with the platform's wire
                                    values. There is no clock tree yet.
Routed      ``final.odb``           Extracted from the routed wires with the
                                    platform's extraction rules, at nominal
                                    capacitance
=========== ======================= ==================================================

Activity
~~~~~~~~

The netlist is written from the same database, so that every name in the
activity matches the layout. The testbench runs on it in the simulator with
the kit's cell models and the SRAM models (``FUNCTIONAL``), without timing,
and holds ``scan_en`` and ``test_mode`` at 0. Every run must end in a pass,
so each record in a window is also checked against the reference model on
the layout netlist.

Each case runs twice. The first run finds the window, and the second dumps
every pin of the design in that window and nothing outside it.

==================== ============================ ===================================================== =========
Case                 Testbench run                Window                                                Cycles
==================== ============================ ===================================================== =========
Full load, N = 1     ``workload``                 Start of the second snapshot to that of the fourth,    22,518
                                                  two periods that each hold one snapshot and one
                                                  record
Quarter rate, N = 1  ``quarter_rate``             The run's own window, four periods that hold one       45,036
                                                  snapshot and its record
Idle, N = 1          ``idle``                     The run's own window after ENABLE                      20,000
Full load, N = 16    ``workload +average=16``     First snapshot to 32 cycles after the record's last    189,116
                                                  word, 16 periods and the record
Quarter rate, N = 16 ``quarter_rate +average=16`` The run's own window, one interval of 16 snapshots     720,576
                                                  four periods apart with its record
Idle, N = 16         ``idle +average=16``         The run's own window after ENABLE                      20,000
==================== ============================ ===================================================== =========

A snapshot starts at the clock edge that accepts its first word. The
workload windows begin and end half a cycle before such an edge, so they
hold whole cycles.

Note that ``clk`` runs at 8.334 ns in these runs, not 8.333 ns, because the
testbench waits half a period at a time at a resolution of 1 ps. The
frequency is 0.01% low, which is well below the precision of the figures.

Full load at N = 16
~~~~~~~~~~~~~~~~~~~

At full load the record of one interval is computed beside the first
snapshot of the next. The ``workload`` run at N = 16 has a single interval,
so its record follows in a period without a snapshot. The full-load figure at
N = 16 is therefore composed from two measured figures rather than measured
in one window:

.. code-block:: text

   P_full = (P_window * T_window - P_idle * (T_window - 16 * T_period)) / (16 * T_period)

``P_window`` is the power over the window above and ``T_window`` its length,
``T_period`` is the snapshot period of 11,259 cycles, and ``P_idle`` is the
idle power at N = 16. The idle power stands for the clock tree and the
registers that run beside the record.

Power report
~~~~~~~~~~~~

The power analysis takes each pin's toggle rate and duty from the dump. It
stops when fewer than 95% of the pins have activity from the dump, because
the power of the others would be guessed, and when more than a quarter of
the drivers have no parasitics. Only unconnected outputs (about one driver
in ten) have none on a routed layout. The standard-cell figure is the
total less the macros. Each report also lists the busiest cells and a sum by
unit, in which only registers, clock gates and tie cells keep their unit's
name, so the logic and the clock tree are summed apart.

Running it
----------

You run the analysis from the repository root:

======================= ===========================================================
Target                  What it does
======================= ===========================================================
``make power``          The six cases on the routed layout
``make power-placed``   The six cases on the placed layout
``make power-bad``      The routed cases with the idle limit tightened to 5%, which
                        must fail on the idle ratio
======================= ===========================================================

Each case leaves its testbench logs, the power log and the report in
``build/power/STAGE/CASE/``, and the stage's figures in
``build/power/STAGE/summary.json``. A dump is deleted once its report is
written. The largest dump (quarter rate at N = 16) is about 11 GB, and with
four cases at a time the routed stage takes about 20 minutes. A case whose
inputs have not changed takes its saved result. The run ends with a table of
the six powers and the four ratios against their limits and the line
``POWER PASS`` or ``POWER FAIL``, and a failed or unmeasured ratio gives exit
status 1.

Results
-------

The figures below are those of the layouts of commit 172edae, made with the
scripts of commit 5930dae (runs 004 and 005). The placed figures rest on
placement estimates and no clock tree, so they are estimates.

======================= ================== ================
Standard-cell power     Placed (estimate)  Routed
======================= ================== ================
Full load, N = 1        12.099 mW          15.807 mW
Quarter rate, N = 1     3.367 mW           5.090 mW
Idle, N = 1             0.313 mW           1.364 mW
Full load, N = 16       8.456 mW           10.580 mW
Quarter rate, N = 16    2.310 mW           3.630 mW
Idle, N = 16            0.313 mW           1.364 mW
======================= ================== ================

======================= ======== ================== ================
Ratio                   Limit    Placed (estimate)  Routed
======================= ======== ================== ================
Idle, N = 1             15%      2.6%               8.6%
Quarter rate, N = 1     40%      27.8%              32.2%
Idle, N = 16            15%      3.7%               12.9%
Quarter rate, N = 16    40%      27.3%              34.3%
======================= ======== ================== ================

Every limit holds on the routed layout. Full load at N = 16 is lower than at
N = 1 because the band averager and the SVD engine run once in 16 periods
instead of in every period, so the ratios at N = 16 are the harder ones. The
layout before the idle clocks were stopped missed all four limits (idle at
22.9% and 32.4% of full load), as run 005 records.

Idle power goes mostly to the clock tree above the clock gates, which toggles
in every cycle. It is the same at N = 1 and N = 16, and the clock tree more
than quadruples it from the placed to the routed layout:

======================= ================== ================
Idle, N = 1 (mW)        Placed (estimate)  Routed
======================= ================== ================
Clock tree                                 1.051
Sequencer               0.099              0.099
Capture                 0.050              0.050
APB registers           0.046              0.046
Sample memory wrappers  0.045              0.045
Accumulation            0.017              0.017
Everything else         0.056              0.056
Total                   0.313              1.364
======================= ================== ================

A quarter-rate period holds one loaded period and three idle ones, so the
quarter ratio is close to 25% plus three quarters of the idle ratio. The
measured quarter-rate figures agree with this within 3.5%. The 40% limit
therefore holds only while idle stays at or below about 20% of full load.

Release 1.1
-----------

The ECO of release 1.1 adds 34 cells, and its bench programs the Hann window
in every power case. ``make power-eco1`` runs the same cases on the release
1.1 layout with its patched bench (run 011):

============================ =========== ===========
Ratio                        Release 1.0 Release 1.1
============================ =========== ===========
Idle / full load, N = 1      8.6%        8.7%
Quarter / full load, N = 1   32.2%       32.2%
Idle / full load, N = 16     12.9%       12.9%
Quarter / full load, N = 16  34.3%       34.3%
============================ =========== ===========

Full load at N = 1 is 15.817 mW and idle 1.369 mW in release 1.1, against
15.807 mW and 1.364 mW in release 1.0. The flat window changes only the
coefficient, so it was not measured as a case of its own.

Release 1.2
-----------

The 133 MHz grade runs the same cases on its own routed layout with the bench
clock at 7.5 ns and its constraints (``make power-g133``, run 014). Each case
covers the same number of cycles, so every figure is a power over a shorter
time:

============================ =========== ===========
Ratio                        Release 1.1 Release 1.2
============================ =========== ===========
Idle / full load, N = 1      8.7%        9.5%
Quarter / full load, N = 1   32.2%       32.8%
Idle / full load, N = 16     12.9%       13.9%
Quarter / full load, N = 16  34.3%       35.1%
============================ =========== ===========

Full load at N = 1 is 17.892 mW and idle 1.696 mW in the grade. The idle
ratios grew by about one point, and idle at N = 16 keeps 1.1 points of
margin. Against release 1.1 the idle power rose by 24% and full load by 13%,
where the shorter period alone gives 11%. The reports' sums by unit put
nearly all of the idle rise in the clock tree, 1.351 against 1.049 mW, and
most of that in the internal power of its cells (0.796 against 0.571 mW),
so the grade's tree above the gates has stronger or more heavily loaded
buffers. The 62 buffers in front of the read registers sit behind the
memories' clock gates, which are closed when idle, so they are not the cause.

Release 1.5
-----------

Release 1.5 puts a root clock gate at the ``clk`` pin. Every unit but the
sequencer, the capture and the reset synchronizers runs behind it, and it
closes while the block awaits samples. Its power is judged against release
1.4's, measured in the same run:

============================================ ==================================
Load                                         Limit
============================================ ==================================
Idle, N = 1 and N = 16                       At most 50% of release 1.4's idle
Full load, N = 1 and N = 16                  At most 101% of release 1.4's
                                             full load
Idle and quarter rate                        The ratios to full load above
============================================ ==================================

Both releases run the six cases of the table above with the same scripts and
settings. Each finds its windows in its own testbench runs, by the same rules,
and the run fails if a case spans a different number of cycles in the two
releases. Release 1.4's cases are kept in its own folder, so this run and
``make power-eco2`` share them. A saved case is reused when its netlist,
testbench, vectors, constraints and the code that measures it are unchanged,
so a change to the tables or targets does not start the simulations again.

The run also prints the orbit average of each release at N = 1 and N = 16,
taking the block as busy 3% of the time:

.. code-block:: text

   P_orbit = 0.03 * P_full + 0.97 * P_idle

Idle clock split
~~~~~~~~~~~~~~~~

Idle power is mostly the ``clk`` network, so the run splits each release's
idle power by part. The idle dumps are kept beside their results for this
(about 60 MB each), and the split reads the same database, extraction and
dump as the power report of the case. It traces ``clk`` from the port through
buffers and inverters, and sorts every cell that the trace reaches:

==== ================================== ===========================================================
Part Cells                              Power counted
==== ================================== ===========================================================
a    Buffers that lead to a clock gate  Internal and switching, so the wires and pins they drive
b    Clock gates on the ungated tree    Internal power (the clock pin)
c    Buffers that feed registers alone  Internal and switching
d    Registers on the ungated tree      Internal power (the clock pin)
e    Everything else                    Cells behind the gates (with the gates' own switching), the
                                        other clocks (``pclk``), logic and register outputs, and
                                        the leakage of every cell
==== ================================== ===========================================================

Parts a to d are each split in two. A gate or register is always-on if its
name begins with ``u_sequencer``, ``u_capture``, ``u_core_reset_sync`` or
``u_root_gate``, and a buffer counts toward the always-on side if any such
sink lies below it. The wire of a part is the routed length of the nets that
its buffers drive, and the port's own net is added to part a. The split also
prints the wire power per millimetre of the ungated tree, the power of each
kind of cell in it, and the length of a rectilinear spanning tree over the
port and the always-on sinks.

The split fails when a load on the ungated tree is neither a buffer, a gate's
clock pin nor a register's clock pin, when a register or gate has a clock pin
that no clock port reaches (unless a tie cell holds it), or when the parts
differ from the standard-cell total, or that total from the case's power
report, by more than 1%.

Running it
~~~~~~~~~~

``grade/lp_power.mk`` holds the targets:

=========================== ===================================================================
Target                      What it does
=========================== ===================================================================
``make power-lp``           Both releases' six cases on the routed layouts, the targets, the
                            orbit averages and both idle splits
``make power-lp-bad``       Release 1.4 judged as release 1.5 against itself, which must fail
                            both idle targets and pass both full-load targets
``make clock-split-eco2``   The idle split of release 1.4 from the dumps that ``make
                            power-eco2`` kept
``make clock-split-lp``     The idle split of release 1.5 from the dumps that ``make
                            power-lp`` kept
``make clock-split-bad``    The split on release 1.4 as it is, which must pass, then with
                            ``u_svd.u_clock_gate.u_cell`` taken off ``clk``, with a logic
                            input moved onto a ``clk`` leaf and against the full-load
                            total, which must all three fail
=========================== ===================================================================

``make power-lp`` calls the power script with release 1.4 as the reference:

.. code-block:: text

   python3 tools/power.py --design-file grade/vicuna_sma_133_lp.json --design build/lp/flow/final.odb \
       --out build/lp/power --label "release 1.5" \
       --reference-design build/eco2/flow/final.odb --reference-design-file grade/vicuna_sma_133_eco2.json \
       --reference-out build/eco2/power --reference-label "release 1.4" \
       --targets lp --clock-split --summary build/lp/power/against_1_4.json --jobs 4 --reuse --stage routed

It prints both releases' cases side by side, one table of targets with the
value of each release and the verdict on release 1.5, the orbit averages and
the two idle splits, and keeps them in ``build/lp/power/routed.txt``.
The run ends with ``POWER PASS`` or ``POWER FAIL``, and every missed target
is named on a ``fault:`` line and gives exit status 1. Without
``--reference-design-file`` the script prints and judges one release as
before. The split runs alone as ``scripts/clock_power_split.py``, given the
case folders of a power run.

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

On release 1.5's routed layout (commit 6c4618b, the layout that sign-off
passed in run 024) and release 1.4's (run 020), with the options of ``make
power-lp`` (run 024), every target is met:

======================== ============== ============== ======= =========
Case                     Release 1.4    Release 1.5    Ratio   Limit
                         (mW)           (mW)
======================== ============== ============== ======= =========
Full load, N = 1         17.849         17.615         98.7%   101%
Quarter rate, N = 1      5.768          5.157          89.4%
Idle, N = 1              1.569          0.649          41.4%   50%
Full load, N = 16        12.098         11.870         98.1%   101%
Quarter rate, N = 16     4.159          3.409          82.0%
Idle, N = 16             1.569          0.649          41.4%   50%
======================== ============== ============== ======= =========

Release 1.5's idle is 3.7% of full load at N = 1 and 5.5% at N = 16, and
quarter rate 29.3% and 28.7% (limits 15% and 40%). At 3% busy the orbit
average falls from 2.057 to 1.158 mW at N = 1 and from 1.885 to 0.986 mW at
N = 16.

Idle power by part, N = 1 (N = 16 differs by 0.0001 mW at most):

============================================ ================== ==================
Part                                         Release 1.4        Release 1.5
                                             cells, um, mW      cells, um, mW
============================================ ================== ==================
a  Tree to the gates, toward always-on        22, 12,615, 0.642  9, 2,146, 0.118
a  Tree to the gates, the rest                13, 2,031, 0.192   0
b  Gate clock pins, always-on                 4, 0.008           5, 0.010
b  Gate clock pins, the rest                  26, 0.053          0
c  Sink subtree, feeds always-on              35, 3,957, 0.278   16, 2,578, 0.241
c  Sink subtree, the rest                     5, 425, 0.033      0
d  Register clock pins, always-on             57, 0.166          59, 0.172
d  Register clock pins, the rest              22, 0.064          0
e  Other clocks (``pclk``)                    0.124              0.099
e  Leakage                                    0.009              0.009
Total                                        1.569              0.649
============================================ ================== ==================

In release 1.5 the root gate is the fifth always-on gate, and nothing
behind it clocks while the block awaits samples. The always-on tree still
reaches the west strip and the centre, so its wire (parts a and c, 4.7 mm)
and its 59 registers make up most of what is left.

Release 1.6
-----------

Release 1.6 is release 1.5 with the late disable, the reset edges and a
short core reset mended (specification, Release 1.6: reset edges and late
disable), laid out anew. Its power is judged on release 1.5's targets
against release 1.4, by ``make power-lp`` with the label "release 1.6".
The synchronizers have three flops more, without a gate: one on ``clk``, on
the always-on side of the split, and two on ``pclk``.

On release 1.6's routed layout (commit 829c37f, the layout of run 029) and
release 1.4's (run 020), every target is met (run 029):

======================== ============== ============== ======= =========
Case                     Release 1.4    Release 1.6    Ratio   Limit
                         (mW)           (mW)
======================== ============== ============== ======= =========
Full load, N = 1         17.849         17.932         100.5%  101%
Quarter rate, N = 1      5.768          5.255          91.1%
Idle, N = 1              1.569          0.642          40.9%   50%
Full load, N = 16        12.098         12.102         100.0%  101%
Quarter rate, N = 16     4.159          3.475          83.6%
Idle, N = 16             1.569          0.642          40.9%   50%
======================== ============== ============== ======= =========

Release 1.6's idle is 3.6% of full load at N = 1 and 5.3% at N = 16, and
quarter rate 29.3% and 28.7% (limits 15% and 40%). At 3% busy the orbit
average is 1.161 mW at N = 1 and 0.986 mW at N = 16. Full load at N = 1
is 0.5 points inside its limit. The first layout of release 1.6 (run 027)
gave 17.682 mW there, so the layout alone moves this figure by about
1.4%.

Idle power by part, N = 1 (N = 16 differs by 0.0001 mW at most):

============================================ ==================
Part                                         Release 1.6
                                             cells, um, mW
============================================ ==================
a  Tree to the gates, toward always-on        11, 2,321, 0.134
b  Gate clock pins, always-on                 5, 0.010
c  Sink subtree, feeds always-on              15, 2,639, 0.204
d  Register clock pins, always-on             60, 0.175
e  Other clocks (``pclk``)                    0.110
e  Leakage                                    0.009
Total                                        0.642
============================================ ==================

The always-on tree (parts a and c) takes 0.338 mW, 0.021 mW less than
release 1.5's, with 26 buffers against 25 and 5.0 mm of wire against
4.7 mm. The ``pclk`` part rises from 0.094 mW in run 027's layout to
0.110 mW. The catch register adds one sink to it, and the rest of the rise
was not traced.

What is estimated
-----------------

- The placed figures use placement estimates of the wires and have no clock
  tree.
- Full load at N = 16 is composed from the workload window and the idle
  figure, as described above.
- The macros' pin capacitances come from their typical Liberty views, which
  are abstract models. The macros' own power is left out.
- The simulation has no delays, so glitches are not counted. They would add
  mostly to the loaded cases.
- Only the typical corner is analysed.
