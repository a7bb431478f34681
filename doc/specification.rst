Vicuna-SMA specification
========================

Vicuna-SMA turns five-component wave samples into averaged spectral matrices
and wave parameters. It is hardened as one flat block, ``vicuna_sma``, on IHP
SG13G2 at 120 MHz, with about 32,000 standard cells and eight SRAM macros.
Samples enter on the west edge from the filter bank, records leave on the east
edge into the telemetry buffer, and the processor controls the block over APB
from the south edge.

This document gives the processing bit-exactly, the schedule, the memories,
the units and their contracts, the clocking and the floorplan. The ports,
registers and record format are given in the interface specification
(Vicuna-SMA interface). The reference model in ``model/`` implements the
arithmetic below and produces the test vectors.

The sample word, the 256-point snapshot and the multiply-accumulate sequencing
follow the predecessor's reference document, *LPP VHDL library: FFT and
spectral matrix changes*, in its sections on the FFT core and on the spectral
matrix computation.

Processing
----------

One snapshot is 256 accepted sample words. An averaging interval of N
snapshots (N from 1 to 16) gives one record. Each snapshot goes through
capture, transform and two accumulation passes under one sequencer. After the
last snapshot of an interval the band averager, the binary16 converter and
the SVD engine produce the record.

Notation. ``>>`` is an arithmetic right shift (floor). ``sat16`` clamps to
[-32768, 32767] and ``sat32`` to [-2^31, 2^31 - 1]. Round half up of a value
scaled by 2^-k is ``(v + 2^(k-1)) >> k``.

Capture and Hann window
~~~~~~~~~~~~~~~~~~~~~~~

Component k (k = 0 to 4: Bx, By, Bz, Ex, Ey) of an accepted word is
``s_data[16k+15:16k]``, a 16-bit two's-complement sample x. The n-th accepted
word of a snapshot (n = 0 to 255) is windowed by the unsigned 16-bit Hann
coefficient

.. code-block:: text

   w[n] = min(65535, floor(32768 * (1 - cos(2 pi n / 256)) + 0.5))
   y    = (x * w[n] + 2^15) >> 16

and y is written as the real part, with a zero imaginary part, to address
``bitrev8(n)`` of sample memory k. y always fits in 16 bits.

Release 1.1 adds a flat window for calibration signals. With CONFIG.WINDOW
at 1, every coefficient is 32768 in place of w[n], so

.. code-block:: text

   y = (x * 32768 + 2^15) >> 16 = (x + 1) >> 1

The coefficient is selected ahead of the capture's coefficient register, so
the multiplier, the rounding and the cycle of every write are those of the
Hann window. The sequencer takes WINDOW with AVERAGE and FIRST_BIN when it
starts the first capture of an interval (its interval copy), and copies it
with them when it launches the record (its record copy), which the header
gives in bit 19. Every snapshot of an interval therefore uses one window, and
a record keeps its window when CONFIG changes under it.

Ranges with the flat window (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The range bounds of release 1.0 follow from the 16-bit range of the
captured values and of the transform outputs, and from the coefficients'
sum, which fixes how close a bin can come to full scale. Both hold with
WINDOW = 1.

- 32768 is the mean of the Hann coefficients. Over a snapshot the flat
  coefficients sum to 256 x 32768 = 8,388,608, and the Hann coefficients to
  8,388,607, one less because w[128] is clamped to 65535.
- With the flat window y lies in [-16,384, 16,384] (x = -32768 gives
  -16,384 and x = 32767 gives 16,384), so y fits in 16 bits.
- Each transform stage halves its sum with one rounding, so each part of a
  bin is at most the mean of ``|y|`` over the snapshot plus less than one unit.
  With the flat window that is at most 16,384 (a constant input of 32767
  gives exactly 16,384 in bin 0), the same full scale as with Hann, whose
  coefficients have the same sum.
- The conjugate products and p28 are bounded from the 16-bit range of the
  bins alone (p28 at most 2^26 in magnitude), so they do not depend on the
  window.

The accumulators therefore hold at most N x 2^26, the band sums at most
N x 2^29 and the record values at most 2^14, as in release 1.0. The
accumulator saturation and the binary16 overflow stay unreachable, and their
coverage exclusions stand for both windows. The SVD engine's clamps depend
only on the matrices being positive semidefinite, which holds for either
window.

Transform
~~~~~~~~~

Each sample memory is transformed in place by a radix-2 decimation-in-time
FFT of 256 points, components 0 to 4 in order, eight stages each. Stage s
(s = 0 to 7) has half-size h = 2^s. For every group start g (a multiple of
2h) and j = 0 to h - 1, the butterfly takes a = X[g + j] and b = X[g + j + h]
and the twiddle of index ``t = j * 2^(7-s)``:

.. code-block:: text

   Wr[t] = min(32767, floor( 32768 * cos(2 pi t / 256) + 0.5))
   Wi[t] = max(-32768, floor(-32768 * sin(2 pi t / 256) + 0.5))
   tr = br * Wr - bi * Wi
   ti = br * Wi + bi * Wr
   a' = ( sat16((ar * 2^15 + tr + 2^15) >> 16), sat16((ai * 2^15 + ti + 2^15) >> 16) )
   b' = ( sat16((ar * 2^15 - tr + 2^15) >> 16), sat16((ai * 2^15 - ti + 2^15) >> 16) )

Each stage therefore halves its result with one rounding, half up. The eight
stages give X[k] = (1/256) sum x[n] exp(-2 pi i n k / 256) at address k, within
rounding. Butterflies of one stage are independent, so their order is free.

Conjugate products
~~~~~~~~~~~~~~~~~~

For a bin with components X_i = (r_i, m_i), the cross product of i < j and the
auto product of i are

.. code-block:: text

   cross real  = r_i * r_j + m_i * m_j
   cross imag  = m_i * r_j - r_i * m_j
   auto        = r_i * r_i + m_i * m_i
   p28         = (p + 16) >> 5         for each of these

Each value fits in 33 bits, so p28 is the 28-bit value rounded half up.

Accumulation
~~~~~~~~~~~~

The 15 products of a bin fill 13 accumulator words of 64 bits. Each word holds
two 32-bit two's-complement accumulators, high half [63:32] first.

===== ===================== ==========================
Word  High half             Low half
===== ===================== ==========================
0     S01 real              S01 imaginary
1     S02 real              S02 imaginary
2     S03 real              S03 imaginary
3     S12 real              S12 imaginary
4     S13 real              S13 imaginary
5     S23 real              S23 imaginary
6     S00                   S11
7     S22                   S33
8     S04 real              S04 imaginary
9     S14 real              S14 imaginary
10    S24 real              S24 imaginary
11    S34 real              S34 imaginary
12    S44                   zero
===== ===================== ==========================

In the first snapshot of an interval each half is written as
``sext32(p28)``. In every other snapshot it becomes ``sat32(old + p28)``.
The saturation cannot be reached for N up to 16, since 16 values of at most
2^26 in magnitude sum to at most 2^30. It stays in the logic as the
requirements ask, and its branch is excluded from coverage for that reason.

Band average and binary16
~~~~~~~~~~~~~~~~~~~~~~~~~

The 96 accumulated bins are bins FIRST_BIN to FIRST_BIN + 95 of the transform.
Band b (b = 0 to 11) is bins 8b to 8b + 7 of these. For each of the 25 real
terms the band sum S is the sum of the eight 32-bit accumulators, a 35-bit
value. The record value is

.. code-block:: text

   v = S / (N * 2^15)          (exact rational)

rounded once to IEEE binary16, round to nearest with ties to even, with
subnormal results kept. Zero gives +0 (0x0000). Each accumulator holds at
most N x 2^26 in magnitude, so the magnitude of S is at most N x 2^29, that of
v at most 2^14, and
no reachable value overflows. A larger quotient would round to infinity as
IEEE 754 says. The factor 2^-15 is the averaging factor 1/(8N)
times a fixed scale of 2^-12. Without that scale a full-scale sine above about
41% of full scale would give infinity (a sine centred on a bin has a band sum
near 3.15 million product units per snapshot). With it, the smallest non-zero
average, 2^-19, is still representable.

Rounding happens once, on the exact quotient. Rounding to an integer first
would give a different result when N is not a power of two. For example N = 3
and S = 49,177 x 2^12 gives v = 2,049.04..., which rounds to 2,050 in
binary16, but to 2,048 if the quotient is first rounded to an integer.

Wave parameters
~~~~~~~~~~~~~~~

The SVD engine derives five values from each band's magnetic terms. Its
inputs are the nine band sums of S00, S11, S22, S01, S02 and S12 (real and
imaginary parts), each shifted right by 3 to 32 bits. The algorithm, its
fixed counts of Jacobi sweeps and CORDIC iterations and its rounding are given
in `SVD engine`_.

Record
~~~~~~

The record is 91 words of 64 bits: one header, 75 words of matrix terms
(12 bands x 25 values) and 15 words of wave parameters (12 bands x 5 values).
Its layout is in the interface specification.

Schedule
--------

Every step has a fixed length, so each record word leaves at a fixed number
of cycles after the interval's last accepted sample, the same for N = 1 and
N = 16.

The block is built with one product lane (LANES = 1). The table gives each
step's length with one lane and, for comparison, with two. The unit figures
are from the unit testbenches, and the period and latency with one lane from
the bench's workload run. The two-lane period and latency are derived from
the pass 2 difference.

============================================ ================== ==================
Step                                         LANES = 1          LANES = 2
============================================ ================== ==================
Capture of 256 words (samples every cycle)   256 + 4            256 + 4
Transform, 5 x (8 x (255 + L) + 2), L = 7    5 x 2,098          5 x 2,098
Accumulation pass 1 (768 words)              969, hidden        520, hidden
Accumulation pass 2 (480 words)              489                328
Sequencer hand-overs                         20                 20
Snapshot period, sustained                   11,259             11,098
Band averager (1,248 words, 300 values)      1,262              1,262
SVD engine                                   12 x 640           12 x 640
Record latency (last sample to header)       11,005             10,844
============================================ ================== ==================

Pass 1 runs while component 4 is transformed, so it adds nothing to the
period. The next snapshot's capture starts when pass 2 has written its last
word, so the sustained period is capture, transform and pass 2. L is the
number of cycles from the last read request of a stage to its last write
request, plus one. The period stays within 11,500 cycles for L up to 13 with
one lane and up to 17 with two.

The header leaves three cycles after the last snapshot's pass 2 ends, together
with the averager's start, and the SVD engine starts three cycles after the
averager ends. The other words follow the header at the offsets of the
interface specification (Record timing), the same in every interval and for
every N.

The averager starts after the last pass 2 of an interval and reads the
accumulators before the next interval's pass 1 can write them (the next
snapshot needs at least 256 + 32 x 256 cycles to reach pass 1). The SVD
engine starts when the averager ends. It reads a band's terms at the start of
the band's 640-cycle slot, so its last read is about 8,400 cycles after the
averager starts, also before the next pass 1. Its last value leaves about
9,000 cycles after the averager starts, before the next record's header at
the highest rate.

