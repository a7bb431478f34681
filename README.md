# Vicuna-SMA

Vicuna-SMA is the spectral-matrix wave analyzer of a plasma wave instrument
ASIC, hardened as one flat block (`vicuna_sma`) on IHP SG13G2 at 120 MHz. It
takes five-component samples (three magnetic, two electric) from the filter
bank on its west edge, transforms each 256-sample snapshot, accumulates the
5x5 Hermitian spectral matrix over 1 to 16 snapshots in 12 bands of eight
bins, and sends a 91-word record of binary16 matrix terms and wave parameters
(wave normal, ellipticity, planarity) to the telemetry buffer on its east
edge. The processor controls it over APB from the south edge.

| Release 1.0 and 1.1, 120 MHz | Release 1.2, 133 MHz grade | Release 1.3, grade with spare cells (framed in red) |
|---|---|---|
| ![Routed layout of releases 1.0 and 1.1](doc/images/layout.png) | ![Routed layout of the 133 MHz grade](doc/images/g133_layout.png) | ![Routed layout of release 1.3 with its spare groups framed](doc/images/g133s_layout.png) |

Release 1.4's change over release 1.3's layout (`make eco2-image`, run 020):
the 20 spares used in red, the new nets in orange, and the 39 nets of release
1.3 that were routed again in blue. The long orange net is `word_large`,
from the word register in the west strip across the sample and accumulator
columns to the flag at the east end of the channel between A1 and A2.

![Release 1.4's change: used spares, new nets and rerouted nets over release 1.3's layout](doc/images/eco2_change.png)

This is release 1.4, which adds header bit 18 LARGE, set when a component
of a sample accepted in the interval lies outside -16384 to 16383, and ID
0x56534D03 (interface, Changes in release 1.4). It is a metal-only change on
release 1.3: `eco/eco2_rtl.patch` gives the RTL, which is synthesized only as
the reference for equivalence, and the change stage (`flow/eco2_change.tcl`,
`make layout-eco2`) opens release 1.3's final database, refuses it unless its
DEF, GDS and SPEFs have run 017's checksums, finds the nets that it taps by
query, wires 20 of release 1.3's spares chosen by distance and routes the 65
nets whose pins changed. No cell is added, removed, moved or resized, and
only Metal1 to Metal5 and Via1 to Via4 differ from release 1.3's GDS
(specification, Release 1.4: input-range flag). Everything else is release
1.3's, cycle for cycle at 7.5 ns. `grade/eco2.mk` holds the level
`vicuna_sma_133_eco2` and its build folder `build/eco2`.

Release 1.4 was signed off in run 020, on commit 1a6ad90: SIGNOFF PASS for
`vicuna_sma_133_eco2` in 30 checks with `--record`, in both modes at the slow, typical
and fast corners, with [frozen] base layers, ports, pins, pin order and
outline against release 1.3's final DEF, no cell added, removed, moved or
resized, and equivalence against the resynthesized patched RTL. Every own
check of release 1.4 passes (run 020). Release 1.4 was built from a fresh
clone of commit 7db42eb (run 021): `make release` ended with status 0 in
3 h 8 min. `make signoff` signed off releases 1.0, 1.1 and 1.4 side by side,
then 1.2 and 1.3, and gave SIGNOFF PASS at all five levels with every own
check passing; it rebuilt releases 1.0 to 1.3 byte for byte as runs 012, 015
and 017, and release 1.4's change came out as run 020's. `make handoff`
passed its SDC check on each release and the mask comparison on release
1.4, and the release bars gave SIGNOFF PASS in 31 checks. The commits after
7db42eb add run 021's record, change README and run records, and drop an
unused procedure and a stray heading from the change stage's scripts, which
give the same layout (final DEF 0ac59db1...).
`build/handoff/1.0` to `1.4` hold the views that the integration notes
describe. Open items would stand in `tb/pending`, which holds only its
locked row.

