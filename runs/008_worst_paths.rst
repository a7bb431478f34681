Run 008: worst paths and clock trees of the final layout
========================================================

The routed layout of run 004 (RTL of commit 172edae, ``final.def`` with
sha256 7f5cf7b1...) was timed again to put its limiting paths and its clock
trees on record. This is the layout that the whole sign-off of run 006 read.
``make timing-record`` (``flow/reports.mk``) runs ``scripts/timing_record.tcl``
in four openroad sessions, one for each mode and corner, and each session
loads that corner's Liberty (SRAM views included) and parasitics alone. The
constraints are sign-off's, read behind the tree with propagated clocks and
their 5% derates. The four sessions took 149 s on 4 threads. The input was a
copy of the layout (``TIMING_LAYOUT=build/snapshot_004``), because the flow
folder was being rebuilt at the time. The rebuild with the fixed outline
(run 009) came out byte for byte the same in its DEF and both SPEFs.
``make timing-record`` on that rebuild, with the parasitics that run 009's
sign-off extracted, gave every worst slack and mean clock arrival equal to
sign-off's to 0.1 ps again (2 minutes 34 seconds). Nothing in the flow, the
constraints or the RTL was changed.

Against sign-off
----------------

The script reads the flow's parasitics by default. It was also run on
sign-off's own extraction of the same layout (``TIMING_SPEF_SLOW`` and
``TIMING_SPEF_FAST``), and then every figure equals sign-off's to 0.1 ps.

=================================== =============== ================ ===============
Figure (ns)                         Flow's SPEF     Sign-off's SPEF  Sign-off, run
                                                                     006
=================================== =============== ================ ===============
Setup slack, func, slow             +0.3641         +0.3761          +0.3761
Hold slack, func, fast              +0.0279         +0.0399          +0.0399
Setup slack, shift, slow            +7.0778         +7.0808          +7.0808
Hold slack, shift, fast             +0.0279         +0.0399          +0.0399
Mean clk arrival, slow / fast       1.9255 / 0.7720 1.9653 / 0.8378  1.9653 / 0.8378
clk register skew, slow             0.3409          0.3125           0.3125
Mean pclk arrival, slow / fast      0.3453 / 0.1442 0.3505 / 0.1518  0.3505 / 0.1518
=================================== =============== ================ ===============

The differences therefore come from the parasitics alone. The flow's SPEF is
the router's own extraction, with the same rules file, and it holds 4.1% more
wire capacitance (435.9 against 418.7 pF before the 12% spread). On it, paths
of 27 to 37 logic cells are 0.10 to 0.17 ns slower, the SRAM read paths move
by less than 0.025 ns, and the clocks arrive 0.040 ns (slow) and 0.066 ns
(fast) earlier. The worst setup path changes with it, from A2's read path on
sign-off's SPEF to A1's read data into the band averager on the flow's. The
flow's own reports of this layout (setup +0.364, hold +0.028, clk at 1.925 ns
with 0.335 ns of skew) agree with the first column within their 10 ps
rounding, so loading both corners in the flow's sessions did not move these
figures here. The tables below are from sign-off's SPEF.

Setup at the slow corner
------------------------

====================== ============================= ====== ======= ================== ============== ======
Start                  End                           Launch Capture Clock to output    Logic and      Slack
                                                                                       buffers
====================== ============================= ====== ======= ================== ============== ======
A2 ``A_DOUT[29]``      A2 ``rd_data[29]``            1.798  1.932   6.806 (SRAM)       0 + 2, 0.733   +0.376
A0 ``A_DOUT[41]``      A0 ``rd_data[41]``            1.561  1.993   6.769 (SRAM)       0 + 2, 0.779   +0.435
A0 ``A_DOUT[40]``      A0 ``rd_data[40]``            1.561  1.979   6.769 (SRAM)       0 + 2, 1.000   +0.444
A0 ``A_DOUT[15]``      A0 ``rd_data[15]``            1.561  2.000   6.772 (SRAM)       0 + 2, 0.866   +0.457
A1 ``rd_data[32]``     ``u_band_average.sum_high_q`` 2.169  1.901   0.914 (flop)       27 + 2, 6.179  +0.462
====================== ============================= ====== ======= ================== ============== ======

