Releases
========

Vicuna-SMA is the spectral-matrix wave analyzer of a plasma wave instrument
ASIC, hardened as one flat block, ``vicuna_sma``, with eight SRAM macros on
IHP SG13G2. Releases 1.0 and 1.1 run ``clk`` at 120 MHz. From release 1.2 on
the block is a 133 MHz grade in release 1.0's outline, pins, pin order and
supply straps. Each release is named by the commit that its build
started from, and its release run built it from a fresh clone of that commit:

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - Release
     - Commit
     - Run
     - What changed
   * - 1.0
     - 6c4208a
     - 010
     - First release
   * - 1.1
     - ad6d693
     - 012 (ECO in run 011)
     - CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0
   * - 1.2
     - bbe4a56
     - 015 (trial in run 013, closure in run 014)
     - 133 MHz grade of release 1.1, laid out anew in the same outline
   * - 1.3
     - b540bd3
     - 018 (plan in run 016, closure in run 017)
     - The grade laid out again with 776 spare cells for metal-only changes
   * - 1.4
     - 7db42eb
     - 021 (plan in run 019, change and sign-off in run 020)
     - Header bit 18 LARGE and ID 0x56534D03, as a metal-only change on
       release 1.3 with 20 of its spares
   * - 1.5
     - 8f1c9cd
     - 026 (plan in run 022, trial in run 023, closure in run 024)
     - A root clock gate that stops every unit while the block awaits
       samples, on new base layers with release 1.3's spare plan
   * - 1.6
     - 0d88e29
     - 030 (closure in run 029; first layout in run 027, and its
       fresh-clone build in run 028)
     - Release 1.5 with the late disable, the reset edges, the status clear
       and the short core reset mended, on new base layers

Every figure below names the run or commit that made it. You find each
run's reports and sign-off lines in its record in ``runs/``.

Releases 1.0 to 1.5 keep three faults that release 1.6 mends. ENABLE cleared
by a CTRL write or an APB reset in the clk cycle after the edge that accepts
an interval's last word loses the record. A core reset clears RECORDS and
LAST_SEQUENCE asynchronously to ``pclk``, so that a STATUS read across it can
return a mix of the count and 0. Each reset alone changes the ports between
clock edges (interface, Changes in release 1.6).

Release 1.0
-----------

Release 1.0 is the block at 120 MHz. It takes five-component samples (three
magnetic, two electric) from the filter bank on its west edge, transforms
each 256-sample snapshot, accumulates the 5x5 Hermitian spectral matrix over
1 to 16 snapshots in 12 bands of eight bins, and sends a 91-word record of
binary16 matrix terms and wave parameters (wave normal, ellipticity,
planarity) to the telemetry buffer on its east edge. The processor controls
it over APB from the south edge. Run 010 built the release from commit
6c4208a.

.. figure:: images/layout.png
   :alt: Routed layout of releases 1.0 and 1.1

   Routed layout of releases 1.0 and 1.1.

Release 1.1 was made as an ECO on this layout, so the targets of the 120 MHz
block are given against release 1.1 in `Release 1.1`_. Release 1.0's own
figures are in run 010, and run 011 sets them beside release 1.1's.

Release 1.1
-----------

Release 1.1 adds CONFIG.WINDOW, a flat window for calibration signals, with
header bit 19 and ID 0x56534D02 (interface specification, Changes in release
1.1). It was made as an ECO on the routed layout of release 1.0. ``eco/``
holds the RTL and bench patches, and ``flow/eco1_*.tcl`` adds 34 cells to the
release 1.0 database without moving, resizing or removing any of its cells.
Run 011 made the ECO and signed it off, and run 012 built the release from
commit ad6d693.

.. figure:: images/eco1_east.png
   :alt: South-east corner of release 1.1 with the added cells in red

   South-east corner of release 1.1, with the added cells in red (``make
   eco1-image``, run 011). The APB registers are at the bottom, and the
   sequencer copies and the header gate lie near y = 400.

