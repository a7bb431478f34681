Run 023: release 1.5, trial of the root gate's placement and clock tree
=========================================================================

Release 1.5's RTL is release 1.4's patched copy with ``eco/lp_rtl.patch``
(``make lp-source``). Synthesis, floorplan, scan flops and global placement
run in ``build/lp/base`` with ``flow/lp_global_place.tcl``, and the spare
stage and every later stage in ``build/lp/flow``, with
``flow/settings_133_lp.tcl`` on 4 threads. Each trial below went through
routing, since the flow reaches the final layout in 2 to 4 minutes, and was
judged on the flow's extraction and on the power script's full-load and idle
cases at N = 1 (routed parasitics, typical corner, 7.5 ns). Trials B to F
were built from the working tree before commit 6c4618b with the settings
named in their rows, and trial G is that commit.

Synthesis and floorplan
-----------------------

=========================================== ============ ============
Figure                                      Release 1.3  Release 1.5
=========================================== ============ ============
Cells after synthesis                       40,487       40,327
Registers                                   4,365        4,368
Standard-cell area at the floorplan (um2)   535,696      537,095
Starting utilization without spares         53.09%       53.14%
Spares (776 cells, 9,913.9 um2)             0.359 points 0.359 points
Starting utilization with spares            53.45%       53.50%
=========================================== ============ ============

The three registers more are ``unit_enable_q`` and the two of LARGE, which
release 1.4 made of spares. The band of 53% plus or minus half a point holds
with every spare cluster of release 1.3's plan, by 0.0003 points, so no
cluster gave way. Every chain holds 534 or 535 flops on ``clk`` and 89 on
``pclk``.

Trials
------

The root gate is fixed in the first row above the ``clk`` pin in every
trial. The always-on sinks are found by tracing ``clk`` from the port to
the root gate's input.

===== ================================================================= ======== ======= ======== ======== ====== ====== ======
Trial Placement of the always-on sinks, tree setting                    Wire     Setup   Hold     Register Full   Idle   Clock
                                                                        (m)      (ns)    (ns)     skew     load   (mW)   bufs
                                                                                                  (ns)     (mW)
===== ================================================================= ======== ======= ======== ======== ====== ====== ======
B     all 407 always-on cells in regions (capture's 305 in the west       3.337  +0.016  +0.117   0.495    18.191 0.623
      strip, 98 x 700 um), skew bound 0.2 ns                                     (ECO)
C     as B, west region 98 x 910 um                                               +0.218  +0.019
D     only the 63 sinks on the ungated ``clk`` tree in regions, the       3.092  +0.251  +0.080   0.530    18.157 0.627  1181
      rest placed with their logic, skew bound 0.2 ns
E     no regions, skew bound 0.2 ns                                       2.914  +0.214  +0.025   0.575    18.416 0.700  1127
F     as D, skew bound 0.12 ns                                            3.102  +0.148  +0.063   0.465    17.980        1206
G     as D, skew bound 0.3 ns                                             3.102  +0.180  +0.038   0.460    17.615 0.649  1150
===== ================================================================= ======== ======= ======== ======== ====== ====== ======

Setup is at slow and hold at fast, from the flow's report of the routed
layout (``7_detail_route.rpt``, or ``final.rpt`` after the ECO stage). Full
load and idle come from the power script with ``--cases full_n1 idle_n1``.
Clock buffers are counted in the final layout. Release 1.4 (run 020) has
2.900 m of wire, register skew 0.475 ns, 959 clock buffers, 17.849 mW at
full load and 1.569 mW idle.

Cause and fix
-------------

Trial B put the whole capture in a region of the west strip. Its window
multipliers then ran short of room, and the path from the word register to
the products missed by 0.035 ns after routing::

    -0.035  u_capture.word[49]$_DFF_PP0_/Q  ->  u_capture.product[3][3]$_DFF_PP0_/D

The registers behind the capture and record gates clock only while those
gates are open, so they do not belong to the tree that runs in every cycle.
From trial D on, only the sinks of the ungated tree (the sequencer's 37
snapshot registers, its two synchronizer stages and ``unit_enable_q``, the
capture's 17 handshake and valid registers, the core reset synchronizer and
the four always-on gates) are kept in the regions, and the rest are placed
with their logic. Without any region (trial E), the always-on sinks spread
from the west strip to the east strip and idle rose by 0.073 mW.

Full load stayed 0.3 to 0.6 mW above release 1.4's in trials B to E, more
than the 1% allowance (0.178 mW). The power report's groups for trial D
against release 1.4 show where::

    Power sequential   7.5435 against 7.6309 mW
    Power combinational 5.1724 against 5.0518 mW
    Power clock        5.4411 against 5.1667 mW

The tree had 222 buffers more than release 1.4's and the data paths 374
more hold buffers. The root gate adds a stage to every unit's branch, and
under release 1.3's skew bound of 0.2 ns the tree builder balanced every
gated branch against it with delay buffers, which run at full load. The hold
buffers came mostly from the scan and data paths into the band averager
and the formatter, whose arrivals moved (278 hold buffers there, against 36
in release 1.3). A tighter bound (trial F) cut
the hold buffers but added clock buffers. A bound of 0.3 ns (trial G) left
the register skew at 0.460 ns, below release 1.4's 0.475 ns, and full load
at 17.615 mW, 1.3% below release 1.4's. It is the layout of commit 6c4618b.

Skew between the sequencer and the units
----------------------------------------

``make clock-groups-lp`` reads the final layout with its extracted
parasitics and splits the clock pins of ``clk`` into those reached without
passing the root gate and those behind it (trial G)::

    Clock  Corner Sinks       Count   Min ns  Mean ns   Max ns  Skew ns
    clk    slow   always-on     403    1.740    1.801    1.910    0.170
    clk    slow   behind       3889    1.215    1.843    2.200    0.985
    clk    fast   always-on     403    0.715    0.737    0.770    0.055
    clk    fast   behind       3889    0.495    0.764    0.915    0.420

The group behind the root gate holds the macro clock pins, which are fed
early from their gates on purpose. Between the registers, the means of the
two groups differ by 0.042 ns at slow and 0.027 ns at fast.

What went unchecked
-------------------

The trials were judged on the flow's extraction and on N = 1 alone, and
trial C was not measured for power. The full sign-off, both loads and the
own checks of trial G are in run 024.
