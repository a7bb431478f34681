Integration notes
=================

Vicuna-SMA is delivered as one hard block, ``vicuna_sma``, for the chip's top
level. It sits between the filter bank to its west and the telemetry buffer to
its east, with its control port on the south edge. This note tells you what
the chip must provide around it. The ports and registers are in the interface
specification.

Views
-----

``make handoff`` rebuilds the layouts where their inputs changed and collects
the views of each release in ``build/handoff/1.0/`` to ``build/handoff/1.5/``
(see `Release 1.1`_, `Release 1.2: 133 MHz grade`_, `Release 1.3: spare
cells`_, `Release 1.4: input-range flag`_ and `Release 1.5: root clock
gate`_ for what differs):

============================== =========================================================
File                           View
============================== =========================================================
``vicuna_sma.gds``             Layout, merged with the kit's cells and SRAMs
``vicuna_sma.lef``             Abstract with pins, obstructions and supply straps
``vicuna_sma_slow.lib``        Timing at the slow corner (1.08 V, 125 C)
``vicuna_sma_fast.lib``        Timing at the fast corner (1.32 V, -40 C)
``vicuna_sma.v``               Scan-inserted netlist of the final layout
``vicuna_sma_slow.spef``       Parasitics at the slow corner (maximum RC)
``vicuna_sma_fast.spef``       Parasitics at the fast corner (minimum RC)
``vicuna_sma_func.sdc``        Functional constraints, stand-alone
``vicuna_sma_shift.sdc``       Scan shift constraints, stand-alone
``power/summary.txt``          Power of each load case and the ratio table
``power/CASE.rpt``             Power by group, instance and unit for each case
``MANIFEST.txt``               Commit, layout checksum and the checksum of every file
============================== =========================================================

The views are rebuilt from the repository. None is committed. The power
reports cover the standard cells of the routed layout with parasitics
extracted from it, under the bench's activity at idle, quarter rate and full
load with 1 and 16 snapshots averaged. The power report (Standard-cell power)
gives the method and what it leaves out.

Outline and layers
------------------

The die is 2,391.04 x 1,195.58 um and is fixed since the RTL freeze. Signals
use Metal1 to Metal5 inside the block, and its pins are on Metal2 to Metal5 at
the die edge. The abstract obstructs every layer from Metal1 to TopMetal1 over
the whole die, apart from the pins. TopMetal2 is free for the chip over the
whole block.

Metal fill
----------

The block draws no metal fill, and the kit's density rules were not run on
it. The chip's fill and its density check must therefore cover the block's
area on every layer, with the block's own shapes as keep-outs.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide, from
y = 9.4 um to y = 1,186.2 um:

====== ======= ========================================= ============
Net    Straps  Centre lines (x, um)                      Pitch
====== ======= ========================================= ============
VSS    31      30.0, 105.6, ... 2,298.0                  75.6 um
VDD    31      38.0, 113.6, ... 2,306.0                  75.6 um
====== ======= ========================================= ============

Each VDD strap lies 4.0 um east of its VSS strap. Feed them from the chip's
horizontal TopMetal2 straps where those cross them, with TopVia2 on the
crossing. The chip's TopMetal2 must cross every strap of both nets at least
once near the south edge and once near the north edge. Sign-off measured the static drop with the sparsest feed that the
chip can give: one point on each strap at y = 12 um and one at y = 1,184 um,
as two TopMetal2 straps along the south and north edges would give. The drop
was 1.07 mV, or 0.089% of 1.2 V, on each rail (run 004). Any denser feed from
the chip lowers it. The static drop limit of 3% of the supply is for the block
alone, so the chip's share of its own drop budget must leave room for it,
because the two drops add.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (25 MHz) are asynchronous and enter on the
south edge, ``clk`` at the middle of it. The chip balances its clocks to the
block against the block's mean insertion delay at its registers:

====== ======= ============================ ======= ============================ =======
Clock  Corner  Registers: min, mean, max    Skew    Macro clock pins: min, mean, Skew
               (ns)                                 max (ns)
