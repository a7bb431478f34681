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

This is release 1.0 (tag `v1.0`). It was built from a fresh clone of commit
6c4208a by `make signoff`, `make handoff` and the sign-off's release bars
(run 010): SIGNOFF PASS with 30 checks in both modes (`func`, `shift`) at the
slow, typical and fast corners, also with the release bars, nothing open in
`signoff/pending`, and the project's own checks pass (floorplan and scan,
scan shift, reset X check, power). The commits after 6c4208a change documents,
run records and the project's own bench runner, and none of the design, the
constraints, the flow or the sign-off configuration. The RTL is frozen at commit 172edae and the
outline since then. `build/handoff` holds the views that the integration
notes describe. The table gives each target against what was measured, with
the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact records | every word against the reference model | all 91 words of every record in 11 bench runs, also on the synthesized and final netlists | sign-off bench and gatesim, run 010 |
| Snapshot period, sustained | at most 11,500 cycles | 11,259 cycles (LANES = 1, butterfly depth 7) | bench `workload`, FIGURE snapshot_cycles, run 010 |
| Record latency, fixed | at most 12,000 cycles | 11,005 cycles at N = 1, 4, 12 and 16 | bench, FIGURE record_latency_cycles, run 010 |
| Core clock | 120 MHz at slow, 1.08 V, 125 C | setup slack +0.376 ns at slow, worst path an accumulator SRAM read | sign-off slack, run 010; paths in run 008 |
| Hold | at slow and fast | +0.040 ns at fast (SRAM data input), +0.173 ns at slow | sign-off slack, run 010; paths in run 008 |
| Clock tree | IHP fanout 8, skew | insertion 1.97 ns, register skew 0.31 ns at slow | sign-off clocks, run 010; tree in run 008 |
| Standard cells | 32,000 planned, synthesis at most 48,000 | 39,409 at the freeze (39,896 at first synthesis, runs/001) | sign-off size, run 010 |
| Starting utilization | 53% | 52.90% (58.9% routed, with scan, tree and repair) | `make floorplan`, `make check-floorplan`, run 010 |
| Outline | 2,830,000 to 2,860,000 um2 at the freeze, 2:1 | die 2,391.04 x 1,195.58 um (2,858,680 um2), core 2,351.04 x 1,175.58 um, fixed in numbers | sign-off goals, `make check-floorplan`, run 010 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off routing, run 010 |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean (SRAMs as black boxes) | sign-off drc and lvs, run 010 |
| Static IR drop | 3% per rail | 0.089% per rail, fed only at the strap ends | sign-off ir, run 010 |
| Idle power | at most 15% of full load | 8.6% (N = 1), 12.9% (N = 16) | `make power`, run 010 |
| Quarter-rate power | at most 40% of full load | 32.2% (N = 1), 34.3% (N = 16) | `make power`, run 010 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | sign-off coverage, run 010 |
| Mutants | 26 of 30, 14 of 20 in control | 27 and 18 by the design's own bench (release bars), 30 and 19 with the cell checks | sign-off mutants, run 010; runs 007 and 009 |
| Equivalence | netlist equal to the RTL | placed scan netlist proved equal to the RTL, final netlist to the synthesized one; sign-off's RTL comparison rests 373 of 15,585 points on 20,000 random cycles | `make ci-flow`, sign-off equiv and rtl, run 010 |
| Scan | full scan | 8 chains of 534 or 535 flops on clk, 1 of 88 on pclk, each shifted | `make scan-shift`, run 010 |
| Reset | no unknown control output | none in 3,796 samples after reset | `make xcheck`, run 010 |

Open and unchecked:

- The kit's density rules were not checked, since the block draws no metal
  fill. The SRAMs are black boxes to DRC and LVS.
- Glitch power and the macros' own power are not in the power figures, and
  full load at N = 16 is composed from two measured windows (Standard-cell
  power, Method).
- Mutant 98 of the control draw survives every run. At a release only the
  design's own bench counts, and survivors 23, 27, 32 and 104, which the
  cell checks catch, count again (90% of each draw, above both bars).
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
| `signoff/` | sign-off configuration, limits and open items |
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
make signoff          # the whole sign-off, then the own checks
make handoff          # after make signoff: views, stand-alone SDCs and power reports in build/handoff
make release          # signoff, handoff and the sign-off's release bars
.ci/run               # what continuous integration runs
```
