# Vicuna-SMA

Vicuna-SMA is the spectral-matrix wave analyzer of a plasma wave instrument
ASIC, hardened as one flat block (`vicuna_sma`) on IHP SG13G2 at 120 MHz. It
takes five-component samples (three magnetic, two electric) from the filter
bank on its west edge, transforms each 256-sample snapshot, accumulates the
5x5 Hermitian spectral matrix over 1 to 16 snapshots in 12 bands of eight
bins, and sends a 91-word record of binary16 matrix terms and wave parameters
(wave normal, ellipticity, planarity) to the telemetry buffer on its east
edge. The processor controls it over APB from the south edge.

![Placed layout](doc/images/placement.png)

The block is **not signed off**. The table below says what has been measured
and where the figure comes from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | placed worst setup slack -0.21 ns (before the clock tree) | flow through placement, see runs/ |
| Snapshot period (sustained) | at most 11,500 cycles | 11,259 cycles | bench `workload`, FIGURE snapshot_cycles |
| Record latency | at most 12,000 cycles, fixed | 11,005 cycles, equal in every interval and for N = 1 and 16 | bench, FIGURE record_latency_cycles |
| Standard cells | about 32,000 (estimate) | 39,896 at first synthesis, LANES = 1 | runs/001_first_synthesis.rst |
| Starting utilization | 53% | see the placement record | flow |
| Bit-exact records | against the reference model | every word of every record of the bench | bench |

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
make signoff          # the whole sign-off
.ci/run               # what continuous integration runs
```
