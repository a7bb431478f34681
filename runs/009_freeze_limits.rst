Run 009: sign-off at the limits of the RTL freeze
=================================================

The limits of the RTL freeze set the planned size to 32,000 cells (synthesis
may reach 48,000) and bound the die to 2,830,000 to 2,860,000 um2. The
floorplan now lays the outline in numbers (2,391.04 x 1,195.58 um) instead of
deriving it from the netlist. From commit 5a59a09 the flow rebuilt the layout
from synthesis to the views, and every stage came out equal to run 004's:
the same 39,417 synthesized cells (39,409 by sign-off's count), 52.90%
starting utilization, and the same final DEF and netlist (``final.def``
sha256 7f5cf7b1...). ``make check-floorplan`` holds the die to the frozen
numbers and the utilization to 53% within half a point.

The whole sign-off ran with ``--record`` on commit b12aab6, which adds the
bench's cell checks as an extra bench (run 007), in 21 minutes 42 seconds.
``signoff/pending`` is empty. The verdict lines are in
``009_signoff.txt``::

    PASS  size         2 of 2 items passed, 14 s
    PASS  slack        36 of 36 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vicuna_sma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal those of run 004, so ``runs/signoff.csv`` did not
change.

=============================== ================ ================
Figure                          Run 006          Run 009
=============================== ================ ================
Planned cells (limit 1.5 times) 64,000           32,000
Synthesized cells               39,409           39,409
Die area (goal 2.83 to 2.86)    2,858,680 um2    2,858,680 um2
Setup slack, slow               +0.376 ns        +0.376 ns
Hold slack, fast                +0.040 ns        +0.040 ns
Register skew, slow             0.312 ns         0.312 ns
Mutants, all and control        90%, 90%         100%, 95%
Lines and branches covered      99.9%, 99.7%     99.9%, 99.6%
Open rows in signoff/pending    1                0
=============================== ================ ================

The project's own checks pass on the same layout: the floorplan and scan
check, the scan shift of all nine chains, the reset X check and the cell
checks (``make check-floorplan scan-shift xcheck cell-checks``), and the
power check (``make power``, POWER PASS with the ratios of run 004, 8.6% and
12.9% idle, 32.2% and 34.3% quarter rate). The stand-alone hand-off SDCs read
this layout within 0.012 ns of sign-off's setup and hold slack
(``make check-handoff-sdc``).

Not checked here, as before: the kit's density rules (no fill is drawn), the
SRAMs' insides in DRC and LVS, glitch power, and the crossings in shift mode.
At a release only the design's own bench counts for mutants and coverage,
which gives 90% of each draw (survivors 23, 27, 32, 98 and 104) and 99.9% and
99.6% coverage. Mutant 98 is caught by no run.