Accumulation schedule
~~~~~~~~~~~~~~~~~~~~~

A pass reads each bin once from its sample memories (port A) into the bin
register, and the lanes form the bin's products from it. The words of a pass
form one stream. Word i of pass 1 is word ``i mod 8`` of bin ``i div 8``, and
word j of pass 2 is word ``8 + j mod 5`` of bin ``j div 5``. Stream word i goes
to accumulator memory ``i mod 3`` at address ``i div 3`` (pass 1, addresses 0
to 255) or ``256 + j div 3`` (pass 2, addresses 256 to 415).

With two lanes each cycle carries two cross words, or one auto-pair word
(both lanes), or one cross word. Pass 1 takes five cycles a bin (words 0-1,
2-3, 4-5, 6, 7) and pass 2 three (words 8-9, 10-11, 12). After every third
bin one cycle is left empty, so the stream averages 1.5 words a cycle, which
is what three single-port memories sustain with one read and one write per
word. A memory's read is issued at a fixed offset from the word's issue, and
its write goes out through a two-entry buffer in the next cycle in which that
memory has no read. The buffer never holds more than two words (the model's
schedule check shows this for both passes).

With one lane, pass 1 takes ten cycles a bin and pass 2 five, with no empty
cycles. Pass 1 stays hidden in the transform, and pass 2 grows by 160 cycles.

The first snapshot of an interval uses the same read and write slots as
every other snapshot and ignores the read data, so no step's length depends
on N.

Memories
--------

============================ ======================================== ==========================================
Instances                    Macro                                    Use
============================ ======================================== ==========================================
``u_sample_ram[0..4]``       RM_IHPSG13_2P_256x32_c2_bm_bist          One component each. Word [31:16] real,
                                                                      [15:0] imaginary. Port A reads, port B
                                                                      writes.
``u_accum_ram[0..2]``        RM_IHPSG13_1P_512x64_c2_bm_bist          Addresses 0 to 415 hold the accumulators,
                                                                      416 to 435 the SVD inputs.
============================ ======================================== ==========================================

SVD input word v of band b is ``5b + k`` (k = 0 to 4), stored in memory
``v mod 3`` at address ``416 + v div 3``. Its halves are (S00, S11), (S22,
zero), (S01 real, S01 imaginary), (S02 real, S02 imaginary) and (S12 real,
S12 imaginary), each band sum shifted right by 3.

Every macro sits behind a wrapper that holds its clock gate and its interface
registers. A request presented in cycle t is registered at the macro's pins
at the end of cycle t, the macro samples it at the end of cycle t + 1, and read
data is registered beside the macro's DOUT pins at the end of cycle t + 2, so
it can be used in cycle t + 3. MEN is low in every cycle without a request.
Byte masks are tied high, the BIST pins are inactive, and A_DLY and B_DLY are
tied to 1.

Units
-----

The block is flat after synthesis. The RTL has these modules, one a file.

===================== ===============================================================
Module                Function
===================== ===============================================================
``vicuna_sma``        Top level, wiring only
``sma_apb_regs``      APB3 slave, registers and the status receiver (pclk)
``sma_sequencer``     Snapshot and interval schedule, configuration copies, gate enables
``sma_capture``       Input register, Hann ROM, flat coefficient select (release 1.1), five
                      window multipliers
``sma_fft``           Butterfly engine, address generator, twiddle ROM
``sma_lane``          Operand select from the bin register, conjugate product, rounding
``sma_accumulate``    Lane schedule, bin reads, read-modify-write with saturation
``sma_band_average``  Band sums and division by N with a sticky bit
``sma_fp16``          Normalization and binary16 rounding
``sma_svd``           Wave parameters of each band
``sma_formatter``     Record words and output register
``sma_sample_ram``    Two-port macro wrapper
``sma_accum_ram``     Single-port macro wrapper
``sma_clock_gate``    sg13g2_slgcp_1 wrapper, SCE on ``scan_en``
``sma_sync``          Two-stage synchronizer
``sma_reset_sync``    Reset synchronizer with the ``test_mode`` bypass
===================== ===============================================================

Unit contracts
~~~~~~~~~~~~~~

All core units run on ``clk`` and reset asynchronously on the synchronized
core reset (active low). A ``start`` input is a one-cycle pulse, and a
``done`` output is a one-cycle pulse in the cycle after the unit's last
action. Each unit owns its clock gates, which `Clock gating`_ describes.

Sample memory access is arbitrated by time. Port A of memory k is used by the
butterfly engine while component k is transformed and by the lane schedule
during the passes. Port B is used by capture and by the butterfly engine. The
wrapper ORs its clients' requests. It is an error, caught by an assertion,
for two clients to request in one cycle. The accumulator memories are shared
the same way by the accumulation pipeline, the averager and the SVD engine.

Clock gating
~~~~~~~~~~~~

Every clock gate of a unit is closed while the unit has no work, so that the
block draws little power while it awaits samples and between records. A
unit's gate enable input (``gate_en``, or ``gate_a_en`` and ``gate_b_en`` of a
sample memory) comes from the sequencer and is registered beside the gate, so
the gate opens in the cycle after the enable rises and closes in the cycle
after it falls. Inside a unit, pipeline stages are gated further by their own
valid bits.

The sequencer runs two schedules. The snapshot schedule steps through idle,
capture, a lead of two cycles and the transform for each of components 0 to
4, a lead of two cycles or more and pass 2. Pass 1 runs beside the transform
of component 4. The record schedule steps through idle, the averager's lead
and run, the SVD engine's lead and run, and a drain step that waits for the
record's last word. Each enable is high in the steps of the table and low in
every other step:

========================= ============================= ==================================================
Enable                    Gate of                       High
========================= ============================= ==================================================
``fft_gate_en``           ``sma_fft``                   Leads and transforms of components 0 to 4
``sample_a_gate_en[k]``   Port A of sample memory k     Lead and transform of component k, pass 1 (k = 0
                                                        to 3) and pass 2
``sample_b_gate_en[k]``   Port B of sample memory k     Lead and transform of component k, and the cycle
                                                        before each capture write request and the
                                                        request's own cycle
``accumulate_gate_en``    ``sma_accumulate``            From the end of component 3's transform to the end
                                                        of pass 1, and from the end of component 4's
                                                        transform to the end of pass 2
``accum_gate_en``         The accumulator memories      While ``accumulate_gate_en``, ``average_gate_en``
                                                        or ``svd_gate_en`` is high
``average_gate_en``       ``sma_band_average``          Averager lead and run
``svd_gate_en``           ``sma_svd``                   SVD lead and run
``format_gate_en``        ``sma_formatter``             Every record step but idle
========================= ============================= ==================================================

Every enable is therefore low in the core reset and from the reset until its
unit first works, and low while its unit is idle between snapshots or between
records. An enable rises two cycles before its unit's ``start`` (for the
formatter, before ``header_valid``), so the gate is open from the cycle
before the unit's first cycle of work. It falls in the cycle after the unit's ``done``,
except ``format_gate_en``, which falls when the drain step ends, in the second
cycle after the record's last word.

The record schedule runs on a gate of its own, which is open in the cycle of
a record's launch and in every record step but idle. The capture gates take
no enable from the sequencer. The input word's gate is open only in a cycle in
which a word is accepted, and the gates of the window multipliers and the
rounding only in the two cycles that follow, so that the capture stages clock
only on accepted words.

Unit ports
~~~~~~~~~~