Release 1.3 is the 133 MHz grade laid out again with 776 spare cells,
so that a change found after the base layers are made can be made in the
metal layers alone (specification, Release 1.3: spare cells). It has release
1.2's function cycle for cycle, its constraints, and release 1.0's outline,
pins, pin order, supply straps and macro places. `grade/spare.mk` shares
the grade's source copy, synthesis, floorplan and global placement, runs a
spare stage on that placement (`flow/spares.tcl`) and then the grade's later
stages in `build/g133s`. The stage puts 24 clusters of 29 cells on a 225 um
grid and a group of 8 at both ends of each of the five macro channels, ties
every input low, and holds every spare and tie net in place as dont_touch.
`flow/settings_133_spare.tcl` holds the plan, and runs 016 and 017 record
how it was set and what it cost.

Release 1.2 is the 133 MHz grade (7.5 ns at the slow corner) of release
1.1 for the chip's faster variant, with release 1.1's function cycle for
cycle and release 1.0's outline, pins, pin order and supply straps
(specification, Release 1.2: 133 MHz grade). It is a new layout from
synthesis on: `grade/` holds its design file and make rules, `make` copies
`rtl/` and `tb/` with release 1.1's patches to `build/g133/src`, and the
flow's own stages run there with `constraints/vicuna_sma_133_*.sdc` and
`flow/settings_133.tcl`. Each macro's read registers stand at its DOUT pins
with no buffer between, and every macro leads them by at least release
1.0's clock lead.

Release 1.1 added CONFIG.WINDOW, a flat window for calibration signals
(interface specification, Changes in release 1.1), made as an ECO on the
routed layout of release 1.0: `eco/` holds the RTL and bench patches, and
`flow/eco1_*.tcl` adds 34 cells to the release 1.0 database without moving,
resizing or removing any of its cells.

Release 1.3 was signed off in run 017: SIGNOFF PASS for
`vicuna_sma_133_spare` in 30 checks with `--record`, in both modes (`func`,
`shift`) at the slow, typical and fast corners, with release 1.0's frozen
ports, pins, pin order and outline, and every own check passes. Release 1.3
was built from a fresh clone of commit b540bd3 (run 018): `make release`
ended with status 0 in 3 h 2 min. `make signoff` rebuilt releases 1.0 and
1.1 byte for byte as run 012 and release 1.2 as run 015, laid out release 1.3
byte for byte as run 017, and gave SIGNOFF PASS at all four levels with every
own check passing; `make handoff` passed its SDC check on each release, and
the release bars gave SIGNOFF PASS in 31 checks. The commits after b540bd3
add release 1.3 to `make antenna` and mend its path to release 1.1's GDS,
merge the two macro-lead bad cases into one recipe, and change documents
and run records, and none of the design, constraints, flow or sign-off
configuration.

