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

## Release 1.6

<img src="doc/images/lp_root.png" width="480" alt="Release 1.6's layout with the root gate and the always-on clock trunks">

Release 1.6's layout with the root clock gate in black above the `clk`
pin, the always-on clock trunks in orange and their 64 sinks in red
(`make lp-root-image`, run 027).

Release 1.6 is release 1.5 with three faults mended, on new base layers in
release 1.5's place. A disable or an APB reset right after an interval's
last word no longer loses its record. Each reset is taken at edges of its
own clock, so that every port changes only after an edge of its clock and
no port takes a transfer while the logic behind it is in reset, and
RECORDS and LAST_SEQUENCE change only after `pclk` edges. Both resets low
together reset the block at once, as at power-on. Releases 1.0 to 1.5 keep
these faults. Run 027 laid it out and ran its sign-off, and run 028
built it from a fresh clone.

**Release 1.6 is not signed off.** Its sign-off ends SIGNOFF OPEN. The
locked bench checks `s_ready` and `r_valid` at the first `clk` edge after
`rst_n` falls, and with the cell checks every clock gate closed at once,
while release 1.6 takes the core reset at the third edge. The bench's runs
`core_reset`, `root` and `large` stop there on the RTL and both netlists,
and coverage and mutants cannot run while a run fails, so release 1.6 has
no coverage or mutant figure. `tb/pending` lists these items with the new
edge, and the APB registers' unit bench for the same reason. Every other
check passes.

| Target | Specification | Measured on release 1.6 | Run |
|---|---|---|---|
| Function | release 1.5's, with the three mends | the locked bench's nine runs without a core reset pass on the RTL and both netlists, and the other three stop at its first-edge check alone | sign-off bench and gatesim, `make cell-checks-lp`, run 027 |
| Late disable | a record whose last word is accepted before ENABLE is cleared is sent whole | CTRL write and APB reset in the cycle after the last word's edge, N = 1 and 2: 4 of 4 records whole at 11,005 cycles, next word 11,004 edges on | `make bench-lp-mend`, run 027 |
| Reset edges | ports change only after an edge of their clock, none takes a transfer while the logic behind it is in reset | each reset alone between edges in mid-traffic and in STATUS reads: no change between edges, ports 0 from the third edge | `make bench-lp-mend`, run 027 |
| Release 1.5's RTL | refused by the new cases | record lost, and every port group and RECORDS changed between edges | `make bench-lp-unmended`, run 027 |
| Cycles | release 1.5's | snapshot period 11,259, record latency 11,005 cycles | bench, run 027 |
| Root gate rule | release 1.5's | proved from reset with every input free against release 1.4 with the same mend; root run's ten cases before its core reset pass | `make prove-root-rule`, `make bench-lp`, run 027 |
| Idle power | at most 50% of release 1.4's, N = 1 and 16 | 0.612 against 1.569 mW (39.0%) at both | `make power-lp`, run 027 |
| Full-load power | at most 101% of release 1.4's | 17.682 against 17.849 mW (99.1%) at N = 1, 11.854 against 12.098 mW (98.0%) at N = 16 | `make power-lp`, run 027 |
| Core clock | 133 MHz (7.5 ns) at slow, both modes | setup slack +0.515 ns | sign-off slack, run 027 |
| Hold | at slow and fast | +0.065 ns at fast, +0.218 ns at slow | sign-off slack, run 027 |
| Clock | skew at the grade's figures | register skew 0.469 ns, mean insertion 1.930 ns, always-on and gated registers within 0.047 ns on average | sign-off clocks, `make clock-groups-lp`, run 027 |
| Outline, pins, macros | release 1.0's; abstract equal to release 1.3's | frozen items pass, abstract equal shape for shape, lead at least release 1.0's | sign-off frozen, `make check-floorplan-lp`, `check-abstract-lp`, `check-macro-lead-lp`, run 027 |
| Spares | release 1.3's plan, giving way inside the utilization band | 752 spares, one spare flop fewer in each cluster, 8,259.1 um2, 53.48% starting utilization | `make check-spares-lp`, run 027 |
| Scan | full scan, only spare flops off the chains | 8 chains of 535 flops and 90, each shifted | `make scan-shift-lp`, run 027 |
| Equivalence | final netlist equal to release 1.6's RTL | proved (363 of 15,610 points of the RTL check by random cycles) | sign-off equiv and rtl, run 027 |
| DRC, LVS, IR drop | kit decks, no waiver, 3% per rail | 0 markers, LVS clean, 0.094%; stricter antenna deck 0 markers | sign-off drc, lvs and ir, `make antenna-1.6`, run 027 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: bench, gatesim, coverage and mutants held by the locked bench's first-edge check | run 027 |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 6c4208a | 010 | first release |
| 1.1 | ad6d693 | 012 (ECO in run 011) | CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0 |
| 1.2 | bbe4a56 | 015 (trial in run 013, closure in run 014) | 133 MHz grade of release 1.1, laid out anew in the same outline |
| 1.3 | b540bd3 | 018 (plan in run 016, closure in run 017) | the grade laid out again with 776 spare cells for metal-only changes |
| 1.4 | 7db42eb | 021 (plan in run 019, change and sign-off in run 020) | header bit 18 LARGE and ID 0x56534D03, as a metal-only change on release 1.3 with 20 of its spares |
| 1.5 | 8f1c9cd | 026 (plan in run 022, trial in run 023, closure in run 024, first release build cut short in run 025) | root clock gate, idle power at 41% of release 1.4's, on new base layers with release 1.3's spare plan |
| 1.6 | 4499387 | 028 (closure in run 027) | release 1.5 with the late disable, the reset edges and the status clear mended, on new base layers; not signed off |

