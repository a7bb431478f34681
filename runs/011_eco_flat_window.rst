Run 011: the flat window as an ECO on release 1.0
=================================================

Release 1.1 adds CONFIG.WINDOW, the flat calibration window. The RTL change
is ``eco/rtl.patch`` and the bench change ``eco/tests.patch``, which make
applies to a copy in ``build/eco1/src``. The ECO (``flow/eco1_place.tcl``,
``eco1_route.tcl`` and ``eco1_final.tcl``) opens the routed and filled
release 1.0 database, whose DEF is unchanged (sha256 7f5cf7b1...), and adds
the logic by name. From the release 1.0 layout to the ECO's GDS, views and
hand-off SDCs took 1 minute 16 seconds on 4 threads.

Each new register takes the clock, reset and scan enable nets of its
counterpart and sits beside it. The ECO prints the clock nets and stops if
they differ::

    Clock of u_apb_regs.window$_DFFE_PP0P_            eco1_clknet_leaf_window
    Clock of u_apb_regs.average[2]$_DFFE_PP0P_        eco1_clknet_leaf_window
    Clock of u_sequencer.interval_window$_DFFE_PP0P_  clknet_leaf_35_clk
    Clock of u_sequencer.interval_average[0]$_DFFE_PP0P_ clknet_leaf_35_clk
    Clock of u_sequencer.record_window$_DFFE_PP0P_    clknet_leaf_1__00516_
    Clock of u_sequencer.record_average[0]$_DFFE_PP0P_ clknet_leaf_1__00516_

The first layout put the WINDOW register on ``clknet_leaf_3_pclk`` and on the
reset net of ``average[2]``. Both already drove eight loads, the kit's fanout
limit, so sign-off's electrical check failed on the ninth. Every pclk leaf
and every CONFIG bit's reset net is full, so no other counterpart helps. The
ECO now adds a copy of the leaf buffer (``sg13g2_buf_16``) on the same parent
net and a buffer on the reset net, and moves ``average[2]`` and WINDOW onto
them together. The pclk register spread rose from 0.010 to 0.021 ns.

Cells and nets
--------------

================== ===== ==========================================================
Cells              Count Place (um)
================== ===== ==========================================================
sg13g2_sdfrbp_1    3     WINDOW at (2142, 67), interval copy at (2132, 403),
                         record copy at (2124, 437)
sg13g2_mux2_1      3     beside each new register, its load enable
sg13g2_nor2b_1     16    west strip, x 20 to 66, y 290 to 690: coefficient bits
sg13g2_or2_1             14 to 0, and bit 15 with an OR gate; ID bit 1
sg13g2_a21o_1      2     CONFIG read-back at (2247, 29), header bit 19 at (2347, 388)
sg13g2_buf_1       7     apb_pwdata[4] input, reset copy, five on the select net
sg13g2_buf_16      1     copy of the pclk leaf buffer at (2184, 63)
================== ===== ==========================================================

34 cells were added, none of release 1.0 moved, resized or removed, and the
rows are full again (``make check-eco``). The ECO cleared 1,129 filler cells
in windows of seven rows by 80 um around the new cells and put 1,119 back before
routing. Compared with release 1.0, 121 filler cells are gone and 111 are
new; the rest came back with their old names and places. 54 of the 121
touched no new cell, since a window is cleared before the cells are
legalized in it. 50 nets of release 1.0 were routed again: 40 whose pins changed
(three clock leaves, the reset and scan enable nets of the counterparts, the
scan links, the gates' old drivers) and 10 that the router moved as
neighbours (``_01348_``, ``_27416_``, ``_31525_``, ``clknet_leaf_5__00574_``,
``net10798``, ``net11199``, ``net5214``, ``net5216``, ``net9258``,
``u_band_average.u_fp16.norm_exponent_q[1]``). 34 nets are new. No hold
buffer was needed.

.. image:: ../doc/images/eco1_east.png

.. image:: ../doc/images/eco1_west.png

The pictures show the south-east corner (APB registers at the bottom, the
sequencer copies and the header gate near y = 400) and the west strip with
the coefficient select, added cells in red (``make eco1-image``).

Before and after
----------------

Release 1.0 figures are from run 009 and run 010. Release 1.1 figures are
from this run's whole sign-off and own checks, on the layout that commit
2e674c6 builds, with the bench and sign-off configuration of commit 5ed51a8
(the goals came after).

========================================== ============ ============
Figure                                     Release 1.0  Release 1.1
========================================== ============ ============
Setup slack, slow                          +0.376 ns    +0.376 ns
Hold slack, fast                           +0.040 ns    +0.040 ns
Hold at the SRAM inputs, fast (flow)       +0.028 ns    +0.028 ns
clk insertion, mean at registers, slow     1.965 ns     1.964 ns
clk register skew, slow                    0.312 ns     0.327 ns
pclk register spread, slow                 0.010 ns     0.021 ns
Port skew, clk, slow                       0.097 ns     0.099 ns
Static IR drop, worst rail                 0.089%       0.090%
Idle / full load, N = 1 and 16             8.6%, 12.9%  8.7%, 12.9%
Quarter rate / full load, N = 1 and 16     32.2%, 34.3% 32.2%, 34.3%
Standard-cell power, workload (typical)    15.54 mW     15.56 mW
DRC markers, whole deck                    0            0
Cells in the layout, not filler            46,692       46,726
========================================== ============ ============

The hold table in ``build/eco1/flow/eco1.rpt`` compares all 2,392 SRAM input
pins on the flow's extraction. The worst, ``u_accum_ram[1]`` A_DIN, stays at
+0.028 ns, and 12 pins moved by 1 to 18 ps. The clock figures come from
``make timing-record`` on sign-off's parasitics of each layout. The register
skew grew by 15 ps because three clk leaves gained a sink or a wire, and
sign-off's clock check passes.

Sign-off
--------

The whole sign-off of ``signoff/vicuna_sma_eco1.toml`` ran with ``--record``
in 24 minutes 22 seconds. The verdict lines are in ``011_signoff.txt``::

    PASS  frozen       5 of 5 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  drc          3 of 3 items passed, 1455 s
    SIGNOFF PASS vicuna_sma_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline or
placement. Its figures count no filler: 34 cells added, 0 removed, resized or
moved, 84 nets routed. The goals on them were added after this run and pass
(``--only frozen,goals``). The bench ran the twelve runs of the patched design
file, ``window`` among them, on the RTL and (gatesim) on both netlists.

The own checks pass on the ECO layout: the ECO check, the floorplan and scan
check (chain 6 has 536 flops, chain 8 has 89), the scan shift of all nine
chains, the reset X check on the patched RTL (ID 0x56534D02) and the power
check (POWER PASS) (``make check-eco check-floorplan-eco1 scan-shift-eco1
xcheck-eco1 power-eco1``).

What failed or was not checked
------------------------------

- The first sign-off of this layout stopped in coverage: its bench build
  found release 1.0's APB tasks in the root ahead of the patched copy, and
  the control run read the new ID against the old one. The patched bench now
  includes the tasks by a name that only the patched copy holds.
- The mutants of the patched RTL pass both bars (90% of the whole draw and
  85% of the control draw by the design's own bench). With the cell checks,
  95 (``wen_q`` of accumulator memory 0 never reset) and 98 (``record_sent``
  never cleared) survive.
- KLayout's stricter antenna deck was not run. The kit's density rules, the
  SRAMs' insides and glitch power stay unchecked, as in release 1.0.