.. figure:: images/eco1_west.png
   :alt: West strip of release 1.1 with the added cells in red

   West strip of release 1.1 with the coefficient select, added cells in red.

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives each target of the 120 MHz block against what was measured
on release 1.1, with the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 38 22

   * - Target
     - Specification
     - Measured
     - Run
   * - Bit-exact records
     - Every word against the reference model
     - All 91 words of every record in 12 bench runs (Hann and flat
       windows), also on the synthesized and final netlists
     - Sign-off bench and gatesim, runs 011 and 012
   * - Snapshot period, sustained
     - At most 11,500 cycles
     - 11,259 cycles (LANES = 1, butterfly depth 7), equal with either window
     - Bench ``workload`` and ``window``, FIGURE snapshot_cycles, runs 011
       and 012
   * - Record latency, fixed
     - At most 12,000 cycles
     - 11,005 cycles at N = 1, 4, 12 and 16, either window
     - Bench, FIGURE record_latency_cycles, runs 011 and 012
   * - Core clock
     - 120 MHz at slow, 1.08 V, 125 C
     - Setup slack +0.376 ns at slow, worst path an accumulator SRAM read
     - Sign-off slack, runs 011 and 012, with the paths in run 008
   * - Hold
     - At slow and fast
     - +0.040 ns at fast (SRAM data input) and +0.173 ns at slow, SRAM
       inputs unchanged by the ECO
     - Sign-off slack and hold table, runs 011 and 012
   * - Clock tree
     - IHP fanout 8, skew
     - Insertion 1.96 ns, register skew 0.33 ns at slow
     - Sign-off clocks, runs 011 and 012, with the tree in run 008
   * - Standard cells
     - 32,000 planned, synthesis at most 48,000
     - 39,806 for the patched RTL, which is synthesized only as the
       reference, and 39,409 at the freeze
     - Sign-off size, runs 010 and 012
   * - Starting utilization
     - 53%
     - 52.90% (58.9% routed, with scan, tree and repair)
     - ``make floorplan``, ``make check-floorplan``, run 010
   * - Outline
     - 2,830,000 to 2,860,000 um2 at the freeze, 2:1
     - Die 2,391.04 x 1,195.58 um (2,858,680 um2), core 2,351.04 x
       1,175.58 um, fixed in numbers
     - Sign-off goals, ``make check-floorplan``, run 010
   * - Layers
     - Signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - Signals on Metal2 to Metal5, nothing on TopMetal2
     - Sign-off routing, run 010
   * - DRC and LVS
     - Kit decks, no waiver
     - 0 markers, LVS clean (SRAMs as black boxes)
     - Sign-off drc and lvs, runs 011 and 012
   * - Static IR drop
     - 3% per rail
     - 0.090% per rail, fed only at the strap ends
     - Sign-off ir, runs 011 and 012
   * - Idle power
     - At most 15% of full load
     - 8.7% (N = 1), 12.9% (N = 16)
     - ``make power-eco1``, runs 011 and 012
   * - Quarter-rate power
     - At most 40% of full load
     - 32.2% (N = 1), 34.3% (N = 16)
     - ``make power-eco1``, runs 011 and 012
   * - Coverage
     - 90% of lines and branches
     - 99.9% of lines, 99.6% of branches
     - Sign-off coverage, runs 011 and 012
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 27 and 17 by the design's own bench (release bars), 30 and 18 with the
       cell checks
     - Sign-off mutants, runs 011 and 012
   * - Equivalence
     - Netlist equal to the RTL
     - Placed ECO netlist proved equal to the patched RTL, final netlist to
       its synthesis. Sign-off's RTL comparison rests 372 of 15,594 points
       on 20,000 random cycles.
     - ``make eco1-equivalence``, sign-off equiv and rtl, runs 011 and 012
   * - Scan
     - Full scan
     - 8 chains of 534 to 536 flops on clk, 1 of 89 on pclk, each shifted
     - ``make scan-shift-eco1``, runs 011 and 012
   * - Reset
     - No unknown control output
     - None in 3,796 samples after reset
     - ``make xcheck-eco1``, runs 011 and 012
   * - ECO
     - At most 80 cells added, no release 1.0 cell moved, resized or removed
     - 34 added, none moved, resized or removed, 50 nets of release 1.0
       routed again, rows full
     - Sign-off frozen and goals, ``make check-eco``, runs 011 and 012

Notes
~~~~~

- A capture that took WINDOW from the APB register instead of the interval
  copy would pass every bench run, because CONFIG changes only while the
  core is disabled. Only the crossing check and the equivalence proof
  against the patched RTL would see it.
- At a release only the design's own bench counts for mutants. In the draw
  of release 1.1 and the grade, whose RTL is the same, 23, 27 and 32 of the
  whole draw and 95, 98 and 105 of the control draw then survive (90% and
  85%, above both bars, runs 012 and 015). The cell checks catch all of them
  but 98.

Release 1.2: 133 MHz grade
--------------------------

