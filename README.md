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

## Release 1.5

<img src="doc/images/lp_root.png" width="480" alt="Release 1.5's layout with the root gate and the always-on clock trunks">

Release 1.5's layout with the root clock gate in black above the `clk`
pin, the always-on clock trunks in orange and their 63 sinks in red
(`make lp-root-image`, run 024).

Release 1.5 is release 1.4's function on new base layers, with a root clock
gate in front of every unit but the sequencer and the capture. It closes
while the block awaits samples, so idle power falls to 41% of release
1.4's. LARGE and the ID 0x56534D03 are ordinary logic, and the layout has
release 1.3's spare plan in release 1.0's outline, pins and macro places.
Run 022 planned it, run 023 tried the placement and clock tree, run 024
signed it off and run 026 built the release from a fresh clone.

| Target | Specification | Measured on release 1.5 | Run |
|---|---|---|---|
| Function | release 1.4's, cycle for cycle, ID 0x56534D03 | the locked bench's 11 runs and the root run pass on the RTL, synthesized and final netlists, with the cell checks | sign-off bench and gatesim, `make cell-checks-lp`, run 024 |
| Cycles | release 1.4's | snapshot period 11,259, record latency 11,005 cycles | bench, run 024 |
| Root gate rule | passes edge n+1 when a unit gate enable is high in cycle n or n-1 | window and hold checked in every run with the cell checks, proved from reset with every input free | `make prove-root-rule`, run 024 |
| First word from a closed root gate | bit-exact records | gaps of 1, 2, 3 and 1,000 cycles, first word after ENABLE and each reset, last word alone, disable and APB reset in mid-transform, ENABLE toggled: 11 of 11 cases | `make bench-lp`, run 024 |
| Bad RTL | refused | root enable of one term (two cases) and the window multiply gate behind the root gate, each refused | `make bench-lp-bad`, run 024 |
| Mutant 112 (lane 0's gate held open) | caught | caught by the lane's window check in the workload run | `make mutant112-lp`, run 024 |
| Idle power | at most 50% of release 1.4's, N = 1 and 16 | 0.649 against 1.569 mW (41.4%) at both | `make power-lp`, run 024 |
| Full-load power | at most 101% of release 1.4's | 17.615 against 17.849 mW (98.7%) at N = 1, 11.870 against 12.098 mW (98.1%) at N = 16 | `make power-lp`, run 024 |
| Power ratios | idle at most 15%, quarter rate at most 40% of full load | 3.7% and 29.3% at N = 1, 5.5% and 28.7% at N = 16 | `make power-lp`, run 024 |
| Core clock | 133 MHz (7.5 ns) at slow, both modes | setup slack +0.270 ns | sign-off slack, run 024 |
| Hold | at slow and fast | +0.051 ns at fast, +0.190 ns at slow | sign-off slack, run 024 |
| Clock | skew at the grade's figures | register skew 0.525 ns (release 1.4: 0.465 ns), mean insertion 1.902 ns, always-on and gated registers within 0.042 ns on average | sign-off clocks, `make clock-groups-lp`, run 024 |
| Outline, pins, macros | release 1.0's; abstract equal to release 1.3's | frozen items pass, macros at release 1.0's places, abstract equal shape for shape, lead at least release 1.0's | sign-off frozen, `make check-floorplan-lp`, `check-abstract-lp`, `check-macro-lead-lp`, run 024 |
| Spares | release 1.3's plan | 776 spares, 9,913.9 um2, 53.50% starting utilization, none given way | `make check-spares-lp`, run 024 |
| Scan | full scan, only spare flops off the chains | 9 chains of 534 to 535 and 89 flops, each shifted | `make scan-shift-lp`, run 024 |
| Equivalence | final netlist equal to release 1.5's RTL | proved (363 of 15,604 points of the RTL check by random cycles) | sign-off equiv and rtl, run 024 |
| DRC, LVS, IR drop | kit decks, no waiver, 3% per rail | 0 markers, LVS clean, 0.137%; stricter antenna deck 0 markers | sign-off drc, lvs and ir, run 024; `make antenna-1.5`, runs 024 and 026 |
| Release | `make signoff`, `make handoff` and the release bars from a fresh clone | SIGNOFF PASS at all six levels and with the release bars (31 checks), releases 1.0 to 1.4 byte for byte, release 1.5's DEF equal to run 024's | `make release`, run 026 |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 6c4208a | 010 | first release |
| 1.1 | ad6d693 | 012 (ECO in run 011) | CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0 |
| 1.2 | bbe4a56 | 015 (trial in run 013, closure in run 014) | 133 MHz grade of release 1.1, laid out anew in the same outline |
| 1.3 | b540bd3 | 018 (plan in run 016, closure in run 017) | the grade laid out again with 776 spare cells for metal-only changes |
| 1.4 | 7db42eb | 021 (plan in run 019, change and sign-off in run 020) | header bit 18 LARGE and ID 0x56534D03, as a metal-only change on release 1.3 with 20 of its spares |
| 1.5 | 8f1c9cd | 026 (plan in run 022, trial in run 023, closure in run 024, first release build cut short in run 025) | root clock gate, idle power at 41% of release 1.4's, on new base layers with release 1.3's spare plan |

Each release, with its targets, layout pictures and notes, is described in
the document *Releases* in `doc/` ([doc/releases.rst](doc/releases.rst)).

## Closed and open

Release 1.5 is signed off. Its release build from a fresh clone of commit
8f1c9cd (run 026) gave SIGNOFF PASS at every level from release 1.0 to 1.5
with every own check, rebuilt releases 1.0 to 1.4 byte for byte and release
1.5 with run 024's layout, wrote the hand-off views and passed the release
bars. An earlier attempt (run 025) ran beside other sign-offs and lost two
lanes to the out-of-memory killer. No row is added to `tb/pending`, whose
locked row `*` covers the grade. These stay open or unchecked:

- The root gate checks bind probes inside the design, which sign-off allows
  only in an extra bench, so they run with the cell checks (`make
  cell-checks-lp`, `bench-lp` and sign-off's extra bench of six runs), and
  the plain bench runs leave them out with a note.
- Four of them need the RTL's units (root window, enable registers, inner
  and memory windows), so on a netlist only the gate pins are judged. The
  inner windows read some RTL signals of their units.
- The accumulator memory's own assertion now checks a request's cycle and
  the next, since its clock stops in the core reset and Verilator takes no
  sequence; the bench's memory window check covers the third cycle.
- The equivalence tool gave no answer on the whole root rule; the formal
  tool proved it on the sequencer and enable registers, with the units
  behind the root gate cut away.
- At the release bars, which count the design's own bench alone, mutants
  104 and 107 of release 1.5's control draw survive besides 99 (mutant 98
  of earlier draws), as do 23, 27 and 32 of the whole draw. The extra bench's
  cell and root gate checks catch all but 99 in `make signoff`.
