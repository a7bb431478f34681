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

The whole sign-off passes on the routed layout (SIGNOFF PASS in both modes,
runs/003_signoff_pass.rst). The table gives each target against what has been
measured, with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact records | every word against the reference model | all 91 words of every record in 11 bench runs | `make signoff-function` (bench 15 of 15) |
| Snapshot period, sustained | at most 11,500 cycles | 11,259 cycles | bench `workload`, FIGURE snapshot_cycles |
| Record latency, fixed | at most 12,000 cycles | 11,005 cycles at N = 1, 4, 12 and 16 | bench, FIGURE record_latency_cycles |
| Core clock | 120 MHz at slow, 1.08 V, 125 C | routed worst setup slack +0.63 ns at slow, hold +0.04 ns at fast | `make signoff`, runs/003_signoff_pass.rst |
| Standard cells | about 32,000 (estimate) | 39,467 at first synthesis (37,937 without buffers and ties), LANES = 1 | `make synth`, runs/001_first_synthesis.rst |
| Starting utilization | 53% | 52.87% (57.9% after the scan swap) | `make floorplan` |
| Outline | 2:1, pins by edge | core 2,351.0 x 1,175.6 um, die 2,391.0 x 1,195.6 um | `make check-floorplan` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | `make signoff-function` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `make signoff-function` |
| Equivalence | netlist equal to the RTL | proved for the globally placed scan netlist, and for the routed netlist by sign-off | `make ci-flow`, `make signoff` |
| Scan | full scan, 9 chains | 8 chains of 534 or 535 flops on clk, 1 of 88 on pclk, each shifted | `make scan-shift` |
| Power ratios | idle at most 15%, quarter rate at most 40% of full load | not measured yet | |
| Static IR drop | 3% per rail | 0.08% on each rail, fed only at the strap ends | `make signoff`, runs/003_signoff_pass.rst |

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, design review |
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
