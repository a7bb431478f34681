Vicuna-SMA interface
====================

This document gives what is seen at the ports and registers of ``vicuna_sma``:
the sample and record streams, the APB registers, the record format and its
timing, and the outcome wherever requests meet on one address or resource.
The processing behind the record values is in the specification.

Ports
-----

======================= ===== ======= ======= =====================================================
Port                    Dir   Width   Clock   Function
======================= ===== ======= ======= =====================================================
``clk``                 in    1               Core clock, 120 MHz
``rst_n``               in    1               Core reset, active low, taken at clk edges (Resets)
``pclk``                in    1               APB clock, 25 MHz, asynchronous to ``clk``
``presetn``             in    1               APB reset, active low, taken at pclk edges (Resets)
``s_valid``             in    1       clk     Sample word valid
``s_ready``             out   1       clk     Sample word accepted when high with ``s_valid``
``s_data``              in    80      clk     Five 16-bit samples, component k in [16k+15:16k]
``r_valid``             out   1       clk     Record word valid, never stalled
``r_data``              out   64      clk     Record word
``apb_paddr``           in    12      pclk    APB address (byte address, bits [1:0] ignored)
``apb_psel``            in    1       pclk    APB select
``apb_penable``         in    1       pclk    APB enable
``apb_pwrite``          in    1       pclk    APB write
``apb_pwdata``          in    32      pclk    APB write data
``apb_prdata``          out   32      pclk    APB read data
``apb_pready``          out   1       pclk    APB ready
``apb_pslverr``         out   1       pclk    APB error
``scan_en``             in    1               Scan shift enable, 0 in functional use
``test_mode``           in    1               Test mode, 0 in functional use
``scan_in``             in    9               Scan chain inputs (chains 0 to 7 on clk, 8 on pclk)
``scan_out``            out   9               Scan chain outputs
======================= ===== ======= ======= =====================================================

Every output comes from a register and every input goes straight into one.
Components 0 to 4 of ``s_data`` are Bx, By, Bz, Ex and Ey, as in the
predecessor's sample word.

Sample stream
-------------

A word is accepted at a rising edge of ``clk`` where ``s_valid`` and
``s_ready`` are both high. ``s_ready`` is high only while the block is
enabled and capturing, and it falls in the cycle after the 256th word of a
snapshot is accepted. It rises again when the block can capture the next
snapshot. The filter bank may hold ``s_valid`` low for any number of cycles
between words. ``s_data`` is ignored unless the word is accepted.

After the pclk edge that sets ENABLE, ``s_ready`` is high from the fifth
rising edge of ``clk``, or from the edge at which a pending snapshot frees the
capture, as with ENABLE left at 1, if that is later. It is low while the core
is in reset and in the first cycle after the reset ends. With ENABLE at 1 it
is high from the seventh rising edge of ``clk`` after ``rst_n`` rises, and
from the fifth with ``test_mode`` at 1.

Record stream
-------------

A record is 91 words, each presented for one cycle with ``r_valid`` high. The
telemetry buffer must take every word. ``r_data`` is 0 when ``r_valid`` is
low.

Header word:

======== ==================================================================
Bits     Field
======== ==================================================================
[63:48]  0xA55A
[47:32]  SEQUENCE, the number of records sent since the core reset ended,
         modulo 2^16 (0 for the first record)
[31:28]  AVERAGE of the interval (N - 1)
[27:20]  FIRST_BIN of the interval
[19]     WINDOW of the interval (release 1.1; 0 in release 1.0)
[18]     LARGE of the interval (release 1.4; 0 in earlier releases)
[17:0]   0
======== ==================================================================

The header is followed by 300 matrix values and then 60 parameter values,
packed four to a word with the first value in bits [15:0], the second in
[31:16], the third in [47:32] and the fourth in [63:48]. Each value is 16
bits.

Matrix values, band by band (band 0 first), 25 a band, each an IEEE
binary16 number as defined in the specification:

======== ======================================================================
Index    Value
======== ======================================================================
0-11     S01, S02, S03, S12, S13, S23, each real then imaginary
12-15    S00, S11, S22, S33
16-23    S04, S14, S24, S34, each real then imaginary
24       S44
======== ======================================================================

Sij is the average over the band's eight bins and the interval's N snapshots
of ``X_i conj(X_j)``, in the specification's scaling. Component indices are
those of ``s_data``.