Release 1.2 is the 133 MHz grade (7.5 ns at the slow corner) of release 1.1
for the chip's faster variant. It has release 1.1's function cycle for cycle
and release 1.0's outline, pins, pin order and supply straps (specification,
Release 1.2: 133 MHz grade). It is a new layout from synthesis on.
``grade/`` holds its design file and make rules, ``make`` copies ``rtl/`` and
``tb/`` with release 1.1's patches to ``build/g133/src``, and the flow's own
stages run there with ``constraints/vicuna_sma_133_*.sdc`` and
``flow/settings_133.tcl``. Each macro's read registers stand at its DOUT pins
with no buffer between, and every macro leads them by at least release 1.0's
clock lead. Run 013 was the grade's trial and run 014 its closure, and run 015
built the release from commit bbe4a56.

.. figure:: images/g133_layout.png
   :alt: Routed layout of the 133 MHz grade

   Routed layout of the 133 MHz grade.

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives each target of the 133 MHz grade, release 1.2, against what
was measured on it, with the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 38 22

   * - Target
     - Specification
     - Measured on release 1.2
     - Run
   * - Function and cycles
     - Release 1.1's at every port and clock gate window
     - Every record word of the 12 bench runs against the model with clk at
       7.5 ns, snapshot period 11,259 and record latency 11,005 cycles, and
       cell checks in 12 runs
     - Sign-off bench, gatesim and extra bench, ``make cell-checks-g133``,
       run 014
   * - Core clock
     - 133 MHz (7.5 ns) at slow, 1.08 V, 125 C
     - Setup slack +0.431 ns at slow, in both modes
     - Sign-off slack, run 014
   * - Hold
     - At slow and fast
     - +0.066 ns at fast, +0.197 ns at slow
     - Sign-off slack, run 014
   * - SRAM read
     - Register at each DOUT pin, no buffer, at least release 1.0's macro
       clock lead at both corners
     - 352 read registers at most 28.7 um from their pins, no buffer, and a
       lead 0.017 to 0.225 ns above release 1.0's at every macro and corner
     - ``make check-read-registers-g133``, ``make check-macro-lead-g133``,
       run 014
   * - Clock tree
     - IHP fanout 8, skew
     - Insertion 1.886 ns, register skew 0.446 ns at slow, port skew
       0.270 ns
     - Sign-off clocks, run 014
   * - Cell area
     - At most 16,000 um2 over release 1.0 at the first synthesis
     - +5,280 um2 (535,696 um2), 40,487 cells
     - Run 013
   * - Starting utilization
     - 53% within half a point
     - 53.09% (59.1% routed)
     - ``make check-floorplan-g133``, runs 013 and 014
   * - Outline, pins, supply pins
     - Release 1.0's
     - Ports, pins, pin order and outline frozen against release 1.0's DEF,
       and the abstract equal in size, with 252 signal and 2 supply pins
     - Sign-off frozen, ``make check-abstract-g133``, run 014
   * - Port budgets
     - 3.3 ns west, 4.2 ns east, 18 ns APB, external
     - +0.873 ns at ``s_valid`` and +1.880 ns at ``r_data`` on the flow's
       extraction
     - Sign-off slack, ``make g133-timing-record``, run 014
   * - DRC and LVS
     - Kit decks, no waiver
     - 0 markers, LVS clean (SRAMs as black boxes), and 0 markers from the
       stricter antenna deck
     - Sign-off drc and lvs, run 014, and ``make antenna``, run 015
   * - Static IR drop
     - 3% per rail
     - 0.122% per rail
     - Sign-off ir, run 014
   * - Idle power
     - At most 15% of full load, clk at 7.5 ns
     - 9.5% (N = 1), 13.9% (N = 16)
     - ``make power-g133``, run 014
   * - Quarter-rate power
     - At most 40% of full load
     - 32.8% (N = 1), 35.1% (N = 16)
     - ``make power-g133``, run 014
   * - Coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 in control
     - 99.9% of lines and 99.6% of branches. The design's own bench catches
       90% and 85% (release bars), and only 98 survives with the cell
       checks.
     - Sign-off coverage and mutants, run 014
   * - Equivalence
     - Netlist equal to the RTL
     - Placed netlist proved equal to release 1.1's RTL
     - ``make g133-ci-flow``, sign-off equiv and rtl, run 014
   * - Scan and reset
     - Full scan, no unknown control output
     - 8 chains of 534 or 535 flops on clk and 1 of 89 on pclk, each
       shifted. None unknown in 3,796 checks.
     - ``make scan-shift-g133``, ``make xcheck-g133``, run 014

Notes
~~~~~

