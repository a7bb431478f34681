Run 012: release 1.1
====================

Release 1.1 was built as a new user would build it: a fresh clone of commit
ad6d693, with ``build`` linked to a new empty folder under ``/var/cache``,
then ``make signoff``, ``make handoff`` and ``signoff run
signoff/vicuna_sma_eco1.toml --release`` (the sequence that ``make release``
runs). ``make signoff`` built release 1.0 from synthesis, signed it off with
its own checks, then made the ECO of release 1.1 on it and signed that off
with its own checks. Every step ended with exit status 0:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               63 min 52 s  SIGNOFF PASS for release 1.0 in 30 checks and for
                                                            release 1.1 in 31 checks, every own check passes
``make handoff``                               1 min 36 s   HANDOFF SDC CHECK PASS in both modes of both releases,
                                                            views collected
``signoff run ... --release``                  10 min 1 s   SIGNOFF PASS in 31 checks with the release bars
============================================== ============ ======================================================

Release 1.0 came out byte for byte as in run 010: ``final.def`` sha256
7f5cf7b1..., ``final_slow.spef`` 0d55cdcc... and ``final_fast.spef``
017a231e.... The ECO layout equals run 011's: ``final.def`` dce874a6...,
``final_slow.spef`` ab03bc54... and ``final_fast.spef`` c674f33f....

The sign-off lines of ``make signoff`` are in ``012_make_signoff.txt`` and
those of the release bars in ``012_release.txt``::

    SIGNOFF PASS vicuna_sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 174 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vicuna_sma_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 300 s
    PASS  drc          3 of 3 items passed, 596 s
    SIGNOFF PASS vicuna_sma_eco1: 31 passed; not applicable: rebuilt, levels, faults

At the release only the design's own bench counts for the mutants, so 23,
27 and 32 of the whole draw and 95, 98 and 105 of the control draw survive
(90% and 85%, against bars of 85% and 70%). The cell checks catch all of
them but 98, which ``make prove-mutant98`` proves unreachable.

The own checks of release 1.1 in ``make signoff``::

    EQUIVALENCE PASS: build/eco1/flow/eco1_place.v
    ECO check PASS: no breach
    FLOORPLAN CHECK PASS: build/eco1/flow/final.def
    SCAN SHIFT PASS
    XCHECK PASS
    12 passed, 0 failed
    idle / full load, N = 1           8.7%   15.0%  pass
    quarter / full load, N = 1       32.2%   40.0%  pass
    idle / full load, N = 16         12.9%   15.0%  pass
    quarter / full load, N = 16      34.3%   40.0%  pass
    POWER PASS

The twelve passes are the runs of release 1.1 with the cell checks. The hand-off
SDCs of release 1.1 read within 0.013 ns of sign-off's setup and hold slack
(func setup +0.364 against +0.376 ns, hold +0.028 against +0.040 ns) and the
output paths within 0.109 ns. ``make handoff`` printed that the two abstracts
differ only in the antenna figures of ``apb_pwdata[4]``, which now drives an
input buffer. ``build/handoff/1.1`` then held:

================================ ============ ==================================================
File                             Bytes        Content
================================ ============ ==================================================
``vicuna_sma.gds``               58,988,338   Layout with the kit's cells and SRAMs
``vicuna_sma.lef``               101,460      Abstract
``vicuna_sma_slow.lib``          754,546      Timing view, slow corner
``vicuna_sma_fast.lib``          754,322      Timing view, fast corner
``vicuna_sma.v``                 5,445,809    Scan-inserted netlist of the final layout
``vicuna_sma_slow.spef``         69,835,306   Parasitics, slow corner
``vicuna_sma_fast.spef``         69,835,306   Parasitics, fast corner
``vicuna_sma_func.sdc``          73,453       Stand-alone functional constraints
``vicuna_sma_shift.sdc``         73,376       Stand-alone shift constraints
``power/summary.txt``            1,559        Power of the six load cases and the ratios
``power/*.rpt`` (six files)      2,980 to     Power by group, instance and unit of each case
                                 3,113
``MANIFEST.txt``                 1,615        Commit ad6d693, layout checksum, file checksums
================================ ============ ==================================================

``build/handoff/1.0`` held release 1.0's views. Every file has the checksum
of run 010's but the manifest and the power summary, whose log lines name
the clone's folder and list the cases in another order.

A first build of commit 80728d6 stopped in ``make handoff``: the hand-off
SDC check took the checksum of the release 1.0 layout from release 1.1's
sign-off report, which lists both, and failed. Commit ad6d693 makes it take
the layout's own entry, and the whole release was built again from a fresh
clone. That first build's ``make signoff`` and release bars had passed too,
with the same layouts.

What was not checked: the kit's density rules (no fill is drawn), the SRAMs'
insides (black boxes to DRC and LVS), glitch power, and the crossings in
shift mode, as in release 1.0. The release's DRC leaves out the kit's extra
rules for a block of this size; the whole deck ran in ``make signoff`` with
0 markers.
