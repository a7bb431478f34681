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

The whole sign-off passes on the routed layout: SIGNOFF PASS with 29 checks
in both modes (`func`, `shift`) at the slow, typical and fast corners, on the
layout of commit 172edae (run 004, `runs/004_idle_clocks.rst`, figures in
`runs/signoff.csv`). `make signoff` on commit 07bf13d found every layout stage up to date by content
and ran the command again, with SIGNOFF PASS in 30 checks (the recorded
figures included), and then the project's own checks, which all pass
(floorplan and scan, scan shift, reset X check, power). The RTL is frozen at
commit 172edae. The table gives each target against what was measured, with
the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact records | every word against the reference model | all 91 words of every record in 11 bench runs, also on the synthesized and final netlists | sign-off bench and gatesim, run 004 |
| Snapshot period, sustained | at most 11,500 cycles | 11,259 cycles (LANES = 1, butterfly depth 7) | bench `workload`, FIGURE snapshot_cycles, run 004 |
| Record latency, fixed | at most 12,000 cycles | 11,005 cycles at N = 1, 4, 12 and 16 | bench, FIGURE record_latency_cycles, run 004 |
| Core clock | 120 MHz at slow, 1.08 V, 125 C | setup slack +0.376 ns at slow | sign-off slack, run 004 |
| Hold | at slow and fast | +0.040 ns at fast, +0.173 ns at slow | sign-off slack, run 004 |
| Clock tree | IHP fanout 8, skew | insertion 1.97 ns, skew 0.31 ns at slow | sign-off clocks, run 004 |
| Standard cells | about 32,000 (estimate) | 39,417 at the freeze (39,896 at first synthesis, runs/001) | `make synth` at commit 172edae, runs/001 |
| Starting utilization | 53% | 52.90% (58.9% routed, with scan, tree and repair) | `make floorplan`, `make final`, run 004 |
| Outline | 2:1, pins by edge | core 2,351.04 x 1,175.58 um, die 2,391.04 x 1,195.58 um | `make check-floorplan`, run 006 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off routing, run 004 |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean (SRAMs as black boxes) | sign-off drc and lvs, run 004 |
| Static IR drop | 3% per rail | 0.089% per rail, fed at the strap ends | sign-off ir, run 004 |
| Idle power | at most 15% of full load | 8.6% (N = 1), 12.9% (N = 16) | `make power`, run 004 |
| Quarter-rate power | at most 40% of full load | 32.2% (N = 1), 34.3% (N = 16) | `make power`, run 004 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | sign-off coverage, run 006 |
| Mutants | 26 of 30, 14 of 20 in control | caught at or above both bars | sign-off mutants, run 006 |
| Equivalence | netlist equal to the RTL | proved for the placed scan netlist and the final netlist | `make ci-flow`, sign-off equiv and rtl, run 006 |
| Scan | full scan | 8 chains of 534 or 535 flops on clk, 1 of 88 on pclk, each shifted | `make scan-shift`, run 006 |
| Reset | no unknown control output | none in 3,796 samples after reset | `make xcheck`, run 006 |

Open and unchecked:

- The kit's density rules were not checked, since the block draws no metal
  fill. The SRAMs are black boxes to DRC and LVS.
- Glitch power and the macros' own power are not in the power figures, and
  full load at N = 16 is composed from two measured windows (`doc/power.rst`).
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
make signoff          # the whole sign-off
.ci/run               # what continuous integration runs
```
