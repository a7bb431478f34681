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
(`make lp-root-image`, run 029).

Release 1.6 is release 1.5 with four faults mended, on new base layers in
release 1.5's place. A disable or an APB reset right after an interval's
last word no longer loses its record. Each reset is taken at edges of its
own clock, so that every port changes only after an edge of its clock and
no port takes a transfer while the logic behind it is in reset, and
RECORDS and LAST_SEQUENCE change only after `pclk` edges. A core reset
shorter than a `pclk` cycle still clears them and counts no record. Both
resets low together reset the block at once, as at power-on. Releases 1.0
to 1.5 keep the first three faults. Run 029 laid release 1.6 out and
signed it off with SIGNOFF PASS, and run 030 built it from a fresh clone
with `make release`, release bars included. Run 031 did the same on a new
machine, byte for byte as run 029.

| Target | Specification | Measured on release 1.6 | Run |
|---|---|---|---|
| Function | release 1.5's, with the mends | the locked bench's twelve runs pass at the third edge of a core reset (`+reset_edge=3`) on the RTL and both netlists, and with the cell checks | sign-off bench and gatesim, `make cell-checks-lp`, run 029 |
| Coverage | 90% of lines and branches | 99.9% of lines and 99.6% of branches by the design's own runs | sign-off coverage, run 029 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 with the extra benches, 27 and 15 by the design's own runs; survivor 99, mutant 98's change, proved to change nothing reachable from reset | sign-off mutants, run 029; `make prove-mutant98-lp`, run 031 |
| Late disable | a record whose last word is accepted before ENABLE is cleared is sent whole | CTRL write and APB reset in the cycle after the last word's edge, N = 1 and 2: 4 of 4 records whole at 11,005 cycles, next word 11,004 edges on | `make bench-lp-mend`, run 029 |
| Reset edges | ports change only after an edge of their clock, none takes a transfer while the logic behind it is in reset | each reset alone between edges in mid-traffic and in STATUS and CTRL reads: no change between edges, ports 0 from the third edge, a read whose setup phase meets `presetn` completes with the old value | `make bench-lp-mend`, run 029 |
| Short core reset | RECORDS and LAST_SEQUENCE clear at the second `pclk` edge after any core reset | three `clk` cycles and 1 ns between two `pclk` edges, after one and after two records: STATUS 0, the next record counted as RECORDS 1, LAST_SEQUENCE 0 | `make bench-lp-mend`, `make units-lp`, run 029 |
| Earlier RTL | refused by the new cases | release 1.5's: record lost, every port group and RECORDS changed between edges. Without the catch register: STATUS 0x00000002 and 0x00010002 after the short reset | `make bench-lp-unmended`, `make bench-lp-no-catch`, run 029 |
| Cycles | release 1.5's | snapshot period 11,259, record latency 11,005 cycles | bench, run 029 |
| Root gate rule | release 1.5's | proved from reset with every input free against release 1.4 with the same mend; root run passes with its checks | `make prove-root-rule`, `make bench-lp`, run 029 |
| Idle power | at most 50% of release 1.4's, N = 1 and 16 | 0.642 against 1.569 mW (40.9%) at both | `make power-lp`, run 029 |
| Full-load power | at most 101% of release 1.4's | 17.932 against 17.849 mW (100.5%) at N = 1, 12.102 against 12.098 mW (100.0%) at N = 16 | `make power-lp`, run 029 |
| Power ratios | idle at most 15%, quarter rate at most 40% of full load | 3.6% and 29.3% at N = 1, 5.3% and 28.7% at N = 16 | `make power-lp`, run 029 |
| Core clock | 133 MHz (7.5 ns) at slow, both modes | setup slack +0.391 ns | sign-off slack, run 029 |
| Hold | at slow and fast | +0.039 ns at fast, +0.178 ns at slow | sign-off slack, run 029 |
| Clock | skew at the grade's figures | register skew 0.525 ns, mean insertion 2.036 ns, always-on and gated registers within 0.007 ns on average | sign-off clocks, `make clock-groups-lp`, run 029 |
| Outline, pins, macros | release 1.0's; abstract equal to release 1.3's | frozen items pass, abstract equal shape for shape, lead at least release 1.0's | sign-off frozen, `make check-floorplan-lp`, `check-abstract-lp`, `check-macro-lead-lp`, run 029 |
| Spares | release 1.3's plan, giving way inside the utilization band | 752 spares, one spare flop fewer in each cluster, 8,259.1 um2, 53.43% starting utilization | `make check-spares-lp`, run 029 |
| Scan | full scan, only spare flops off the chains | 8 chains of 535 flops and 91, each shifted | `make scan-shift-lp`, run 029 |
| Equivalence | final netlist equal to release 1.6's RTL | proved (362 of 15,613 points of the RTL check by random cycles) | sign-off equiv and rtl, run 029 |
| DRC, LVS, IR drop | kit decks, no waiver, 3% per rail | 0 markers, LVS clean, 0.084%; stricter antenna deck 0 markers | sign-off drc, lvs and ir, `make antenna-1.6`, run 029 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 029 |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 6c4208a | 010 | first release |
| 1.1 | ad6d693 | 012 (ECO in run 011) | CONFIG.WINDOW, header bit 19, ID 0x56534D02, as an ECO on release 1.0 |
| 1.2 | bbe4a56 | 015 (trial in run 013, closure in run 014) | 133 MHz grade of release 1.1, laid out anew in the same outline |
| 1.3 | b540bd3 | 018 (plan in run 016, closure in run 017) | the grade laid out again with 776 spare cells for metal-only changes |
| 1.4 | 7db42eb | 021 (plan in run 019, change and sign-off in run 020) | header bit 18 LARGE and ID 0x56534D03, as a metal-only change on release 1.3 with 20 of its spares |
| 1.5 | 8f1c9cd | 026 (plan in run 022, trial in run 023, closure in run 024, first release build cut short in run 025) | root clock gate, idle power at 41% of release 1.4's, on new base layers with release 1.3's spare plan |
| 1.6 | 0d88e29 | 030 (closure in run 029; first layout in run 027, and its fresh-clone build in run 028) | release 1.5 with the late disable, the reset edges, the status clear and the short core reset mended, on new base layers |