Parameter values, band by band, five a band, each a two's-complement Q1.15
fraction (32767 stands for 1.0): the wave-normal unit vector (x, y, z), the
ellipticity and the planarity.

Record timing
~~~~~~~~~~~~~

Every word of a record leaves at a fixed number of clk cycles after the
interval's last sample is accepted, the same for every N and every interval.
RECORD_LATENCY counts clk edges from the edge that accepts the last word to
the edge after which the header is on ``r_data``. It is given in the table of
measured figures in the README and is at most 12,000.

Counted from the cycle in which the header is on ``r_data``, the word whose
fourth value is matrix value v of band b (v = 0 to 24 in record order)
follows 21 + 104 b + 8 floor(v / 2) + (v mod 2) cycles later, and the word
whose fourth value is parameter k of band b (k = 0 to 4) follows
1,895 + 640 b + k cycles later. Word 1 thus follows the header by 30 cycles
and the first parameter word by 1,898.

APB registers
-------------

Transfers follow APB3. ``apb_pready`` is high in the access phase of every
transfer, so there are no wait states, except around an APB reset. From the
third rising edge of ``pclk`` after ``presetn`` falls until the fourth after
it rises, ``apb_pready`` stays low (two synchronizer stages and one cycle in
which the slave arms). A transfer that completes by the third edge after the
fall completes normally, and the registers then return to their reset
values. A transfer still in progress at that edge, or one that starts later,
is extended by wait states and completes when the reset has ended, on the
registers' reset values.

======== ========= ====== ================================================================
Offset   Name      Access Fields
======== ========= ====== ================================================================
0x000    CTRL      RW     [0] ENABLE. Other bits read 0 and are ignored on write.
0x004    CONFIG    RW     [3:0] AVERAGE (N - 1), [4] WINDOW (release 1.1),
                          [15:8] FIRST_BIN (0 to 160). Other bits read 0.
0x008    STATUS    RO     [15:0] RECORDS, [31:16] LAST_SEQUENCE
0x00C    ID        RO     0x56534D03 (release 1.4 on), 0x56534D02 (releases 1.1 to 1.3),
                          0x56534D01 (release 1.0)
======== ========= ====== ================================================================

All registers reset to 0 on ``presetn``, except ID.

- ENABLE starts and stops the core. With ENABLE at 1 the core captures
  snapshots back to back and sends a record after every N snapshots.
- CONFIG can be written only while ENABLE is 0. A write while ENABLE is 1, or
  with FIRST_BIN above 160, completes with ``apb_pslverr`` high and leaves
  CONFIG unchanged. The core takes CONFIG when it starts the first capture of
  an interval.
- WINDOW selects the window of the capture: 0 is the Hann window, 1 the flat
  window, in which every coefficient is 32768 (release 1.1). Every snapshot
  of an interval uses the WINDOW that the interval took, and the record's
  header carries it in bit 19. In release 1.0 bit 4 reads 0 and is ignored
  on write.
- RECORDS counts the records whose last word has been sent, modulo 2^16, since
  the later of the two resets. A record is counted within four pclk cycles
  after its last word is on ``r_data``. LAST_SEQUENCE is the SEQUENCE of the
  last record counted, or 0 if none.
- A read of an address that is not in the table, or of any address with a
  write to a read-only register (STATUS, ID or an unmapped address), completes
  with ``apb_pslverr`` high. Reads with an error return 0, and writes with an
  error change nothing.

Resets
------

Each reset is taken at edges of its own clock. Two synchronizer stages
sample it like any asynchronous input, so that the ports and the logic behind
them take it together at a fixed edge:

=========== ============================================================ ===============================
Reset       Taken when it falls alone                                    Released
=========== ============================================================ ===============================
``rst_n``   ``s_ready``, ``r_valid`` and ``r_data`` are 0 and the core   Second rising edge of ``clk``
            is reset from the third rising edge of ``clk``. RECORDS and  after ``rst_n`` rises
            LAST_SEQUENCE clear at the second rising edge of ``pclk``.
``presetn`` ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and Second rising edge of ``pclk``
            the registers are reset from the third rising edge of        after ``presetn`` rises
            ``pclk``. The core sees ENABLE fall at once, through its
            synchronizer.
