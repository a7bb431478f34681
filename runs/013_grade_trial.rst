Run 013: the 133 MHz grade, first synthesis and trial at placement
====================================================================

The grade's RTL is release 1.1's: ``rtl/`` with ``eco/rtl.patch``, copied to
``build/g133/src`` by ``make g133-source``. No patch of the grade's own was
needed (below). Synthesis, floorplan, scan flops, global and detailed
placement ran with ``constraints/vicuna_sma_133_func.sdc`` (``clk`` at
7.5 ns) and ``flow/settings_133.tcl`` on 8 threads, on commit 3b94a51, from
``make g133-synth`` to ``make g133-place``.

Synthesis at 7.5 ns
-------------------

The floorplan measures the standard cells after it removes synthesis's
buffers, which is the area that the specification's budget counts (Release
1.2: 133 MHz grade, Cell area).

=========================================== ============ ============ =============
Figure                                      Release 1.0  Release 1.1  Grade
                                            (8.333 ns)   reference    (7.5 ns)
=========================================== ============ ============ =============
Cells after synthesis                       39,417       39,814       40,487
Registers                                   4,362        4,365        4,365
Standard-cell area at the floorplan (um2)   530,416                   535,696
Over release 1.0 (budget 16,000 um2)                                  +5,280 (1.0%)
Starting utilization (53% +/- 0.5)          52.90%                    53.09%
=========================================== ============ ============ =============

Synthesis took 10 seconds. Its own estimate met 7.5 ns with 0.07 ns to spare.
The area stayed within the budget at the first attempt, so the synthesis
target was not relaxed and the floorplan was not touched. The cell ceiling of
48,000 holds.

Floorplan
---------

The outline, rows, macro columns and TopMetal1 straps come from the release
1.0 floorplan scripts and settings, unchanged. The macros stand where
release 1.0 has them, since their channels already face every DOUT pin. The
signal pins are copied by name, layer and shape from release 1.0's placed
layout (``flow/pins_from_def.tcl``): the PINS section of the grade's
floorplan equals that of release 1.0's ``3_global_place.def`` except for the
net names that the port buffers give later.

Run 008 found A0's ``rd_data[41]`` 1,132 um from its pin behind repair
buffers. ``flow/read_registers.tcl`` now places each of the 352 read
registers in the rows in front of its DOUT pin, outside the macro's halo,
holds it there and marks the DOUT net so that no repair buffers it. Measured
on the final layouts (``scripts/check_read_registers.tcl``):

======== =================================== ===================================
Macro    Release 1.0: farthest register,     Grade: farthest register,
         buffers on DOUT nets                buffers on DOUT nets
======== =================================== ===================================
A0       1,132.2 um, 104                     28.7 um, 0
A1       674.7 um, 65                        26.4 um, 0
A2       566.4 um, 85                        28.7 um, 0
S0 to S4 620.8 to 895.4 um, 16 to 24 each    27.8 to 28.7 um, 0
======== =================================== ===================================

The readers of the accumulator data went to the ends of the accumulator
channels without a region. On the final layout (run 014) the band
averager's named cells have their median at x = 1,205 um and y = 796 um, at
the west end of the A1 and A2 channel (the column spans x = 1,313 to
2,098 um, the channel y = 504 to 615 um), the SVD engine's at x = 2,121 um in
the east strip, and the accumulation's at x = 1,092 um, west of the column
between y = 67 and 626 um. Synthesis renames most logic cells, so these
figures count registers and the cells that kept their unit's name.

Placed timing
-------------

After detailed placement with repair (``4_detail_place.rpt``), at slow, with
the scan flops, clock gates, OCV and uncertainty in and ideal clocks::

    Worst setup slack 0.149 ns
    Total negative slack 0.000 ns
    Utilization 58.06%

7.5 ns was therefore met at placement, not just approached within 5%.
``make g133-timing-placed`` lists the worst path of each pair of units
(``build/g133/paths/placed_func_slow.rpt``). Beside it are run 008's routed
slacks of release 1.0 at 8.333 ns on sign-off's parasitics, and what they
would be at 7.5 ns unchanged. The two measures differ (estimated wires and
ideal clocks here, routed wires and the tree there), so the table shows where
the margin lies, not what sign-off will read.

=================================== ========== ============= ============ ==================
Pair of units                       Grade,     Logic and     Run 008 at   Run 008 at 7.5 ns
                                    placed     buffers       8.333 ns     unchanged
=================================== ========== ============= ============ ==================
SRAM A0, A1, A2 read                +0.151     0 + 0         +0.376       -0.457
A1 read data to band average        +0.506 (A1 to SVD),      +0.462       -0.371
                                    +0.525 (A2 to average)
Butterfly                           +0.461     26 + 5        +0.533       -0.300
SVD                                 +0.258     23 + 10       +0.601       -0.232
Lane                                +0.318     29 + 5        +0.617       -0.216
Capture                             +0.194     29 + 5        +0.620       -0.213
Band average (divider)              +0.303     30 + 4        +0.655       -0.178
Port ``s_valid`` to capture         +1.894     7 + 1         +2.187       +1.354
Formatter to port ``r_data``        +2.035     0 + 0         +3.115       +2.282
=================================== ========== ============= ============ ==================

The SRAM read has 0.0005 ns of wire between pin and register, and its slack
is the 0.11 to 0.15 ns that the specification derives, before any clock
lead. Every logic path met with 0.19 ns or more, because synthesis at 7.5 ns
built faster arithmetic for 1% more area. So no logic had to move across
registers, and the grade has no RTL patch of its own.

What was not checked here
-------------------------

Hold at placement is meaningless with ideal clocks (-0.645 ns) and is left to
the tree. The figures above come from the flow's estimates. Sign-off reads
the routed layout (run 014).