====== ======= ============================ ======= ============================ =======
clk    slow    1.821, 1.965, 2.133          0.312   1.487, 1.677, 1.737          0.250
clk    fast    0.784, 0.838, 0.899          0.115   0.639, 0.717, 0.744          0.105
pclk   slow    0.345, 0.351, 0.355          0.010   none
pclk   fast    0.149, 0.152, 0.155          0.005   none
====== ======= ============================ ======= ============================ =======

These are insertion delays from the clock pin, with sign-off's extraction of
the final layout (run 008). The registers at the ports lie within 0.097 ns
of the mean (sign-off's worst port skew), so balance the chip's clock against the mean and
allow that much skew at the block's ports. The parasitics of the hand-off come
from the layout flow's own extraction, which gives means 0.040 ns (slow) and
0.066 ns (fast) earlier for ``clk``. The header of each hand-off SDC gives the
means that its port delays fold in.

The port budgets count from the mean arrival at the registers, so clock the
chip's registers that exchange data with the block one mean insertion delay
after the block's clock pin. The macros are clocked earlier than the
registers because their branch has fewer stages. They do not talk to ports,
so the chip need not balance against them.

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized
inside the block. Each may be asserted alone, and the interface specification
says what each does.

Port budgets
------------

============================= ========== ===========
Ports                          Direction  Budget
============================= ========== ===========
``s_valid``, ``s_data``        in         3.3 ns
``s_ready``                    out        3.3 ns
``r_valid``, ``r_data``        out        4.2 ns
``apb_*``                      in, out    18 ns
============================= ========== ===========

Each budget is the delay outside the block, from the clock edge at the
sending register to the port, or from the port to the receiving register.

Hand-off constraints
--------------------

The two SDC files of the hand-off read on their own in any timing tool, with
the netlist, the SPEF of a corner and the kit's Liberty. They hold the same
clocks, exceptions, case analysis, drivers, loads and limits as the project's
constraints, with the clocks propagated. Each port delay counts from the clock
edge at the block's ``clk`` or ``pclk`` pin. The block's mean register
insertion delay is added to every input delay and taken from every output
delay, so the budgets above still count from the mean arrival of the block's
own tree. The ``-max`` delays use the slow corner's mean and the ``-min``
delays the fast corner's, and the header of each file gives both. Time setup
at the slow corner and hold at the fast corner with these files, because at
any other corner every port path moves by the difference between the two
means.

``make check-handoff-sdc`` reads each file alone and passes when its worst
setup slack at the slow corner and hold slack at the fast corner are within
2% of the ``clk`` period of sign-off's.

Test
----

Full scan has nine chains of ``sg13g2_sdfrbp_1`` flops, stitched by location:

========== =============================== ======== ==========
Chain      Ports                           Clock    Flops
========== =============================== ======== ==========
0 to 7     ``scan_in[0..7]``,              ``clk``  534 or 535
           ``scan_out[0..7]``
8          ``scan_in[8]``, ``scan_out[8]`` ``pclk`` 88
========== =============================== ======== ==========

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` at 1 and
run both clocks at up to 20 MHz. Every clock gate passes the clock while
``scan_en`` is 1. No chain crosses a clock domain, so the chains need no
lockup latch, and each chain's data is taken on the rising edge of its clock.
In functional use ``test_mode`` and ``scan_en`` are 0. ``test_mode`` bypasses
the reset synchronizers, so the reset pins drive the flops directly in test.

Release 1.1
-----------

Release 1.1 adds CONFIG.WINDOW, the flat window (interface specification,
Changes in release 1.1). It was made as an ECO on the release 1.0 layout, so
the outline, the pins, the abstract's shapes, the supply straps and the
placement of every release 1.0 cell are unchanged. The ECO added 34 cells
and routed 50 nets of release 1.0 again (run 011). Software tells the two
releases apart by ID: 0x56534D01 for release 1.0 and 0x56534D02 for 1.1.

======================== ==================================================
View                     Difference from release 1.0
======================== ==================================================
``vicuna_sma.lef``       Only antenna figures: the ``apb_pwdata[4]`` pin now
                         drives an input buffer, so it gains its gate and
                         metal areas. Pin shapes, obstructions and straps are
                         the same.
``vicuna_sma.gds``       34 cells added in filled gaps, their wires, and the
                         50 rerouted nets. Nothing changes on TopMetal1.
``vicuna_sma.v``         The added cells and their nets
``*.spef``, ``*.lib``    Timing of the changed nets, a few ps on each clock
``vicuna_sma_*.sdc``     Mean insertion: ``clk`` 1.9238 ns slow and 0.7717 ns
                         fast (release 1.0: 1.9245 and 0.7719), ``pclk``
                         0.3505 and 0.1464 ns (0.3454 and 0.1442)
``power/``               Ratios within 0.1 point of release 1.0's
======================== ==================================================

``make handoff`` compares the two abstracts and prints their difference. The
clock figures for the chip change within 15 ps:

====== ======= ============================ ======= ============================ =======
Clock  Corner  Registers: min, mean, max    Skew    Macro clock pins: min, mean, Skew
               (ns)                                 max (ns)
====== ======= ============================ ======= ============================ =======
clk    slow    1.814, 1.964, 2.141          0.327   1.478, 1.681, 1.744          0.267
clk    fast    0.780, 0.837, 0.895          0.115   0.635, 0.720, 0.748          0.113
pclk   slow    0.346, 0.357, 0.367          0.021   none
pclk   fast    0.149, 0.155, 0.160          0.011   none
====== ======= ============================ ======= ============================ =======

These come from sign-off's extraction of the release 1.1 layout (run 011).
Sign-off's worst port skew is 0.099 ns. The scan chains keep their ports;
chain 6 now holds 536 flops and chain 8 holds 89, so shift chain 6 for 536
cycles and chain 8 for 89.

Release 1.2: 133 MHz grade
--------------------------

Release 1.2 is release 1.1 laid out anew for ``clk`` at 133 MHz (7.5 ns),
for the chip's faster variant (specification, Release 1.2: 133 MHz grade).
It takes release 1.1's place without any change around it. These are the
same as in release 1.1:

============================== ===============================================
Item                           Release 1.2
============================== ===============================================
Outline                        2,391.04 x 1,195.58 um (`Outline and layers`_)
Pins and pin order             Release 1.0's, on the same edges and layers
Supply pins and straps         Release 1.0's TopMetal1 straps (`Power`_)
ID                             0x56534D02
Register map and record format Release 1.1's
Record latency                 11,005 cycles
Snapshot period                11,259 cycles, sustained
Scan                           Nine chains on the same ports and clocks,
                               shifted as `Test`_ says
============================== ===============================================

Both grades read ID as 0x56534D02, because they behave alike in every cycle.
Software needs no change and cannot tell the two grades apart. The grade's
views have the names of the `Views`_ table, and each is made from the grade's
own layout:

======================== ==========================================================
View                     Difference from release 1.1
======================== ==========================================================
``vicuna_sma.lef``       Pin shapes, obstructions and straps are the same. Antenna
                         figures of the pins can differ, since the cells behind
                         them are new.
``vicuna_sma.gds``       New cells, clock tree and routing under the same pins
                         and straps
``vicuna_sma_*.lib``     Timing of the new layout at the slow and fast corners
``vicuna_sma_*.spef``    Parasitics of the new layout
``vicuna_sma.v``         New scan-inserted netlist with the same ports
``vicuna_sma_*.sdc``     ``clk`` at 7.5 ns, scan port budgets of 1.5 ns on the
                         ``clk`` chains, crossings and resets bounded by 7.5 ns,
                         and the grade's own mean insertion delays
``power/``               Power of the new layout with the bench clock at 7.5 ns
======================== ==========================================================

The grade has a clock tree of its own, so the insertion delays and skews of
`Clocks and resets`_ do not apply to it. Balance the chip's ``clk`` and
``pclk`` against the grade's mean register insertion, which sign-off gives
from its extraction of the grade's final layout (run 014):

====== ====== ================== ===============
Clock  Corner Mean register      Register skew
              insertion (ns)     (ns)
====== ====== ================== ===============
clk    slow   1.886              0.446
clk    fast   0.827
pclk   slow   0.410
pclk   fast   0.180
====== ====== ================== ===============

The read registers beside each macro are clocked up to 0.25 ns late on
purpose, so that every macro leads them by at least release 1.0's lead. This
raises the register skew above release 1.1's 0.327 ns, and sign-off's worst
port skew is 0.270 ns, so allow that much at the block's ports. The header
of each of the grade's hand-off SDC files gives the means that its port
delays fold in, taken from the flow's extraction (1.832 and 0.758 ns for
``clk``).

The port budgets of `Port budgets`_ are unchanged and still count from the
mean arrival at the block's registers. Only the functional budget of the
``clk`` chains' scan ports changes, to 1.5 ns, a fifth of the new period. In
shift mode every port keeps 10 ns.

The chains are stitched by location in the grade's own placement, so their
lengths are the grade's own: chains 0 to 7 hold 534 or 535 flops (chains 1,
3, 5 and 7 hold 535) and chain 8 holds 89. Shift each chain for as many
cycles as it holds flops.

Power is reported as for release 1.0, on the grade's routed parasitics and
under the bench's activity with its clock at 7.5 ns, and the ratios are held
to the same limits (run 014): idle 9.5% and quarter rate 32.8% of full load
at N = 1, 13.9% and 35.1% at N = 16, with 17.9 mW in standard cells at full
load and N = 1. Sign-off measures the grade's static drop with the same
sparsest feed as in `Power`_: 0.122% per rail.

The release build of run 015 made the same layout as run 014, byte for byte
in the DEF and both SPEFs, so these figures hold for the views that it
handed off.

Release 1.3: spare cells
------------------------

Release 1.3 is the 133 MHz grade laid out again with 776 spare cells, so that
a change found after the base layers are made can be made in the metal layers
alone (specification, Release 1.3: spare cells). It takes the grade's place
without any change around it. These are the same as in release 1.2:

============================== ===============================================
Item                           Release 1.3
============================== ===============================================
Outline                        2,391.04 x 1,195.58 um (`Outline and layers`_)
Pins and pin order             Release 1.0's, on the same edges and layers
Supply pins and straps         Release 1.0's TopMetal1 straps (`Power`_)
ID                             0x56534D02
Register map and record format Release 1.1's
Record latency                 11,005 cycles
Snapshot period                11,259 cycles, sustained
Port budgets                   The grade's, with ``clk`` at 7.5 ns
Scan                           Nine chains on the same ports and clocks, of
                               534 or 535 flops on ``clk`` and 89 on ``pclk``
============================== ===============================================

Every view is made from the new layout, as for the grade, and the hand-off
folder ``build/handoff/1.3`` adds ``vicuna_sma_spares.txt``. It lists each
spare by group, kind of group (``cluster`` or ``channel``), cell, instance and
place (x, y and orientation in um). The spare flops are on no chain, so the
chain lengths are those above.

The clock tree is new, so balance the chip's clocks against release 1.3's own
mean register insertion, which sign-off gives from its extraction of the
final layout (run 017):

====== ====== ================== ===============
Clock  Corner Mean register      Register skew
              insertion (ns)     (ns)
====== ====== ================== ===============
clk    slow   1.948              0.465
clk    fast   0.819
pclk   slow   0.366
pclk   fast   0.157
====== ====== ================== ===============

Sign-off's worst port skew is 0.307 ns, against 0.270 ns in the grade, so
allow that much at the block's ports. The read registers are delayed up to
0.25 ns to keep each macro's clock lead, as in the grade.

Power is held to the same limits on release 1.3's routed parasitics with the
bench clock at 7.5 ns (run 017): idle 8.8% and quarter rate 32.3% of full load
at N = 1, 12.9% and 34.3% at N = 16, with 17.8 mW in standard cells at full
load and N = 1. The spares have every input tied, so they toggle nothing and
add only their leakage. The static drop is 0.151% per rail.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on this base keeps every cell, place and base layer of release 1.3
and rewires spares in the metal layers. Release 1.4 is such a change. The
spares are found by query (instances ``spare_*``) and chosen by their
distance from the place they serve, from the list. The nets that the change
taps are found by query as well (specification, Release 1.4: input-range
flag).

============================== ===============================================
Layers                         In a metal-only change
============================== ===============================================
Activ, GatPoly and the wells   Unchanged, with every cell, spare and filler
Cont                           Unchanged, since the cells' own contacts stay
Metal1 to Metal5, Via1 to Via4 May change
TopVia1, TopMetal1             Unchanged, with the supply straps
============================== ===============================================

To make such a change:

1. Start from release 1.3's final database, once its final DEF, GDS and both
   SPEFs match run 017's checksums. ``make check-rebuild`` holds them to
   these, and release 1.4's change stage refuses any other base.
2. Disconnect each spare input that the change uses from its tie net, and
   connect it to the new net. A tie cell whose pins are all taken may stay
   with no load.
3. Connect the spare's output to the nets that it drives, and disconnect the
   old drivers of those nets.
4. Reroute only the touched nets: an incremental global route, the wires of
   every touched net destroyed, then the detailed route.
5. Sign the result off with a [frozen] table that starts from release 1.3's
   final database and keeps ``base_layers``, ``ports``, ``pins``,
   ``pin_order`` and ``outline``, with no ``except``. A spare flop that joins
   a clock net needs no entry, and release 1.4's two flops needed none.

The equivalence check then compares the changed netlist with the changed RTL.
Write the list of spares used, and run the spare check on the changed layout
with it. The check passes when every spare on the list is wired and every
other spare is still tied, open, fixed and dont_touch. The floorplan and scan
check exempts only the unused spare flops from the chains, so a used spare
flop must be stitched in. Last, compare the GDS with release 1.3's layer by
layer. Only Metal1 to Metal5 and Via1 to Via4 may differ.

Release 1.4: input-range flag
-----------------------------

Release 1.4 adds the input-range flag LARGE in header bit 18 and reads ID as
0x56534D03 (interface specification, Changes in release 1.4). It is a
metal-only change on release 1.3's layout, made of release 1.3's spare cells
(specification, Release 1.4: input-range flag), so it takes release 1.3's
place without any change around it. If the chip's base masks are already
made for release 1.3, only the metal and via layers that differ need new
masks:

============================================== ==================================================
Layers                                         Release 1.4 against release 1.3
============================================== ==================================================
Wells, Activ, implants, GatPoly, Cont and      Identical, with every cell, filler and tie cell
every other base layer
Metal1 to Metal5, Via1 to Via4                 May differ. ``vicuna_sma_masks.txt`` lists the
                                               layers that differ, with shape counts
TopVia1, TopMetal1                             Identical, with the supply straps
============================================== ==================================================

``make handoff`` compares the two GDS files layer by layer and stops if any
other layer differs. These are the same as in release 1.3:

============================== ===============================================
Item                           Release 1.4
============================== ===============================================
Outline                        2,391.04 x 1,195.58 um (`Outline and layers`_)
Pins and pin order             Release 1.0's, on the same edges and layers
Supply pins and straps         Release 1.0's TopMetal1 straps (`Power`_)
Abstract                       Release 1.3's, shape for shape: size, 252
                               signal pins and 2 supply pins
Port budgets                   The grade's, with ``clk`` at 7.5 ns
Register map and record format Release 1.3's, apart from ID and header bit 18
Record latency                 11,005 cycles
Snapshot period                11,259 cycles, sustained
============================== ===============================================

The views have the names of the `Views`_ table, and the hand-off folder
``build/handoff/1.4`` adds three files:

=================================== ==========================================================
File                                Contents
=================================== ==========================================================
``vicuna_sma_spares_used.txt``      Instance, cell and role of each spare that release 1.4
                                    uses
``vicuna_sma_spares_left.txt``      The spares still free, in the format of release 1.3's
                                    ``vicuna_sma_spares.txt``
``vicuna_sma_masks.txt``            The comparison of every layer with release 1.3's GDS
=================================== ==========================================================

The change gave 65 nets new pins and routed 69 anew, 39 of them release
1.3's (the tapped nets, tie nets, clock, reset and scan enable nets, scan
links and a few neighbours that the router moved) and 30 new, with no router
or antenna violation (run 020).

Timing
~~~~~~

The clock tree is release 1.3's, apart from two leaves.
``clknet_leaf_33_clk`` gains ``interval_large`` and arrives 0.020 ns later at
slow. ``record_average[0]`` and ``record_large`` share a new leaf behind a
spare buffer and arrive 0.020 ns later at slow than ``record_average[0]`` did.
The other sinks of ``record_average[0]``'s former leaf arrive 0.010 ns later,
because the leaf's parent net now also drives the spare buffer. No register
at a port changes its clock. Sign-off's extraction of the final layout gives
the mean register insertion to balance the chip's clocks against (run 020),
within 1 ps of release 1.3's:

====== ====== ================== ===============
Clock  Corner Mean register      Register skew
              insertion (ns)     (ns)
====== ====== ================== ===============
clk    slow   1.947              0.465
clk    fast   0.819
pclk   slow   0.366
pclk   fast   0.158
====== ====== ================== ===============

Sign-off's worst port skew is 0.306 ns, against 0.307 ns in release 1.3.
Every macro's clock lead over its read registers stays within 2 ps of
release 1.3's at both corners.

Power is held to the same limits on release 1.4's routed parasitics with the
bench clock at 7.5 ns (run 020): idle 8.8% and quarter rate 32.3% of full
load at N = 1, 13.0% and 34.4% at N = 16, with 17.849 mW in standard cells
at full load and N = 1, against 17.828 mW in release 1.3. The static drop
is 0.151% per rail, as in release 1.3.

On the flow's own extraction (run 020), the worst paths are release 1.3's:

========================================== ================ ================
Slack                                      Release 1.3      Release 1.4
========================================== ================ ================
Worst setup, slow                          +0.331 ns        +0.331 ns
Worst hold, fast                           +0.068 ns        +0.068 ns
Worst setup on the new logic, slow         none             +0.721 ns
========================================== ================ ================

The new logic's worst path runs from the word register through the detect
and the repeaters to ``interval_large``. The paths from the ten tapped word
flops lost at most 0.019 ns of setup and no hold. No multicycle or false path
is added, and the hand-off SDC files are the grade's with release 1.4's own
means in their headers.

Scan
~~~~

The two new flops join ``clk`` chains, so chain 3 now holds 536 flops and
chain 4 holds 535. The others keep 534 or 535 on ``clk`` and 89 on ``pclk``.
Shift each chain for as many cycles as it holds flops. The 56 unused spare
flops stay off the chains.

Spares used
~~~~~~~~~~~

============================ ================== ===================================================
Instance                     Cell (``sg13g2_``) Role
============================ ================== ===================================================
``spare_c08_xnor2_1_0``      ``xnor2_1``        Component 0, bits 15 and 14 equal
``spare_c16_xnor2_1_0``      ``xnor2_1``        Component 1, bits 15 and 14 equal
``spare_c12_xnor2_1_0``      ``xnor2_1``        Component 2, bits 15 and 14 equal
``spare_c16_xor2_1_0``       ``xor2_1``         Component 3, bits 15 and 14 differ
``spare_c12_xor2_1_0``       ``xor2_1``         Component 4, bits 15 and 14 differ
``spare_c12_nand3_1_0``      ``nand3_1``        Components 0 to 2 large
``spare_c08_nand2_1_0``      ``nand2_1``        Not (``word_valid`` and components 0 to 2 large)
``spare_c12_o21ai_1_0``      ``o21ai_1``        Not (``word_valid`` and component 3 or 4 large)
``spare_c12_nand2_1_0``      ``nand2_1``        ``word_large``
``spare_c12_buf_2_0``        ``buf_2``          Driver of ``word_large``
``spare_ch4e_buf_1_0``       ``buf_1``          Repeater of ``word_large`` at (825, 862)
``spare_ch1w_buf_1_0``       ``buf_1``          Repeater of ``word_large`` at (1314, 560)
``spare_ch1e_nor2_1_0``      ``nor2_1``         Not (``word_large`` or ``interval_large``)
``spare_c11_nor2_1_0``       ``nor2_1``         Next state of ``interval_large``: not (interval
                                                load or the gate above)
``spare_ch1e_sdfrbp_1_0``    ``sdfrbp_1``       ``interval_large``
``spare_c07_mux2_1_0``       ``mux2_1``         Next state of ``record_large``: load from
                                                ``interval_large``, else hold
``spare_c07_sdfrbp_1_1``     ``sdfrbp_1``       ``record_large``
``spare_c07_buf_2_0``        ``buf_2``          Clock leaf of ``record_average[0]`` and
                                                ``record_large``
``spare_c11_mux2_1_0``       ``mux2_1``         Header bit 18 into the D of ``r_data_q[18]``
                                                while ``header_valid``
``spare_c03_mux2_1_0``       ``mux2_1``         Bit 0 of the read data set in an ID read
============================ ================== ===================================================

756 spares are left, 164 of them tie cells. The others are 104 ``buf_1``,
46 ``buf_2``, 116 ``inv_1``, 48 ``inv_2``, 32 ``nand2_1``, 23 ``nand3_1``,
32 ``nor2_1``, 24 ``a21oi_1``, 24 ``a22oi_1``, 23 ``o21ai_1``, 21
``mux2_1``, 22 ``xor2_1``, 21 ``xnor2_1`` and 56 ``sdfrbp_1``.

Release 1.5: root clock gate
----------------------------

Release 1.5 is release 1.4's function on new base layers, with a root clock
gate that stops every unit's clock while the block awaits samples
(specification, Release 1.5: root clock gate). It takes release 1.4's place
in the chip. The layout is new, so every mask differs from release 1.4's,
and the chip sees the same block at its pins:

============================== ===============================================
Item                           Release 1.5
============================== ===============================================
Outline                        2,391.04 x 1,195.58 um (`Outline and layers`_)
Pins and pin order             Release 1.0's, on the same edges and layers
Supply pins and straps         Release 1.0's TopMetal1 straps (`Power`_)
Abstract                       Release 1.3's, shape for shape: size, 252
                               signal pins and 2 supply pins
Macros                         Release 1.0's places and orientations
Port budgets                   The grade's, with ``clk`` at 7.5 ns
Register map and record format Release 1.4's, with ID 0x56534D03 and LARGE in
                               header bit 18
Record latency                 11,005 cycles
Snapshot period                11,259 cycles, sustained
============================== ===============================================

The hand-off folder ``build/handoff/1.5`` holds the views of the `Views`_
table and ``vicuna_sma_spares.txt``, the spare list in release 1.3's format.
Release 1.5 has 776 spares in release 1.3's plan, placed anew.

Timing
~~~~~~

The clock passes one more gate on its way to every unit, and the tree is
balanced around it, so the insertion that the chip balances against hardly
moves. Sign-off's extraction of the final layout gives (run 024):

========================================== ================ ================
Figure                                     Release 1.4      Release 1.5
========================================== ================ ================
Mean ``clk`` register insertion, slow      1.947 ns         1.902 ns
Mean ``clk`` register insertion, fast      0.819 ns         0.839 ns
``clk`` register skew, slow                0.465 ns         0.525 ns
Worst port skew                            0.306 ns         0.108 ns
Worst setup, slow                          +0.469 ns        +0.270 ns
Worst hold, fast                           +0.071 ns        +0.051 ns
Static drop per rail                       0.151%           0.137%
========================================== ================ ================

The timing views are new, so read them again at the top. Every macro keeps
at least release 1.0's clock lead over its read registers at both corners.
No multicycle or false path is added, and the hand-off SDC files are the
grade's with release 1.5's own means in their headers.

Power at each load
~~~~~~~~~~~~~~~~~~

Power is measured for both releases in one run, by the same script, cases
and windows, on each release's routed parasitics with the bench clock at
7.5 ns (power report, Release 1.5). Idle falls to 41% of
release 1.4's, and full load stays within 1% of it (run 024):

======================== ============== ============== ==============
Standard cells (mW)      Release 1.4    Release 1.5    Ratio
======================== ============== ============== ==============
Full load, N = 1          17.849         17.615         98.7%
Quarter rate, N = 1       5.768          5.157          89.4%
Idle, N = 1               1.569          0.649          41.4%
Full load, N = 16         12.098         11.870         98.1%
Quarter rate, N = 16      4.159          3.409          82.0%
Idle, N = 16              1.569          0.649          41.4%
Orbit at 3% busy, N = 1   2.057          1.158          56.3%
Orbit at 3% busy, N = 16  1.885          0.986          52.3%
======================== ============== ============== ==============

Scan
~~~~

Full scan is unchanged in its ports and modes. The root gate's test enable
is ``scan_en``, so every clock passes in shift. The chains hold 534 or 535
flops on ``clk`` and 89 on ``pclk``, and the 58 spare flops stay off them.


Release 1.6: reset edges and late disable
-----------------------------------------

Release 1.6 is release 1.5 with three faults mended (specification, Release
1.6: reset edges and late disable). It takes release 1.5's place in the chip
on new base layers, so every mask differs from release 1.5's, and the chip
sees the same block at its pins, with release 1.5's outline, pins, abstract,
macro places, port budgets, register map, ID and record timing.

Resets
~~~~~~

Each reset is now taken at edges of its own clock (interface, Resets). Keep
``clk`` running while ``rst_n`` is low alone, and ``pclk`` while ``presetn``
is low alone, and hold each reset low for at least three cycles of its
clock. The ports take a reset at the third rising edge of their clock after
it falls, so the filter bank, the telemetry buffer and the processor see
``s_ready``, ``r_valid``, ``r_data`` and the APB outputs change only after
their clock's edges, within their port budgets. Keep ``rst_n`` free of
glitches, because the status receiver takes a glitch of any width as a core
reset that the core itself may miss. Assert both resets
together at power-on, so that the chip reset clears the block at once with
no clock running, and change them one at a time otherwise.

Hand-off
~~~~~~~~

The hand-off folder ``build/handoff/1.6`` holds the views of the `Views`_
table and ``vicuna_sma_spares.txt``. Release 1.6 has 752 spares, release
1.3's plan with one spare flop fewer in each of the 24 clusters, and 34 of
them are flops. Sign-off's extraction of the final layout gives (run 029):

========================================== ================ ================
Figure                                     Release 1.5      Release 1.6
========================================== ================ ================
Mean ``clk`` register insertion, slow      1.902 ns         2.036 ns
Mean ``clk`` register insertion, fast      0.839 ns         0.879 ns
``clk`` register skew, slow                0.525 ns         0.525 ns
Worst port skew                            0.108 ns         0.078 ns
Worst setup, slow                          +0.270 ns        +0.391 ns
Worst hold, fast                           +0.051 ns        +0.039 ns
Static drop per rail                       0.137%           0.084%
========================================== ================ ================

The timing views are new, so read them again at the top.

The hand-off SDC files of release 1.6 are made from its own constraints,
which add to the grade's an input delay of 0 on ``rst_n`` (``clk``) and
``presetn`` (``pclk``) under the resets' one-period bound. No multicycle or
false path is added.

Power at each load
~~~~~~~~~~~~~~~~~~

Power is measured as for release 1.5, against release 1.4 in the same run
(power report, Release 1.6). Every target is met (run 029):

======================== ============== ============== ==============
Standard cells (mW)      Release 1.4    Release 1.6    Ratio
======================== ============== ============== ==============
Full load, N = 1          17.849         17.932         100.5%
Quarter rate, N = 1       5.768          5.255          91.1%
Idle, N = 1               1.569          0.642          40.9%
Full load, N = 16         12.098         12.102         100.0%
Quarter rate, N = 16      4.159          3.475          83.6%
Idle, N = 16              1.569          0.642          40.9%
Orbit at 3% busy, N = 1   2.057          1.161          56.4%
Orbit at 3% busy, N = 16  1.885          0.986          52.3%
======================== ============== ============== ==============

Scan
~~~~

The synchronizers hold three flops more than in release 1.5, so the chains
hold 535 flops each on ``clk`` and 91 on ``pclk``, and the 34 spare flops
stay off them.
