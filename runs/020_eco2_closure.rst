Run 020: release 1.4, the metal-only change to sign-off
=======================================================

The change stage of run 019 wired the 20 spares and routed the changed nets
on release 1.3's final database, and the final stage wrote the layout,
extracted both corners and judged the change's goals (``make layout-eco2``
with the scripts of commit 506c7ba, 4 threads). From release 1.3's layout to
release 1.4's GDS and views took under a minute: 10 s for the change and
its routing, 18 s for the final stage, the rest for the GDS merge and the
three view sessions. Run again into a second folder, the stage gave the same
final DEF (sha256 0ac59db1...) and SPEFs.

::

    ECO: 65 nets with new pins to route
    Router violations: 0
    ECO: 69 nets routed anew
    Antenna violations: 0
    Cells of release 1.3: 131460, changed 0, added 0

Every goal of the stage was met at the first pass, so no spare buffer or
inverter was needed for setup or hold repair::

    met    no cell of release 1.3 moved, resized or removed, none added (0, 0)
    met    new flops on the named clock nets
    met    every spare used is timed
    met    setup slack positive (0.331 ns at slow, 2.559 ns at fast)
    met    hold slack positive (0.204 ns at slow, 0.068 ns at fast)
    met    slew, capacitance and fanout violations as in release 1.3 (0, 192, 0 against 0, 192, 0)
    met    no router violations (0)
    met    no antenna violations (0)

The 192 capacitance counts are the flow's own, on release 1.3 as on release
1.4; sign-off's electrical check, which applies the limits that the
specification names, passes on both.

The new logic
-------------