Launch and capture are the clock arrivals at the two clock pins, in ns. The
logic column counts logic cells and buffers and gives their delay together.
The flop of the last path drives 163 fF. The worst path of each pair of units
shows where the next limits lie:

=================================== ======== =========== ====================================
Pair of units                       Slack    Flow's SPEF Stages that take the time
=================================== ======== =========== ====================================
SRAM A2, A0, A1 read                +0.376   +0.401      6.77 to 6.81 access, 0.63 to 1.00
                                                         in one or two repair buffers
A1 read data to band average        +0.462   +0.364      27 cells, 5.94
Butterfly (``p_ii`` to ``wr_data``) +0.533   +0.422      34 cells, 6.37
SVD (``pair_q`` to ``total_q``)     +0.601   +0.472      37 cells, 6.26
Lane (conjugate product)            +0.617   +0.481      36 cells, 5.99
Capture (window product)            +0.620   +0.522      33 cells, 5.76
Band average (divider)              +0.655   +0.487      35 cells, 5.94
Port ``s_valid`` to capture         +2.187   +2.191      3.3 budget, 4 cells, 2 buffers
Formatter to port ``r_data``        +3.115   +3.105      4.2 budget, 2 buffers
=================================== ======== =========== ====================================

The SRAM path as reported::

     2   26.5979    0.1791    0.2605    1.5327 ^ u_accum_ram[2].u_ram.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1  119.4754    0.1168    0.2294    1.7621 ^ clkbuf_macro_u_accum_ram[2].u_ram.u_macro_A_CLK/X (sg13g2_buf_8)
     1    5.8836    0.0703    6.8057    8.6032 ^ u_accum_ram[2].u_ram.u_macro/A_DOUT[29] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1   68.6496    0.4367    0.4045    9.0077 ^ rebuffer5754/X (sg13g2_buf_1)
     1  154.4929    0.1546    0.3283    9.3360 ^ rebuffer12265/X (sg13g2_buf_8)

In shift mode the worst setup path is the ENABLE crossing from
``u_apb_regs.enable`` to ``u_sequencer.u_enable_sync.sync_stage1_q``, held to
its 8.333 ns bound without clock latency (0.738 ns of clock to output,
+7.081 ns). The shift clocks' own paths have 36.8 ns or more.

A faster speed grade would need, by limiting path:

- SRAM read. The access takes 6.45 to 6.48 ns at slow, 6.77 to 6.81 ns with
  the late derate, of the 8.333 ns period. The read data is registered, but
  the placer pulled the registers toward their readers. A2's ``rd_data[29]``
  stands 223 um from its pin, on the far side of the macro, and A0's
  ``rd_data[41]`` 1,132 um away. A register held at the pins in the channel,
  and a second one near the reader, would save most of the 0.6 to 1.0 ns of
  buffers for one more cycle of read latency. Clocking the macros still
  earlier would cost the same amount of hold at ``A_DIN``, which is the worst
  hold path.
- A1 read data to the band average. The second register above takes this
  path too. Otherwise the band sum needs a stage of its own.
- Butterfly. One more pipeline stage raises L from 7 to 8, which adds
  40 cycles to the snapshot period (11,299 of 11,500 cycles, specification,
  Schedule).
- SVD, lane, capture and the band average's divider. Each needs a stage in
  its multiplier or divider, and they lie within 0.13 ns of the butterfly.
- Ports. Their budgets count from the mean register arrival, 1.97 ns after
  the clock pin at slow, so a faster grade must budget the ports against the
  tree's insertion or cut the insertion (below).

Without any change the period could shrink by the worst slack, to about
7.96 ns (126 MHz).