- Register skew is 0.525 ns against release 1.4's 0.465 ns.
- Starting utilization stands 0.0003 points inside the band.
- Mutant 98 survives every release. `make prove-mutant98` rests on an
  argument that no tool checks.
- The kit's density rules, the SRAMs' insides, glitch power and the macros'
  own power are not checked.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, power report, Releases |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and vector generators |
| `tb/` | top-level testbench and unit testbenches |
| `tests/cases/` | generated test vectors with their generators, bad cases of the own checks, mutants of release 1.4's changed lines, release 1.5's root run, bad RTL and proof harness, the layout checksums of runs 012, 015, 017 and 020 |
| `constraints/` | SDC of the modes `func` and `shift`, at 120 MHz and for the 133 MHz grade |
| `flow/` | layout stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits of each release |
| `eco/` | the RTL and bench patches of releases 1.1, 1.4 and 1.5, and release 1.1's design file |
| `grade/` | the design files and make rules of the 133 MHz grade and of releases 1.4 and 1.5, and the make rules of release 1.3 |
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
make signoff          # sign-off of releases 1.0 to 1.5 with their own checks, three at a time
make signoff-eco1     # release 1.1 alone
make signoff-g133     # release 1.2 alone
make signoff-g133s    # release 1.3 alone
make signoff-eco2     # release 1.4 alone, from release 1.3's layout
make g133-place       # the grade's flow to detailed placement; g133-final, g133-timing-placed and so on
make g133s-spares     # the spare stage on the grade's placement; g133s-final and so on
make layout-eco2      # release 1.3's layout, then release 1.4's change, GDS, views and picture
make bench-eco2       # release 1.4's large run in the simulator and Verilator; bench-eco2-bad on release 1.3's RTL
make mutants-eco2     # mutants of release 1.4's changed lines
make layout-lp        # release 1.5's layout to GDS, views and pictures
make signoff-lp       # release 1.5 alone, with its own checks, power against release 1.4 and the root rule proof
make bench-lp         # release 1.5's root run; bench-lp-bad, mutant112-lp and prove-root-rule beside it
make check-rebuild    # releases 1.0 to 1.5 against the layout checksums of runs 012, 015, 017, 020 and 026
make handoff          # after make signoff: views in build/handoff/1.0 to 1.5
make release          # signoff, handoff and the release bars of release 1.5
make antenna          # after make signoff: the stricter antenna deck on each GDS
make prove-mutant98   # proof that mutant 98 changes nothing reachable
.ci/run               # continuous integration
```

CI runs the function group of each release, the flows to global placement
with the equivalence proofs and early sign-offs, release 1.3's spare stage
with its checks, release 1.4's unit benches, reset check, reference
synthesis, mask check bad case, new cases on release 1.3's RTL and function
sign-off, and release 1.5's unit benches, reset check, flow to global
placement with its spare stage checks and early sign-off, root rule proof,
bad RTLs and function sign-off (32 steps). Release 1.4's change stage needs
release 1.3's routed layout, which CI does not build, so the stage and its
checks run in `make signoff` alone.

CI passed 32 of 32 steps in 709 s on an idle machine, with the CI script of
commit 512dbd4 on a clone of 8f1c9cd, and in 847 s on a clean clone of
commit b9548d7 on the same machine (run 026). From commit ad03d9e to
8f1c9cd it had left release 1.1's function sign-off out, by an estimate
made beside release 1.5's first build, and the landing of 8f1c9cd took
985 s with 31 steps.
