# Vicuna-SMA

Vicuna-SMA is the spectral-matrix wave analyzer of a plasma wave instrument
ASIC, hardened as one flat block (`vicuna_sma`) with eight SRAM macros on IHP
SG13G2. It takes five-component samples (three magnetic, two electric) from
the filter bank on its west edge, transforms each 256-sample snapshot,
accumulates the 5x5 Hermitian spectral matrix over 1 to 16 snapshots in 12
bands of eight bins, and sends a 91-word record of binary16 matrix terms and
wave parameters (wave normal, ellipticity, planarity) to the telemetry buffer
on its east edge. The processor controls it over APB from the south edge.
Releases 1.0 and 1.1 run at 120 MHz. From release 1.2 on the block is a
133 MHz grade (7.5 ns at the slow corner) in release 1.0's outline and pins.

## Release 1.4

<img src="doc/images/eco2_change.png" width="480" alt="Release 1.4's change over release 1.3's layout">

Release 1.4's change over release 1.3's layout, with the 20 spares used in
red, the new nets in orange and the 39 rerouted nets of release 1.3 in blue
(`make eco2-image`, run 020).

Release 1.4 adds header bit 18 LARGE, set when a component of a sample
accepted in the interval lies outside -16384 to 16383, and ID 0x56534D03.
It is a metal-only change on release 1.3 made with 20 of its spares, and is
release 1.3 in every other respect, cycle for cycle at 7.5 ns. Run 020 made
and signed off the change, and run 021 rebuilt its layout byte for byte
from commit 7db42eb and passed the same checks.

| Target | Specification | Measured on release 1.4 | Run |
|---|---|---|---|
| LARGE and ID | header bit 18 per interval, ID 0x56534D03 | every case of the large run against the model, and bit 18 of every record of the other 11 runs, on the RTL and the final netlist | `make bench-eco2`, run 020 |
| New cases fail on release 1.3 | every new case | all nine | `make bench-eco2-bad`, run 020 |
| Mutants of the changed lines | every one caught | 30 of 33, the 3 that no port can show listed with reasons | `make mutants-eco2`, run 020 |
| Cycles | release 1.3's | snapshot period 11,259, record latency 11,005 cycles | bench, run 020 |
| Metal-only | no cell added, removed, moved or resized, only Metal1 to Metal5 and Via1 to Via4 change | 0, 0, 0 and 0, 69 nets routed anew, only those layers differ | sign-off frozen, `make check-masks-eco2`, run 020 |
| Base | release 1.3 as run 017 made it | final DEF, GDS and both SPEFs equal | `make check-rebuild`, run 020 |
| Core clock | 133 MHz (7.5 ns) at slow | setup slack +0.469 ns in both modes, +0.721 ns on the new logic | sign-off slack, run 020 |
| Hold | at slow and fast | +0.071 ns at fast, +0.198 ns at slow | sign-off slack, run 020 |
| Spares | used ones wired, the rest tied and open | 20 used, 756 left | `make check-spares-eco2`, run 020 |
| Scan | full scan, only unused spare flops off the chains | chains 3 and 4 at 536 and 535 flops, each shifted | `make scan-shift-eco2`, run 020 |
| Equivalence | final netlist equal to the patched RTL | proved | sign-off equiv, `make eco2-equivalence`, run 020 |
| Abstract, pins, macro lead | release 1.3's | abstract equal shape for shape, lead within 2 ps | `make check-abstract-eco2`, `make check-macro-lead-eco2`, run 020 |
| DRC, LVS, IR drop | kit decks, no waiver, 3% per rail | 0 markers, LVS clean, 0.151% | sign-off drc, lvs and ir, run 020 |
| Power | idle at most 15%, quarter rate at most 40% of full load | 8.8% and 32.3% at N = 1, 13.0% and 34.4% at N = 16 | `make power-eco2`, run 020 |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 6c4208a | 010 | first release |
| 1.1 | ad6d693 | 012 (ECO in run 011) | CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0 |
| 1.2 | bbe4a56 | 015 (trial in run 013, closure in run 014) | 133 MHz grade of release 1.1, laid out anew in the same outline |
| 1.3 | b540bd3 | 018 (plan in run 016, closure in run 017) | the grade laid out again with 776 spare cells for metal-only changes |
| 1.4 | 7db42eb | 021 (plan in run 019, change and sign-off in run 020) | header bit 18 LARGE and ID 0x56534D03, as a metal-only change on release 1.3 with 20 of its spares |

Each release, with its targets, layout pictures and notes, is described in
the document *Releases* in `doc/` ([doc/releases.rst](doc/releases.rst)).

## Closed and open

Release 1.4 passed its sign-off and every own check (run 020) and its
release build (run 021). No open item stands in `tb/pending`. These stay
open:

- Three mutants of the changed lines survive every run. Why no port can
  show them is written down, but no tool has proved it.
- Only sign-off's proof settles mutant 112, and a busy machine can make it
  run out of its CPU limit.
- Mutant 98 survives every release. `make prove-mutant98` rests on an
  argument that no tool checks.
- The change stage finds the three load enables that it taps by
  simulation, and only the equivalence proofs show that they are right.
- The capture's unit bench does not check `word_large`.
- Chain 3 holds 536 flops, the most that the scan balance rule allows.
- The kit's density rules, the SRAMs' insides, glitch power and the
  macros' own power are not checked.
- The stricter antenna deck runs in neither `make signoff` nor CI.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, power report, Releases |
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

You need the installed `signoff` command, the IHP SG13G2 PDK in `$PDK_ROOT`
and the tools of `tools/`. [tools/README.rst](tools/README.rst) names each
tool, its version and the steps that it takes.

```
make sim              # bench runs in the simulator
make units            # unit testbenches
make ci-flow          # synthesis to global placement, with the equivalence proof
make final            # clock tree, routing, final layout and GDS
make signoff          # sign-off of releases 1.0 to 1.4 with their own checks, three then two at a time
make signoff-eco1     # release 1.1 alone
make signoff-g133     # release 1.2 alone
make signoff-g133s    # release 1.3 alone
make signoff-eco2     # release 1.4 alone, from release 1.3's layout
make g133-place       # the grade's flow to detailed placement; g133-final, g133-timing-placed and so on
make g133s-spares     # the spare stage on the grade's placement; g133s-final and so on
make layout-eco2      # release 1.3's layout, then release 1.4's change, GDS, views and picture
make bench-eco2       # release 1.4's large run in the simulator and Verilator; bench-eco2-bad on release 1.3's RTL
make mutants-eco2     # mutants of release 1.4's changed lines
make check-rebuild    # releases 1.0 to 1.3 against the layout checksums of runs 012, 015 and 017
make handoff          # after make signoff: views in build/handoff/1.0 to 1.4
make release          # signoff, handoff and the release bars of release 1.4
make antenna          # after make signoff: the stricter antenna deck on each GDS
make prove-mutant98   # proof that mutant 98 changes nothing reachable
.ci/run               # continuous integration
```

CI runs the function group of each release, the flows to global placement
with the equivalence proofs and early sign-offs, release 1.3's spare stage
with its checks, and release 1.4's unit benches, reset check, reference
synthesis, mask check bad case, new cases on release 1.3's RTL and function
sign-off. Release 1.4's change stage needs release 1.3's routed layout, which
CI does not build, so the stage and its checks run in `make signoff` alone.
CI prints each step's time, and *Releases* gives the times measured so far.
