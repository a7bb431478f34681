Run 010: release 1.0
====================

Release 1.0 was built as a new user would build it: a fresh clone of commit
6c4208a, with ``build`` linked to a new empty folder under ``/var/cache``, then
``make signoff``, ``make handoff`` and ``signoff run signoff/vicuna_sma.toml
--release`` (the sequence that ``make release`` runs). The flow rebuilt the
layout from synthesis, and its ``final.def`` equals run 009's (sha256
7f5cf7b1...). Every step ended with exit status 0:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               30 min 21 s  SIGNOFF PASS in 30 checks, then every own check passes
``make handoff``                               41 s         HANDOFF SDC CHECK PASS in both modes, views collected
``signoff run ... --release``                  8 min 47 s   SIGNOFF PASS in 30 checks with the release bars
============================================== ============ ======================================================

By the times of its files, ``make signoff`` took 1 minute 38 seconds from
synthesis to GDS and the views, 20 minutes 46 seconds in the sign-off command
(DRC 1,244 s of it) and 8 minutes in the own checks, most of them in the
power check. The sign-off lines of both runs are in ``010_make_signoff.txt``
and ``010_release.txt``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vicuna_sma: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make signoff``::

    FLOORPLAN CHECK PASS: build/flow/4_detail_place.def
    9 passed, 0 failed
    SCAN SHIFT PASS
    XCHECK PASS
    idle / full load, N = 1           8.6%   15.0%  pass
    quarter / full load, N = 1       32.2%   40.0%  pass
    idle / full load, N = 16         12.9%   15.0%  pass
    quarter / full load, N = 16      34.3%   40.0%  pass
    POWER PASS

Each hand-off SDC was read once in a fresh timing session with the handed-off
netlist, SPEF and the kit's Liberty. Both read without an error or warning.
Their worst setup and hold slacks lie within 0.012 ns of sign-off's in both
modes (func setup +0.364 against +0.376 ns, hold +0.028 against +0.040 ns),
and the output paths within 0.107 ns, against the 2% of the period
(0.167 ns in func, 1 ns in shift) that the check allows. ``build/handoff`` then held:

================================ ============ ==================================================
File                             Bytes        Content
================================ ============ ==================================================
``vicuna_sma.gds``               58,951,722   Layout with the kit's cells and SRAMs
``vicuna_sma.lef``               101,140      Abstract
``vicuna_sma_slow.lib``          751,850      Timing view, slow corner
``vicuna_sma_fast.lib``          750,572      Timing view, fast corner
``vicuna_sma.v``                 5,440,401    Scan-inserted netlist of the final layout
``vicuna_sma_slow.spef``         69,756,281   Parasitics, slow corner
``vicuna_sma_fast.spef``         69,756,281   Parasitics, fast corner
``vicuna_sma_func.sdc``          73,448       Stand-alone functional constraints
``vicuna_sma_shift.sdc``         73,371       Stand-alone shift constraints
``power/summary.txt``            1,521        Power of the six load cases and the ratios
``power/*.rpt`` (six files)      2,980 to     Power by group, instance and unit of each case
                                 3,113
``MANIFEST.txt``                 1,610        Commit, layout checksum, checksums of the files
================================ ============ ==================================================

The two SPEF files have the same size but differ in their values.

At a release only the design's own bench counts for coverage and mutants. It
covers 99.9% of lines and 99.6% of branches and catches 90% of each mutant
draw, so survivors 23, 27, 32, 98 and 104 are printed again. The cell checks,
which catch all but 98, run as an extra bench and do not count here. The
release's DRC left out the kit's extra rules, as sign-off does for a release
of over 10,000 cells, while the DRC of ``make signoff`` before it ran the
whole deck with 0 markers. Not checked in either run: the kit's density rules
(no fill is drawn), the SRAMs' insides in DRC and LVS, glitch power, and the
crossings in shift mode.
