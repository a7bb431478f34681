Run 022: release 1.5, the power plan of the root clock gate
===========================================================

Release 1.5 puts a root clock gate at the ``clk`` pin. The sequencer, the
capture, the core reset synchronizer and the root gate with its enable
register stay on ``clk``. Every other unit, with its unit gates, the
registers beside them, the lanes and the pipeline gates, runs behind the root
gate, which closes while the block awaits samples. Its targets are idle at
most 50% of release 1.4's and full load at most 1% above release 1.4's, at
N = 1 and N = 16. From run 020's idle figure of 1.569 mW, idle must come to
0.785 mW or less. The full-load allowance is 0.178 mW at N = 1 (1% of
17.849 mW) and 0.121 mW at N = 16 (1% of 12.098 mW).

This run splits release 1.4's idle power by part on its routed layout (run
020) and estimates release 1.5's figures from it. Release 1.4's cases were
measured by ``make power-lp-bad`` and split by ``make clock-split-eco2``,
both from ``grade/lp_power.mk`` (given to make beside the Makefile), with
the scripts that this run adds: ``scripts/clock_power_split.tcl``, its
wrapper ``scripts/clock_power_split.py`` and the release 1.5 options of the
power script.

Release 1.4 measured again
--------------------------

A saved case of the power script is now reused when the code that measures
it is unchanged, where before any change to the script started every case
again. The saved cases of run 020 were therefore measured once more, with
the idle dumps kept for the split. Every figure and every report is the
same as run 020's:

============================ ============ ============
Standard-cell power (mW)     Run 020      Run 022
============================ ============ ============
Full load, N = 1             17.849       17.849
Quarter rate, N = 1          5.768        5.768
Idle, N = 1                  1.569        1.569
Full load, N = 16            12.098       12.098
Quarter rate, N = 16         4.159        4.159
Idle, N = 16                 1.569        1.569
============================ ============ ============

The orbit average at 3% busy (0.03 of full load and 0.97 of idle) is
2.057 mW at N = 1 and 1.885 mW at N = 16.

Idle power of release 1.4 by part
---------------------------------

The split traces ``clk`` from the port through 75 buffers to 30 clock gates
and 79 registers and finds no other load. Each buffer is a part of the tree
to the gates (a) if a gate lies below it, and of the sink subtree (c) if only
registers do. A gate or register counts as always-on if it stays on ``clk``
in release 1.5 (by name: ``u_sequencer``, ``u_capture``,
``u_core_reset_sync`` and ``u_root_gate``), and a buffer if such a sink lies
below it::

    Traced from clk: 75 buffers, 30 clock gates, 79 registers
    Part                                       Cells   Wire (um)  Power (mW)   Share
    a  tree to the gates, toward always-on        22     12614.6      0.6417   40.9%
    a  tree to the gates, the rest                13      2030.7      0.1922   12.3%
    b  gate clock pins, always-on                  4           -      0.0081    0.5%
    b  gate clock pins, the rest                  26           -      0.0529    3.4%
    c  sink subtree, feeds always-on              35      3957.0      0.2779   17.7%
    c  sink subtree, the rest                      5       425.3      0.0329    2.1%
    d  register clock pins, always-on             57           -      0.1662   10.6%
    d  register clock pins, the rest              22           -      0.0641    4.1%
    e  behind the gates                         5107           -      0.0000    0.0%
    e  other clocks                              103           -      0.1241    7.9%
    e  logic and register outputs              43330           -      0.0000    0.0%
    e  leakage of every cell                   48724           -      0.0087    0.6%
    Sum of the parts                                                  1.5689  100.0%
    Standard-cell total of the report                                 1.5689

The split at N = 16 is the same to 0.0001 mW. By part:

========================================================= ======= =========== ========== =======
Part                                                      Cells   Wire (um)   Power (mW) Share
========================================================= ======= =========== ========== =======
a. Tree from the ``clk`` pin to the clock gates           35      14,645      0.834      53.2%
b. Clock pins of the gates on the ungated tree            30                  0.061      3.9%
   (4 stay always-on: 0.008 mW, 26 go behind the root:
   0.053 mW)
c. Sink subtree                                           40      4,382       0.311      19.8%
   (35 feed always-on registers: 0.278 mW, 5 do not:
   0.033 mW)
d. Clock pins of the registers on the ungated tree        79                  0.230      14.7%
   (57 always-on: 0.166 mW, 22 not: 0.064 mW)
