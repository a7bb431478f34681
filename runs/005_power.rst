Run 005: standard-cell power before and after the idle clocks were stopped
==========================================================================

The six power cases (full load, quarter rate and idle, each at N = 1 and
N = 16) were run on the placed and routed layouts of run 003 (commit 0719a34)
and again on those of run 004 (commit 172edae), where the RTL stops the clocks
that ran while the block awaited samples. The routed figures and the placed
ones of run 004's layout come from the scripts of commit 5930dae. The placed
figures of run 003's layout come from commit 5597847, whose placed path is the
same. Every testbench run passed on its layout netlist, and every cell pin had
its activity from the dump.

=========================== ============ ============ ============ ============
Standard-cell power (mW)    003 placed   003 routed   004 placed   004 routed
=========================== ============ ============ ============ ============
Full load, N = 1            12.626       16.468       12.099       15.807
Quarter rate, N = 1         4.478        7.062        3.367        5.090
Idle, N = 1                 1.619        3.774        0.313        1.364
Full load, N = 16           9.114        11.640       8.456        10.580
Quarter rate, N = 16        3.454        5.703        2.310        3.630
Idle, N = 16                1.619        3.774        0.313        1.364
Idle / full load, N = 1     12.8%        22.9%        2.6%         8.6%
Quarter / full load, N = 1  35.5%        42.9%        27.8%        32.2%
Idle / full load, N = 16    17.8%        32.4%        3.7%         12.9%
Quarter / full load, N = 16 37.9%        49.0%        27.3%        34.3%
=========================== ============ ============ ============ ============

The placed figures rest on placement estimates without a clock tree. The
routed layout of run 003 missed all four limits (idle at most 15%, quarter
rate at most 40%), and that of run 004 meets them::

    idle / full load, N = 1           8.6%   15.0%  pass
    quarter / full load, N = 1       32.2%   40.0%  pass
    idle / full load, N = 16         12.9%   15.0%  pass
    quarter / full load, N = 16      34.3%   40.0%  pass
    POWER PASS

Idle power of run 003's layout
------------------------------

In the routed idle case the clock group took 62% of the standard-cell power,
and nearly all of the rest was the internal power of registers on the
ungated clock::

    Group                  Internal  Switching    Leakage      Total
    Sequential             1.44e-03   0.00e+00   3.22e-06   1.45e-03  38.3%
    Clock                  1.05e-03   1.27e-03   4.51e-07   2.32e-03  61.5%

The tree of about 1,050 buffers and inverters took 2.25 mW, since its part
above the clock gates toggles in every cycle. The registers that stayed
clocked were those of the sample memory wrappers (0.61 mW, with the port B
gates of all five memories open while capture waited), capture (0.32 mW), the
accumulation unit (0.25 mW) and the sequencer (0.25 mW). Run 004 stopped
these clocks. Its routed idle power is 1.36 mW, of which the tree takes
1.05 mW and the sequencer 0.10 mW.

At N = 16 the band averager and the SVD engine run once in 16 periods, so
full load is about a third lower than at N = 1 while idle stays the same, and the
ratios at N = 16 are the harder ones. The quarter-rate figures agree within
3.5% with one loaded period and three idle ones, so the quarter-rate limit
follows the idle one.

A first pass without wires
--------------------------

The first pass of the routed cases on run 003's layout extracted the wires
but reported power on pin loads alone, because the router's timing and power
read an extraction only through a SPEF, as its log said. The power script
now writes the extraction to a SPEF and reads it back, and
it stops when more than a quarter of the drivers have no parasitics. Only
unconnected outputs stay without them (47,258 of 51,779 drivers have
parasitics).

=========================== ================ ================
Run 003, routed (mW)        Pin loads only   With the wires
=========================== ================ ================
Full load, N = 1            12.657           16.468
Idle, N = 1                 3.041            3.774
Idle / full load, N = 1     24.0%            22.9%
Full load, N = 16           8.704            11.640
Idle / full load, N = 16    34.9%            32.4%
=========================== ================ ================

Checks of the check
-------------------

``make power-bad`` on run 004's layout, which meets the limits, set the idle
limit to 5% and failed on both idle ratios as it must::

    idle / full load, N = 1           8.6%    5.0%  FAIL
    idle / full load, N = 16         12.9%    5.0%  FAIL
    POWER FAIL
    power-bad: the check refused the tightened idle limit, as it must

A run with a missing database failed with every ratio unmeasured, the power
report stopped without a figure on a missing dump, and a SPEF with one net
was refused::

    fault: build/flow/missing.odb is missing
    Error: power.tcl, 13 build/power/missing/window.vcd is missing
    Error: power.tcl, 83 51778 of 51779 drivers have no parasitics

Not checked
-----------

Full load at N = 16 is composed from its workload window and the idle power,
because the testbench has one interval at N = 16. Glitches are not counted,
since the simulation has no delays, and only the typical corner was run.
