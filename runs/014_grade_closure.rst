Run 014: the 133 MHz grade, clock tree to sign-off
===================================================

From the placed layout of run 013 the flow built the clock tree, routed,
ran its ECO stage and wrote the GDS and views (``make g133-final g133-views``,
8 threads). The first pass, on commit 3b94a51, took 1 minute 18 seconds from
the placed database to the GDS. Its flow report, on the router's own
extraction::

    slow  setup WNS   0.257 ns  TNS     0.000 ns  hold WNS   0.083 ns
    fast  setup WNS   2.627 ns  TNS     0.000 ns  hold WNS   0.041 ns
    Router violations: 0
    Antenna violations: 0
    ECO: nothing to repair

The global route overflowed 22 tracks before repair and 15 gcell edges by one
track after it, all with free tracks, and detailed routing left no
violation. A whole sign-off of this layout had passed 24 checks, slack,
frozen, lvs and rtl among them, when the fix below replaced the layout, and
it was stopped.

Macro clock lead
----------------

The specification asks every macro to lead its read registers by at least
release 1.0's lead at both corners (Release 1.2: 133 MHz grade, SRAM read at
7.5 ns). ``scripts/macro_lead.tcl`` (``make macro-lead``) measures it on a
final layout, one session a corner, as the least register arrival less the
macro's clock arrival. The first pass fell short at A0, S1, S2 and S3. Its
read registers now sit beside the pins, low in the tree, so they are clocked
earlier than release 1.0's distant registers were, and the lead shrank with
them (S2: 0.208 against 0.316 ns at slow).

The clock tree stage now measures each macro's lead at both corners after the
macro clock buffers are in, and puts a ``sg13g2_buf_2`` in front of the read
registers of each leaf net until the lead is at least release 1.0's plus
0.03 ns at slow and 0.015 ns at fast (``flow/read_register_lead.tcl``, with
release 1.0's leads in ``flow/settings_133.tcl``). It added 62 buffers, two in
front of each affected leaf net. The read data has over 4.7 ns of hold slack
behind the access at fast, so only the readers' setup pays for the delay,
and they had 0.5 ns or more.

=========== ===================== ===================== =====================
Macro       Release 1.0           Grade, first pass     Grade, final
            slow / fast (ns)      slow / fast (ns)      slow / fast (ns)
=========== ===================== ===================== =====================
A0          0.529 / 0.209         0.393 / 0.150         0.630 / 0.249
A1          0.377 / 0.152         0.603 / 0.227         0.602 / 0.226
A2          0.301 / 0.116         0.377 / 0.150         0.372 / 0.148
S0          0.376 / 0.151         0.457 / 0.179         0.456 / 0.179
S1          0.334 / 0.134         0.239 / 0.091         0.453 / 0.180
S2          0.316 / 0.126         0.208 / 0.084         0.430 / 0.178
S3          0.314 / 0.127         0.232 / 0.089         0.446 / 0.178
S4          0.302 / 0.122         0.356 / 0.140         0.354 / 0.140
=========== ===================== ===================== =====================

``make check-macro-lead-g133`` compares the final tables with release 1.0's
and passes at every macro and corner. Its bad case lowers A2's lead at fast
by 0.1 ns and is refused. The worst hold at each macro's inputs (ADDR, DIN
and the enables of either port), from the same tables on the router's
extraction:

=========== ===================== =====================
Macro       Release 1.0           Grade, final
            slow / fast (ns)      slow / fast (ns)
=========== ===================== =====================
A0          0.258 / 0.065         0.333 / 0.087
A1          0.177 / 0.028         0.347 / 0.082
A2          0.443 / 0.115         0.227 / 0.057
S0          0.177 / 0.076         0.273 / 0.083
S1          0.310 / 0.095         0.224 / 0.091
S2          0.297 / 0.091         0.287 / 0.072
S3          0.213 / 0.089         0.199 / 0.082
S4          0.221 / 0.089         0.234 / 0.064
=========== ===================== =====================