e. Rest: ``pclk`` domain 0.124 mW, leakage 0.009 mW,                          0.133      8.5%
   logic and everything behind the gates 0.000 mW
Total                                                                         1.569      100%
========================================================= ======= =========== ========== =======

The wire of part a includes the port's own net (93 um), which no cell drives
and no report counts. 22 of the 35 buffers of part a lead to an always-on
sink, and they carry 0.642 mW. 23 of the 35 buffers of part c that feed
always-on registers also feed others. The 40 buffers of part c serve 79
registers. 16 of them are ``buf_1``, many in series, which delay the
registers on ``clk`` to the arrival of those behind the gates. In idle every
unit gate is closed, and nothing behind a gate toggles.

The split also prints the figures that the estimates below use::

    Wire of the ungated tree: 18934.4 um, 0.4137 mW of switching, 21.849 uW per mm
    Always-on sinks: 61, spanning tree with the port 4781.2 um
    c sg13g2_buf_1                  16          1.563          3.102
    c sg13g2_buf_4                  13          4.981         10.994
    a sg13g2_buf_8                  20          9.961         17.834
    b sg13g2_slgcp_1                30          2.035          2.035
    d sg13g2_sdfrbp_1               72          2.915          2.915

A clock pin therefore costs 2.9 uW on a register and 2.0 uW on a gate, a
millimetre of tree wire 21.8 uW, and 1 fF of pin load 0.19 uW at 1.2 V and
133 MHz. The 40 buffers of part c take 3.5 uW each of internal power on
average, and the whole subtree 3.9 uW for each register it serves.

Release 1.5 in idle
-------------------

What stays on ``clk`` is estimated part by part. The tree builder is taken
to build a tree of its own for the 64 sinks on ``clk`` (59 registers, the
three capture gates, the record gate and the root gate), like release 1.4's
sink subtree in buffers per sink:

================================================ ================ ===================================================
Part                                             Estimate (mW)    Basis (run 022's figures)
================================================ ================ ===================================================
Register clock pins on ``clk``                   0.172            57 of release 1.4 (0.166), the root gate's enable
                                                                  register and ``interval_large`` (2.9 uW each)
Gate clock pins on ``clk``                       0.010            Capture and record gates (0.008), the root gate
Always-on tree, wire                             0.104 to 0.136   1.0 to 1.3 times the 4.78 mm spanning tree, at
                                                                  21.8 uW/mm
Always-on tree, buffers                          0.153            32 buffers at 3.5 uW (one for two sinks), and four
                                                                  ``buf_8`` drivers from the port at 10.0 uW
Always-on tree, pin loads                        0.065            338 fF of clock and buffer input pins
Balancing for the root gate's delay              0.010 to 0.050   About 0.27 ns at slow, two ``buf_1`` on the trunk
                                                                  or on each of about five branches
Behind the root gate                             0.000            Closed, as every unit gate is in release 1.4
Rest (``pclk`` domain, leakage, logic)           0.133            As release 1.4
Total                                            0.647 to 0.719   41% to 46% of 1.569 mW
================================================ ================ ===================================================

The estimate meets 0.785 mW with 0.07 to 0.14 mW to spare. It rests on a new
tree for the sinks of ``clk``. Kept as release 1.4 laid it out, the tree
toward the always-on sinks (0.642 + 0.278 mW) would bring idle to 1.235 mW,
79% of release 1.4's. The ``pclk`` domain (0.124 mW) is the largest part
that neither release gates, and it takes 16% of the budget.

Release 1.5 at full load
------------------------

The root gate is open whenever a unit works. At full load the 11,259 cycles
of a period hold the capture (260), the transforms (10,490), pass 2 (489)
and 20 hand-over cycles, so the gate closes in 0.2% of the cycles at most,
and the estimate saves nothing. What the structure adds is the same at both
N, because ``clk`` toggles in every cycle at both:

================================================ ================ ===================================================
Added at full load                               Estimate (mW)    Basis
================================================ ================ ===================================================
Root gate's clock pin and its output             0.005            2.0 uW on CLK, and the load that the port drove in
                                                                  release 1.4 (93 um, 16 fF)
Root gate's enable register and its OR           0.003 to 0.004   One register clock pin, logic that toggles rarely
Second trunk (always-on tree less the share      0.094 to 0.126   0.322 to 0.354 mW less 58 registers at 3.9 uW,
of release 1.4's sink subtree that it replaces)                   which leave the tree behind the root
Balancing buffers of the always-on tree          0.010 to 0.050   As in idle
Total                                            0.112 to 0.185
================================================ ================ ===================================================

Against 0.178 mW at N = 1 the estimate fits unless the wire and the
balancing both come out at their high ends. Against 0.121 mW at N = 16 it
fits only at its low end.

Can the structure reach the targets
-----------------------------------

The idle targets can be reached at both N, by about 0.07 mW or more, as
long as the sinks of ``clk`` get a tree of their own. The full-load target at
N = 1 is likely to hold. The full-load target at N = 16 is not assured, because the
added clock power is the same at both N while the allowance at N = 16 is a
third smaller. One of these must change:

- The always-on sinks are kept close together. In release 1.4 they lie in
  four places: the capture's counters at the west edge, its output stage,
  the middle of the sequencer, and its interval registers with the record
  gate in the east strip (x = 2,120 to 2,215 um). Each millimetre of tree
  wire costs 0.022 mW at both loads. With a spanning tree of 2.5 mm or less,
  read from release 1.5's placed layout before the clock tree stage, the
  estimate at full load falls to 0.06 to 0.12 mW.
- The balancing buffers are put on the trunk of the always-on tree, not on
  each branch, which keeps them near 0.01 mW.
- The full-load allowance at N = 16 is set to 0.178 mW, as at N = 1, since
  the root gate's cost does not fall with the load.

Checks seen to fail
-------------------

``make power-lp-bad`` judges release 1.4 as release 1.5 against itself, from
run 022's saved cases. It fails on both idle targets and passes the rest::

    idle, N = 1 over release 1.4                      -       100.0%    50.0%  FAIL
    full load, N = 1 over release 1.4                 -       100.0%   101.0%  pass
    idle, N = 16 over release 1.4                     -       100.0%    50.0%  FAIL
    full load, N = 16 over release 1.4                -       100.0%   101.0%  pass
    fault: release 1.4: idle, N = 1 over release 1.4 is 100.0%, above 50.0%
    fault: release 1.4: idle, N = 16 over release 1.4 is 100.0%, above 50.0%
    POWER FAIL
    power-lp-bad: the targets refused release 1.4's idle as release 1.5's, as they must

``make clock-split-bad`` passes release 1.4's layout, then refuses it with
``u_svd.u_clock_gate.u_cell`` taken off ``clk``, with a logic input moved
onto a leaf of ``clk``, and against the full-load total (1,192 faults in the
first case, of which the first two are shown)::

    fault: clock pin on no net: u_svd.u_clock_gate.u_cell (sg13g2_slgcp_1)
    fault: clock pin reached from no clock port: u_svd.g_matrix\[0\].u_matrix_gate.u_cell (sg13g2_slgcp_1)
    fault: sink on clk in no part: _36636_/A (sg13g2_nand2_1)
    fault: the total is 1.5689 mW, the power report of the case gave 17.8494 mW
    clock-split-bad: the split refused the three bad inputs, as it must

Without the reference options the power script prints and judges as before:
run on release 1.4 with ``make power-eco2``'s options, its tables and
verdicts were the same as those of run 020's ``routed.txt``.

Not checked
-----------

- No run had recorded a release 1.5 layout when this plan was made, so every
  release 1.5 figure above is an estimate. The script's release 1.5 path
  (both releases in one run, the window check, the targets and the split of
  a layout with the root gate) was run once on a release 1.5 layout still in
  work, to see it work to the end. Its figures are left to that layout's own
  run.
- Release 1.5 is placed and its clock trees are built anew, but the estimate
  holds everything behind the root gate as release 1.4 laid it out. A new
  tree can differ from release 1.4's by more than the full-load allowance, in
  either direction, so the full-load targets are settled only by ``make
  power-lp`` on release 1.5's layout.
- The tree builder's choice of buffers and balancing for the always-on tree
  is assumed from release 1.4's sink subtree. The spanning tree is the least
  wire such a tree needs, and 1.3 times that is taken as the most.
- The wire power per millimetre is the mean of release 1.4's ungated tree.
  The always-on tree may use other layers.
- The share of full-load cycles in which the root gate closes was not
  measured. It was taken as none.
- The always-on side is found by instance name. Release 1.4 holds the
  sequencer's ``interval_large`` in the spare ``spare_ch1e_sdfrbp_1_0``, so
  the split counts its 2.9 uW in the rest, and the estimate moves it.
- The split's own check that the parts sum to the report's total within 1%
  was not seen to fail, because the parts and the total are sums of the same
  cell powers. The check of that total against the case's power report was.
- Only the typical corner is analysed, and glitches are not counted, as in
  every power figure of the project.