- The grade keeps release 1.0's macro clock lead by delaying the read
  registers (up to 0.25 ns), not by clocking the macros earlier. The lead
  helps the read path, but the hold at ADDR and DIN gains nothing from it.
  That hold is +0.057 ns or more at every macro on the flow's extraction
  (run 014), against +0.028 ns in release 1.0. The delay raises the grade's
  register skew to 0.446 ns and its port skew to 0.270 ns (integration
  notes, Release 1.2: 133 MHz grade).
- The grade's pins are copied from release 1.0's placed layout, which make
  builds from the release 1.0 scripts first, because release 1.0's pin
  placement follows its cell placement. No DEF is committed.
- The flow's own extraction reads the grade's setup 0.119 ns below
  sign-off's (run 014), so the flow's reports are pessimistic by that much.

Release 1.3: spare cells
------------------------

Release 1.3 is the 133 MHz grade laid out again with 776 spare cells, so
that a change found after the base layers are made can be made in the metal
layers alone (specification, Release 1.3: spare cells). It has release 1.2's
function cycle for cycle, its constraints, and release 1.0's outline, pins,
pin order, supply straps and macro places.

``grade/spare.mk`` shares the grade's source copy, synthesis, floorplan and
global placement. It runs a spare stage (``flow/spares.tcl``) on that
placement and then the grade's later stages in ``build/g133s``. The stage
puts 24 clusters of 29 cells on a 225 um grid and a group of 8 at both ends
of each of the five macro channels. It ties every input low and holds every
spare and tie net in place as dont_touch. ``flow/settings_133_spare.tcl``
holds the plan, and runs 016 and 017 record how it was set and what it cost.

.. figure:: images/g133s_layout.png
   :alt: Routed layout of release 1.3 with its spare groups framed in red

   Routed layout of release 1.3, with its spare groups framed in red.

Sign-off and release build
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 017 signed release 1.3 off with SIGNOFF PASS for
``vicuna_sma_133_spare`` in 30 checks with ``--record``. The sign-off ran in
both modes (``func``, ``shift``) at the slow, typical and fast corners, with
release 1.0's frozen ports, pins, pin order and outline, and every own check
passes.

Run 018 built release 1.3 from a fresh clone of commit b540bd3, and ``make
release`` ended with status 0 in 3 h 2 min. ``make signoff`` rebuilt releases
1.0 and 1.1 byte for byte as run 012 and release 1.2 as run 015, laid out
release 1.3 byte for byte as run 017, and gave SIGNOFF PASS at all four
levels with every own check passing. ``make handoff`` passed its SDC check on
each release, and the release bars gave SIGNOFF PASS in 31 checks.

The commits after b540bd3 add release 1.3 to ``make antenna`` and mend its
path to release 1.1's GDS, merge the two macro-lead bad cases into one
recipe, and change documents and run records. None of them changes the
design, constraints, flow or sign-off configuration.

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives each target of release 1.3 against what was measured on it,
with the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 38 22

   * - Target
     - Specification
     - Measured on release 1.3
     - Run
   * - Function and cycles
     - Release 1.2's at every port and clock gate window
     - The grade's function group (the same source, bench and design file),
       and the final netlist in gate simulation, with snapshot period 11,259
       and record latency 11,005 cycles
     - Sign-off bench and gatesim, run 017
   * - Core clock
     - 133 MHz (7.5 ns) at slow, 1.08 V, 125 C
     - Setup slack +0.469 ns at slow, in both modes (grade +0.431)
     - Sign-off slack, run 017
   * - Hold
     - At slow and fast
     - +0.071 ns at fast, +0.198 ns at slow
     - Sign-off slack, run 017
   * - Spare area
     - At most 10,000 um2, tie cell for every eight tied pins
     - 776 spares, 9,913.9 um2 (24 clusters, 10 channel groups, 164 tie
       nets)
     - ``make spare-cost``, ``make check-spares-g133s``, runs 016 and 017
   * - Starting utilization
     - 53% within half a point, spares counted
     - 53.45% (53.09% without spares, 59.6% routed)
     - ``make check-floorplan-g133s``, run 017
   * - Spare state
     - Every input tied, outputs open, no spare on a chain, dont_touch, fixed
       at its planned place, full mix in every group
     - All 776 as planned. The bad case with one spare wired into the logic
       is refused.
     - ``make check-spares-g133s`` and ``-bad``, run 017
   * - Distance to a spare
     - Measured, channels included
     - At most 457 um for the kinds of the channel groups, 658 um for the
       rest
     - Spare stage, run 016
   * - SRAM read
     - Register at each DOUT pin, no buffer, at least release 1.0's macro
       clock lead at both corners
     - 352 read registers, no buffer, and a lead at or above release 1.0's
       at every macro and corner
     - ``make check-read-registers-g133s``, ``make
       check-macro-lead-g133s``, run 017
   * - Clock tree
     - IHP fanout 8, skew
     - Insertion 1.948 ns, register skew 0.465 ns at slow, port skew
       0.307 ns
     - Sign-off clocks, run 017
   * - Outline, pins, supply pins, macros
     - Release 1.0's
     - Ports, pins, pin order and outline frozen against release 1.0's DEF,
       the abstract equal shape for shape, and the eight macros at release
       1.0's places
     - Sign-off frozen, ``make check-abstract-g133s``, ``make
       check-floorplan-g133s``, run 017
   * - DRC and LVS
     - Kit decks, no waiver
     - 0 markers, LVS clean (SRAMs as black boxes), and 0 markers from the
       stricter antenna deck
     - Sign-off drc and lvs, ``make antenna-1.3``, run 017
   * - Static IR drop
     - 3% per rail
     - 0.151% per rail
     - Sign-off ir, run 017
   * - Idle power
     - At most 15% of full load, clk at 7.5 ns
     - 8.8% (N = 1), 12.9% (N = 16)
     - ``make power-g133s``, run 017
   * - Quarter-rate power
     - At most 40% of full load
     - 32.3% (N = 1), 34.3% (N = 16)
     - ``make power-g133s``, run 017
   * - Equivalence
     - Netlist equal to the RTL
     - Final netlist equal to the grade's synthesis and to the patched RTL,
       spares included
     - Sign-off equiv and rtl, run 017
   * - Scan
     - Full scan, spare flops excepted
     - 8 chains of 534 or 535 flops on clk and 1 of 89 on pclk, each
       shifted, with 58 spare flops named off the chains
     - ``make scan-shift-g133s``, ``make check-floorplan-g133s``, run 017

