Run 001: first synthesis and the number of lanes
================================================

The whole RTL was synthesized at full size with the functional constraints
(8.333 ns at the slow corner), once for each number of product lanes that the
accumulation unit accepts. Every unit and macro was at its planned size.

====== ========== ========== ===================== ======================
LANES  Cells      Registers  Estimated slack (ns)  Snapshot period (cyc)
====== ========== ========== ===================== ======================
1      39,896     4,285      0.16                  11,219
2      45,975     4,510      0.14                  11,058
3      not built                                   (a third lane saves no cycle)
====== ========== ========== ===================== ======================

The period at two lanes is the bench's workload figure (snapshots back to back)
on the RTL of that day. The period at one lane adds the measured difference of
the pass 2 unit runs (489 against 328 cycles), since pass 1 stays hidden in the
transform of component 4 either way (969 cycles against 2,090).

Both counts are above the planned 32,000. One lane comes nearer and keeps the
period within 11,500 cycles, so LANES is set to 1, as the rule of the design
review (finding R4) asks. The planned size is corrected to the measured one.
The units' own counts (unit syntheses at 8.333 ns) show where the cells are:

======================================= ======
Unit                                    Cells
======================================= ======
Product lane                            5,162
Accumulation, LANES = 2, with its lanes 14,630
Capture                                 5,734
Butterfly engine                        6,176
Band averager                           3,396
Formatter                               503
APB registers                           256
Sample memory wrapper, each             203
Accumulator memory wrapper, each        409
======================================= ======

The SVD engine takes most of the rest. The latest path at one lane runs
through a window multiplier of the capture unit, and at two lanes through a
lane's multiplier. Both meet the clock by the synthesis estimate.