CI (`.ci/run`) runs the function group of each release once (release 1.3's
is the grade's, with the same source, bench and design file), the flows to
global placement with the equivalence proofs and early sign-offs, and for
release 1.3 the spare stage on the grade's global placement with the
floorplan and scan check, the spare check and the early sign-off. For
release 1.4 it runs the unit benches, the reset X check, the patched RTL's
synthesis (the equivalence reference), the mask check's bad case on a small
layout of two kit cells, the new bench cases' failure on release 1.3's RTL
and release 1.4's function sign-off. The change stage itself needs release
1.3's routed layout, which CI does not build, so it, its sign-off and its
own checks on the layout run in `make signoff` alone. CI prints each step's
time. The function sign-offs take most of it and spread their mutant runs
over every free core, so three of them run in one lane and release 1.4's
runs at the end of the layout lane, beside them. On a clean clone of commit
1a6ad90 CI passed all 25 steps in 19 min 56 s while release 1.4's whole
sign-off shared the machine (load average up to 28); the four function
sign-offs took 459, 433, 441 and 266 s. On commit db48b2c, with nothing
else running, it passed all 25 steps in 16 min 22 s (function sign-offs
316, 349, 410 and 280 s). Release 1.3's CI, with 19 steps,
took 14 min 21 s on an idle machine and 23 min 26 s beside two sign-offs, so
CI stays under 20 minutes only while no more than one other sign-off shares
the machine. No part of CI is left out.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 6c4208a | 010 | first release |
| 1.1 | ad6d693 | 012 (ECO in run 011) | CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0 |
| 1.2 | bbe4a56 | 015 (trial in run 013, closure in run 014) | 133 MHz grade of release 1.1, laid out anew in the same outline |
| 1.3 | b540bd3 | 018 (plan in run 016, closure in run 017) | the grade laid out again with 776 spare cells for metal-only changes |
| 1.4 | 7db42eb | 021 (plan in run 019, change and sign-off in run 020) | header bit 18 LARGE and ID 0x56534D03, as a metal-only change on release 1.3 with 20 of its spares |

The first table gives each target of release 1.4 against what was measured
on it, with the run that gave it. Run 020's figures are from the layout that
the change stage of commit 506c7ba made and the sign-off on commit 1a6ad90;
run 021 rebuilt that layout byte for byte from commit 7db42eb and passed
the same checks. Release 1.3's figures are in the second table.

| Target | Specification | Measured on release 1.4 | Run |
|---|---|---|---|
| LARGE and ID | header bit 18 per interval, cleared at each interval's first capture, copied once per complete interval; ID 0x56534D03 | every case of the large run against the model (components at 16384, -16385, 16383 and -16384, first and last word, ENABLE set once over three intervals at N = 1 and 16 with headers 1, 0, 0, pending record, dropped intervals, core and APB reset, ID), and bit 18 of every record of the other 11 runs, on the RTL and the final netlist | sign-off bench and gatesim, `make bench-eco2`, run 020 |
| New cases fail on release 1.3 | every new case | all nine cases fail on release 1.3's RTL | `make bench-eco2-bad`, run 020 |
| Mutants of the changed lines | every one caught | 30 of 33 caught by the large run; 3 that no port can show are listed with their reasons | `make mutants-eco2`, run 020 |
| Cycles | release 1.3's | snapshot period 11,259 and record latency 11,005 cycles | bench FIGURE lines, run 020 |
| Metal-only | no cell added, removed, moved or resized, filler and ties included; only Metal1 to Metal5 and Via1 to Via4 change | 0, 0, 0 and 0; 69 nets routed anew; of the 36 GDS layers only the drawing layers of Metal1 to Metal5 and Via1 to Via4 differ; every base layer, TopVia1 and TopMetal1 are identical | sign-off frozen and goals, `make check-masks-eco2`, run 020 |
| Base | release 1.3 as run 017 made it | final DEF, GDS and both SPEFs equal to run 017's; the stage refuses a base with another GDS sum | `make check-rebuild`, `make eco2-base-bad`, run 020 |
| Core clock | 133 MHz (7.5 ns) at slow | setup slack +0.469 ns at slow in both modes, as release 1.3; +0.721 ns on the new logic by the flow's extraction | sign-off slack, run 020 |
| Hold | at slow and fast | +0.071 ns at fast, +0.198 ns at slow, as release 1.3 | sign-off slack, run 020 |
| New clock sinks | each on the named register's net and branch | `interval_large` on `interval_average[0]`'s leaf of `word_valid`'s ungated branch, `record_large` with `record_average[0]` behind the record gate; register skew 0.465 ns, port skew 0.306 ns | change stage, sign-off clocks, run 020 |
| Spares | used ones wired, the rest tied and open | 20 used, 756 left (56 of 58 flops); the bad case with an unused spare wired is refused | `make check-spares-eco2`, `-bad`, run 020 |
| Scan | full scan, only unused spare flops off the chains | chains 3 and 4 at 536 and 535 flops, each shifted; a used spare flop taken off its chain is refused | `make scan-shift-eco2`, `make check-floorplan-eco2`, `-bad`, run 020 |
| Equivalence | final netlist equal to the patched RTL | proved equal to its synthesis (sign-off equiv) and by the project's own proof | sign-off equiv and rtl, `make eco2-equivalence`, run 020 |
| Abstract, pins, macro lead | release 1.3's | abstract equal shape for shape; lead within 2 ps of release 1.3's at every macro and corner | `make check-abstract-eco2`, `make check-macro-lead-eco2`, run 020 |
| DRC, LVS, IR drop | kit decks, no waiver; 3% per rail | 0 markers, LVS clean; 0.151% per rail | sign-off drc, lvs and ir, run 020 |
| Power | idle at most 15%, quarter rate at most 40% of full load | 8.8% and 32.3% at N = 1, 13.0% and 34.4% at N = 16; 17.849 mW in standard cells at full load, N = 1 | `make power-eco2`, run 020 |

The second table gives each target of release 1.3 against what was measured
on it, with the run that gave it.

| Target | Specification | Measured on release 1.3 | Run |
|---|---|---|---|
| Function and cycles | release 1.2's at every port and clock gate window | the grade's function group (the same source, bench and design file); the final netlist in gate simulation, snapshot period 11,259 and record latency 11,005 cycles | sign-off bench and gatesim, run 017 |
| Core clock | 133 MHz (7.5 ns) at slow, 1.08 V, 125 C | setup slack +0.469 ns at slow, in both modes (grade +0.431) | sign-off slack, run 017 |
| Hold | at slow and fast | +0.071 ns at fast, +0.198 ns at slow | sign-off slack, run 017 |
| Spare area | at most 10,000 um2, tie cell for every eight tied pins | 776 spares, 9,913.9 um2 (24 clusters, 10 channel groups, 164 tie nets) | `make spare-cost`, `make check-spares-g133s`, runs 016 and 017 |
| Starting utilization | 53% within half a point, spares counted | 53.45% (53.09% without spares; 59.6% routed) | `make check-floorplan-g133s`, run 017 |
| Spare state | every input tied, outputs open, no spare on a chain, dont_touch, fixed at its planned place, full mix in every group | all 776 as planned; the bad case with one spare wired into the logic is refused | `make check-spares-g133s`, `-bad`, run 017 |
| Distance to a spare | measured, channels included | at most 457 um for the kinds of the channel groups, 658 um for the rest | spare stage, run 016 |
| SRAM read | register at each DOUT pin, no buffer, at least release 1.0's macro clock lead at both corners | 352 read registers, no buffer; lead at or above release 1.0's at every macro and corner | `make check-read-registers-g133s`, `make check-macro-lead-g133s`, run 017 |
| Clock tree | IHP fanout 8, skew | insertion 1.948 ns, register skew 0.465 ns at slow, port skew 0.307 ns | sign-off clocks, run 017 |
| Outline, pins, supply pins, macros | release 1.0's | ports, pins, pin order and outline frozen against release 1.0's DEF; abstract equal, shape for shape; eight macros at release 1.0's places | sign-off frozen, `make check-abstract-g133s`, `make check-floorplan-g133s`, run 017 |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean (SRAMs as black boxes); 0 markers from the stricter antenna deck | sign-off drc and lvs, `make antenna-1.3`, run 017 |
| Static IR drop | 3% per rail | 0.151% per rail | sign-off ir, run 017 |
| Idle power | at most 15% of full load, clk at 7.5 ns | 8.8% (N = 1), 12.9% (N = 16) | `make power-g133s`, run 017 |
| Quarter-rate power | at most 40% of full load | 32.3% (N = 1), 34.3% (N = 16) | `make power-g133s`, run 017 |
| Equivalence | netlist equal to the RTL | final netlist equal to the grade's synthesis and to the patched RTL, spares included | sign-off equiv and rtl, run 017 |
| Scan | full scan, spare flops excepted | 8 chains of 534 or 535 flops on clk, 1 of 89 on pclk, each shifted; 58 spare flops named off the chains | `make scan-shift-g133s`, `make check-floorplan-g133s`, run 017 |

The third table gives each target of the 133 MHz grade, release 1.2, against
what was measured on it, with the run that gave it.

| Target | Specification | Measured on release 1.2 | Run |
|---|---|---|---|
| Function and cycles | release 1.1's at every port and clock gate window | every record word of the 12 bench runs against the model with clk at 7.5 ns; snapshot period 11,259 and record latency 11,005 cycles; cell checks in 12 runs | sign-off bench, gatesim and extra bench, `make cell-checks-g133`, run 014 |
| Core clock | 133 MHz (7.5 ns) at slow, 1.08 V, 125 C | setup slack +0.431 ns at slow, in both modes | sign-off slack, run 014 |
| Hold | at slow and fast | +0.066 ns at fast, +0.197 ns at slow | sign-off slack, run 014 |
| SRAM read | register at each DOUT pin, no buffer, at least release 1.0's macro clock lead at both corners | 352 read registers at most 28.7 um from their pins, no buffer; lead 0.017 to 0.225 ns above release 1.0's at every macro and corner | `make check-read-registers-g133`, `make check-macro-lead-g133`, run 014 |
| Clock tree | IHP fanout 8, skew | insertion 1.886 ns, register skew 0.446 ns at slow, port skew 0.270 ns | sign-off clocks, run 014 |
| Cell area | at most 16,000 um2 over release 1.0 at the first synthesis | +5,280 um2 (535,696 um2), 40,487 cells | run 013 |
| Starting utilization | 53% within half a point | 53.09% (59.1% routed) | `make check-floorplan-g133`, runs 013 and 014 |
| Outline, pins, supply pins | release 1.0's | ports, pins, pin order and outline frozen against release 1.0's DEF; abstract equal in size, 252 signal and 2 supply pins | sign-off frozen, `make check-abstract-g133`, run 014 |
| Port budgets | 3.3 ns west, 4.2 ns east, 18 ns APB, external | +0.873 ns at `s_valid`, +1.880 ns at `r_data` on the flow's extraction | sign-off slack, `make g133-timing-record`, run 014 |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean (SRAMs as black boxes); 0 markers from the stricter antenna deck | sign-off drc and lvs, run 014; `make antenna`, run 015 |
| Static IR drop | 3% per rail | 0.122% per rail | sign-off ir, run 014 |
| Idle power | at most 15% of full load, clk at 7.5 ns | 9.5% (N = 1), 13.9% (N = 16) | `make power-g133`, run 014 |
| Quarter-rate power | at most 40% of full load | 32.8% (N = 1), 35.1% (N = 16) | `make power-g133`, run 014 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.9% of lines, 99.6% of branches; 90% and 85% by the design's own bench (release bars), only 98 surviving with the cell checks | sign-off coverage and mutants, run 014 |
| Equivalence | netlist equal to the RTL | placed netlist proved equal to release 1.1's RTL | `make g133-ci-flow`, sign-off equiv and rtl, run 014 |
| Scan and reset | full scan, no unknown control output | 8 chains of 534 or 535 flops on clk, 1 of 89 on pclk, each shifted; none unknown in 3,796 checks | `make scan-shift-g133`, `make xcheck-g133`, run 014 |

The fourth table gives each target of the 120 MHz block against what was
measured on release 1.1, with the run that gave it. Release 1.0's figures are
in run 010.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact records | every word against the reference model | all 91 words of every record in 12 bench runs (Hann and flat windows), also on the synthesized and final netlists | sign-off bench and gatesim, runs 011 and 012 |
| Snapshot period, sustained | at most 11,500 cycles | 11,259 cycles (LANES = 1, butterfly depth 7), equal with either window | bench `workload` and `window`, FIGURE snapshot_cycles, runs 011 and 012 |
| Record latency, fixed | at most 12,000 cycles | 11,005 cycles at N = 1, 4, 12 and 16, either window | bench, FIGURE record_latency_cycles, runs 011 and 012 |
| Core clock | 120 MHz at slow, 1.08 V, 125 C | setup slack +0.376 ns at slow, worst path an accumulator SRAM read | sign-off slack, runs 011 and 012; paths in run 008 |
| Hold | at slow and fast | +0.040 ns at fast (SRAM data input), +0.173 ns at slow; SRAM inputs unchanged by the ECO | sign-off slack and hold table, runs 011 and 012 |
| Clock tree | IHP fanout 8, skew | insertion 1.96 ns, register skew 0.33 ns at slow | sign-off clocks, runs 011 and 012; tree in run 008 |
| Standard cells | 32,000 planned, synthesis at most 48,000 | 39,806 for the patched RTL, which is synthesized only as the reference; 39,409 at the freeze | sign-off size, runs 010 and 012 |
| Starting utilization | 53% | 52.90% (58.9% routed, with scan, tree and repair) | `make floorplan`, `make check-floorplan`, run 010 |
| Outline | 2,830,000 to 2,860,000 um2 at the freeze, 2:1 | die 2,391.04 x 1,195.58 um (2,858,680 um2), core 2,351.04 x 1,175.58 um, fixed in numbers | sign-off goals, `make check-floorplan`, run 010 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off routing, run 010 |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean (SRAMs as black boxes) | sign-off drc and lvs, runs 011 and 012 |
| Static IR drop | 3% per rail | 0.090% per rail, fed only at the strap ends | sign-off ir, runs 011 and 012 |
| Idle power | at most 15% of full load | 8.7% (N = 1), 12.9% (N = 16) | `make power-eco1`, runs 011 and 012 |
| Quarter-rate power | at most 40% of full load | 32.2% (N = 1), 34.3% (N = 16) | `make power-eco1`, runs 011 and 012 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | sign-off coverage, runs 011 and 012 |
| Mutants | 26 of 30, 14 of 20 in control | 27 and 17 by the design's own bench (release bars), 30 and 18 with the cell checks | sign-off mutants, runs 011 and 012 |
| Equivalence | netlist equal to the RTL | placed ECO netlist proved equal to the patched RTL, final netlist to its synthesis; sign-off's RTL comparison rests 372 of 15,594 points on 20,000 random cycles | `make eco1-equivalence`, sign-off equiv and rtl, runs 011 and 012 |
| Scan | full scan | 8 chains of 534 to 536 flops on clk, 1 of 89 on pclk, each shifted | `make scan-shift-eco1`, runs 011 and 012 |
| Reset | no unknown control output | none in 3,796 samples after reset | `make xcheck-eco1`, runs 011 and 012 |
| ECO | at most 80 cells added, no release 1.0 cell moved, resized or removed | 34 added, none moved, resized or removed, 50 nets of release 1.0 routed again, rows full | sign-off frozen and goals, `make check-eco`, runs 011 and 012 |

Open and unchecked:

- The kit's density rules were not checked, since the block draws no metal
  fill. The SRAMs are black boxes to DRC and LVS.
- Glitch power and the macros' own power are not in the power figures, and
  full load at N = 16 is composed from two measured windows (Standard-cell
  power, Method).
- Mutant 98 of the control draw (`record_sent` never cleared) survives
  every run of every release. `make prove-mutant98` proves that it changes
  nothing reachable from reset, in two tool steps joined by an argument that
  no tool checks (`tools/README.rst`, Mutant 98).
- At a release only the design's own bench counts for mutants. In the draw
  of release 1.1 and the grade, whose RTL is the same, 23, 27 and 32 of the
  whole draw and 95, 98 and 105 of the control draw then survive (90% and
  85%, above both bars). The cell checks catch all of them but 98.
- A capture that took WINDOW from the APB register instead of the interval
  copy would pass every bench run, since CONFIG changes only while the core
  is disabled. Only the crossing check and the equivalence proof against the
  patched RTL would see it.
- The release's DRC leaves out the kit's extra rules for a block of this
  size; the whole deck ran in `make signoff` before it, with 0 markers.
- Flat timing across a hierarchy does not apply, since the block is flat.
- The kit's antenna deck credits a net with a diode even at the metal
  layers below the one that joins it. Crediting a diode only at the layers
  that join it (`make antenna`), the deck found 0 markers on the GDS of
  releases 1.0, 1.1 and 1.2 built in run 015, on release 1.3's GDS of run
  017 and on release 1.4's of run 020. Its bad case has no diode, so
  it shows that the check can fail, not that the diode credit changed. It
  takes about 21 minutes a layout, so it is neither in `make signoff` nor in
  CI.
- The grade keeps release 1.0's macro clock lead by delaying the read
  registers (up to 0.25 ns), not by clocking the macros earlier. The lead
  helps the read path, but the hold at ADDR and DIN gains nothing from it;
  it is +0.057 ns or more at every macro on the flow's extraction, against
  +0.028 ns in release 1.0. The delay raises the grade's register skew to
  0.446 ns and its port skew to 0.270 ns (integration notes, Release 1.2).
- The grade's pins are copied from release 1.0's placed layout, which make
  builds from the release 1.0 scripts first, because release 1.0's pin
  placement follows its cell placement. No DEF is committed.
- The flow's own extraction reads the grade's setup 0.119 ns below
  sign-off's (run 014), so the flow's reports are pessimistic by that much.
- Release 1.4 is the first metal-only change on release 1.3. The change
  stage finds the three load enables that it taps by simulating release
  1.3's netlist on 512 random states, which proves nothing alone; the
  equivalence proofs of run 020 are what show that the taps are right.
- Three mutants of release 1.4's changed lines survive every run: the reset
  value of `interval_large`, that of `record_large`, and a set that wins
  over the clear. `tests/cases/mutants/eco2/equivalent.txt` gives the reason
  that no port can show each of them. No tool has proved it.
- Mutant 112 of release 1.0's draw (lane 0's clock-gate enable held at 1)
  cannot be killed by any simulation test of release 1.4's bench: the lane's
  registers take the same values on the extra clock edges, so every port
  carries the same value in every cycle, and the cell checks judge 23 named
  gates, of which the lane's gate is not one. Only sign-off's proof settles
  it, and that proof has the CPU limit noted below.