Hold at the fast corner
-----------------------

================================= ===================== ====== ======= ============= ======== ======
Start                             End                   Launch Capture Clock to Q,   SRAM     Slack
                                                                       buffers       hold
================================= ===================== ====== ======= ============= ======== ======
A1 ``din_q[6]``                   A1 ``A_DIN[6]``       0.834  0.739   0.165, 0.127  0.361    +0.040
A1 ``din_q[27]``                  A1 ``A_DIN[27]``      0.831  0.739   0.225, 0.114  0.373    +0.072
A0 ``din_q[33]``                  A0 ``A_DIN[33]``      0.822  0.671   0.208, 0.087  0.381    +0.073
A0 ``din_q[55]``                  A0 ``A_DIN[55]``      0.824  0.671   0.210, 0.089  0.385    +0.076
A0 ``din_q[29]``                  A0 ``A_DIN[29]``      0.826  0.671   0.164, 0.140  0.388    +0.079
================================= ===================== ====== ======= ============= ======== ======

The SRAM's own hold time on ``A_DIN`` is the largest term, and every path
ends at a macro pin. In shift mode the worst hold path is the same one. The
flow repairs hold with a margin of 0.1 ns. Its reports give the worst hold
slack at the fast corner after each stage, and ``A_DIN[6]`` of A1 is among the
paths at +0.100 ns after global route and the worst one from detailed routing
on:

=============================================== ============================ ==========
Stage                                           Report                       Worst hold
=============================================== ============================ ==========
Clock tree, repaired with 0.1 ns margin         ``5_clock_tree.rpt``         +0.100
Global route, before repair                     ``6_global_route_first.rpt`` -0.015
Global route, repaired with 0.1 ns margin       ``6_global_route.rpt``       +0.100
Detailed route, router's extraction             ``7_detail_route.rpt``       +0.028
ECO stage, repairs only what misses             ``8_eco.rpt``                +0.028
Script, sign-off's extraction                   this run                     +0.040
=============================================== ============================ ==========

The script takes the budget apart at sign-off's worst endpoint, one step
after the other::

    Worst hold slack as the budget is taken away (ns)
      as constrained               0.0399            u_accum_ram[1].u_ram.u_macro/A_DIN[6]
      nominal capacitance          0.0624  +0.0225   u_accum_ram[1].u_ram.u_macro/A_DIN[6]
      and no derates               0.0961  +0.0337   u_accum_ram[1].u_ram.u_macro/A_DIN[6]
      and no hold uncertainty      0.1461  +0.0500   u_accum_ram[1].u_ram.u_macro/A_DIN[6]

