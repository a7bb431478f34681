Run 017: release 1.3, spare cells to sign-off
=============================================

The spare stage added the plan of run 016 to the grade's global placement,
and the grade's later stages ran unchanged in ``build/g133s`` (``make
layout-g133s`` with the scripts and settings of commit b1c2085, 4 threads). From the spare stage to the GDS
and views took 3 minutes 6 seconds. The flow report, on the router's own
extraction::

    Spares: 776 cells in 24 clusters and 10 channel groups, 9913.9 um2, 0.359 points of utilization
    slow  setup WNS   0.331 ns  TNS     0.000 ns  hold WNS   0.204 ns  TNS     0.000 ns
    fast  setup WNS   2.558 ns  TNS     0.000 ns  hold WNS   0.068 ns  TNS     0.000 ns
    Router violations: 0
    Antenna violations: 0
    ECO: nothing to repair

Nothing missed in timing, routing or DRC at the first pass, so no class had
to be burnt down and the scripted ECO stage found nothing to repair. The tree
builder left the spare flops alone, since their clock pins are on tie nets
and not on a clock net, so no flop had to be released for that stage. No
stage moved, resized or buffered a spare, and no tie net gained a buffer or
a diode (spare check below).

Sign-off
--------

``signoff run signoff/vicuna_sma_133_spare.toml`` on this layout, with the
configuration of commit b1c2085, took 59 minutes, with DRC ending last, while CI, a power run and a timing record
shared the machine. Every check passed except ``record``, because
``runs/signoff.csv`` had no row for the new level::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vicuna_sma_133_spare: run once with --record, and commit it
    SIGNOFF FAIL vicuna_sma_133_spare (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The same run with ``--record``, on commit 0e5f4a0 and the same layout, took
56 minutes and wrote the level's rows to ``runs/signoff.csv``. Its lines are
in ``017_signoff.txt``::

    PASS  slack        36 of 36 items passed, 391 s
    PASS  frozen       4 of 4 items passed, 470 s
    PASS  lvs          11 of 11 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 3334 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vicuna_sma_133_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence and RTL checks compare the final netlist with the grade's
synthesis and RTL. They passed with the spares in it, since
no spare drives anything that they compare.

=================================== ================== ==================
Figure (sign-off)                   Grade, run 014     Release 1.3
=================================== ================== ==================
Setup slack at slow                 +0.431             +0.469
Hold slack at fast                  +0.066             +0.071
Hold slack at slow                  +0.197             +0.198
clk mean register insertion, slow   1.886              1.948
clk register skew, slow             0.446              0.465
Port skew                           0.270              0.307
Static IR drop per rail             0.122%             0.151%
Cells after layout                  47,586             48,723
Cell area (um2)                     702,215            714,280
Utilization after layout            59.1%              59.6%
Wire length (um)                    2,876,769          2,890,345
Power at full load, N = 1 (mW)      17.56              17.48
=================================== ================== ==================

What the spares cost
--------------------

The spares take 9,914 um2 and 776 of the 1,137 cells added. The other 361
are the net of repair: the spares stand where the grade's logic stood after global
placement, so legalization moved that logic aside, and repair then added 403
more buffers (5,744 against 5,341), while hold repair needed 67 fewer (618
against 685) and the clock tree 6 fewer cells (959 against 965). The wire
length grew by 0.5%, and the global route overflowed less than the grade's
(23 tracks before repair and 21 gcell edges by 23 tracks after it, against
33, and 28 by 31, all with free tracks). Setup and hold slack did not
suffer: the new placement came out slightly better. The register skew grew
by 0.019 ns and the port skew by 0.037 ns. The drop grew to 0.151% per rail
with the new placement of the logic, far below 3%.

The spares toggle nothing. Their leakage from the typical Liberty view is
0.12 uW, against 11.1 uW for the block in sign-off's power. The differences
in the power table below come from the new placement and clock tree, not
from the spares.

========================== =============== ===============
Case (mW, standard cells)  Grade, run 014  Release 1.3
========================== =============== ===============
Full load, N = 1           17.892          17.828
Quarter rate, N = 1        5.873           5.758
Idle, N = 1                1.696           1.563
Full load, N = 16          12.226          12.090
========================== =============== ===============

Worst paths
-----------

The worst setup path of each pair of units on the final layout (``make
g133s-timing-record``, on the router's extraction), beside the grade's from
the same record of run 015's layout, which equals run 014's:

=================================== ============ ============
Pair of units (ns)                  Grade        Release 1.3
=================================== ============ ============
Lane                                +0.312       +0.427
Butterfly                           +0.361       +0.331
SVD                                 +0.403       +0.342
Capture                             +0.460       +0.498
Band average                        +0.490       +0.467
SRAM A2 read                        +0.480       +0.504
SRAM A1 read                        +0.680       +0.635
SRAM A0 read                        +0.734       +0.753
A0 read data to SVD                 +0.691       +0.533
A0 read data to band average        +0.755       +0.651
Port ``s_valid`` to capture         +0.873       +1.274
Formatter to port ``r_data``        +1.880       +1.720
=================================== ============ ============

The worst path moved from the lane to the butterfly, 0.019 ns better than
the grade's worst, as the placement changed around the clusters.

Macro clock lead and SRAM input hold
------------------------------------

``make check-macro-lead-g133s`` passes at every macro and both corners, and
its bad case (A2's lead at fast lowered by 0.1 ns) is refused. The tables
come from ``scripts/macro_lead.tcl`` on the router's extraction; input hold
is the worst of ADDR, DIN and the enables of either port.

=========== ===================== ===================== =====================
Macro       Lead, release 1.0     Lead, grade           Lead, release 1.3
            slow / fast (ns)      slow / fast (ns)      slow / fast (ns)
=========== ===================== ===================== =====================
A0          0.529 / 0.209         0.630 / 0.249         0.654 / 0.252
A1          0.377 / 0.152         0.602 / 0.226         0.553 / 0.212
A2          0.301 / 0.116         0.372 / 0.148         0.396 / 0.158
S0          0.376 / 0.151         0.456 / 0.179         0.444 / 0.177
S1          0.334 / 0.134         0.453 / 0.180         0.472 / 0.182
S2          0.316 / 0.126         0.430 / 0.178         0.445 / 0.173
S3          0.314 / 0.127         0.446 / 0.178         0.437 / 0.175
S4          0.302 / 0.122         0.354 / 0.140         0.448 / 0.180
=========== ===================== ===================== =====================

=========== ===================== ===================== =====================
Macro       Hold, release 1.0     Hold, grade           Hold, release 1.3
            slow / fast (ns)      slow / fast (ns)      slow / fast (ns)
=========== ===================== ===================== =====================
A0          0.258 / 0.065         0.333 / 0.087         0.366 / 0.085
A1          0.177 / 0.028         0.347 / 0.082         0.346 / 0.081
A2          0.443 / 0.115         0.227 / 0.057         0.273 / 0.073
S0          0.177 / 0.076         0.273 / 0.083         0.247 / 0.082
S1          0.310 / 0.095         0.224 / 0.091         0.285 / 0.082
S2          0.297 / 0.091         0.287 / 0.072         0.275 / 0.068
S3          0.213 / 0.089         0.199 / 0.082         0.206 / 0.085
S4          0.221 / 0.089         0.234 / 0.064         0.204 / 0.084
=========== ===================== ===================== =====================

The least SRAM input hold is 0.068 ns at S2's B_DIN at fast, against 0.057
ns (A2) in the grade. The read registers stay at their DOUT pins: ``make
check-read-registers-g133s`` finds 352 DOUT pins, each on one register
within 40 um and with no buffer.

Own checks
----------

All passed on the final layout:

======================================== =====================================================
Check                                    Result
======================================== =====================================================
Spare check (``check-spares-g133s``)     776 spares in 24 clusters and 10 channel groups,
                                         9,913.9 um2, every group with its mix, every spare at
                                         its planned place, fixed and dont_touch, 1,224 inputs
                                         on 164 tie nets, no output connected, 58 spare flops
                                         off the chains; its bad case refused on four counts
Spare cost (``spare-cost``)              9,913.0 um2 from Liberty areas, 53.45%; one more
                                         cluster is refused
Floorplan and scan check                 53.09% at the floorplan, 53.45% with the spares;
                                         eight macros at release 1.0's places and orientations;
                                         chains of 534 and 535 flops on clk and 89 on pclk;
                                         the 58 spare flops named as the only ones off the
                                         chains; its bad case refused on six counts
Scan shift                               all nine chains
Reset X and cell checks                  the grade's, whose source, bench and design file
                                         release 1.3 shares
Read registers                           352 DOUT pins, one register each, no buffer
Macro lead                               at least release 1.0's at every macro and corner
Abstract                                 release 1.0's size, signal pins and supply pins,
                                         shape for shape
Power at 7.5 ns, routed parasitics       idle 8.8% and quarter rate 32.3% at N = 1, 12.9% and
                                         34.3% at N = 16, POWER PASS
======================================== =====================================================

``make g133s-layout-image`` drew ``doc/images/g133s_layout.png`` with a red
frame around each spare group.

What was not checked
--------------------

No change was made with the spares, so no metal-only change was tried on
this base. The worst distance from a logic cell to a spare stays as run 016
measured it on the placed layout (up to 457 um for the kinds of the channel
groups and 658 um for the rest). The SRAM insides, density, glitch power
and crossings in shift mode were not checked on release 1.3. The kit's
antenna deck with the stricter diode credit (``make antenna-1.3``, 20
minutes at 4 threads, after the sign-off) found 0 markers on this layout's
GDS.
