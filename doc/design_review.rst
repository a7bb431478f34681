Design review
=============

The plan of Vicuna-SMA was read against the requirements by reviewers who had
no part in it, and later cases were added from a second reading. Each finding
below was shown with a failing case. The table gives the fix and the test or
run that covers it, with its state at the commit that last changed this file.

========= ========================================= ======== ============================================= ===============================
Finding   Failing case                              Severity Fix                                           Covered by
========= ========================================= ======== ============================================= ===============================
R1        N = 4, first bin 10. About 45 clk after   High     The ENABLE edge only arms a load. CONFIG is   Bench run ``reconfigure``
          the interval's last sample, ENABLE is             copied when the first capture of an interval
          cleared, CONFIG set to another N and first        starts, and each interval keeps its own copy
          bin 40, and ENABLE set. Loading CONFIG on         until its record has left.
          the ENABLE edge makes passes 1 and 2 of the
          last snapshot read the new bins and the
          averager divide by the new N.
R2        N = 1 makes every snapshot a first one.   Medium   Pass 2 always uses the same read and write    Latency asserted equal in every
          If pass 2 ran at its natural pace without         slots. The first snapshot ignores the read    interval. FIGURE
          reads, the record would leave about 32            data.                                         record_latency_cycles equal in
          cycles earlier than with N = 4.                                                                 the runs at N = 1 and N = 16
R3        The budget was counted from the last      Medium   11,500 cycles is held against the sustained   FIGURE snapshot_cycles of the
          sample, leaving out the 256 capture               period, first accepted sample of one          workload run, goal 11,500
          cycles. At L = 20 the plan passed while           snapshot to that of the next. L must not
          the real period was 11,630.                       exceed 16.
R4        Three single-port memories sustain 1.5    Medium   LANES comes nearest 32,000 cells within 1 to  The first-synthesis run record
          words a cycle, so both passes are bound           3, but a lane that saves no cycle is not      with the cells and the period
          by the memories at two lanes. A cell              added, and one lane is taken only if the      for each LANES value
          count under about 30,100 would add a third        period still meets 11,500. The RTL accepts
          lane that saves nothing.                          LANES of 1 or 2.
R5        The east strip would hold 8,600 cells at  Medium   The SVD engine moves north of A2, every       The floorplan check in CI and
          83% local density, the macro columns had          macro gets a 20 um halo, and the die margins  the placement run record
          no halos, and a uniform margin made the           are 20 um west and east and 10 um south and
          die 1.983:1.                                      north.
R6        A core reset alone with the status        Medium   The receiver is held in reset while the core  Bench run ``resets``
          toggle at 1 shows an event that never             is in reset, and on the release of either
          happened. An APB reset alone reports the          reset it loads its previous value from the
          last event again.                                 synchronizer. An event in the last three
                                                            pclk cycles before a core reset may be lost.
R7        The sequencer's enable, registered again  Medium   The capture gates take their enable in the    Idle power run and its ratio
          beside the gate, opens the capture clock          west strip from the registered handshake.
          two cycles late, so the capture stages
          would have to run from ``s_ready`` alone,
          about 250 flops clocked in every idle
          cycle.
C1        A full-scale sine centred on a bin gives  High     The record value is the band sum over         Bench run ``full_scale``
          a band sum near 3.15 million per                  N x 2^15, a fixed scale of 2^-12 beyond
          snapshot. Scaled by 1/(8N) alone it is            1/(8N), rounded once with subnormals kept.
          393,000, above the binary16 range, so the         The largest reachable value is 2^14.
          record would hold infinity. The model
          written from the same plan would agree.
C2        One complex Jacobi rotation of a 3x3      High     The engine works on the real symmetric        The SVD unit bench and the
          Hermitian matrix needs 14 CORDIC                  matrix of the SVD method (A^T A), one         bench's parameter words, with
          operations. At one iteration a cycle four         vectoring and four rotations a Jacobi         the budget table in the
          sweeps take 2,688 cycles against a budget         rotation, with several CORDIC units in        specification
          of 640 a band.                                    parallel, within 640 cycles a band.
========= ========================================= ======== ============================================= ===============================

Notes that are not faults:

- Binary16 rounding happens once, on the exact quotient (N = 3 and a band sum
  of 49,177 x 2^12 show the error of rounding twice).
- The accumulator saturation cannot be reached for N up to 16, and its
  coverage exclusion says so.
- About 460 ADDR and DIN pins of the macros need hold padding at the slow
  corner.
- The SRAM supply straps must land on both the VDD! and the VDDARRAY! bands of
  every macro.