Each release, with its targets, layout pictures and notes, is described in
the document *Releases* in `doc/` ([doc/releases.rst](doc/releases.rst)).

## Closed and open

Release 1.6 is signed off (run 029). Release 1.5 is signed off too (run 026,
commit 8f1c9cd), but its layout is no longer built on `main`: release 1.6
takes its level, and `make check-rebuild` holds release 1.6 to run 029's
checksums. At commit 8f1c9cd, `make signoff` and `make check-rebuild` build
release 1.5 and hold it to `tests/cases/rebuild/run026.sha256`. Release
1.6's first layout (run 027) is built at commit 74ee066, where
`tests/cases/rebuild/run027.sha256` holds it. Both files stay in the tree.

These stay open or unchecked in release 1.6:

- A reset pulse shorter than three cycles of its clock, which the interface
  forbids, is not simulated. The OR of stages 2 and 3 can glitch on it, and
  the catch register takes a glitch on `rst_n` of any width as a core reset
  that the core itself may miss. Both resets changing in opposite directions
  at once can pulse the chip reset. Sign-off does not time paths through
  the asynchronous clears; no port changes through them.
- The port registers' clears on the early reset cannot be told from the
  asynchronous clear in a simulation without delays, except where a
  transfer's setup phase meets the reset's fall (the reset edge bench's
  case `apb_reset_setup`). A copy of the APB registers without their
  response clear still passes their unit bench.
- The root gate checks bind probes inside the design, so they run with the
  cell checks, and four of them need the RTL's units (root window, enable
  registers, inner and memory windows). The accumulator memory's own
  assertion checks a request's cycle and the next, and the bench's memory
  window check the third.
- The equivalence tool gave no answer on the whole root rule, and the formal
  tool proved it on the sequencer and enable registers, with the units
  behind the root gate cut away.
- Mutant 98 of earlier draws, mutant 99 of release 1.6's, survives every
  release. `make prove-mutant98` proves on release 1.0, and `make
  prove-mutant98-lp` on release 1.6, that it changes nothing reachable from
  reset, in two proofs joined by an argument that no tool checks. Release
  1.6's proof clocks the record path by `clk` and leans on the root gate
  rule for the gated clocks.
- Full load at N = 1 is 100.5% of release 1.4's, 0.5 points inside its
  limit of 101%, and hold at fast is +0.039 ns.
- The kit's density rules, the SRAMs' insides, glitch power and the macros'
  own power are not checked.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, power report, Releases |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and vector generators |
| `tb/` | top-level testbench and unit testbenches |
| `tests/cases/` | generated test vectors with their generators, bad cases of the own checks, mutants of release 1.4's changed lines, the root and late disable runs, bad RTL and proof harness of releases 1.5 and 1.6, release 1.5's RTL and release 1.6's without the catch register as patches on 1.6's, mutant 101 of release 1.6's draw, the layout checksums of runs 012, 015, 017, 020, 026, 027 and 029 |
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
make bench-lp-mend    # release 1.6's late disable run and reset edge bench; bench-lp-unmended on release 1.5's RTL,
                      # bench-lp-no-catch without the catch register, mutant101-lp on mutant 101
make check-rebuild    # releases 1.0 to 1.4 and 1.6 against the layout checksums of runs 012, 015, 017, 020 and 029
make handoff          # after make signoff: views in build/handoff/1.0 to 1.4 and 1.6
make release          # signoff, handoff and the release bars of release 1.6
make antenna          # after make signoff: the stricter antenna deck on each GDS
make prove-mutant98   # proof that mutant 98 changes nothing reachable; prove-mutant98-lp on release 1.6
.ci/run               # continuous integration
```

CI runs the function group of each release, the flows to global placement
with the equivalence proofs and early sign-offs, release 1.3's spare stage
with its checks, release 1.4's unit benches, reset check, reference
synthesis, mask check bad case, new cases on release 1.3's RTL and function
sign-off, and release 1.6's unit benches, reset check, flow to global
placement with its spare stage checks and early sign-off, root rule proof,
bad RTLs, late disable run and reset edge bench with their refusal of
release 1.5's RTL, of the RTL without the catch register and of mutant 101,
and function sign-off (32 steps). Release 1.4's change stage needs release
1.3's routed layout, which CI does not build, so the stage and its checks
run in `make signoff` alone.

CI passed 32 of 32 steps in 908 s with an empty `HOME` on a clean clone of
commit 84dc290, on an idle machine that had replaced the one of run 030
(run 031). Its longest step, 439 s, is release 1.6's bad RTLs with the late
disable run and the reset edge bench, which Verilator builds twice, and
release 1.6's function sign-off, with its coverage and mutants, took 270 s.
On commit 9a40e7d it had taken 907 s on the earlier machine (run 030).