=========== ============================================================ ===============================

Every port therefore changes only after an edge of its own clock, and no
port takes a transfer while the logic behind it is in reset. A core reset
can fall and rise between two ``pclk`` edges. It still clears RECORDS and
LAST_SEQUENCE at the second rising edge of ``pclk`` after it falls, and no
record is counted for it. Both resets low together are the chip reset,
which resets the block at once with no clock running, as at power-on. Hold
each reset low for at least three cycles of its clock, and keep that clock
running while it is low alone.

Conflicts and special cases
---------------------------

========================================== ======================================================================
Case                                       Outcome
========================================== ======================================================================
CONFIG written while ENABLE is 1           PSLVERR, CONFIG unchanged
CONFIG written with FIRST_BIN above 160    PSLVERR, CONFIG unchanged
Write to STATUS, ID or an unmapped address PSLVERR, nothing changes
Read of an unmapped address                PSLVERR, PRDATA 0
ENABLE cleared during a capture            No word is accepted from the fifth rising edge of ``clk`` after the pclk
                                           edge that clears ENABLE (two synchronizer stages, the sequencer and the
                                           ``s_ready`` register, plus one edge of phase). The partial snapshot and
                                           its interval are dropped and give no record, including words accepted
                                           before ``s_ready`` fell. If the word that completes the interval is
                                           accepted after that pclk edge, the record is either sent whole or not
                                           sent.
ENABLE cleared after an interval's last    The record is sent whole, with the interval's own N, FIRST_BIN and
sample was accepted                        WINDOW and at its normal time.
Disable, new CONFIG and enable while a     The pending record uses the old CONFIG, and its header bit 19 gives the
record is being computed                   old WINDOW. The next interval uses the new one. Its first capture
                                           starts when the pending snapshot frees the capture, and ``s_ready``
                                           rises then (Sample stream).
CONFIG written with a new WINDOW while     PSLVERR, CONFIG unchanged, the interval keeps its window (release 1.1)
ENABLE is 1
ENABLE set again after a disable           A new interval starts at the next capture. Its first snapshot writes its
                                           products without adding the old sums.
Core reset (``rst_n``) alone               From the edge at which the core takes the reset (Resets), ``s_ready``,
                                           ``r_valid`` and ``r_data`` are 0, any record in progress is cut, and
                                           SEQUENCE restarts at 0. RECORDS and
                                           LAST_SEQUENCE read 0 from at most three pclk cycles after ``rst_n``
                                           falls until the next record. Until then a read returns either the count
                                           or 0, never a mix of the two. The APB registers keep their values
                                           (WINDOW too), and the core restarts from them when the reset ends. A
                                           record that completes in the last three pclk cycles before RECORDS
                                           clears may be lost from RECORDS.
APB reset (``presetn``) alone              The core sees ENABLE fall as ``presetn`` falls and stops as for a
                                           disable. From the edge at which the registers take the reset (Resets),
                                           CTRL and CONFIG are 0 (WINDOW Hann) and RECORDS and LAST_SEQUENCE read 0. A
                                           record that completes before the first rising edge of ``pclk`` after
                                           ``presetn`` rises is not counted, and every later one is (one that
                                           completes within two clk cycles before that edge may be counted). No
                                           record is counted twice or counted without having been sent.
Both resets low together                   The chip reset (Resets). Every output is 0 while both are low.
Access in the first pclk cycle after a     After ``presetn``, the transfer waits as the APB registers section
reset ends                                 says, then completes normally. After ``rst_n`` alone it has no wait
                                           state, and a STATUS read returns 0 for RECORDS.
LARGE with ENABLE set once over several    Each record's LARGE covers the words of its own interval alone. The
intervals                                  first capture of every interval clears the flag, so a large word flags
                                           the record of its interval and no later one (release 1.4).
LARGE in a dropped interval                The dropped interval gives no record, and its words reach no other
                                           record. The first capture of the next interval clears the flag.
LARGE with a disable and enable while a    The pending record keeps the LARGE of its own interval. The new
record is being computed                   interval's first capture comes after the record has taken the flag,
                                           and clears it, so the new interval starts clear.
LARGE over a core reset (``rst_n``) alone  The reset clears the interval's flag and the record's copy. The core
                                           restarts with a new interval, whose record carries only its own words.
