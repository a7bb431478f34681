Run 015: release 1.2
====================

Release 1.2, the 133 MHz grade, was built as a new user would build it: a
fresh clone of commit bbe4a56, with ``build`` linked to a new empty folder
under ``/var/cache``, then ``make release``, which runs ``make signoff``,
``make handoff`` and ``signoff run signoff/vicuna_sma_133.toml --release``
in turn. ``make signoff`` built release 1.0 from synthesis and signed it off
with its own checks, made the ECO of release 1.1 on it and signed that off,
compared both layouts with run 012's, then laid out the grade from synthesis
and signed it off with its own checks. ``make release`` ended with exit
status 0 after 3 hours 37 minutes:

============================================== ============ ======================================================
Step                                           Time         Verdict
============================================== ============ ======================================================
``make signoff``                               3 h 14 min   SIGNOFF PASS for release 1.0 in 30 checks, for release
                                                            1.1 in 31 and for the grade in 31; every own check
                                                            passes
``make handoff``                               5 min        HANDOFF SDC CHECK PASS in both modes of the three
                                                            releases, views collected
``signoff run ... --release``                  18 min       SIGNOFF PASS in 31 checks with the release bars
============================================== ============ ======================================================

``make signoff`` took three times as long as in run 012, because it signs
off three levels and because the antenna deck runs below shared the machine
with it from the ECO's sign-off on. The full DRC deck alone took 38, 49 and
43 minutes at the three levels.

Releases 1.0 and 1.1 came out byte for byte as in run 012 (``make
check-rebuild``: ``REBUILD CHECK PASS: releases 1.0 and 1.1 equal run 012's
layouts``, and its bad case refused). The grade's layout equals run 014's:
``final.def`` sha256 044263f8..., ``final_slow.spef`` 2414991b... and
``final_fast.spef`` dba8cca0....

The sign-off lines of ``make signoff`` are in ``015_make_signoff.txt`` and
those of the release bars in ``015_release.txt``::

    SIGNOFF PASS vicuna_sma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vicuna_sma_133: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 395 s
    PASS  drc          3 of 3 items passed, 1076 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vicuna_sma_133: 31 passed; not applicable: rebuilt, levels, faults

The release bars read setup +0.431 ns at slow and hold +0.066 ns at fast, as
run 014 did. Only the design's own bench counts for mutants at a release, so
23, 27 and 32 of the whole draw and 95, 98 and 105 of the control draw
survive (90% and 85%, against bars of 85% and 70%).

Own checks
----------

The own checks of the grade in ``make signoff``::

    FLOORPLAN CHECK PASS: build/g133/flow/final.def
    9 passed, 0 failed
    SCAN SHIFT PASS
    XCHECK PASS
    12 passed, 0 failed
    POWER PASS
    ABSTRACT CHECK PASS: the same size, signal pins and supply pins, shape for shape
    check-abstract-g133-bad: the check refused the moved pin, as it must
    LEAD CHECK PASS: every one of 16 macro ports keeps at least the reference's lead
    check-macro-lead-g133-bad: the check refused the lowered lead, as it must
    READ REGISTER CHECK PASS: 352 DOUT pins, each on one register within 40.0 um
    check-read-registers-g133-bad: the check refused release 1.0's read registers, as it must

The nine passes are the scan shift of the nine chains (eight of 534 or 535
flops on ``clk``, one of 89 on ``pclk``), and the twelve are the bench runs
with the cell checks. The power ratios at 7.5 ns are those of run 014 (9.5%
and 32.8% at N = 1, 13.9% and 35.1% at N = 16). Releases 1.0 and 1.1 passed
their own checks as in run 012.

Hand-off
--------

The hand-off SDCs of the grade read within 0.12 ns of sign-off's slack::

    func   setup_slow           0.3118 ns, sign-off   0.4309 ns, difference -0.1191 ns, pass
    func   hold_fast            0.0571 ns, sign-off   0.0660 ns, difference -0.0089 ns, pass
    func   output_setup_slow    1.7872 ns, sign-off   1.8562 ns, difference -0.0690 ns, pass
    func   output_hold_fast     0.0845 ns, sign-off   0.1256 ns, difference -0.0411 ns, pass
    HANDOFF SDC CHECK PASS (func)
    HANDOFF SDC CHECK PASS (shift)

The setup difference uses 0.119 of the check's 0.150 ns tolerance. It is the
gap between the flow's own extraction and sign-off's that run 014 found.
``build/handoff/1.2`` then held:

================================ ============ ==================================================
File                             Bytes        Content
================================ ============ ==================================================
``vicuna_sma.gds``               59,898,688   Layout with the kit's cells and SRAMs
``vicuna_sma.lef``               100,178      Abstract
``vicuna_sma_slow.lib``          748,206      Timing view, slow corner
``vicuna_sma_fast.lib``          742,272      Timing view, fast corner
``vicuna_sma.v``                 5,530,633    Scan-inserted netlist of the final layout
``vicuna_sma_slow.spef``         70,905,583   Parasitics, slow corner
``vicuna_sma_fast.spef``         70,905,583   Parasitics, fast corner
``vicuna_sma_func.sdc``          73,457       Stand-alone functional constraints
``vicuna_sma_shift.sdc``         73,380       Stand-alone shift constraints
``power/summary.txt``            1,558        Power of the six load cases and the ratios
``power/*.rpt`` (six files)      2,976 to     Power by group, instance and unit of each case
                                 3,083
``MANIFEST.txt``                 1,615        Commit bbe4a56, layout checksum, file checksums
================================ ============ ==================================================

``build/handoff/1.0`` and ``1.1`` held the views of releases 1.0 and 1.1.
The abstract check found the grade's abstract equal to release 1.0's in
size, signal pins and supply pins, shape for shape.

Stricter antenna deck
---------------------

The kit's antenna deck credits a net with any diode on it at every metal
layer, even where only a higher metal joins the diode. ``make antenna``
(commit ed83503, added while this build ran) runs the deck with the credit
given only at the layers that join the diode. It was run from the working
checkout on the three GDS of this build, 4 threads each, one after another
beside ``make signoff``:

======== ============ =======
Release  Time         Markers
======== ============ =======
1.0      21 min 23 s  0
1.1      21 min 2 s   0
1.2      20 min 55 s  0
======== ============ =======

``make antenna-bad`` draws one 0.13 um2 gate on a 200 um2 Metal1 wire, and
the check refuses it with 7 markers (Ant.b on Metal1 up to TopMetal2).
The case has no diode, so the kit's own deck would refuse it too: it shows
that the check can fail, not that the changed diode credit works.

Failed and unchecked
--------------------

A first build of this release, from a clone of commit f5a5463 under
``/var/cache``, found no lock beside it, so sign-off's lock check read not
applicable. It was stopped, and the build above runs from a clone beside
the lock. A second build from a clone of f5a5463 had signed off releases 1.0
and 1.1 when the machine was restarted, which ended it.

Not checked, as in releases 1.0 and 1.1: the kit's density rules (no fill is
drawn), the SRAMs' insides (black boxes to DRC and LVS), glitch power and
the crossings in shift mode. The release's DRC leaves out the kit's extra
rules for a block of over 10,000 cells; the whole deck ran in ``make
signoff`` with 0 markers. The equivalence in sign-off's rtl check rests on
random cycles for 372 of 15,594 compare points and compares only with
``scan_en`` low. The hand-off files of releases 1.0 and 1.1 were not
compared with those of runs 010 and 012 beyond the DEF and SPEF checksums.