The least SRAM input hold rose from 0.028 ns (A1) to 0.057 ns (A2) on the
router's extraction. Sign-off reads +0.066 ns at fast for the whole block.
Note that run 008 said an earlier macro clock would cost hold at A_DIN. It
raises that slack instead, as the tables show.

Other classes
-------------

- Sign-off's power and IR checks stopped with an error, because the
  configuration's workload named the bench run ``test=workload``, and every
  run of the grade carries ``+period_ns=7.5``. The workload is now
  ``test=workload,period_ns=7.5``.
- The record check had no rows for the grade. The whole run below was made
  with ``--record`` and its rows are in ``runs/signoff.csv``.
- Nothing missed in timing, routing or DRC, so the flow's scripted ECO stage
  found nothing to repair in either pass, and no RTL change or synthesis
  target change was needed. 7.5 ns was met at the first attempt.

Sign-off
--------

``signoff run signoff/vicuna_sma_133.toml --record`` on the final layout of
commit a23a8a5, with the configuration of commit afd153a, took 25 minutes, side by side with
the grade's power run. Its lines are in ``014_signoff.txt``::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS vicuna_sma_133: 30 passed; not applicable: rebuilt, levels, faults, record

=================================== ================== ==================
Figure                              Release 1.1,       Grade, run 014
                                    run 012 (8.333 ns) (7.5 ns)
=================================== ================== ==================
Setup slack at slow                 +0.376             +0.431
Hold slack at fast                  +0.040             +0.066
Hold slack at slow                  +0.173             +0.197
clk mean register insertion, slow   1.96               1.886
clk register skew, slow             0.327              0.446
Port skew                           0.099              0.270
Static IR drop per rail             0.090%             0.122%
Cells after layout                  46,726             47,586
Utilization after layout            58.9%              59.1%
Standard-cell power, full load N=1  (8.333 ns)         17.56 mW
=================================== ================== ==================

The register skew and the port skew grew because the 62 lead buffers delay
the read registers by 0.1 to 0.25 ns against the rest of the tree. The
readers of that data had the margin, and sign-off's clock checks pass.

The worst setup path of each pair of units on the final layout
(``make g133-timing-record``, on the router's extraction, which reads setup
0.119 ns lower than sign-off's):

=================================== ========== =========================
Pair of units                       Grade      Release 1.0, run 008
                                    (7.5 ns)   (8.333 ns)
=================================== ========== =========================
Lane                                +0.312     +0.617
Butterfly                           +0.361     +0.533
SVD                                 +0.403     +0.601
Capture                             +0.460     +0.620
Band average                        +0.490     +0.655
SRAM A2 read                        +0.480     +0.376
SRAM A0 read                        +0.734     +0.435
SRAM A1 read                        +0.680
A0 read data to SVD                 +0.691
A1 read data to band average                   +0.462
Port ``s_valid`` to capture         +0.873     +2.187
Formatter to port ``r_data``        +1.880     +3.115
=================================== ========== =========================

The port budgets are external and stay as they were, so the port paths lose
the whole 0.833 ns of the shorter period and keep +0.873 ns and more.

``make g133-layout-image`` and ``make g133-image`` drew the routed and placed
layouts into ``doc/images/g133_layout.png`` and ``g133_placement.png``. The
macros stand where release 1.0 has them, and the rows in front of each
macro's pins hold its read registers.

Own checks
----------

All passed on the final layout: the floorplan and scan check (53.09% at the
floorplan, chains of 534 and 535 flops on clk and 89 on pclk), scan shift
through all nine chains, the reset X check (3,796 checks), the cell checks
(12 runs), the read register check (352 DOUT pins, at most 28.7 um, no
buffer), the macro lead check, and the abstract check (252 signal and 2
supply pins, shape for shape as release 1.0's). Power on the routed
parasitics with the bench clock at 7.5 ns (``make power-g133``): idle 9.5%
and quarter rate 32.8% of full load at N = 1, 13.9% and 35.1% at N = 16,
POWER PASS.

What was not checked
--------------------

KLayout's stricter antenna deck was not run on the grade. The SRAM insides,
the kit's density rules, glitch power and crossings in shift mode stay
unchecked, as in release 1.0.