Notes
~~~~~

- Spares reach every logic cell within the distances of the table above.
  The places farthest from a spare are the strip north of S4, which falls
  between grid rows, and the middle of A0's south channel, 390 um from
  either channel group (run 016).
- The open layout tool cannot read the router's databases. The spare check
  needs the dont_touch marks, which DEF does not carry, so it runs in the
  router (Tools, Versions and steps).

Release 1.4: input-range flag
-----------------------------

Release 1.4 adds header bit 18 LARGE, set when a component of a sample
accepted in the interval lies outside -16384 to 16383, and reads ID as
0x56534D03 (interface specification, Changes in release 1.4). It is a
metal-only change on release 1.3 (specification, Release 1.4: input-range
flag). Everything else is release 1.3's, cycle for cycle at 7.5 ns.

``eco/eco2_rtl.patch`` gives the RTL, which is synthesized only as the
reference for equivalence. The change stage (``flow/eco2_change.tcl``,
``make layout-eco2``) opens release 1.3's final database and refuses it
unless its DEF, GDS and SPEFs have run 017's checksums. It finds the nets
that it taps by query, wires 20 of release 1.3's spares chosen by distance
and routes the 65 nets whose pins changed. No cell is added, removed, moved
or resized, and only Metal1 to Metal5 and Via1 to Via4 differ from release
1.3's GDS. ``grade/eco2.mk`` holds the level ``vicuna_sma_133_eco2`` and its
build folder ``build/eco2``.

.. figure:: images/eco2_change.png
   :alt: Release 1.4's change over release 1.3's layout, with the used
         spares, new nets and rerouted nets

   Release 1.4's change over release 1.3's layout (``make eco2-image``, run
   020). The 20 spares used are in red, the new nets in orange, and the 39
   nets of release 1.3 that were routed again in blue. The long orange net
   is ``word_large``, which runs from the word register in the west strip
   across the sample and accumulator columns to the flag at the east end of
   the channel between A1 and A2.

Sign-off and release build
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 020 signed release 1.4 off on commit 1a6ad90 with SIGNOFF PASS for
``vicuna_sma_133_eco2`` in 30 checks with ``--record``. The sign-off ran in
both modes at the slow, typical and fast corners. Its [frozen] table held the
base layers, ports, pins, pin order and outline against release 1.3's final
DEF, with no cell added, removed, moved or resized, and equivalence was
checked against the resynthesized patched RTL. Every own check of release
1.4 passes (run 020).

