# Vicuna-SMA

Vicuna-SMA is the spectral-matrix wave analyzer of a plasma wave instrument
ASIC, hardened as one flat block (`vicuna_sma`) on IHP SG13G2 at 120 MHz. It
takes five-component samples (three magnetic, two electric) from the filter
bank on its west edge, transforms each 256-sample snapshot, accumulates the
5x5 Hermitian spectral matrix over 1 to 16 snapshots in 12 bands of eight
bins, and sends a 91-word record of binary16 matrix terms and wave parameters
(wave normal, ellipticity, planarity) to the telemetry buffer on its east
edge. The processor controls it over APB from the south edge.

![Routed layout](doc/images/layout.png)

This is release 1.1. It adds CONFIG.WINDOW, a flat window for calibration
signals (interface specification, Changes in release 1.1), made as an ECO on
the routed layout of release 1.0: `eco/` holds the RTL and bench patches,
which make applies to a copy, and `flow/eco1_*.tcl` adds 34 cells to the
release 1.0 database without moving, resizing or removing any of its cells.
The RTL, constraints and flow of release 1.0 are unchanged, and `make` still
builds the release 1.0 layout byte for byte.

Release 1.1 was built from a fresh clone of commit ad6d693 by `make signoff`,
`make handoff` and the sign-off's release bars on its own configuration
(run 012). `make signoff` gave SIGNOFF PASS for release 1.0 (30 checks) and
for release 1.1 (31 checks, with the frozen comparison against release 1.0
and the record), in both modes (`func`, `shift`) at the slow, typical and
fast corners, also with the release bars, nothing open in `signoff/pending`,
and the project's own checks pass on both layouts (ECO check, floorplan and
scan, scan shift, reset X check, cell checks, power). The commits after
ad6d693 change documents and run records, and tidy the ECO's picture script,
the power runner and the mutant 98 script with the same results (pictures
byte-identical, the same power and proof verdicts); none changes the design,
constraints, flow or sign-off configuration. `build/handoff/1.0` and
`build/handoff/1.1` hold the views that the integration notes describe.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 6c4208a | 010 | first release |
| 1.1 | ad6d693 | 012 (ECO in run 011) | CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0 |

The table gives each target against what was measured on release 1.1, with
the run that gave it. Release 1.0's figures are in run 010.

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
  every run of both releases. `make prove-mutant98` proves that it changes
  nothing reachable from reset, in two tool steps joined by an argument that
  no tool checks (`tools/README.rst`, Mutant 98).
- At a release only the design's own bench counts for mutants. In release
  1.1's draw, 23, 27 and 32 of the whole draw and 95, 98 and 105 of the
  control draw then survive (90% and 85%, above both bars). The cell checks
  catch all of them but 98.
- A capture that took WINDOW from the APB register instead of the interval
  copy would pass every bench run, since CONFIG changes only while the core
  is disabled. Only the crossing check and the equivalence proof against the
  patched RTL would see it.
- The release's DRC leaves out the kit's extra rules for a block of this
  size; the whole deck ran in `make signoff` before it, with 0 markers.
- Flat timing across a hierarchy does not apply, since the block is flat.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, power report |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and vector generators |
| `tb/` | top-level testbench and unit testbenches |
| `tests/cases/` | generated test vectors with their generators |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each release, limits and open items |
| `eco/` | the RTL and bench patches of release 1.1 and its design file |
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
make signoff          # the whole sign-off of both releases, each with its own checks
make signoff-eco1     # release 1.1 alone: the ECO on the release 1.0 layout, its sign-off and own checks
make handoff          # after make signoff: views, stand-alone SDCs and power reports in build/handoff/1.0 and 1.1
make release          # signoff, handoff and the release bars of release 1.1
make prove-mutant98   # the proof that mutant 98 changes nothing reachable
.ci/run               # what continuous integration runs
```