Every core unit has ``clk``, ``rst_n`` (synchronized core reset) and
``scan_en`` (to its clock gates' SCE). Vectors over memories are packed with
memory 0 in the lowest bits. A sample memory word is 32 bits, so a bin read
across the five sample memories is 160 bits.

``sma_sample_ram`` (one macro, parameter none):

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_a_en         in    1      Clock enable window of port A
gate_b_en         in    1      Clock enable window of port B
fft_rd_req        in    1      Butterfly engine read request (port A)
fft_rd_addr       in    8
lane_rd_req       in    1      Lane schedule read request (port A)
lane_rd_addr      in    8
rd_data           out   32     Port A data, valid 3 cycles after the request
cap_wr_req        in    1      Capture write request (port B)
cap_wr_addr       in    8
cap_wr_data       in    32
fft_wr_req        in    1      Butterfly engine write request (port B)
fft_wr_addr       in    8
fft_wr_data       in    32
================= ===== ====== ==============================================

``sma_accum_ram`` (one macro):

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_en           in    1      Clock enable window
acc_req, acc_we   in    1      Accumulation pipeline request and write
acc_addr          in    9
acc_wdata         in    64
avg_req, avg_we   in    1      Averager request and write
avg_addr          in    9
avg_wdata         in    64
svd_req           in    1      SVD engine read request
svd_addr          in    9
rd_data           out   64     Read data, valid 3 cycles after the request
================= ===== ====== ==============================================

``sma_capture``:

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
s_valid, s_data   in    1, 80  From the ports
s_ready           out   1      To the port, from a register
capture_open      in    1      Level from the sequencer, words may be accepted.
                               While low, the word count is held at 0.
wr_req            out   1      Write request to all five sample memories
wr_addr           out   8      bitrev8(n)
wr_data           out   160    Windowed samples, memory k in [32k+31:32k]
done              out   1      Pulse after the 256th word's write request
================= ===== ====== ==============================================

``sma_fft``:

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_en, start    in    1
component         in    3      Memory to transform, held from start to done
rd_req            out   5      Port A read request, one bit per memory
rd_addr           out   8
rd_data           in    160    From the sample memories
wr_req            out   5      Port B write request
wr_addr           out   8
wr_data           out   32
done              out   1      Pulse after the eighth stage's last write
================= ===== ====== ==============================================

``sma_accumulate`` (parameter LANES, instantiates the lanes):

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_en           in    1
pass1_start       in    1      Components 0 to 3 are transformed
pass2_start       in    1      Component 4 is transformed
first_snapshot    in    1      Held during the passes
first_bin         in    8      Held during the passes
bin_req           out   5      Port A read request per sample memory
bin_addr          out   8
bin_data          in    160
mem_req, mem_we   out   3      Per accumulator memory
mem_addr          out   27     Memory m in [9m+8:9m]
mem_wdata         out   192    Memory m in [64m+63:64m]
mem_rdata         in    192
pass1_done        out   1
pass2_done        out   1      Pulse after the last accumulator write of pass 2
================= ===== ====== ==============================================

``sma_band_average`` (instantiates ``sma_fp16``):

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_en, start    in    1
average           in    4      N - 1 of the record's interval, held
mem_req, mem_we   out   3
mem_addr          out   27
mem_wdata         out   192    SVD input words
mem_rdata         in    192
value_valid       out   1      One binary16 value
value             out   16
done              out   1      After the last value and the last SVD word
================= ===== ====== ==============================================

``sma_svd``:

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_en, start    in    1
mem_req           out   3      Reads only
mem_addr          out   27
mem_rdata         in    192
value_valid       out   1      One Q1.15 value
value             out   16
done              out   1      After the twelfth band's last value
================= ===== ====== ==============================================

``sma_formatter``:

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
gate_en           in    1
header_valid      in    1      Pulse, sends the header word
header            in    64
value_valid       in    1      From the averager or the SVD engine
value             in    16
r_valid, r_data   out   1, 64  To the ports, from registers
record_done       out   1      Pulse with the record's 91st word
================= ===== ====== ==============================================

``sma_apb_regs`` (pclk domain):

================= ===== ====== ==============================================
Port              Dir   Width  Function
================= ===== ====== ==============================================
pclk              in    1      APB clock
presetn_sync      in    1      Synchronized APB reset
core_reset_n      in    1      Core reset as seen in pclk (synchronized)
apb_*             both  APB    The APB ports
enable            out   1      CTRL.ENABLE
average           out   4      CONFIG.AVERAGE
first_bin         out   8      CONFIG.FIRST_BIN
record_toggle     in    1      From the clk domain, toggles per record
record_sequence   in    16     Held with the toggle
================= ===== ====== ==============================================

``sma_clock_gate``: ``clk``, ``enable``, ``scan_en`` in, ``gated_clk`` out.
``sma_sync``: ``clk``, ``rst_n``, ``d`` in, ``q`` out.
``sma_reset_sync``: ``clk``, ``rst_n`` (raw), ``test_mode`` in, ``rst_n_sync``
out.

Configuration and intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes CONFIG into its own copy when the sequencer starts the first
capture of a new interval with the synchronized ENABLE high. The copy is used
by the passes. When the last pass 2 of an interval ends, it moves into a
second copy that the averager, the SVD engine and the formatter's header use.
Each interval therefore keeps its own N and first bin until its record is
sent, and a disable, a new CONFIG and an enable while a record is being
computed change only the next interval.

A disable stops capture at once. A partial snapshot is dropped, and an
interval whose last sample has not been accepted gives no record. Snapshots
already being transformed finish, and an interval whose last sample was
accepted before ENABLE was cleared is always sent whole.

SVD engine
----------

The engine finds the wave parameters of a band by the singular value
decomposition method of Santolik, Parrot and Lefeuvre (*Singular value
decomposition methods for wave propagation analysis*, Radio Science, 2003).
The band's magnetic spectral matrix S is Hermitian, with S10 = conj(S01) and so
on. The real 6 x 3 matrix A = [Re S; Im S] has the singular values
w1 >= w2 >= w3, the square roots of the eigenvalues of the real symmetric
matrix M = A^T A, and its right singular vectors are the eigenvectors of M.
The five results are:

=============== ================================================================
Value           Definition
=============== ================================================================
kx, ky, kz      Unit eigenvector of M for the smallest eigenvalue (wave normal)
ellipticity     w2 / w1
planarity       1 - sqrt(w3 / w1)
=============== ================================================================

All five are Q1.15 (32767 for 1.0). The nine inputs carry an unknown common
positive scale, which the results do not depend on apart from rounding. The
engine is bit-exact to the reference model, and every step below is integer
arithmetic with the notation of `Processing`_. ``bitlen(v)`` is the position
of the leading one plus one for v > 0, and 0 for v <= 0. ``isqrt(v)`` is the
floor of the square root.

Normalization
~~~~~~~~~~~~~

The nine inputs x (S00, S11, S22, S01 real, S01 imaginary, S02 real, S02
imaginary, S12 real, S12 imaginary) are scaled by one right shift, rounded
half up, to 16 bits:

.. code-block:: text

   D     = max(S00, S11, S22, 0)
   shift = max(0, bitlen(D) - 15)
   n     = sat16((((2 x) >> shift) + 1) >> 1)

In a positive semidefinite S the magnitude of every Sij is at most the largest diagonal
term, so the saturation acts only on inputs that no accumulation can produce.
With S00, S11 and S22 the names of the normalized terms from here on, M is
formed exactly:

.. code-block:: text

   M00 = S00^2 + |S01|^2 + |S02|^2          (|Sij|^2 = re^2 + im^2)
   M11 = S11^2 + |S01|^2 + |S12|^2
   M22 = S22^2 + |S02|^2 + |S12|^2
   M01 = S01re (S00 + S11) + S02re S12re + S02im S12im
   M02 = S02re (S00 + S22) + S01re S12re - S01im S12im
   M12 = S12re (S11 + S22) + S01re S02re + S01im S02im

and block-normalized so that its trace T = M00 + M11 + M22 has 25 bits:

.. code-block:: text

   e = 25 - bitlen(T)
   m = M << e  (e >= 0)      or      M >> -e  (e < 0)

M is positive semidefinite, so every element and eigenvalue of m is below
2^25. The matrix datapath is 27 bits wide, which holds the CORDIC growth of
1.36 on values below 2^25 with one bit to spare. The eigenvectors are kept
with 20 fraction bits in 22 bits, since their entries stay within 1.0 and
more fraction bits do not change the results measurably.

Jacobi sweeps
~~~~~~~~~~~~~

The eigenvector matrix starts as V = 2^20 I (columns of length 1.0). Three
cyclic sweeps each take the pairs (0, 1), (0, 2) and (1, 2) in order, nine
rotations in all. For the pair (p, q), with r the third index, a rotation is
skipped entirely if m_pq = 0. Otherwise:

.. code-block:: text

   x = m_pp - m_qq ;  y = 2 m_pq ;  neg = (x < 0)
   for i = 1 .. 17:                              vectoring, double angle
       d_i = +1 if (y < 0) == neg else -1
       twice:
           x, y = x + d_i (y >> i),  y - d_i (x >> i)
   for k in 2, 6, 10, 14, 18, 22, 26:             gain 1 / 1.3559
       x = x - (x >> k)
   t = m_pp + m_qq
   m_pp = (t + x) >> 1 ;  m_qq = t - m_pp ;  m_pq = 0

   rotate(u, w):                                 single angle, same d_i
       for i = 1 .. 17:
           u, w = u + d_i (w >> i),  w - d_i (u >> i)
       for (s, k) in (-,3) (-,6) (-,8) (+,10) (-,16) (-,18) (+,22) (+,23):
           u, w = u + s (u >> k),  w + s (w >> k)   gain 1 / 1.1644
       return u, w

   (m_pr, m_qr) = rotate(m_pr, m_qr)             and m_rp, m_rq alike
   (V_jp, V_jq) = rotate(V_jp, V_jq)             for rows j = 0, 1, 2

A rotation of the matrix by atan(2^-i) from both sides turns (x, y) by twice
that angle, so each vectoring iteration takes two half steps in the same
direction, and the rotations follow the vectoring's directions without an
angle register. The vectoring starts at i = 1 and covers +-109.8 degrees,
more than the +-90 degrees of (x, y), so every rotation angle is within +-45
degrees. Where x is negative, the directions drive (x, y) towards the
negative axis and the final x is minus the radius, which makes the diagonal
update the same in both cases. Each compensation list is a product of (1 + s 2^-k) factors
within 2^-26 of the inverse gain of 17 steps, so that the columns of V keep
the same length and mix correctly in the next rotation.

Results
~~~~~~~

.. code-block:: text

   d_j = max(m_jj, 0)                               j = 0, 1, 2
   l1  = max(d) ;  l3 = min(d) ;  l2 = d0 + d1 + d2 - l1 - l3
   c   = 2 if d2 <= min(d0, d1), else 1 if d1 <= d0, else 0
   k_j = clamp((V_jc + 2^4) >> 5, -32767, 32767)    j = x, y, z
   ellipticity = min(32767, isqrt((l2 << 30) / l1))
   planarity   = clamp(32768 - isqrt(isqrt(((l3 << 30) / l1) << 26) << 2), 0, 32767)

If l1 = 0, all five values are 0. The divisions are floors. The vector is
negated if kz < 0, or kz = 0 and kx < 0, or kz = kx = 0 and ky < 0, so that
the first non-zero of kz, kx and ky is positive. The clamp to +-32767 keeps
the negation in range.

Special cases follow from these rules:

========================================== ===========================================
Input                                      Result
========================================== ===========================================
All nine normalized terms zero             All five values 0 (l1 = 0, no division)
Diagonal S with equal terms (noise)        k = (0, 0, 32767), ellipticity 32767,
                                           planarity 0
Circular polarization about a coordinate   k along that axis, ellipticity and
axis                                       planarity 32767
Linear polarization along an axis          l2 = l3 = 0: ellipticity 0, planarity
                                           32767, k one of the two other axes
========================================== ===========================================

Where two eigenvalues are equal, the eigenvector is not unique and the
result is whichever vector of the plane the rotations leave in column c.

Schedule
~~~~~~~~

The twelve bands take one slot of 640 cycles each, band 0 starting in the
cycle after ``start``. All offsets below count from the first cycle of the
band's slot and are the same for every band and every input.

============================================ ================ ================================================
Step                                         Offsets          Notes
============================================ ================ ================================================
Read requests of words 0 to 4                0, 1, 2, 4, 6    Data usable in the third cycle after each request
Shift from S00, S11 and S22                  4
Normalization, one term a cycle              5 to 13          Off-diagonal terms first, as they arrive
Products, one a cycle                        6 to 41          9 for T, 15 for the diagonal, 12 for the rest
Normalized m complete                        44
Jacobi rotation n (n = 0 to 8)               45 + 51n         Load, then 17 iterations and 8 compensation
                                                              steps of two cycles each
Selection of l1, l2, l3 and column c         504
Rounding and sign of k                       505 to 506
Divisions and square roots                   506 to 628       31 + 16 + 31 + 29 + 16 steps
kx, ky, kz, ellipticity, planarity           629 to 633       One a cycle on ``value_valid`` and ``value``
============================================ ================ ================================================

``value`` is 0 whenever ``value_valid`` is low. ``done`` is high in offset
634 of band 11, 7,675 cycles after ``start``.

The rotations run on three CORDIC units with the same shift-and-add step.
Each iteration and each compensation step takes two cycles, in which the
vectoring unit takes its two half steps and each rotation unit serves two
targets:

=================================== ================ ========== ============== ======
Operation in one Jacobi rotation    Unit             Iterations Compensation   Cycles
=================================== ================ ========== ============== ======
Load of x, y and the skip flag      Vectoring                                  1
Angle and radius of (x, y)          Vectoring        2 x 17     7 steps        47
Pair (m_pr, m_qr), row 0 of V       Rotation A       2 x 17     2 x 8 steps    50
Rows 1 and 2 of V                   Rotation B       2 x 17     2 x 8 steps    50
Total per Jacobi rotation                                                      51
Total per band (9 rotations)                                                   459
=================================== ================ ========== ============== ======

The vectoring unit compensates in the first cycle of compensation steps 1 to
7, and the diagonal update takes the last cycle of the rotation.

Accuracy
~~~~~~~~

The worst errors below are measured with the reference model on 500 random
bands and the textbook cases, against a float64 SVD of the 32-bit inputs. The
random bands are polarized waves of random normal and axis ratio with noise
of 0 to 0.5 of the trace, and sums of one to three random complex fields, with
traces of 2^6 to 2^32. The gap is (w2^2 - w3^2) / w1^2.

================================== ==================
Result                             Worst error (LSB)
================================== ==================
k, gap >= 0.1                      3.4
k, gap >= 0.01                     10.2
k, gap >= 0.001                    44.5
ellipticity >= 0.1                 1.5
ellipticity, all                   7.0
planarity < 0.5                    1.2
planarity < 0.9                    20.5
planarity < 0.99                   1006
planarity, all                     1172
================================== ==================

Most of the error in k comes from the 16-bit normalization of the inputs,
which perturbs M by about 2^-14 of its largest eigenvalue. The error in
planarity near 1 is a property of the measure: l3 is known to about 2^-25 of
the trace of m, and the fourth root of that ratio is about 2^-6. The same
holds, with a square root instead, for ellipticity near 0. Textbook cases
whose M is already diagonal (circular polarization about an axis, isotropic
noise) give exact results, because their rotations are all skipped.

Clocks, resets and modes
------------------------

======== ====== ================ ================= ===========================
Clock    Port   Period (func)    Period (shift)    Domain
======== ====== ================ ================= ===========================
clk      clk    8.333 ns         50 ns             Whole datapath, all macros
pclk     pclk   40 ns            50 ns             APB slave and registers
======== ====== ================ ================= ===========================

The two clocks are asynchronous. ``rst_n`` resets the clk domain and
``presetn`` the pclk domain. Both are asserted asynchronously and released
through a two-stage synchronizer in their own domain. With ``test_mode`` high
the synchronizers are bypassed. The modes are ``func`` and ``shift``. Shift
holds ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` at 1. Release 1.6
takes each reset at edges of its own clock instead (`Release 1.6: reset edges
and late disable`_).

Crossings:

- ENABLE (pclk to clk) goes through a two-stage synchronizer.
- CONFIG is quasi-static. It can change only while CTRL.ENABLE is 0, and the
  core loads it only when its synchronized ENABLE is 1. A CONFIG write takes
  at least two pclk cycles (80 ns) after the write that clears ENABLE, while
  the core sees ENABLE fall within three clk cycles (25 ns), so the copy never
  samples a changing value. The path carries a one-period bound.
- Record events (clk to pclk) cross as a toggle through a two-stage
  synchronizer with held data (the record's sequence number), which is
  stable for thousands of pclk cycles around each toggle.
- The synchronized core reset is taken into pclk by a reset synchronizer, so
  that the status receiver is held in reset while the core is in reset.

Scan
~~~~

Every flip-flop is replaced by its scan twin (sg13g2_sdfrbp_1) after the
floorplan, and nine chains are stitched by location after global placement:
eight on ``clk`` (``scan_in[0..7]`` to ``scan_out[0..7]``) and one on
``pclk`` (``scan_in[8]`` to ``scan_out[8]``). No chain crosses a domain, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
The clock gates' SCE input is ``scan_en``, so every register clocks in shift.
The scan ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The outline was derived from the netlist of the RTL freeze and is fixed in
numbers from then on, so that a change of synthesis cannot move a die that
the chip has already placed. At the freeze, standard cells take 530,416 um2
and the eight macros 931,640 um2 (five of 702.8 x 137.0 um and three of
784.5 x 191.3 um). At 53% starting utilization, counting cells and macros over
the core, the core needs 2.76 mm2, which at a ratio of 2:1 is
2,351.04 x 1,175.58 um once snapped to whole sites (0.48 um) and rows
(3.78 um). The die adds 20 um west and east and 10 um south and north, so it
is 2,391.04 x 1,195.58 um (2,858,680 um2), also 2:1.

The floorplan lays exactly this die and core and reports the starting
utilization that it finds (52.90% at the freeze). The floorplan check holds
the die to these numbers and the utilization to 53% within half a point, so
a netlist that changes the area of cells and macros together by more than
about 1% (2.6% of the standard-cell area) fails that check rather than
moving the outline.

Data flows west to east through five regions of the core:

================== ====================== ==================================================
Region             x (um, over the core)  Contents
================== ====================== ==================================================
West strip         0 to 120               Input registers and capture
Sample column      120 to 863             S0 to S4 with 20 um halos
Centre             863 to 1,293           Butterfly engine, lane, sequencer, accumulation
Accumulator column 1,293 to 2,118         A0 to A2 with 20 um halos, SVD engine north of A2
East strip         2,118 to 2,351         Averager, converter, formatter, output registers
================== ====================== ==================================================

Every macro has its pins on one long edge and is placed in R0 (pins south)
or MX (pins north), in pairs that face one pin channel. From south to north
the sample column holds a 90 um channel, S0 (R0), S1 (MX), a 110 um channel,
S2 (R0), S3 (MX), a 110 um channel and S4 (R0). The accumulator column holds a
90 um channel, A0 (R0), A1 (MX), a 110 um channel and A2 (R0), which leaves
about 340 um north of A2 for the SVD engine. Each channel opens east into the
centre, and each macro's interface registers sit in its channel.

Pins: the sample port on the west edge, the record port on the east edge, and
APB, clocks, resets and scan on the south edge, with ``clk`` near the middle.
Signals route on Metal1 to Metal5. The power grid has Metal1 rails, horizontal
Metal5 straps that also cross the SRAMs' Metal4 supply pins on both their
VDD! and VDDARRAY! bands, and vertical TopMetal1 straps that are the block's
supply pins. TopMetal2 is left to the chip.

RTL freeze
----------

The RTL is frozen at commit 172edae. At that commit synthesis gives 39,417
cells (4,362 registers) and 530,416 um2 of standard cells, the eight macros
take 931,640 um2, and 53% starting utilization gives a core of
2,351.04 x 1,175.58 um (52.90%) in a die of 2,391.04 x 1,195.58 um. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and the run record that gives it.

Release 1.1
-----------

Release 1.1 adds the flat window (`Capture and Hann window`_). It is made as
an ECO on the routed layout of release 1.0, whose RTL, constraints and flow
stay as they are, so that the repository still builds release 1.0 exactly.
The RTL change stands as a patch in ``eco/``, which the build applies to a
copy, and the copy is synthesized only as the reference for equivalence.

============= ==========================================================
Unit          Added
============= ==========================================================
APB registers CONFIG[4] WINDOW, its read-back and write rule, ID 0x56534D02
Sequencer     Interval copy and record copy of WINDOW
Capture       Select of the coefficient 0x8000 ahead of the coefficient
              register
Formatter     Header bit 19 from the record copy
============= ==========================================================

Each new register is a scan flop on the clock, reset and scan enable nets of
its counterpart in release 1.0 (CONFIG[3:0], and the interval and record
copies of AVERAGE), placed beside it and stitched into that counterpart's
chain right after it. A register placed by location alone could land on a
gated branch that is closed when it must load. Where the counterpart's clock
leaf or reset net already drives eight loads, the kit's fanout limit, a copy
of its buffer on the same parent net takes the counterpart and the new
register together (CONFIG's pclk leaf and reset net). The copies load under the
same enables as their counterparts, so the CONFIG crossing keeps its scheme
and its bound of one core period.

The ECO removes filler cells only around the new cells, places the new cells
with every other cell locked, fills the rows again and routes the touched
nets incrementally. Timing misses may be fixed by sizing and buffering the
new nets, and by hold buffers on any release 1.0 net that the ECO rerouted.
The ECO's own targets are at most 80 cells added, not counting filler, and no
release 1.0 cell moved, resized or removed apart from filler. Chain 6 grows
to 536 flops and chain 8 to 89 (Scan).

Release 1.2: 133 MHz grade
--------------------------

Release 1.2 is a speed grade of release 1.1 with ``clk`` at 133 MHz, a period
of 7.5 ns at the slow corner (1.08 V, 125 C). It takes the place of release
1.1 in the chip's faster variant, so its outline, pins and supply straps are
those of release 1.0 and its function is that of release 1.1, cycle for
cycle. It is a new implementation from synthesis to sign-off, not an ECO, and
it is signed off as a level of its own, ``vicuna_sma_133``, in the modes
``func`` and ``shift``. The repository still builds releases 1.0 and 1.1
exactly as run 012 built them.

================================== ==================================================
Item                               Release 1.2
================================== ==================================================
Outline, pins and pin order        Release 1.0's (die 2,391.04 x 1,195.58 um)
TopMetal1 supply straps            Release 1.0's
Register map and record format     Release 1.1's, with CONFIG.WINDOW
ID                                 0x56534D02, as in release 1.1
Cycle behaviour                    Release 1.1's at every port and clock gate
RTL and testbench                  Release 1.1's, ``rtl/`` and ``tb/`` not edited
``clk``                            7.5 ns, setup at slow, hold at slow and fast
``pclk`` and the shift clocks      40 ns and 50 ns, as before
Uncertainty and OCV                250 ps setup, 50 ps hold, 5% derates, as before
Power ratios and static IR drop    The same limits, measured on the new layout
Synthesis                          New, at 7.5 ns, within `Cell area`_
Macro placement                    New, within the same macro columns
Cell placement and clock tree      New
Routing                            New
================================== ==================================================

Cycle behaviour and RTL
~~~~~~~~~~~~~~~~~~~~~~~

The grade behaves as release 1.1 in every cycle at every port and in the
window of every clock gate. The snapshot period stays 11,259 cycles and the
record latency 11,005 cycles, and every record word offset and gate window is
the one that Schedule and `Clock gating`_ give. The chip's software and its
record time tags therefore need no change between the two grades.

No pipeline stage is added. One more butterfly stage (L = 8) would lengthen
the transform of a snapshot by 40 cycles, so that its work would end 11,043
cycles after the last sample in place of 11,003. Both the period (11,299) and
the latency (11,045) would then move, and one ID would stand for two
latencies.

The RTL is release 1.1's, the files of ``rtl/`` with release 1.1's RTL patch
applied to a copy. ``rtl/`` itself is not edited, because a change there would
stop that patch from applying and would change what releases 1.0 and 1.1
build. Where synthesis, placement, sizing and the macro clock lead cannot
close a path, logic may be moved across existing registers within the same
latency. Such a move is a patch of its own, applied after release 1.1's patch
to the same copy, and it must keep every gate window. The grade's netlist is
proved equal to the patched RTL by the equivalence tool, and the testbench of
release 1.1, locked before the grade's work began, judges the result against
the reference model with its clock at 7.5 ns.

SRAM read at 7.5 ns
~~~~~~~~~~~~~~~~~~~

The read of an accumulator memory is the limiting path (run 008). Its access
time is the A_CLK to A_DOUT arc in the slow Liberty view of each macro of
Memories (512x64 for the accumulators, 256x32 for the samples). The table
gives the budget of a read register beside its DOUT pin, with the macro and
the register clocked at the same time. The access is read at the A_CLK slews
(0.07 to 0.17 ns) and DOUT loads (5 to 6 fF) of run 008's read paths. The
setup time of ``sg13g2_sdfrbp_1`` is read at 0.07 ns of slew on both D and
CLK, as at a register beside the pin.

========================================== ================= =================
Term (ns)                                  512x64            256x32
========================================== ================= =================
Clock period                               7.50              7.50
Setup uncertainty                          -0.25             -0.25
Setup time of ``sg13g2_sdfrbp_1``          -0.33             -0.33
Access with the 5% late derate             -6.77 to -6.81    -5.56 to -5.59
(access at slow without derate)            (6.45 to 6.48)    (5.30 to 5.33)
Left for the DOUT wire                     0.11 to 0.15      1.33 to 1.36
========================================== ================= =================

The rising output is the limiting edge. The falling arc is about 0.11 ns
faster, and the setup for a falling D is at most 0.03 ns larger. Over D slews
of 0.05 to 0.09 ns and CLK slews of 0.05 to 0.20 ns the setup time lies
between 0.30 and 0.34 ns. The access also grows with load and clock slew. On
the 512x64 a DOUT load of 34 fF in place of 5 fF costs 0.07 ns with the
derate, half of what is left.

The clock lead of a macro over its read register adds to what is left. It is
counted from the clock arrivals that sign-off reports at the two clock pins.
On the worst read paths of release 1.0 the accumulator memories lead their
read registers by 0.13 ns (A2) to 0.44 ns (A0) at slow (run 008). More lead
also raises the hold slack at the macro's ADDR and DIN pins, and costs setup
only on the paths from the interface registers into the macro, which are one
register and a wire long. Every macro of the grade keeps these rules:

- Each read register is placed beside its DOUT pin in the macro's pin channel.
- The DOUT net carries no buffer, and no repair may add one. The register's
  output drives the readers and may be buffered.
- The clock pin of each macro leads its read registers by at least the lead
  that release 1.0 has at the same macro, at the slow and the fast corner.

Ports, crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are delays outside the block, so they do not change with the
period, and they still count from the mean arrival of the block's own clock
at its registers. The scan ports of the ``clk`` chains keep a fifth of the
``clk`` period, as in release 1.0's constraints. The reset inputs and the
crossings between ``clk`` and ``pclk`` are bounded by one core period in both
modes. The shift mode is otherwise unchanged.

=============================================== ============== ==============
Ports or paths                                  Release 1.1    Release 1.2
=============================================== ============== ==============
``s_valid``, ``s_data`` in, ``s_ready`` out     3.3 ns         3.3 ns
``r_valid``, ``r_data`` out                     4.2 ns         4.2 ns
``apb_*`` in and out                            18 ns          18 ns
``scan_in[0..7]``, ``scan_out[0..7]`` (func)    1.667 ns       1.5 ns
``scan_in[8]``, ``scan_out[8]`` (func)          8 ns           8 ns
``rst_n``, ``presetn`` and the crossings        8.333 ns       7.5 ns
=============================================== ============== ==============

Cell area
~~~~~~~~~

The outline is fixed, so the grade's synthesis must pass the floorplan check
of Floorplan, which holds the starting utilization to 53% within half a
point. Release 1.0 already starts at 52.90%:

.. code-block:: text

   core           2,351.04 x 1,175.58 um                        2,763,836 um2
   release 1.0    931,640 (macros) + 530,416 (cells)            1,462,056 um2, 52.90%
   at 53.5%       0.535 x 2,763,836                             1,478,652 um2
   room left      1,478,652 - 1,462,056                            16,596 um2

The grade's budget is therefore 16,000 um2 of synthesized standard-cell area
over release 1.0's 530,416 um2, or 3%. It is measured at the first synthesis
at 7.5 ns, which may give at most 546,416 um2 (53.48% at the floorplan). Most
of the timing gain must then come from placement and sizing. The limit of
48,000 synthesized cells stays. The first synthesis at 7.5 ns gave 535,696 um2
(+5,280 um2, 1.0%) and 53.09% starting utilization, with 40,487 cells (run
013).

Release 1.3: spare cells
------------------------

Release 1.3 is the 133 MHz grade laid out again with spare cells, so that a
change found after the base layers are made can be made in the metal layers
alone. It is the grade in every other respect, and it is signed off as a level
of its own, ``vicuna_sma_133_spare``, in the modes ``func`` and ``shift``. No
change is made with the spares in this release. The repository still builds
releases 1.0, 1.1 and 1.2 exactly as run 015 built them.

============================================= ==========================================================
Item                                          Release 1.3
============================================= ==========================================================
Function, cycles, RTL and bench               Release 1.2's: the same patched copy, bench and design file
ID                                            0x56534D02
Constraints                                   The grade's SDCs, unchanged. Spares need no constraint
Outline, pins, pin order, straps              Release 1.0's, held by the same [frozen] table
Macro places and orientations                 The grade's, which are release 1.0's
Read registers, macro clock lead              As in the grade: at the DOUT pins with no buffer, and at
                                              least release 1.0's lead at both corners
Synthesis, floorplan, global placement        The grade's, shared
Spare cells                                   Added after global placement, then kept through every
                                              later stage
Clock tree, repair and routing                New, with the grade's scripts and settings
============================================= ==========================================================

Spare plan
~~~~~~~~~~

The spares are clusters of one mix on a regular grid over the standard-cell
area, and smaller groups at both ends of every macro channel. A channel is the
space in front of a macro's pins up to the next macro of its column or the
core's edge. There are five (south of S0 and A0, between S1 and S2, S3 and
S4, and A1 and A2), and they hold the macros' enable, address and data
registers. The mixes take the functions that the grade's netlist uses most
(run 016).

========================================================================================== ================= =================
Cells (``sg13g2_``)                                                                        Cluster           Channel group
========================================================================================== ================= =================
``sdfrbp_1``                                                                               2                 1
``inv_1``                                                                                  4                 2
``inv_2``                                                                                  2
``buf_1``                                                                                  4                 1
``buf_2``                                                                                  2
``nand2_1``, ``nor2_1``                                                                    1 each            1 each
``nand3_1``, ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``    1 each
``tielo``                                                                                  6 (46 pins)       2 (12 pins)
Area                                                                                       364.66 um2        116.12 um2
========================================================================================== ================= =================

The grid has a pitch of 225 um in both directions and is centred on the core,
30 um in from its edges. A grid point inside a macro or its halo gets no
cluster, and any other takes the nearest free place within 100 um, which
gives 24 clusters. Each cluster and group fills three rows. No spare stands in
a macro's halo, on a read register, in the read-register zone in front of a
macro's DOUT pins (five rows across the macro and its halos) or in the 30 um
band in front of the pins on the west, east and south edges.

=================================================== ==========================================================
Pin of a spare                                      State
=================================================== ==========================================================
Logic inputs                                        Tied low, at most eight pins on a tie net
Flop clock, data, scan data and scan enable         Tied low, so the flop is no clock sink and toggles nothing
Flop ``RESET_B``                                    Tied low, so the reset is asserted and the output is
                                                    defined in every simulation
Outputs                                             Open
=================================================== ==========================================================

Eight is the library's ``default_max_fanout``. The spares are named
``spare_<group>_<cell>_<index>`` and their tie nets ``spare_<group>_tie_<index>``,
so that a later change finds them by query. Every spare and every tie net is
dont_touch and fixed. Spare flops join no scan chain, and the floorplan and
scan check names them as its only exception.

Spare area
~~~~~~~~~~

The floorplan check holds the starting utilization to 53% within half a
point, with the spares counted. The grade starts at 53.09%, so the band leaves
11,330 um2, and the spare area is capped at 10,000 um2:

.. code-block:: text

   24 clusters    24 x 364.66                                   8,752 um2
   10 groups      10 x 116.12                                   1,161 um2
   spares                                                       9,913 um2
   utilization    53.09% + 9,913 / 2,763,836                    53.45%

Release 1.4: input-range flag
-----------------------------

Release 1.4 adds the input-range flag LARGE in header bit 18 and reads ID as
0x56534D03 (interface, Changes in release 1.4). It is a metal-only change on
release 1.3: the new logic is made of release 1.3's spare cells, and only
Metal1 to Metal5 and Via1 to Via4 change. Everything else is release 1.3's,
cycle for cycle at 7.5 ns, so the record latency stays 11,005 cycles and the
snapshot period 11,259. It is signed off as a level of its own,
``vicuna_sma_133_eco2``, in the modes ``func`` and ``shift``, and the
repository still builds releases 1.0 to 1.3 exactly as before.

The RTL change is a second patch in ``eco/``, applied after release 1.1's
patch to the same copy from which release 1.3 was synthesized. The grade has
no patch of its own. The capture gains ``word_large``, which is
``word_valid`` and the OR over the five components of bit 15 XOR bit 14 of
the registered word. The sequencer gains ``interval_large`` and
``record_large`` and drives ``header[18]`` from ``record_large``, which the
formatter's output register takes in the header cycle. The APB registers'
ID becomes 0x56534D03. The patched copy is synthesized only as the reference
for equivalence. The constraints are the grade's, unchanged, and no
multicycle or false path is added.

Logic added
~~~~~~~~~~~

``interval_large`` is cleared when the sequencer opens the first capture of
an interval, the event at which it copies CONFIG, so it is cleared once in
every interval and not once per enable. It is set in the cycle after a word
with a large component is accepted, when the word register holds that word
and ``word_valid`` is high. If a clear and a set fall in one cycle, the clear
wins. That cannot happen in operation, since no word is accepted before the
capture opens. ``record_large`` takes ``interval_large`` where the record
schedule copies AVERAGE, when it starts a record, so a record keeps the flag
of its own complete interval.

The table gives each register and gate as it stands in release 1.4. Places
are die coordinates in um and the spare groups of `Spare plan`_ (``cNN`` a
cluster, ``chNe`` and ``chNw`` the east and west ends of a channel).

======================== ====================== ========================================= ===============================
Register or gate         Clock                  Behaviour                                 Place
======================== ====================== ========================================= ===============================
Detect, five gates       None                   XNOR of bits 15 and 14 of components 0    West strip beside the word
                                                to 2, XOR of components 3 and 4, all      register: c08, c12, c16
                                                from the word flops' Q_N
``word_large``           None                   NAND3 of the three XNORs, then NAND2 and  West strip: c08, c12
                                                O21AI with ``word_valid``, then NAND2
Repeaters                None                   buf_2 driver, then two buf_1 across the   c12, ch4e at (825, 862), ch1w
                                                sample and accumulator columns            at (1314, 560)
``interval_large``       ``clk``, ungated       Cleared by the interval load, else set    ch1e, the east end of the
                         branch of              by ``word_large``, else held (two NOR2)   channel between A1 and A2,
                         ``word_valid``                                                   NOR2 in ch1e and c11
``record_large``         Record schedule's      Takes ``interval_large`` on the record    East strip: c07
                         gated clock, with      load, else held (MUX2)
                         ``record_average``
Header bit 18            None                   MUX2 into the D of ``r_data_q[18]``,      East strip: c11
                                                ``record_large`` while ``header_valid``
ID bit 0                 None                   MUX2 that sets the D of                   East strip: c03
                                                ``apb_prdata[0]`` in an ID read
Record clock leaf        ``clk`` behind the     buf_2 on the parent net of                East strip: c07
                         record gate            ``record_average[0]``'s leaf
======================== ====================== ========================================= ===============================

The detect takes the word flops' free Q_N outputs, so the paths from Q into
the window multipliers gain no load. The XOR of two inverted bits equals the
XOR of the bits, so no inverter is needed. The word register stands in the
west strip and ``interval_large`` at the east end of the channel between A1
and A2, so ``word_large`` crosses both macro columns. It is repeated twice, in segments of 786 and
791 um and then 770 um to the flag's NOR2, and only its first segment
crosses the sample column. The record hold that drives the MUX2 of
``record_large`` is the complement of the record load, so the MUX2 selects
``interval_large`` on its 0 input.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

Each new flop is a spare ``sg13g2_sdfrbp_1``, the design's own scan flop with
reset. Its clock net is named by query from a named register, never chosen
by distance, because a flop on the wrong branch fails in function:

- ``interval_large`` is on ``clknet_leaf_33_clk``, the leaf of
  ``interval_average[0]``. The stage checks that this leaf is on
  ``word_valid``'s branch, which is ungated (both trace to the ``clk`` port
  through buffers alone, with no clock gate), and that it clocks no macro.
  On one of the capture's gated branches the flop would miss its clear at
  the first capture. The leaf now has 7 sinks.
- ``record_large`` is on the net of ``record_average[0]``, behind the record
  schedule's gate ``u_sequencer.u_record_gate``. Every leaf of that gate
  already drove eight sinks, the kit's fanout limit, so the spare buffer
  ``spare_c07_buf_2_0`` is connected to the leaf's parent net and drives a
  new leaf, ``eco2_record_clock``, with ``record_average[0]`` and
  ``record_large`` alone.

The stage prints each new flop's clock net and fails unless it is the named
register's net on the named branch. Each flop takes the reset net and the
scan enable net of its twin (``interval_average[0]`` and
``record_average[0]``). Both reset nets carry the sequencer's core reset, so
``rst_n`` clears both flops and ``presetn`` neither.

Each flop is stitched into a ``clk`` chain between two flops of its own
clock branch, never into the ``pclk`` chain, so no chain crosses a clock:
``interval_large`` between ``interval_average[0]`` and
``interval_first_bin[2]``, and ``record_large`` between
``sequence_count[0]`` and ``sequence_count[3]``. Chains 3 and 4 grow to 536
and 535 flops, and the others keep their lengths (534 or 535 on ``clk`` and
89 on ``pclk``). Only the 56 unused spare flops are off the chains. The
floorplan and scan check reads its exceptions from the list of spares used,
so a used spare flop left off its chain fails it.

Metal-only rules
~~~~~~~~~~~~~~~~

The change starts from release 1.3's final database. Its final DEF, GDS and
both SPEFs are first held to run 017's checksums, and the change stage
refuses any other base, so that the metal layers are fitted to the base
layers that were made. The change keeps these rules:

- No cell is added, removed, moved or resized, filler and tie cells
  included, so every base layer is release 1.3's.
- Metal1 to Metal5 and Via1 to Via4 may change. TopVia1 and TopMetal1, with
  the supply straps, do not.
- Connections change only at cell pins. A used spare's input is taken off
  its tie net and its output drives a new net, and a pin of an existing cell
  (a D or CLK pin) may move to a new net. Every other spare stays tied, open,
  fixed and dont_touch.
- Only the nets whose pins changed are unrouted and routed again, on the
  layers of release 1.3. The router may move a few neighbouring wires.

The stage finds every net that it taps by query. Registers are found by
name: bits 15 and 14 of each component of the word register,
``word_valid``, ``header_valid``, ``interval_average[0]``,
``record_average[0]``, and the D nets of ``r_data_q[18]`` and
``apb_prdata[0]``. The load enables have no name in the netlist, so they are
found by simulating release 1.3's netlist: the interval load is ``net7962``,
the record hold ``net7802`` and the ID read ``_02453_``. Each spare is then
the free one of its cell in release 1.3's spare list that stands nearest the
place it serves. Each repeater is the free buffer within 800 um of the last
driver that leaves the least distance to the flag.

The change uses 20 spares and leaves 756, of which 164 are tie cells. It was
made in run 020, and the integration notes give its results and the spares
used (Integration notes, Release 1.4: input-range flag).

Release 1.5: root clock gate
----------------------------

Release 1.5 is the next set of base layers of the 133 MHz grade. Its
function is release 1.4's, cycle for cycle at every port and in the window
of every named unit clock gate, with LARGE and the ID 0x56534D03 as ordinary
logic. It adds one clock gate, the root gate, in front of every unit that
has nothing to do while the block awaits samples, so that almost nothing on
``clk`` toggles then. It is laid out anew with spare cells in release 1.0's
outline, pins and macro places, and signed off as the level
``vicuna_sma_133_lp`` in the modes ``func`` and ``shift``.

The RTL is release 1.4's patched copy with a patch of its own. ``rtl/`` and
the patches of releases 1.1 and 1.4 stay as they are, so the repository
still builds releases 1.0 to 1.4 exactly as before. No multicycle or false
path is added, and the constraints are the grade's.

Always-on part of the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word can be accepted in any cycle, and the capture stages clock on the
accept itself and in the two cycles after it. The root gate's enable cannot
know of a word before it is accepted, so the capture stays on ``clk`` whole.
The sequencer, which decides every unit's enable, stays there too. These
register groups are on ``clk`` without the root gate:

================================================ =============================== =========
Group                                            Clock                           Registers
================================================ =============================== =========
Sequencer: snapshot schedule, interval registers ``clk``                         37
and unit enables (``snap_state`` to
``record_launch``)
Sequencer: ``u_enable_sync`` (ENABLE)            ``clk``                         2
Root gate's enable register ``unit_enable_q``    ``clk``                         1
Core reset synchronizer ``u_core_reset_sync``    ``clk``                         2
Capture: handshake, counters, ``word_valid`` and ``clk``                         17
the write pipeline's valid bits
Sequencer: record schedule                       ``u_sequencer.u_record_gate``   59
Capture: word, window and address registers      ``u_capture.u_gate_word``       104
Capture: products                                ``u_capture.u_gate_product``    93
Capture: rounded samples and write address       ``u_capture.u_gate_round``      88
================================================ =============================== =========

Every other register, clock gate and macro clock pin of ``clk`` is behind
the root gate. The three capture gates and the record gate are always-on
sinks themselves, but they stay closed while the block awaits samples, so
only 59 registers and the four gates' clock pins clock in every cycle then.
The layout keeps these 63 sinks in two small regions at the ends of the
always-on trunks: the capture's in the west strip beside ``s_valid``, the
sequencer's and the synchronizers' in the centre, north of the ``clk`` pin.

Root gate
~~~~~~~~~

The root gate ``u_root_gate`` is a new instance of the clock-gate wrapper
with its SCE on ``scan_en``, so that full scan and the shift mode are
unchanged. It is placed in the first row above the ``clk`` pin. Each unit
registers its gate enable beside its gate (the enable registers, E), and
these registers are behind the root gate, so the root gate must pass every
edge at which an enable register is high or takes a new value. For a unit
gate enable S of the sequencer and its enable register E, with E(n) =
S(n-1), the root gate passes edge n+1 exactly when

    R(n) = OR over every S of ( S(n) or S(n-1) )

is 1, where the OR runs over ``fft_gate_en``, ``sample_a_gate_en[4:0]``,
``sample_b_gate_en[4:0]``, ``accumulate_gate_en``, ``accum_gate_en``,
``average_gate_en``, ``svd_gate_en`` and ``format_gate_en``. The sequencer
forms the OR of the present enables (``unit_enable``), keeps it one cycle in
``unit_enable_q`` and drives ``root_enable = unit_enable or
unit_enable_q`` into the gate's latch. The S(n) term lets an enable register
take its rising value and the S(n-1) term lets it take its falling value
while its unit takes its last edge. With either term alone, a window opens
a cycle late or the formatter loses its last edge. No register behind the
root gate other than the enable registers sits outside a unit gate, so the
rule has no other terms.

While the root gate is closed, R(n) = 0, so every S was low in cycles n and
n-1, every enable register is low and its D equals its Q. The unit gate
windows of `Clock gating`_ therefore do not move by a cycle.

Nested gates
~~~~~~~~~~~~

Where an inner gate's enable can be high only while its unit's gate is
open, the inner gate takes the unit's gated clock, so that it does not
clock while the unit stands still:

============================================== ===============================
Inner gate                                     Parent
============================================== ===============================
Every unit gate of `Clock gating`_             ``u_root_gate``
``u_fft``: operand, twiddle, twiddle hold,     ``u_fft.u_gate_control``
product, hold and output gates
``u_accumulate.u_gate`` (pipeline), with its   ``u_accumulate.u_control_gate``
enable register ``pipe_enable``
``u_accumulate`` lane gate, with the lane's    ``u_accumulate.u_control_gate``
enable registers
``u_svd`` stage gates (unchanged)              ``u_svd.u_clock_gate``
============================================== ===============================

The fft's stage enables come from its read and write delays, which are
clocked by the control gate and are empty when its enable falls. The
pipeline and lane enables come from the accumulation's pass control, which
the control gate clocks, and ``pipe_enable`` is high only in a cycle after
``gate_en`` was high, which is the control gate's own enable.

First word from a closed root gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows one word accepted in cycle k-1 while every unit is idle.
S is the OR of the unit gate enables, which ``capture_active``
(``product_valid`` or ``wr_req``) drives through ``sample_b_gate_en``.

===== ====================================== ===== ===== ======================= ============================
Cycle Capture                                S     R     Root gate passes edge   Sample memory port B
===== ====================================== ===== ===== ======================= ============================
k-1   ``s_valid`` and ``s_ready``: accept     0     0     no (k)
k     ``word_valid``, word register loaded    0     0     no (k+1)
k+1   ``product_valid``, products loaded      1     1     yes (k+2)               enable register takes 1
k+2   ``wr_req``, rounded sample loaded       1     1     yes (k+3)               gate open, pin registers
                                                                                  take the request at edge k+3
k+3                                          0     1     yes (k+4)               enable register takes 0, gate
                                                                                  open, macro takes the write
                                                                                  at edge k+4
k+4                                          0     0     no (k+5)                closed
===== ====================================== ===== ===== ======================= ============================

Nothing that the word needs in its first three cycles is behind the root
gate, which opens on ``product_valid``, one cycle before the enable register
of port B must rise.

Checks of the root gate
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's test patch adds these checks, judged in the middle of every
``clk`` cycle of every run compiled with the cell checks:

==================== ==========================================================
Check                Rule
==================== ==========================================================
Root window          The root gate's enable equals R(n) of `Root gate`_
Root hold            While the root gate is closed, every unit gate's enable is
                     low and every enable register has D equal to Q
Nested enable        An inner gate's enable is high only while its parent's
                     and the root gate's are
Inner window         Each inner gate is open exactly in the cycles that its
                     stage's rule gives (a lane's gate: the cycle before an
                     issue, the issue and the cycle after it)
Memory window        A request keeps its accumulator memory's gate open in its
                     cycle and the next two
Free clock           The capture and record gates take every ``clk`` edge while
                     the root gate is closed
==================== ==========================================================

The root run starts each case from a closed root gate and compares every
record with the reference model. The checks bind probes to the gate cells
and the units, which sign-off allows only in an extra bench, so they are
compiled in with the cell checks. The root window, the enable registers and
the inner and memory windows need the RTL's units and are left out on a
netlist.

Release 1.6: reset edges and late disable
-----------------------------------------

Release 1.6 is release 1.5 with three faults mended, laid out anew as the
level ``vicuna_sma_133_lp``. An interval whose last word is accepted just
before a disable takes effect is now sent, each reset is taken at edges of
its own clock, and RECORDS and LAST_SEQUENCE change only after ``pclk``
edges. Its function is otherwise release 1.5's, cycle for cycle, and ID
still reads 0x56534D03 (interface, Changes in release 1.6). The mend is in
the RTL patch that holds release 1.5's root gate, and releases 1.0 to 1.5
keep the faults.

Late disable
~~~~~~~~~~~~

The capture's ``complete`` is high from the cycle in which it accepts a
snapshot's 256th word until the capture closes (``last_accept`` or
``full``). In ``SNAP_CAPTURE`` the sequencer leaves for idle on a low
ENABLE only while ``complete`` is low. A complete snapshot therefore
reaches its ``done`` three cycles later with its last words written, and it
is transformed and accumulated as with ENABLE at 1. If it ends its
interval, the record follows at its normal time. The word stages stay gated
by ``capture_open``, which now falls on a disable only with an incomplete
snapshot, so an aborted snapshot still writes nothing outside its memory
clock window.

``complete`` takes ``s_valid`` into the sequencer's next state in the same
cycle, beside the capture's counters, and the path stays within the port's
3.3 ns.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each synchronizer samples its reset with three plain flops. The first two
are the synchronizer and the third follows the second. Its two outputs
are:

================ ======================= ===============================================
Output           Value                   Clears
================ ======================= ===============================================
``rst_n_early``  stage 2                 The port registers, through their D inputs:
                                         ``s_ready``, ``r_valid`` and ``r_data`` (no
                                         header or word starts), ``apb_pready``,
                                         ``apb_pslverr`` and ``apb_prdata`` (no response)
``rst_n_sync``   stage 2 or stage 3      Every register, through its asynchronous reset
================ ======================= ===============================================

When a reset falls, stage 2 falls after the second rising edge of its clock.
At the third edge the port registers load 0 and stage 3 falls, so that the
logic behind them is cleared just after that same edge, and every port
changes on a timed path from a clock edge. When the reset rises, stage 2
rises after the second edge and releases both, as in release 1.5. The OR of
stages 2 and 3 cannot glitch while the reset is held low for three cycles of
its clock, since stage 2 then stays low for at least two. ``r_data`` is 0
whenever ``r_valid`` is, so holding back the next word clears both, and the
formatter's gated clock runs whenever either is not 0.

Both resets low together are the chip reset. The OR of ``rst_n`` and
``presetn`` then clears every stage of the three synchronizers at once, so
that the block is defined at power-on before any clock runs. The raw resets
reach nothing but the stages and the ENABLE synchronizer below.

An APB reset stops the core at once. The core's ENABLE synchronizer takes
CTRL.ENABLE and ``presetn``, so it sees ENABLE fall as ``presetn`` falls,
while CTRL itself clears at the third ``pclk`` edge. ``presetn`` is a reset
of the design file, which may gate a synchronizer's input.

The status receiver takes the core reset from the second stage of
``u_core_reset_pclk_sync``, so RECORDS and LAST_SEQUENCE clear just after
the second ``pclk`` edge after ``rst_n`` falls. A read loads
``apb_prdata`` at a ``pclk`` edge, 40 ns after any change, and returns the
count or 0.

A core reset of three clk cycles (22.5 ns) is shorter than a ``pclk`` cycle,
so it can fall and rise between two ``pclk`` edges, where no stage would
sample it. This synchronizer therefore has a catch register in front of its
stages (parameter ``CATCH``). ``rst_n`` clears it at once, and it sets again
at the first ``pclk`` edge after ``rst_n`` rises. The stages sample the
catch register instead of ``rst_n``, so the receiver is cleared at the
second edge after the fall however short the reset is, and released at the
third edge after the rise. The core reset clears the record toggle within
three clk cycles, and the synchronized toggle reaches the compare at the
third ``pclk`` edge after the fall at the earliest, while the receiver is in
reset from the second, so no record is counted for it. After a reset shorter
than a ``pclk`` cycle only stage 2 is low, for one cycle. The third stage
and the OR drive nothing in this synchronizer and are removed by synthesis.
The scan stitch keeps the catch register, stage 1 and stage 2 next to each
other in that order on the ``pclk`` chain, so that no chain gives stage 1 a
second reader, and the chain holds 91 flops.

The synchronizers now hold nine registers, three more than in release 1.5.
The constraints of release 1.6 give ``rst_n`` and ``presetn`` an input delay
of 0 on their own clocks, so that the first stages' data pins are timed
under the one-period bound that the resets already had.

Spare cells
~~~~~~~~~~~

Release 1.6's first netlist left the starting utilization 0.04 points over
the band of `Spare area`_, so the spare clusters give way evenly and by the
fewest cells: each of the 24 clusters has one spare flop instead of two.
That takes 1,655 um2, and leaves 752 spares (34 of them flops) in 8,259 um2.
The netlist with the catch register starts at 53.13% without spares and
53.43% with them. The whole plan would give 53.49%, 0.01 point inside the
band, so the clusters keep one spare flop fewer.

Checks
~~~~~~

Release 1.6's test patch adds a run ``late_disable`` of the bench, in which
ENABLE is cleared by a CTRL write and by an APB reset in the clk cycle after
the edge that takes an interval's last word, at N = 1 and 2. Each record
must come whole with the record latency, and the next enable must wait
11,004 edges after that word for the capture. It also adds a bench
``reset_edges_tb``, which asserts each reset alone between edges in
mid-traffic, with a record leaving, a word offered and a STATUS read in its
setup or access phase. It checks that each port changes only at a rising
edge of its own clock, that the ports are 0 from the third edge of each
reset, and, with probes bound to the RTL's units, that RECORDS and
LAST_SEQUENCE change only at ``pclk`` edges and that no port is high at an
edge while the logic behind it is in reset. A CTRL read whose setup phase
meets the fall of ``presetn`` must complete at its normal time with the
value before the reset. Its last case gives a core reset of three clk cycles
and 1 ns, 1 ns after a ``pclk`` edge, after one record and after two. STATUS
must then read 0 and count the next record as RECORDS 1 with LAST_SEQUENCE
0. Both are extra benches of the sign-off, since the design's list of runs
is full. On release 1.5's RTL the first loses its record and the second
reports a change between edges of every port group and of RECORDS. Without
the catch register the second reads STATUS 0x00000002 after the odd count
and 0x00010002 after the even one.

Every run of the locked bench in release 1.6 takes ``+reset_edge=3``, so
that the bench judges the ports and STATUS from the third clk edge of a core
reset. The root run's core reset case is its last, and the root checks take
the core reset from the sequencer's own reset. The root rule proof compares
the sequencer with release 1.4's with the same mend. Release 1.6's copy of
the APB registers' unit bench builds the resets as the top does, expects
the registers and APB outputs to clear at the third ``pclk`` edge of
``presetn`` and STATUS at the second of ``rst_n``, and gives the same short
core reset with the record toggle at 1 and at 0.
