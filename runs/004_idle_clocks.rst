Run 004: clocks that ran while the block awaited samples
========================================================

The power analysis (run 005) measured the routed layout of run 003 at an
idle power of 23% to 32% of full load against the specification's 15%, and a
quarter rate above 40% with it. Its idle report named the registers that still clocked while the block awaited
samples, each behind the clock tree's part above the gates:

=========================== ========= =================================================
Unit                        Idle (mW) Cause
=========================== ========= =================================================
Sample memory wrappers      0.61      Port B gates of all five memories opened by the
                                      capture window, which is open while waiting
Capture                     0.32      Input word, window and address registers on the
                                      ungated clock
Accumulation                0.25      Pass control, delay lines and buffer counters on
                                      the ungated clock
Sequencer                   0.25      Record schedule on the ungated clock
=========================== ========= =================================================

Commit 172edae changed the RTL at each cause. The input word clocks only on
an accepted word (its gate takes the handshake itself). The port B gate of
each sample memory follows the capture pipeline (a word one cycle before its
write request and in the request's cycle) instead of the capture window. The
accumulation control runs on a gate that the sequencer's window drives, and
the record schedule on a gate that is open only while a record is launched or
in progress. The bench, the unit benches, coverage and the mutants pass on
the new RTL, and the flow rebuilt the layout from synthesis to GDS in 2
minutes.

=========================== ================ ================
Routed, typical corner      Layout of 003    Layout of 004
=========================== ================ ================
Full load, N = 1 (mW)       16.468           15.807
Quarter rate, N = 1 (mW)    7.062            5.090
Idle, N = 1 (mW)            3.774            1.364
Full load, N = 16 (mW)      11.640           10.580
Quarter rate, N = 16 (mW)   5.703            3.630
Idle / full load, N = 1     22.9%            8.6%
Quarter / full load, N = 1  42.9%            32.2%
Idle / full load, N = 16    32.4%            12.9%
Quarter / full load, N = 16 49.0%            34.3%
=========================== ================ ================

The figures come from ``make power`` on the routed layout of commit 172edae,
with parasitics extracted from 46,186 routed nets and every one of 162,608
pins annotated from the dump. Full load at N = 16 is composed as the power
report describes. The run ended::

    idle / full load, N = 1           8.6%   15.0%  pass
    quarter / full load, N = 1       32.2%   40.0%  pass
    idle / full load, N = 16         12.9%   15.0%  pass
    quarter / full load, N = 16      34.3%   40.0%  pass
    POWER PASS

The routed timing of the new layout is +0.364 ns setup at the slow corner and
+0.028 ns hold at the fast corner by the flow's own report, with no router
violation. Glitch power and the macros' own power are not counted.

The whole sign-off of this layout (``signoff run signoff/vicuna_sma.toml
--record``, 25 minutes on 8 cores) ended SIGNOFF PASS with 29 checks, setup
slack +0.376 ns at the slow corner, hold slack +0.040 ns at the fast corner,
clock skew 0.312 ns, 0 DRC markers, a static drop of 0.089% per rail and
15.5 mW (cells and macros) on the workload run. Its lines are in
``004_signoff.txt``, and its figures are the row of ``signoff.csv``.
