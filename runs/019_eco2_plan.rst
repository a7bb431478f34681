Run 019: release 1.4, the plan of the metal-only change
=======================================================

Release 1.4 adds header bit 18 LARGE and ID 0x56534D03 (interface, Changes
in release 1.4) by rewiring release 1.3's spare cells. This run is the
change stage's plan, the part of ``flow/eco2_change.tcl`` that runs before
any wire is touched, on release 1.3's final database as run 017 made it
(``make eco2-change`` with the stage of commit 506c7ba, 4 threads). The stage first
held the base to run 017's checksums (``tests/cases/rebuild/run017.sha256``:
final DEF b2694834..., GDS 9c3844c6..., SPEFs 1c46ac0f... and f3a0e06b...).

Taps
----

The registers are found by name. The three load enables are found by
simulating release 1.3's netlist (``scripts/eco2_taps.py``, 512 random
states with the upper APB address bits mostly low, 4.6 s): the net that
makes ``interval_average[0]`` take CONFIG.AVERAGE, the net that makes
``record_average[0]`` take ``interval_average[0]``, and the term of
``apb_prdata[1]`` that is left with CONFIG and STATUS bit 1 at 0, which is the
ID read. The simulation proves nothing by itself, so the change is proved
equal to the patched RTL afterwards (run 020). Of the nets that match, the
stage takes the one of lowest fanout in the polarity that it needs::

    Tapped nets
      word_valid                     u_capture.word_valid                     fanout 3
      interval load (CONFIG copy)    net7962                                  fanout 4
      record hold (not record load)  net7802                                  fanout 6
      header_valid                   u_sequencer.header_valid                 fanout 2
      ID read                        _02453_                                  fanout 2
      header bit 18 data             _02797_                                  fanout 1
      read data bit 0                _02423_                                  fanout 1

The ten word flops of bits 15 and 14 have a free ``Q_N``, so every XOR tap
is on ``Q_N`` and the window multiply's paths from ``Q`` gain no load.

Spares
------