The worst path through the new logic runs from ``word[14]`` through the
detect, the three repeaters and the two NOR2 to ``interval_large`` (slack
in ns at slow for setup and at fast for hold, output slew at slow in ns, by
the flow's extraction)::

    spare_c08_xnor2_1_0             0.721    1.634   0.769  component 0 bits 15 and 14
    spare_c12_nand3_1_0             0.721    1.444   0.896  components 0 to 2 large
    spare_c12_buf_2_0               0.721    1.119   0.328  word_large repeater 0, the detect's driver
    spare_ch4e_buf_1_0              0.721    1.119   0.654  word_large repeater 1
    spare_ch1w_buf_1_0              0.721    1.119   0.699  word_large repeater 2
    spare_ch1e_sdfrbp_1_0           0.721    0.414   0.405  interval_large
    spare_c07_sdfrbp_1_1            4.324    0.191   0.279  record_large
    spare_c11_mux2_1_0              2.638     0.32   0.195  header bit 18
    spare_c03_mux2_1_0             17.838    0.265   0.209  ID bit 0

The slowest output slew on the new nets is 0.896 ns, against the library's
2.507 ns. The two repeater hops of about 790 um are buf_1 driven and slew
0.65 to 0.70 ns.

At the places that the change taps, against release 1.3 (setup at slow,
then hold at fast, ns)::

    from u_capture.word[14]$_DFF_PP0_/Q                         0.886    0.876    0.174    0.174
    from u_capture.word[31]$_DFF_PP0_/Q                         1.300    1.281    0.317    0.321
    from u_capture.word[46]$_DFF_PP0_/Q                         1.316    1.302    0.557    0.559
    to u_formatter.r_data_q[18]$_DFFE_PP0P_/D                   3.229    2.638    0.220    0.320
    to u_apb_regs.apb_prdata[0]$_DFF_PP0_/D                    18.425   17.838    0.241    0.265
    from u_capture.word_valid$_DFF_PP0_/Q                       4.900    1.130    0.382    0.429

The capture paths from the ten tapped word flops lost at most 0.019 ns of
setup and no hold, since the taps are on ``Q_N``. ``word_valid`` now starts
the crossing, which takes its setup slack from 4.900 to 1.130 ns.

Clock arrivals on the leaves that gained or lost sinks, in ns (release 1.3,
then 1.4)::

    clknet_leaf_33_clk         slow   7 sinks      1.84     1.84     1.860    1.860
    clknet_leaf_33_clk         fast   7 sinks     0.725    0.725     0.735    0.735
    clknet_leaf_1__00516_      slow   7 sinks     1.905    1.905     1.915    1.915
    clknet_leaf_1__00516_      fast   7 sinks     0.755    0.755     0.760    0.760
    eco2_record_clock          slow   2 sinks         -        -     1.925    1.925
    eco2_record_clock          fast   2 sinks         -        -     0.760    0.760

The leaf of ``interval_average[0]`` arrives 0.020 ns later at slow with its
seventh sink, and ``record_average[0]``, now on the spare buffer's leaf,
0.020 ns later than before. Sign-off's register skew moved from 0.465225 to
0.465109 ns and its port skew from 0.3065 to 0.3061 ns.

69 nets were routed anew, and sign-off counts ``nets_rerouted`` 69. 30 are
new (ten on the word flops' ``Q_N``, the outputs of 19 spares, and the spare
buffer's clock leaf). 35 are release 1.3's nets whose pins changed: the
seven tapped nets, 19 tie nets that lost spare pins, the two clock leaves
and their parent, two reset and two scan enable nets, and the two scan links'
sources. The other four are neighbours that the router moved (``net7960``,
``net10193``, ``net11862`` and ``u_accum_ram[1].u_ram.rd_data[31]``). Wire
length grew by 9,842 um (0.34%) and vias by 329.

Checks
------

``make eco2-equivalence`` proved the final netlist equal to the patched
RTL's synthesis (1 min 12 s, exit 0). The own checks on the final layout::

    MASK CHECK PASS: 36 layers checked, the 9 that differ are all Metal1 to Metal5 or Via1 to Via4
    SPARE CHECK PASS: 776 spares, 20 of them used, 9913.9 um2
    FLOORPLAN CHECK PASS (2 of 58 spare flops used, 56 exempt from the chains)
    SCAN SHIFT PASS (chains 3 and 4 at 536 and 535 flops)
    ABSTRACT CHECK PASS: the same size, signal pins and supply pins, shape for shape
    LEAD CHECK PASS: every one of 16 macro ports keeps at least the reference's lead
    READ REGISTER CHECK PASS: 352 DOUT pins, each on one register within 40.0 um
    XCHECK PASS
    POWER PASS (8.8% and 32.3% at N = 1, 13.0% and 34.4% at N = 16)

Each has its bad case: ``make check-masks-eco2-bad`` (release 1.3's GDS
against itself passes, one Activ shape of ``sg13g2_nand2_1`` moved is
refused with ``FAIL Activ.drawing 1/0 differs``), ``make
check-spares-eco2-bad`` (an unused inverter wired into the logic is refused
on four counts), ``make check-floorplan-eco2-bad`` (``FAIL 1 scan flops are
on no chain: spare_ch1e_sdfrbp_1_0``), ``make check-macro-lead-eco2-bad``
and ``make eco2-base-bad``. ``make check-rebuild`` holds release 1.3 to run
017's checksums, DEF, GDS and both SPEFs, and its bad case refuses a changed
GDS sum.

On the function side, ``make bench-eco2-bad`` fails all nine cases of the
large run on release 1.3's RTL (``BENCH FAIL: 19 deviations reported
above``), and ``make mutants-eco2`` catches 30 of the 33 mutants of the
changed lines, each by the large run. The three that survive are listed in
``tests/cases/mutants/eco2/equivalent.txt`` with the reason that no port can
show them: the reset value of ``interval_large`` (every interval clears it
before a word is accepted), that of ``record_large`` (the formatter takes
the header only after the launch that loads it), and a set that wins over
the clear (a word is flagged in the cycle after its acceptance, when the
sequencer cannot be opening an interval's first capture). No tool proved
these.

Mutant 112 of release 1.0's draw, which once counted as a survivor in CI when
sign-off's proof ran out of time, passes every run of release 1.4's bench,
plainly and with the cell checks. It holds lane 0's clock-gate enable at 1,
and the lane's registers then take the values that they already hold on the
extra edges, so no port ever differs. The cell checks judge 23 named gates,
and the lane's gate is not among them. No simulation test can kill it.

Correction (run 024): the last sentence holds for release 1.4's bench
alone. A window check of the lane's gate kills mutant 112, and release 1.5's
bench, which has one, catches it in the workload run.

Sign-off
--------

The layout groups of sign-off ran first on this layout (``signoff run
signoff/vicuna_sma_133_eco2.toml --only logic,layout,timing,decks``, 43
minutes, DRC last), and every one passed::

    PASS  equiv        6 of 6 items passed, 186 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  frozen       5 of 5 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 816 s
    PASS  lvs          11 of 11 items passed, 894 s
    PASS  drc          3 of 3 items passed, 2402 s
    SIGNOFF PARTIAL vicuna_sma_133_eco2 (not signed off): 23 passed

The whole sign-off with ``--record`` followed on commit 1a6ad90 and the
same layout. It took 44 minutes, DRC last, while CI and the stricter antenna
deck shared the machine, and wrote the level's rows to ``runs/signoff.csv``.
Its lines are in ``020_signoff.txt``::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  slack        36 of 36 items passed, 314 s
    PASS  frozen       5 of 5 items passed, 414 s
    PASS  gatesim      24 of 24 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 916 s
            note: survivor 99 (control): ... 'record_done || record_sent' stuck at 0 ...
    PASS  drc          3 of 3 items passed, 2595 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 69, with no bound
    SIGNOFF PASS vicuna_sma_133_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Survivor 99 of this draw is the known mutant 98 of the earlier draws, under
a new number. The bench and gatesim groups ran
the large run on the RTL and on the final netlist, so the three-interval
cases of M1 ran on the changed layout's netlist as well.

========================================= ================== ==================
Figure (sign-off)                         Release 1.3        Release 1.4
========================================= ================== ==================
Setup slack at slow                       +0.469             +0.469
Hold slack at fast                        +0.071             +0.071
Register skew at slow                     0.465              0.465
Port skew                                 0.307              0.306
Wire length                               2,890,345 um       2,900,187 um
Cells placed                              48,724             48,724
Cells added, removed, moved, resized                         0, 0, 0, 0
Nets routed anew                                             69
Static IR drop per rail                   0.151%             0.151%
Idle and quarter-rate power, N = 1        8.8%, 32.3%        8.8%, 32.3%
Idle and quarter-rate power, N = 16       12.9%, 34.3%       13.0%, 34.4%
Standard-cell power at full load, N = 1   17.828 mW          17.849 mW
========================================= ================== ==================

The stricter antenna deck (``make antenna-1.4``) found 0 markers on release
1.4's GDS.

Not checked: the density rules (no metal fill is drawn); the SRAMs' insides
in DRC and LVS; glitch power. The taps named by simulation are right by the
equivalence proofs, not by the simulation. The three surviving mutants of
the changed lines rest on an argument that no tool checked.