- Sign-off allows twelve bench runs. Release 1.4's list replaces the grade's
  idle run with the large run, which holds `s_ready` high for the same check
  while a record leaves. The idle run itself still runs in the grade's list.
- The unit bench of the capture does not check `word_large`; the large run
  and the equivalence proof cover it.
- Chain 3 has 536 flops in release 1.4 against 534 at least on `clk`, the
  most that the floorplan and scan check's balance rule allows.
- Spares reach every logic cell within 457 um for the kinds of the channel
  groups and within 658 um for the others (run 016). The far places are the
  strip north of S4, which falls between grid rows, and the middle of A0's
  south channel, 390 um from either channel group.
- The open layout tool cannot read the router's databases, so the spare
  check, which needs the dont_touch marks that DEF does not carry, runs in
  the router (`tools/README.rst`).
- CI's time follows the load on the machine, because the function
  sign-offs spread their mutant runs over every free core. Mutant 112's
  proof in sign-off has a CPU limit of 14 s and took 8.4 to 11.5 s in three
  CI runs. In a fourth, on a busy machine, it ran out, and 112 was counted
  as a survivor, which the bars still allowed.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, power report |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and vector generators |
| `tb/` | top-level testbench and unit testbenches |
| `tests/cases/` | generated test vectors with their generators, bad cases of the own checks, mutants of release 1.4's changed lines, the layout checksums of runs 012, 015 and 017 |
| `constraints/` | SDC of the modes `func` and `shift`, at 120 MHz and for the 133 MHz grade |
| `flow/` | layout stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits of each release |
| `eco/` | the RTL and bench patches of releases 1.1 and 1.4, and release 1.1's design file |
| `grade/` | the design files and make rules of the 133 MHz grade and of release 1.4, and the make rules of release 1.3 |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