Each release, with its targets, layout pictures and notes, is described in
the document *Releases* in `doc/` ([doc/releases.rst](doc/releases.rst)).

## Closed and open

Release 1.5 is signed off (run 026, commit 8f1c9cd). Its layout is no longer
built on `main`: release 1.6 takes its level, and `make check-rebuild` holds
release 1.6 to run 027's checksums. At commit 8f1c9cd, `make signoff` and
`make check-rebuild` build release 1.5 and hold it to
`tests/cases/rebuild/run026.sha256`, which stays in the tree.

Release 1.6 is not signed off, as the first section says. These stay open
or unchecked:

- The locked bench's first-edge check holds bench, gatesim, coverage and
  mutants open, as the first section says. Until the bench follows the
  interface's edge, no mutant or coverage figure of release 1.6 exists, and
  the release bars cannot pass.
- The APB registers' unit bench expects a reset that acts at once and
  stands in `tb/pending` as `units-lp-apb-regs`.
- A reset pulse shorter than three cycles of its clock, which the interface
  forbids, is not simulated. Sign-off does not time paths through the
  asynchronous clears; no port changes through them.
- The root gate checks bind probes inside the design, so they run with the
  cell checks, and four of them need the RTL's units (root window, enable
  registers, inner and memory windows). The accumulator memory's own
  assertion checks a request's cycle and the next, and the bench's memory
  window check the third.
- The equivalence tool gave no answer on the whole root rule, and the formal
  tool proved it on the sequencer and enable registers, with the units
  behind the root gate cut away.
- Mutant 98 survives every release whose mutants ran. `make
  prove-mutant98` rests on an argument that no tool checks.
- The kit's density rules, the SRAMs' insides, glitch power and the macros'
  own power are not checked.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, power report, Releases |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and vector generators |
| `tb/` | top-level testbench and unit testbenches |
| `tests/cases/` | generated test vectors with their generators, bad cases of the own checks, mutants of release 1.4's changed lines, the root and late disable runs, bad RTL and proof harness of releases 1.5 and 1.6, release 1.5's RTL as a patch on 1.6's, the layout checksums of runs 012, 015, 017, 020, 026 and 027 |
| `constraints/` | SDC of the modes `func` and `shift`, at 120 MHz, for the 133 MHz grade and for release 1.6 |
| `flow/` | layout stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits of each release |
| `eco/` | the RTL and bench patches of releases 1.1, 1.4 and 1.6 (1.5's with the mends), and release 1.1's design file |
| `grade/` | the design files and make rules of the 133 MHz grade and of releases 1.4 and 1.6, and the make rules of release 1.3 |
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
make signoff          # sign-off of releases 1.0 to 1.4 and 1.6 with their own checks, three at a time
make signoff-eco1     # release 1.1 alone
make signoff-g133     # release 1.2 alone
make signoff-g133s    # release 1.3 alone
make signoff-eco2     # release 1.4 alone, from release 1.3's layout
make g133-place       # the grade's flow to detailed placement; g133-final, g133-timing-placed and so on
make g133s-spares     # the spare stage on the grade's placement; g133s-final and so on
make layout-eco2      # release 1.3's layout, then release 1.4's change, GDS, views and picture
make bench-eco2       # release 1.4's large run in the simulator and Verilator; bench-eco2-bad on release 1.3's RTL
make mutants-eco2     # mutants of release 1.4's changed lines
make layout-lp        # release 1.6's layout to GDS, views and pictures
make signoff-lp       # release 1.6 alone, with its own checks, power against release 1.4 and the root rule proof
make bench-lp         # release 1.6's root run; bench-lp-bad, mutant112-lp and prove-root-rule beside it
make bench-lp-mend    # release 1.6's late disable run and reset edge bench; bench-lp-unmended on release 1.5's RTL
make check-rebuild    # releases 1.0 to 1.4 and 1.6 against the layout checksums of runs 012, 015, 017, 020 and 027
make handoff          # after make signoff: views in build/handoff/1.0 to 1.4 and 1.6
make release          # signoff, handoff and the release bars of release 1.6
make antenna          # after make signoff: the stricter antenna deck on each GDS
make prove-mutant98   # proof that mutant 98 changes nothing reachable
.ci/run               # continuous integration
```

CI runs the function group of each release, the flows to global placement
with the equivalence proofs and early sign-offs, release 1.3's spare stage
with its checks, release 1.4's unit benches, reset check, reference
synthesis, mask check bad case, new cases on release 1.3's RTL and function
sign-off, and release 1.6's unit benches with the APB registers' listed
miss, reset check, flow to global placement with its spare stage checks and
early sign-off, root rule proof, bad RTLs, late disable run and reset edge
bench with their refusal of release 1.5's RTL, and function sign-off (32
steps). Release 1.4's change stage needs
release 1.3's routed layout, which CI does not build, so the stage and its
checks run in `make signoff` alone.

CI passed 32 of 32 steps in 995 s on a clean clone of commit 94c4cf0, with
the stricter antenna deck running beside its first four minutes (run 027).
Its longest step, 479 s, is release 1.6's bad RTLs with the late disable run
and the reset edge bench, which Verilator builds twice.