Run 021 built release 1.4 from a fresh clone of commit 7db42eb, and ``make
release`` ended with status 0 in 3 h 8 min. ``make signoff`` signed off
releases 1.0, 1.1 and 1.4 side by side, then 1.2 and 1.3, and gave SIGNOFF
PASS at all five levels with every own check passing. It rebuilt releases
1.0 to 1.3 byte for byte as runs 012, 015 and 017, and release 1.4's change
came out as run 020's. ``make handoff`` passed its SDC check on each release
and the mask comparison on release 1.4, and the release bars gave SIGNOFF
PASS in 31 checks. ``build/handoff/1.0`` to ``1.4`` hold the views that the
integration notes describe (integration notes, Views). Open items would stand
in ``tb/pending``, which holds only its locked row.

The commits after 7db42eb add run 021's record, change the README and run
records, and drop an unused procedure and a stray heading from the change
stage's scripts. The stage gives the same layout with them (final DEF
0ac59db1...).

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives each target of release 1.4 against what was measured on it,
with the run that gave it. Run 020's figures are from the layout that the
change stage of commit 506c7ba made and from the sign-off on commit 1a6ad90.
Run 021 rebuilt that layout byte for byte from commit 7db42eb and passed the
same checks.

.. list-table::
   :header-rows: 1
   :widths: 16 24 38 22

   * - Target
     - Specification
     - Measured on release 1.4
     - Run
   * - LARGE and ID
     - Header bit 18 per interval, cleared at each interval's first capture
       and copied once per complete interval. ID 0x56534D03.
     - Every case of the large run against the model (components at 16384,
       -16385, 16383 and -16384, first and last word, ENABLE set once over
       three intervals at N = 1 and 16 with headers 1, 0, 0, pending record,
       dropped intervals, core and APB reset, ID), and bit 18 of every
       record of the other 11 runs, on the RTL and the final netlist
     - Sign-off bench and gatesim, ``make bench-eco2``, run 020
   * - New cases fail on release 1.3
     - Every new case
     - All nine cases fail on release 1.3's RTL
     - ``make bench-eco2-bad``, run 020
   * - Mutants of the changed lines
     - Every one caught
     - 30 of 33 caught by the large run. The 3 that no port can show are
       listed with their reasons.
     - ``make mutants-eco2``, run 020
   * - Cycles
     - Release 1.3's
     - Snapshot period 11,259 and record latency 11,005 cycles
     - Bench FIGURE lines, run 020
   * - Metal-only
     - No cell added, removed, moved or resized, filler and ties included.
       Only Metal1 to Metal5 and Via1 to Via4 change.
     - 0, 0, 0 and 0, with 69 nets routed anew. Of the 36 GDS layers only
       the drawing layers of Metal1 to Metal5 and Via1 to Via4 differ, and
       every base layer, TopVia1 and TopMetal1 are identical.
     - Sign-off frozen and goals, ``make check-masks-eco2``, run 020
   * - Base
     - Release 1.3 as run 017 made it
     - Final DEF, GDS and both SPEFs equal to run 017's. The stage refuses a
       base with another GDS sum.
     - ``make check-rebuild``, ``make eco2-base-bad``, run 020
   * - Core clock
     - 133 MHz (7.5 ns) at slow
     - Setup slack +0.469 ns at slow in both modes, as release 1.3, and
       +0.721 ns on the new logic by the flow's extraction
     - Sign-off slack, run 020
   * - Hold
     - At slow and fast
     - +0.071 ns at fast, +0.198 ns at slow, as release 1.3
     - Sign-off slack, run 020
   * - New clock sinks
     - Each on the named register's net and branch
     - ``interval_large`` on ``interval_average[0]``'s leaf of
       ``word_valid``'s ungated branch, and ``record_large`` with
       ``record_average[0]`` behind the record gate. Register skew
       0.465 ns, port skew 0.306 ns.
     - Change stage, sign-off clocks, run 020
   * - Spares
     - Used ones wired, the rest tied and open
     - 20 used, 756 left (56 of 58 flops). The bad case with an unused spare
       wired is refused.
     - ``make check-spares-eco2`` and ``-bad``, run 020
   * - Scan
     - Full scan, only unused spare flops off the chains
     - Chains 3 and 4 at 536 and 535 flops, each shifted. A used spare flop
       taken off its chain is refused.
     - ``make scan-shift-eco2``, ``make check-floorplan-eco2`` and ``-bad``,
       run 020
   * - Equivalence
     - Final netlist equal to the patched RTL
     - Proved equal to its synthesis (sign-off equiv) and by the project's
       own proof
     - Sign-off equiv and rtl, ``make eco2-equivalence``, run 020
   * - Abstract, pins, macro lead
     - Release 1.3's
     - Abstract equal shape for shape, and the lead within 2 ps of release
       1.3's at every macro and corner
     - ``make check-abstract-eco2``, ``make check-macro-lead-eco2``, run 020
   * - DRC, LVS, IR drop
     - Kit decks, no waiver, and 3% per rail
     - 0 markers, LVS clean, and 0.151% per rail
     - Sign-off drc, lvs and ir, run 020
   * - Power
     - Idle at most 15% and quarter rate at most 40% of full load
     - 8.8% and 32.3% at N = 1, 13.0% and 34.4% at N = 16, and 17.849 mW in
       standard cells at full load, N = 1
     - ``make power-eco2``, run 020

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI (``.ci/run``) runs the function group of each release once. Release
1.3's is the grade's, with the same source, bench and design file. CI also
runs the flows to global placement with the equivalence proofs and early
sign-offs, and for release 1.3 the spare stage on the grade's global
placement with the floorplan and scan check, the spare check and the early
sign-off. For release 1.4 it runs the unit benches, the reset X check, the
patched RTL's synthesis (the equivalence reference), the mask check's bad
case on a small layout of two kit cells, the new bench cases' failure on
release 1.3's RTL and release 1.4's function sign-off. The change stage
itself needs release 1.3's routed layout, which CI does not build, so the
stage, its sign-off and its own checks on the layout run in ``make signoff``
alone. No part of CI is left out.