You need the installed `signoff` command, the tools listed in
`tools/README.rst`, and the IHP SG13G2 PDK in `$PDK_ROOT`.

```
make sim              # bench runs in the simulator
make units            # unit testbenches
make ci-flow          # synthesis to global placement, with the equivalence proof
make final            # clock tree, routing, the final layout and its GDS
make signoff          # the whole sign-off of releases 1.0 to 1.4, each with its own checks, three then two at a time
make signoff-eco1     # release 1.1 alone: the ECO on the release 1.0 layout, its sign-off and own checks
make signoff-g133     # release 1.2 alone: the grade's layout, its sign-off and own checks
make signoff-g133s    # release 1.3 alone: the layout with spares, its sign-off and own checks
make g133-place       # the grade's flow to detailed placement; g133-final, g133-timing-placed and so on
make g133s-spares     # the spare stage on the grade's global placement; g133s-final and so on
make signoff-eco2     # release 1.4 alone: release 1.3's layout, the change, its sign-off and own checks
make layout-eco2      # release 1.3's layout, then release 1.4's change stage, GDS, views and picture
make bench-eco2       # release 1.4's large run in the simulator and Verilator; bench-eco2-bad on release 1.3's RTL
make mutants-eco2     # the mutants of release 1.4's changed lines
make check-rebuild    # releases 1.0 and 1.1 against run 012's layout checksums, 1.2 against run 015's, 1.3 against run 017's
make handoff          # after make signoff: views, stand-alone SDCs and power reports in build/handoff/1.0 to 1.4
make release          # signoff, handoff and the release bars of release 1.4
make antenna          # after make signoff: the stricter antenna deck on each release's GDS
make prove-mutant98   # the proof that mutant 98 changes nothing reachable
.ci/run               # what continuous integration runs
```