Each gate takes the free spare of its kind nearest the place that it serves
(the middle of its inputs' drivers, or the register that it feeds). The
distance is Manhattan, in um::

    spare_c08_xnor2_1_0   sg13g2_xnor2_1    89 um  component 0 bits 15 and 14
    spare_c16_xnor2_1_0   sg13g2_xnor2_1    84 um  component 1 bits 15 and 14
    spare_c12_xnor2_1_0   sg13g2_xnor2_1   126 um  component 2 bits 15 and 14
    spare_c16_xor2_1_0    sg13g2_xor2_1     23 um  component 3 bits 15 and 14
    spare_c12_xor2_1_0    sg13g2_xor2_1     73 um  component 4 bits 15 and 14
    spare_c12_nand3_1_0   sg13g2_nand3_1     7 um  components 0 to 2 large
    spare_c08_nand2_1_0   sg13g2_nand2_1    49 um  not (word_valid and components 0 to 2 large)
    spare_c12_o21ai_1_0   sg13g2_o21ai_1   130 um  not (word_valid and components 3 or 4 large)
    spare_c12_nand2_1_0   sg13g2_nand2_1   120 um  word_large, the detect's output
    spare_ch1e_sdfrbp_1_0 sg13g2_sdfrbp_1  120 um  interval_large
    spare_c07_sdfrbp_1_1  sg13g2_sdfrbp_1  225 um  record_large
    spare_ch1e_nor2_1_0   sg13g2_nor2_1      8 um  not (word_large or interval_large)
    spare_c11_nor2_1_0    sg13g2_nor2_1    278 um  interval_large's next state
    spare_c12_buf_2_0     sg13g2_buf_2      11 um  word_large repeater 0, the detect's driver
    spare_ch4e_buf_1_0    sg13g2_buf_1     786 um  word_large repeater 1
    spare_ch1w_buf_1_0    sg13g2_buf_1     791 um  word_large repeater 2
    spare_c07_mux2_1_0    sg13g2_mux2_1     15 um  record_large's next state
    spare_c11_mux2_1_0    sg13g2_mux2_1    239 um  header bit 18
    spare_c03_mux2_1_0    sg13g2_mux2_1    215 um  ID bit 0
    spare_c07_buf_2_0     sg13g2_buf_2     126 um  clock leaf of record_average[0] and record_large

A cluster holds one XOR and one XNOR, so the five components take both
kinds of the west clusters c08, c12 and c16, and the detect ORs three XNOR
and two XOR outputs. The sequencer's interval and record registers stand in
the east strip, so the flags stand there too, and the one net that crosses
the sample column is ``word_large``. Its repeaters are chosen hop by hop:
from each driver, the free buffer within 800 um that leaves the least
distance to the flag's gate::

    Repeaters of word_large (reach 800.0 um)
      spare_c12_buf_2_0            sg13g2_buf_2   at (  76.9,  824.6)
      spare_ch4e_buf_1_0           sg13g2_buf_1   at ( 825.4,  862.4),   786 um from the last driver,  1561 um left
      spare_ch1w_buf_1_0           sg13g2_buf_1   at (1314.1,  560.0),   791 um from the last driver,   770 um left
      2 repeaters, last segment 770 um

The first try started the hops at the detect's NAND2, which would have
driven 790 um alone. The stage now puts the cluster's buf_2 behind it first.
Inside the sample and accumulator columns only the channel-end groups stand,
with one buf_1 each, so the two long hops are buf_1 at the east end of the
channel between S3 and S4 and at the west end of the channel between A1 and
A2.

Clocks, resets and scan
-----------------------

::

    Clock nets of the new flops
      interval_large   clknet_leaf_33_clk               7 sinks, branch rooted at clk
      record_large     eco2_record_clock                2 sinks, branch rooted at _00516_
    Scan links
      interval_large   between u_sequencer.interval_average[0]$_DFFE_PP0P_ and u_sequencer.interval_first_bin[2]$_DFFE_PP0P_
      record_large     between u_sequencer.sequence_count[0]$_DFFE_PP0P_ and u_sequencer.sequence_count[3]$_DFFE_PP0P_
    Resets and scan enables
      interval_large   RESET_B net13019, SCE net11991
      record_large     RESET_B net9440, SCE net4884

``interval_large`` takes ``interval_average[0]``'s leaf, and the stage checks
that it traces to the ``clk`` port through buffers alone, as
``word_valid``'s leaf does, and clocks no macro. Every leaf behind the
record schedule's gate already drove eight sinks, the kit's fanout limit, so
the stage puts the cluster's buf_2 on the leaf's parent net and moves
``record_average[0]`` onto it with ``record_large`` (``record_average[0]
moved from clknet_leaf_1__00516_ to eco2_record_clock``). Each chain link is
between two flops of the new flop's own branch. Reset and scan enable come
from the twin register, and each of those nets had room under eight.

Spares left after the change: 756 of 776 (buf_1 104, buf_2 46, inv_1 116,
inv_2 48, nand2 32, nand3 23, nor2 32, a21oi 24, a22oi 24, o21ai 23, mux2 21,
xor2 22, xnor2 21, sdfrbp_1 56).

Release 1.3 at the tapped places
--------------------------------

The stage times release 1.3 on its own SPEFs before it changes anything, so
that run 020 can compare (slack in ns, setup at slow, hold at fast)::

    from u_capture.word[15]$_DFF_PP0_/Q                             1.499    0.341
    from u_capture.word[14]$_DFF_PP0_/Q                             0.886    0.174
    from u_capture.word[31]$_DFF_PP0_/Q                             1.300    0.317
    from u_capture.word[30]$_DFF_PP0_/Q                             1.019    0.181
    from u_capture.word[47]$_DFF_PP0_/Q                             1.330    0.261
    from u_capture.word[46]$_DFF_PP0_/Q                             1.316    0.557
    from u_capture.word[63]$_DFF_PP0_/Q                             0.976    0.517
    from u_capture.word[62]$_DFF_PP0_/Q                             1.584    0.266
    from u_capture.word[79]$_DFF_PP0_/Q                             1.353    0.153
    from u_capture.word[78]$_DFF_PP0_/Q                             1.586    0.377
    to u_formatter.r_data_q[18]$_DFFE_PP0P_/D                       3.229    0.220
    to u_apb_regs.apb_prdata[0]$_DFF_PP0_/D                        18.425    0.241
    from u_capture.word_valid$_DFF_PP0_/Q                           4.900    0.382

Not checked here: the simulation that names the taps can match a wrong net
on states that it did not draw. Equivalence (run 020) is what shows that the
taps are right.