CI prints each step's time. The function sign-offs take most of it and
spread their mutant runs over every free core, so three of them run in one
lane and release 1.4's runs at the end of the layout lane, beside them. The
time of CI therefore follows the load on the machine:

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 14 24

   * - Commit
     - Steps
     - Machine
     - Time
     - Function sign-offs
   * - 1a6ad90, clean clone
     - 25
     - Shared with release 1.4's whole sign-off (load average up to 28)
     - 19 min 56 s
     - 459, 433, 441 and 266 s
   * - db48b2c
     - 25
     - Nothing else running
     - 16 min 22 s
     - 316, 349, 410 and 280 s
   * - 5d969ec (release 1.3)
     - 19
     - Idle
     - 14 min 21 s
     -
   * - b540bd3 (release 1.3)
     - 19
     - Beside two sign-offs (the first hour of run 018)
     - 23 min 26 s
     -

CI thus stays under 20 minutes only while no more than one other sign-off
shares the machine.

Notes
~~~~~

- Release 1.4 is the first metal-only change on release 1.3. The change
  stage finds the three load enables that it taps by simulating release
  1.3's netlist on 512 random states, which proves nothing alone. The
  equivalence proofs of run 020 are what show that the taps are right.
- Three mutants of release 1.4's changed lines survive every run: the reset
  value of ``interval_large``, that of ``record_large``, and a set that wins
  over the clear. ``tests/cases/mutants/eco2/equivalent.txt`` gives the
  reason that no port can show each of them. No tool has proved it.
- Mutant 112 of release 1.0's draw (lane 0's clock-gate enable held at 1)
  is not killed by release 1.4's bench. The lane's registers take the same
  values on the extra clock edges, so every port carries the same value in
  every cycle, and the cell checks judge 23 named gates, of which the lane's
  gate is not one. A window check of the lane's gate does kill it: release
  1.5's bench catches it in the workload run (``make mutant112-lp``, run
  024). So a simulation test can kill it, but release 1.4's bench has none,
  and for release 1.4 only sign-off's proof settles it. That proof has a CPU limit of 14 s and took 8.4 to 11.5 s in three CI
  runs. In a fourth, on a busy machine, it ran out, and 112 was counted as a
  survivor, which the bars still allowed.
- Sign-off allows twelve bench runs. Release 1.4's list replaces the grade's
  idle run with the large run, which holds ``s_ready`` high for the same
  check while a record leaves. The idle run itself still runs in the grade's
  list.
- The unit bench of the capture does not check ``word_large``. The large run
  and the equivalence proof cover it.
- Chain 3 has 536 flops in release 1.4 against 534 at least on ``clk``, the
  most that the floorplan and scan check's balance rule allows.

Release 1.5: root clock gate
----------------------------