LARGE over an APB reset (``presetn``)      The reset clears neither flag. The core stops as for a disable, so an
alone                                      interval whose last sample was accepted before ``presetn`` fell is sent
                                           whole with its LARGE, and the interval that a later enable starts is
                                           cleared at its first capture.
========================================== ======================================================================

Changes in release 1.1
----------------------

Release 1.1 adds the flat window for calibration signals. Software written
for release 1.0 works unchanged on release 1.1 as long as it writes bit 4 of
CONFIG as 0, since WINDOW resets to 0 (Hann). The differences are:

======================== ============================ ============================
Item                     Release 1.0                  Release 1.1
======================== ============================ ============================
CONFIG bit 4             Reads 0, ignored on write    WINDOW, read back
Header bit 19            0                            WINDOW of the interval
ID                       0x56534D01                   0x56534D02
======================== ============================ ============================

Software can tell the releases apart by reading ID, which needs no disable.
A write of WINDOW to probe for it would need ENABLE at 0, and a disable drops
a partial interval.

Changes in release 1.4
----------------------

Release 1.4 adds the input-range flag LARGE in bit 18 of the record header.
LARGE is 1 when a component of a sample word accepted in any of the
interval's N snapshots lies outside -16384 to 16383, and 0 otherwise. For
component k, the 16-bit two's-complement value in ``s_data[16k+15:16k]``,
this is the case exactly when its bits 15 and 14 differ. So 16384 and -16385
are flagged, and 16383 and -16384 are not. Header bits [17:0] stay 0.

LARGE belongs to the interval, as AVERAGE, FIRST_BIN and WINDOW do. The core
clears its flag when the sequencer starts the first capture of an interval,
at the same point where it takes CONFIG. This happens once in every interval,
whether or not ENABLE was set again before it. Every accepted word of the
interval with a large component then sets the flag. When the record of a
complete interval starts, the flag is copied for the record together with
AVERAGE, once per interval, so the words of the next interval never reach a
pending record. With ENABLE set once and left set, a large word flags the
record of its own interval and no other. A dropped interval gives no record,
and the first capture of the next interval clears what it flagged.

A core reset clears the flag and its copy for the record. An APB reset alone
clears neither, but it stops the core as a disable does, so the next
interval is cleared at its first capture.

Software written for release 1.3 sees two differences: header bit 18, which
read 0, now carries LARGE, and ID reads 0x56534D03. Nothing else changes, so
such software works unchanged as long as it ignores bit 18, and it can tell
the releases apart by reading ID:

======================== ============================ ============================
Item                     Release 1.3                  Release 1.4
======================== ============================ ============================
Header bit 18            0                            LARGE of the interval
ID                       0x56534D02                   0x56534D03
======================== ============================ ============================

Record timing, the register map and the outcomes of the other cases are
those of release 1.3, cycle for cycle.

Changes in release 1.6
----------------------

Release 1.6 takes each reset at edges of its own clock and sends the record
of an interval whose last word is accepted in the cycles before a disable
takes effect. Register map, record format and record timing are those of
release 1.4, and ID still reads 0x56534D03. The differences are:

============================================ ============================================ ============================================
Item                                         Releases 1.0 to 1.5                          Release 1.6
============================================ ============================================ ============================================
``rst_n`` falling alone                      Ports and core cleared as it falls,          Ports and core cleared at the third rising
                                             between clock edges                          edge of ``clk`` (Resets)
``presetn`` falling alone                    APB outputs and registers cleared as it      Cleared at the third rising edge of
                                             falls                                        ``pclk``, and the core sees ENABLE fall at
                                                                                          once
RECORDS and LAST_SEQUENCE at a core          Cleared as ``rst_n`` falls, so that a read   Cleared at the second rising edge of
reset                                        across it can return a mix of the count      ``pclk``, so that a read returns the count
                                             and 0                                        or 0
ENABLE cleared, or ``presetn`` low, in the   The record can be lost, and ``s_ready``      The record is sent whole at its normal
cycles after an interval's last word         rises soon after the next enable             time, and ``s_ready`` rises when the
                                                                                          snapshot frees the capture
============================================ ============================================ ============================================

Releases 1.0 to 1.5 keep every behaviour of the middle column. Software sees
the difference only in the outcome of a disable right after an interval's
last word and in a STATUS read across a core reset.
