Run 007: mutant survivors of the frozen RTL
===========================================

Sign-off's mutant draw on the frozen RTL (commit 172edae) left three survivors
over all modules and two in control logic. Mutants 23 and 27 leave the SVD
engine's clock gate open outside its phase, and 104 leaves port A of sample
memory 1 open through the reset. Each costs power only, and no port shows it.
Mutant 32 reads accumulator memory 1 in memory 0's slot, one word early, and
the data it reads is the same::

    PASS  mutants      2 of 2 items passed, 316 s
            note: survivor 23 (all): rtl/sma_sequencer.sv:256: u_sequencer.svd_gate_en is never reset
            note: survivor 27 (all): rtl/sma_sequencer.sv:319: bit 0 of the value after 'if (svd_done) begin' stuck at 1, in the logic of u_sequencer.rec_state (Yosys's $mux, pin Y, bit 0 of 3)
            note: survivor 32 (all): rtl/sma_accumulate.sv:327: bit 0 of a constant inverted in 'read_memory == 2'(m)', in the logic of u_accumulate.read_slot
            note: survivor 98 (control): rtl/sma_sequencer.sv:326: 'record_done || record_sent' stuck at 0 as the condition of 'if (record_done || record_sent) begin', in the logic of u_sequencer.record_sent
            note: survivor 104 (control): rtl/sma_sample_ram.sv:44: u_sample_ram[1].u_ram.gate_a is never reset

The specification's section on clock gating now gives, for every enable of
the sequencer, the steps in which it is high, and the RTL keeps that rule.
The bench gained cell checks that test the rule at the gate cells' GATE pins
and the accumulation passes' read order at the accumulator macros' pins. The
design's own bench may not bind into the design, so the checks are compiled
in with ``CELL_CHECKS`` and run as an extra bench (``core_reset``,
``control``, ``edge_bins`` and ``reconfigure``). ``core_reset`` gained a core
reset during the wave parameters of a record, which catches mutant 23 from a
start of zeros as well. Mutant 32 is not equivalent at the macro pins, so it
was answered with the read order check rather than a proof.

The mutants check was run again (``signoff run signoff/vicuna_sma.toml
--only mutants -j 4``, 6 minutes)::

    PASS  mutants      2 of 2 items passed, 365 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 98 (control): rtl/sma_sequencer.sv:326: 'record_done || record_sent' stuck at 0 as the condition of 'if (record_done || record_sent) begin', in the logic of u_sequencer.record_sent

Mutants 23, 27, 32 and 104 were caught by ``edge_bins`` with the cell
checks, for example::

    183.3 ns  BENCH FAIL: clock gate u_svd.u_clock_gate is open in cycle 22 where it must be closed (last 256th word at none, header at none, word 75 at none, word 90 at none)
    169688.6 ns  BENCH FAIL: 2 accumulator memories read in cycle 20361, the first 1 at 0 and the second 0 at 0

================================== ========================== ==========================
Figure                             Before                     After
================================== ========================== ==========================
Draw over all modules              27 of 30 caught (90%)      30 of 30 caught (100%)
Draw in control logic              18 of 20 caught (90%)      19 of 20 caught (95%)
Survivors                          23, 27, 32, 98, 104        98
Design's own bench alone           90%, 90%                   90%, 90%
================================== ========================== ==========================

With the change, lock, design, bench and coverage pass (lines 99.9%,
branches 99.6%), and every run passes with the cell checks in the simulator
(``make cell-checks``). ``make cell-checks-bad`` sees the checks refuse an SVD
gate left open and an early read of memory 1.

What stays open: the extra bench does not count at a release, where the
survivors are again 23, 27, 32, 98 and 104. Sign-off does not run the cell checks
on the netlists. Mutant 98 changes nothing that a port or a gate shows, and
no proof of that was made.
