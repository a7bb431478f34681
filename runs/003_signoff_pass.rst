Run 003: whole sign-off after the SVD arrays were packed
========================================================

The RTL packed the SVD engine's term and eigenvector arrays into vectors, so
that the sign-off's RTL reader no longer takes them for memories. Synthesis
then gave 39,497 cells, and the flow rebuilt every stage from the floorplan.
The routed timing on extracted wires met at both corners, so the ECO stage
found nothing to repair. The whole sign-off was run with ``--record``, which
wrote the first row of ``runs/signoff.csv``::

    PASS  rtl          7 of 7 items passed, 619 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS vicuna_sma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its verdict lines are kept beside this record (``003_signoff.txt``).

============================== ================ ================
Figure                         Run 002          Run 003
============================== ================ ================
Setup slack, slow (ns)         +0.312           +0.628
Hold slack, fast (ns)          +0.029           +0.043
Clock skew at registers (ps)   245 (slow)       305 (slow)
Global route overflow (tracks) 60 (adjusted)    35 (adjusted)
Router violations              0                0
DRC markers                    0                0
Cells / utilization            47,198 / 59.0%   46,763 / 58.8%
Cell area (um2)                699,160          692,214
Power, workload (mW)           17.8             17.0
Static drop, each rail         0.04% (ideal)    0.08% (strap ends)
Verdict                        FAIL (rtl)       PASS
============================== ================ ================

What the run leaves unchecked: the SRAMs are black boxes to DRC and LVS, the
kit's density rules were not run (no metal fill is drawn yet), glitch power is
not counted, and crossings were judged by structure in functional mode only.
The drop assumes that the chip feeds the TopMetal1 straps only at their south
and north ends.