The repair at global route saw estimated wires at nominal capacitance, with
the derates and the 0.05 ns of uncertainty in force, and left +0.100 ns. At
nominal capacitance the routed path has +0.062 ns, so routing after the repair
took 0.038 ns (0.050 ns on the router's extraction). The fast corner's
capacitance spread of -12%, which the repair never sees, took another
0.022 ns. OCV (0.034 ns) and the uncertainty were in the budget at the repair
too, so they are not where the margin went. The ports kept theirs, with
+0.108 ns from ``scan_in[8]`` into ``apb_pready`` and +0.119 ns at the
``apb_prdata`` outputs. The ECO stage repairs only negative slack, so it left the
+0.028 ns alone. A margin that also covers the spread and the routing, or a
hold repair with margin on the extracted wires at the fast corner, would keep
the 0.1 ns. Neither was tried.

Clock trees
-----------

====== ====== ====================== ===== ====================== =====
Clock  Corner Registers: min, mean,  Skew  Macro pins: min, mean, Skew
              max (ns)                     max (ns)
====== ====== ====================== ===== ====================== =====
clk    slow   1.821, 1.965, 2.133    0.312 1.487, 1.677, 1.737    0.250
clk    fast   0.784, 0.838, 0.899    0.115 0.639, 0.717, 0.744    0.105
pclk   slow   0.345, 0.351, 0.355    0.010 none
pclk   fast   0.149, 0.152, 0.155    0.005 none
====== ====== ====================== ===== ====================== =====

``clk`` runs from its port at the middle of the south edge through 887
buffers and 67 clock gates (``sg13g2_slgcp_1``) to 4,274 registers and 13
macro clock pins. Every register but 77 has one gate on the way. ``pclk``
reaches its 88 registers through 13 ``sg13g2_buf_16`` in two stages, with no
gate.

=========================== =========== ===========
Buffer stages from the port Registers   Macro pins
=========================== =========== ===========
6                           0           1
7                           0           6
8                           1,154       6
9                           2,674       0
10                          430         0
11 and 12                   16          0
=========================== =========== ===========

================= ======= ========
Buffer cell       ``clk`` ``pclk``
================= ======= ========
``sg13g2_buf_1``  35      0
``sg13g2_buf_2``  51      0
``sg13g2_buf_4``  483     0
``sg13g2_buf_8``  282     0
``sg13g2_buf_16`` 36      13
================= ======= ========

Thirteen of the ``sg13g2_buf_8`` are the macro clock buffers that the flow
adds after the tree.

The insertion of 1.97 ns is nine to eleven cells of about 0.2 ns each at the
slow corner. The outputs of stages 1 to 4 are reached at 0.17, 0.43, 0.70
and 0.95 ns. That is the trunk from the port on the south edge across a die
of 2,391 x 1,196 um, whose farthest registers lie 2,000 to 2,400 um away.
With the fanout limit of 8, 4,274 registers need at least 5 levels
(8^4 = 4,096). The gates split the tree into 67 subtrees of 2 to 5 levels
below a top tree of 3 to 7, and each gate adds 0.14 to 0.29 ns. A root at the
middle of the die would shorten the trunk's longest reach to about 1,800 um,
and gates cloned down to the leaf clusters would let the tree come closer to
the 5 levels that the registers need.

The register skew of 0.312 ns is above the tree builder's bound of 0.2 ns
because the bound holds inside each branch but not across the 67 gates.
Inside any one branch the registers spread by 0.09 ns at most, while the
branches' means run from 1.856 ns (``u_svd.u_clock_gate``, 3 stages above the
gate and 5 below) to 2.123 ns (``u_sample_ram[1].u_ram.u_gate_b``, 6 above
and 3 below). The 77 registers without a gate average 1.902 ns. Every
branch behind a memory wrapper's gate is late (means 2.02 to 2.12 ns). These
are the subtrees that the tree builder balanced with an SRAM clock pin among
their sinks, before the flow moved each pin onto a buffer of its own. The
distance from the port does not matter, since the register means stay within
1.94 to 1.98 ns from 0 to 2,400 um, so the port's position costs insertion
and not skew. Taking the
SRAM pins off the tree before it is built, and a delay stage above the early
branches such as ``u_svd.u_clock_gate``, would cut the skew. The macro pins
themselves sit 0.23 to 0.48 ns before the mean register on purpose (run 002)
and are not in the register skew. At the fast corner the earliest registers
are ungated ones of the sequencer and the latest those of the A2 interface.

The skew also reaches hold. Scan hops from capture and the accumulation into
the sample memories' interface registers, the latest branches, have +0.082 to
+0.089 ns, with the capture clock 0.12 to 0.14 ns after the launch clock.

Not checked
-----------

Only the slow and fast corners were run, and the typical corner was left to
sign-off. The flow keeps no path detail of the global-route stage, so the
0.038 ns that routing took is known as a slack only. The global-route reports
were read from the rebuild in the flow folder, since the layout's copy holds
none. Their stage was not compared with run 004's, and only the rebuild's
final layout was found identical. Why the router's extraction gives 4.1% more
capacitance was not traced net by net. None of the changes named for a faster grade, for the hold
margin or for the tree was tried.
