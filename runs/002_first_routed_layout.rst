Run 002: clock tree, routing and the first whole sign-off
=========================================================

The placed layout (worst setup slack +0.74 ns with ideal clocks, hold -0.66 ns
into the SRAMs, 57.9% utilization) was taken through the clock tree, global
and detailed routing, extraction at both corners and fill to a merged GDS, and
the whole sign-off was run on it. Four problems were found and mended on the
way, each judged at the stage where it first showed.

Clock skew
----------

The first tree of ``clk`` had 944 ps of skew. The tree builder spends skew on
data paths unless it is bounded::

    [INFO CTS-0901]  Latency 1221.1 - 2164.8 ps, skew 943.7 ps, largest slew at a register 102.2 ps

Bounded at 0.2 ns (the router hook ``tools/hooks/clock_tree.tcl``), the tree
had 218 ps of skew at 1935 to 2153 ps of latency, and the placed slack stayed
at +0.69 ns. Behind the routed wires the registers of ``clk`` spread over
245 ps at the slow corner and 125 ps at the fast corner.

Hold into the SRAMs
-------------------

The tree balanced each macro's clock pin against the interface registers
beside it, so the SRAMs' large hold requirement on ADDR and DIN showed in full::

    u_accum_ram[0].u_ram.u_macro/A_DIN[41]   required 2.88  arrival 2.33  slack -0.55 (slow)
    u_accum_ram[0].u_ram.u_macro/A_DIN[41]   required 1.33  arrival 1.10  slack -0.23 (fast)

Each macro clock pin is now taken off its leaf and driven from its clock gate
through a buffer of its own (``sg13g2_buf_8``), one to three stages earlier.
The macros then sample 0.38 ns before the mean register at the slow corner and
0.17 ns at the fast one. This mends most of the hold at ADDR and DIN and gives
the same margin to the read path from DOUT, while ADDR and DIN keep about 6 ns
of setup. Hold repair with a margin of 0.1 ns then added 627 buffers.

Congestion in the accumulator channel
-------------------------------------

Global routing overflowed the adjusted capacity in the 110 um channel between
``u_accum_ram[1]`` (pins north) and ``u_accum_ram[2]`` (pins south), where
both macros' 137 signal pins meet, on the horizontal layers::

    [INFO GRT-9010] 880 gcell edges exceed the adjusted capacity by 1635 tracks; all have free tracks.

A soft blockage over that channel (``channel_blockages {{accum 1}}``) and a
Metal3 adjustment of 0.3 in place of 0.5 brought this down to 54 edges and
60 tracks, with free real tracks on every edge. Detailed routing ended with no
violation in 13 s.

In one layout on the way, with a partial blockage of 60% density that DEF
could not carry, the read path from ``u_accum_ram[2]`` DOUT to its register
missed by 1.01 ns at global route and still by 0.59 ns after the routed ECO.
The macro clock buffers above took that path to +0.24 ns.

Ports without buffers
---------------------

Sign-off's electrical check refused 31 ports that met logic directly (the APB
address, write data and controls, ``s_valid``, both resets and one scan
output)::

    fail port_buffers: 31 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...

The clock tree stage now buffers every port first (117 inputs and 109
outputs), and the check passed.

Results
-------

============================== ================= =================
Figure                         Before the fixes  Whole sign-off 1
============================== ================= =================
Setup slack, slow (ns)         -1.007 (GR)       +0.312
Hold slack, fast (ns)          -0.305 (GR)       +0.029
Clock skew at registers (ps)   944 (tree)        245 (slow, routed)
Global route overflow (tracks) 1635 (adjusted)   60 (adjusted), 0 real
Router violations              not routed        0
Ports without a buffer         31                0
Cells / utilization            46,073 / 58.8%    47,198 / 59.0%
============================== ================= =================

The whole sign-off passed 28 checks, DRC (main and extra rules) and LVS among
them, in 28 minutes. Its verdict lines are kept beside this record
(``002_signoff.txt``). Two failed:

- ``rtl`` could not run. Its reader left ``u_svd.term_q`` and
  ``u_svd.vector_q`` as memories (``$mem_v2``), because their elements are
  written on different gated clocks, and the fallback reader refused the
  assertions of ``sma_sample_ram``. The RTL has since packed both arrays into
  vectors, which needs a new layout.
- ``record`` had no row in ``runs/signoff.csv`` yet.

The drop check fed each supply over the whole length of its 31 TopMetal1
straps and read 0.04%, which says little. It now feeds them only at their
south and north ends (0.08%). The power figure (17.8 mW) comes from the
workload bench without cell delays, so glitches are not counted.