Release 1.5 is release 1.4's function on new base layers, with a root
clock gate above the ``clk`` pin in front of every unit but the sequencer
and the capture. Run 024's picture of it marked the root gate in black and
the always-on clock trunks to the west strip and the centre in orange, with
their 63 sinks in red. Idle power falls from 1.569 to 0.649 mW and full load
from 17.849 to 17.615 mW at N = 1 (run 024). The README gives its targets
against the measured figures, and the specification, the integration notes
and the power report each have a section Release 1.5. Run 026 built the
release from commit 8f1c9cd with ``make release`` on an idle machine, and
its layout equals run 024's. Release 1.5's draw at the release bars, which
count the design's own bench alone, leaves mutants 104 (the root enable of
the present value alone) and 107 (a sample memory's gate enable without
reset) alive besides 99. The extra bench's cell and root gate checks catch
both in ``make signoff``.

CI runs release 1.5's function group whole with the others. With release
1.5's group added, the 32 steps took 709 s and 847 s in two runs on an idle
machine (run 026). From commit ad03d9e to 8f1c9cd, CI had left release
1.1's function sign-off out by an estimate made beside release 1.5's first
release build (run 025), where the 32 steps took 53 min 42 s.

Release 1.6: reset edges and late disable
-----------------------------------------

.. image:: images/lp_root.png
   :width: 600

Release 1.6 is release 1.5 with those three faults mended, laid out anew in
release 1.5's place. Each reset is taken at edges of its own clock, the
ports at the third, and a complete snapshot is finished whatever ENABLE
does. A core reset shorter than a ``pclk`` cycle still clears RECORDS and
LAST_SEQUENCE, through a catch register in front of the status receiver's
reset synchronizer. The picture (run 029) marks the root gate in black and
the always-on clock trunks in orange, with their 64 sinks in red. The
README gives its targets against the measured figures, and the
specification, the interface, the integration notes and the power report
each have a section Release 1.6.

Run 029 laid release 1.6 out on commit 829c37f and signed it off there with
SIGNOFF PASS in 30 checks, with the locked bench's runs at the third
``clk`` edge of a core reset (``+reset_edge=3``). Sign-off gives setup
+0.391 ns at slow and hold +0.039 ns at fast. Idle power is 0.642 mW, 40.9%
of release 1.4's, and full load 17.932 mW at N = 1, 100.5% of release
1.4's. The design's own runs reach 99.9% of the RTL's lines and catch 27 of
30 mutants and 15 of 20 in control logic, and with the extra benches 30 and
19. The layout keeps release 1.5's structure with one spare flop fewer in
each spare cluster (752 spares), as the first layout of release 1.6 had it.
Run 030 built it from a fresh clone of commit 0d88e29 with ``make
release``: every release's sign-off, the hand-off and release 1.6's release
bars passed, and every layout came out byte for byte as its run had built
it, release 1.6 as run 029.

Release 1.6's first layout (run 027, commit 94c4cf0) lacked the catch
register, and its sign-off was open on the locked bench's check of the
first edge. Run 028 built that layout from a fresh clone of commit 4499387.
It is built at commit 74ee066, where ``make check-rebuild`` holds it to run
027's checksums. Release 1.5's layout is built at commit 8f1c9cd, where
``make check-rebuild`` holds it to run 026's.

Open in every release
---------------------

These items hold for every release.

- The kit's density rules were not checked, because the block draws no
  metal fill. The SRAMs are black boxes to DRC and LVS.
- Glitch power and the macros' own power are not in the power figures, and
  full load at N = 16 is composed from two measured windows (Standard-cell
  power, Method).
- Mutant 98 of the control draw (``record_sent`` never cleared) survives
  every run of releases 1.0 to 1.5, and as mutant 99 every run of release
  1.6. ``make prove-mutant98`` proves on release 1.0, and ``make
  prove-mutant98-lp`` on release 1.6 (run 031), that it changes nothing
  reachable from reset, in two tool steps joined by an argument that no
  tool checks (Tools, Mutant 98). Release 1.6's proof clocks the record
  path by ``clk``, and the root gate rule gives each unit clock equal to
  its twin on ``clk``.
- The DRC of the release bars leaves out the kit's extra rules for a block of
  this size. The whole deck ran in ``make signoff`` before it, with 0
  markers, as runs 010, 018, 021 and 026 record.
- Flat timing across a hierarchy does not apply, because the block is flat.
- The kit's antenna deck credits a net with a diode even at the metal layers
  below the one that joins it. Crediting a diode only at the layers that
  join it (``make antenna``), the deck found 0 markers on the GDS of
  releases 1.0, 1.1 and 1.2 built in run 015, on release 1.3's GDS of run
  017, on release 1.4's of run 020, on release 1.5's of run 026 and on
  release 1.6's of runs 027 and 029. Its bad case has no diode, so it shows
  that the check can fail, not that the diode credit changed. It takes 11 to
  21 minutes a layout, so it is neither in ``make signoff`` nor in CI.
