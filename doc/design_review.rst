Design review
=============

The plan of Vicuna-SMA was checked against the requirements in an
independent review, and later cases came from a second reading of the plan.
Each finding below was shown with a failing case. The table gives the fix and
the test or run that covers it, with its state. R1 to R7 come from the first
review and C1 and C2 from the second. E1 to E4 come from the review of the
release 1.1 change (the flat window, made as an ECO on the release 1.0
layout), which found no fault in the function itself. G1 to G5 come from the
review of the 133 MHz grade (release 1.2), in which G2 was checked and needed
no change. S1 to S5 come from the review of the spare plan of release 1.3.
M1 to M8 come from the review of release 1.4's plan, the
input-range flag made as a metal-only change on release 1.3, in which M4 was
checked and needed no change. P1 to P8 come from the review of release 1.5's
plan, the root clock gate on new base layers, in which P4 needed no change.
F1 to F3 are faults of releases 1.0 to 1.5 that were found after release
1.5, and F4 to F8 come from working cases through release 1.6's mend of
them. F9 is a fault of that mend, found in release 1.6's first layout (run
027).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by (state)
   * - R1
     - N = 4, first bin 10. About 45 clk after the interval's last sample,
       ENABLE is cleared, CONFIG is set to another N and first bin 40, and
       ENABLE is set. Loading CONFIG on the ENABLE edge makes passes 1 and 2
       of the last snapshot read the new bins and the averager divide by the
       new N.
     - High
     - The ENABLE edge only arms a load. CONFIG is copied when the first
       capture of an interval starts, and each interval keeps its own copy
       until its record has left.
     - Bench run ``reconfigure`` (passes)
   * - R2
     - N = 1 makes every snapshot a first one. If pass 2 ran at its natural
       pace without reads, the record would leave earlier than with N = 4.
     - Medium
     - Pass 2 always uses the same read and write slots, and a first snapshot
       ignores the read data.
     - Latency asserted equal in every interval, and 11,005 cycles at N = 1,
       4 and 16 in bench runs ``workload`` and ``reconfigure`` (passes)
   * - R3
     - The budget was counted from the last sample, leaving out the 256
       capture cycles. At L = 20 the plan passed while the real period was
       11,630.
     - Medium
     - 11,500 cycles is held against the sustained period, first accepted
       sample of one snapshot to that of the next. L is 7.
     - FIGURE snapshot_cycles of bench run ``workload``, 11,259 against the
       goal of 11,500 (passes)
   * - R4
     - Three single-port memories sustain 1.5 words a cycle, so both passes
       are bound by the memories at two lanes. A cell count under about
       30,100 would add a third lane that saves nothing.
     - Medium
     - LANES comes nearest 32,000 cells within 1 to 3, but a lane that saves
       no cycle is not added, and one lane is taken only if the period still
       meets 11,500. The RTL accepts LANES of 1 or 2, and LANES is 1.
     - Run record of the first synthesis (done)
   * - R5
     - The east strip would hold 8,600 cells at 83% local density, the
       macro columns had no halos, and a uniform margin made the die
       1.983:1.
     - Medium
     - The SVD engine moves north of A2, every macro gets a 20 um halo, and
       the die margins are 20 um west and east and 10 um south and north.
     - The floorplan check in CI and the placement record (passes)
   * - R6
     - A core reset alone with the status toggle at 1 shows an event that
       never happened. An APB reset alone reports the last event again.
     - Medium
     - The receiver is held in reset while the core is in reset, and on the
       release of either reset it loads its previous value from the
       synchronizer. An event in the last three pclk cycles before a core
       reset may be lost.
     - Bench runs ``core_reset`` and ``apb_reset`` (pass)
   * - R7
     - The sequencer's enable, registered again beside the gate, opens the
       capture clock two cycles late, so the capture stages would have to run
       from ``s_ready`` alone, about 250 flops clocked in every idle cycle.
     - Medium
     - The capture gates take their enable beside the input register from the
       handshake, and the input word itself clocks only on an accepted word.
     - Routed idle power runs, 8.6% of full load at N = 1 and 12.9% at
       N = 16 against 15% (passes, run 004)
   * - C1
     - A full-scale sine centred on a bin gives a band sum near 3.15 million
       per snapshot. Scaled by 1/(8N) alone it is 393,000, above the binary16
       range, so the record would hold infinity, and a model written from the
       same plan would agree.
     - High
     - The record value is the band sum over N x 2^15, a fixed scale of
       2^-12 beyond 1/(8N), rounded once with subnormals kept. The largest
       reachable value is 2^14.
     - Bench run ``full_scale``, which refuses infinity and NaN (passes)
   * - C2
     - One complex Jacobi rotation of a 3x3 Hermitian matrix needs 14 CORDIC
       operations. At one iteration a cycle four sweeps take 2,688 cycles
       against a budget of 640 a band.
     - High
     - The engine works on the real symmetric matrix of the SVD method,
       one vectoring and four rotations a Jacobi rotation on three CORDIC
       units, three sweeps of 17 iterations, within 640 cycles a band. Its
       budget and accuracy are in the specification.
     - SVD unit bench and the parameter words of every bench record (pass)
   * - E1
     - Every free site of the routed release 1.0 rows holds a filler cell,
       so the new cells find no free site without moving a cell, and
       removing filler would count as removing start cells and inflate the
       cells added.
     - Medium
     - The ECO removes filler only around the new cells, places them with
       every other cell locked and fills the rows again. Sign-off's frozen
       placement leaves filler out, and the project's ECO check counts the
       cells added without filler.
     - Sign-off frozen check (placement, pins, pin order, outline, ports) and
       ``make check-eco``: 34 cells added against 80, no 1.0 cell moved,
       resized or removed, rows full (passes, run 011)
   * - E2
     - The interval copy of WINDOW, placed by location among the butterfly's
       registers, sits behind a gate that is closed when the first capture
       starts, so it never loads: every interval is captured with Hann while
       CONFIG reads WINDOW = 1, and header bit 19 stays 0. Placed beside the
       APB registers it would land on pclk.
     - Medium
     - Each new register takes the clock, reset and scan enable nets of its
       1.0 counterpart (CONFIG[3:0], and the interval and record copies of
       AVERAGE) and is placed beside it. The ECO prints both clock nets and
       stops if they differ.
     - Bench run ``window`` on the RTL and on the final netlist (sign-off
       gatesim), and the clock-net lines of the ECO log (passes, run 011)
   * - E3
     - The select net runs about 1 mm from the sequencer to the capture. The
       incremental route can move SRAM DIN or ADDR nets that have 40 ps of
       hold, and the plan allowed buffers on new nets only.
     - Medium
     - Hold buffers are allowed on any 1.0 net that the ECO rerouted, and
       count as rerouted. Hold at every SRAM input is compared with release
       1.0's after extraction.
     - Sign-off slack at the fast corner and the hold table of run 011 (no
       hold buffer was needed, worst SRAM input unchanged; passes)
   * - E4
     - A driver that probes with ENABLE = 1 gets PSLVERR on both releases and
       reads WINDOW as 0, so it takes a 1.1 part for 1.0. A safe probe needs a
       disable, which drops the partial interval.
     - Low
     - ID becomes 0x56534D02.
     - APB unit bench and the ID read of every top bench run (passes)
   * - G1
     - The plan allowed one more butterfly stage (L from 7 to 8). The
       transform then takes 40 cycles more, so the snapshot work that the
       cell checks hold to 11,003 cycles after the last sample ends at
       11,043, the period becomes 11,299 and the latency 11,045. The locked
       bench's ``window`` run holds both figures to 11,259 and 11,005 and
       fails, and one ID would stand for two latencies.
     - High
     - The grade keeps release 1.1's cycle behaviour at every port and in
       every gate window, and no cycle is added. Paths close by synthesis,
       placement, sizing, macro clock lead, and logic moved across existing
       registers.
     - The locked bench in the grade's sign-off: run ``window`` and the cell
       checks, with clk at 7.5 ns (passes, run 014: snapshot period 11,259,
       record latency 11,005 cycles, no logic moved)
   * - G2
     - The locked list of open items has the single row ``*``, and keys of
       the form NAME:CHECK are documented, so ``*`` might match no item of
       the project.
     - None
     - None needed. With the locked row ``*``, ``signoff lock`` accepts the
       project's row ``vicuna_sma_133:goals:bench_snapshot_cycles``, and it
       refuses that row when the locked list is empty. Sign-off reads one
       list, so the open items moved from ``signoff/pending`` to
       ``tb/pending``.
     - ``signoff lock`` on the locked lists, LOCK PASS (checked, no change)
   * - G3
     - Grade parameters in ``rtl/sma_capture.sv`` and ``rtl/vicuna_sma.sv``
       change the context lines of release 1.1's RTL patch. Its hunk beside
       the coefficient register then fails to apply, and release 1.1 no
       longer builds. Where it applies, release 1.0's mutant draw takes
       branches that only the grade uses and that its bench cannot reach,
       and two more survivors give 83% against the bar of 85%.
     - High
     - ``rtl/`` is not edited. The grade's RTL is release 1.1's, and logic
       moved across registers is a patch of its own, applied to the same
       copy after release 1.1's patch.
     - ``make signoff`` rebuilding releases 1.0 and 1.1 byte for byte beside
       the grade, DEF and both SPEFs against the checksums of run 012,
       run 015 (passes)
   * - G4
     - The core of 2,763,836 um2 holds 931,640 um2 of macros and release
       1.0's 530,416 um2 of cells, 52.90%. The floorplan check allows half a
       point, so the cells may grow by at most about 16,600 um2. The plan's 3
       to 8% more cell area gives 53.47 to 54.43%, and 5% already fails.
     - High
     - The grade's budget is 16,000 um2 (3%) of synthesized cell area over
       release 1.0, measured at the first synthesis at 7.5 ns. Most of the
       timing gain comes from placement and sizing after the floorplan.
     - The floorplan check on the grade and the record of its first
       synthesis (passes, run 013: +5,280 um2, 53.09%)
   * - G5
     - A1 ``din_q[6]`` to ``A_DIN[6]``, the worst hold path, launches at
       0.834 ns and the macro captures at 0.739 ns at fast (+0.040 ns). An
       earlier macro clock raises this slack rather than costing it. The
       risk is a new tree that loses the 0.095 ns of lead, which turns
       +0.040 into about -0.055 ns.
     - Low
     - Every macro keeps at least release 1.0's clock lead at both corners.
       More lead is the lever for the read path, limited by setup on the
       paths from the interface registers into the macro.
     - The grade's hold at the fast corner in sign-off, a table of macro
       lead and SRAM hold in its run record, and ``make
       check-macro-lead-g133`` (passes, run 014: hold +0.066 ns at fast, every
       macro's lead at least release 1.0's)
   * - S1
     - Two ``sg13g2_sdfrbp_1`` take 137.9 um2 of the 300 um2 first planned
       for a cluster. Two flops, one of each listed gate and twelve
       inverters and buffers come to about 327 um2, and the fanout limit of
       eight needs at least six tie cells for about 45 tied pins, so about
       356 um2. Thirty clusters then take about 10,700 um2 of the 11,330 um2
       between 53.09% and 53.5%, and 32 leave the band, so the floorplan
       check fails.
     - High
     - The mix is costed from the Liberty areas with one tie cell for every
       eight tied pins, the spare area is capped at 10,000 um2, and the
       spare check prints the count and the area.
     - ``make spare-cost`` and its bad case, the floorplan and scan check
       with the spares counted, and ``make check-spares-g133s`` (passes,
       run 017: 776 spares, 9,913.9 um2, 53.45%)
   * - S2
     - The spares are added after global placement and CI stopped there, so
       the new level's CI steps would repeat the grade's. A change that
       breaks the spare stage, or pushes the area past 53.5%, would pass CI.
     - High
     - CI inserts and legalizes the spares on the grade's globally placed
       database, and runs the floorplan and scan check with the spares
       counted, the spare check and the early sign-off on it. The function
       group, identical to the grade's, runs once.
     - ``make ci-g133s`` in CI, and ``make check-spares-g133s-bad`` (passes,
       run 017)
   * - S3
     - With no spare in a channel, a register in the middle of a sample
       channel is about 370 um from a spare, and in an accumulator channel
       about 410 um. The channels hold the macros' enable, address and data
       registers.
     - Low
     - Small groups stand at both ends of every channel, outside the
       read-register rows, and the worst distance to a spare of each kind is
       measured with the channels included.
     - The spare plan's record (run 016: 431 to 457 um for the kinds of the
       channel groups, 637 to 658 um for the rest, at the north strip over
       S4 and in A0's south channel)
   * - S4
     - A spare flop's clock is tied low, so it is on no clock net, and
       nothing would keep repair from resizing or removing it.
     - Low
     - Every spare and every tie net of the spares is dont_touch and fixed.
       If the tree builder refused a dont_touch flop, the flops would be
       released for that stage alone and held again after it.
     - The spare check on the final layout: full mix, planned places, fixed
       and dont_touch (passes, run 017; the tree builder did not refuse any
       spare, so no flop was released)
   * - S5
     - The plan named release 1.2's macro places in its text and release
       1.0's in its table, and nothing compared them. The grade kept release
       1.0's places (run 013), so the two agree today.
     - Low
     - The places are the grade's, and the floorplan and scan check compares
       them by query with release 1.0's.
     - The floorplan and scan check on release 1.3 (passes, run 017: eight
       macros at release 1.0's places and orientations)
   * - M1
     - ENABLE is set once and left set, N = 1, and only interval 1 holds a
       large word. A clear armed once per enable would clear the flag before
       interval 1 alone, so every later record would carry LARGE = 1.
     - High
     - The flag is cleared at the first capture of every interval, where
       CONFIG is copied, and copied for the record once per complete
       interval.
     - Bench run ``large``, cases ``enable_once_n1`` and
       ``enable_once_n16``: three intervals on one enable, a large word in
       the first only, headers 1, 0, 0 at N = 1 and at N = 16, on the RTL
       and on the final netlist in sign-off's bench and gatesim (passes,
       run 020)
   * - M2
     - Clock nets chosen by distance would put the new flops on the gated
       branches of the word or product stages, where ``interval_large``
       misses its clear, or on a lane register's branch, where
       ``record_large`` never loads.
     - High
     - Each clock net is named by query from a named register:
       ``interval_large`` on ``word_valid``'s ungated branch,
       ``record_large`` on ``record_average``'s gated net, never a macro's
       branch. The change stage prints both and fails on any other net.
     - The change stage's clock query (passes, run 020:
       ``clknet_leaf_33_clk`` on the ``clk`` branch, ``eco2_record_clock``
       behind ``u_record_gate``), equivalence with the clock gates proved as
       enables, and case ``enable_once_n1`` on the final netlist (passes,
       run 020)
   * - M3
     - A change fitted to a rebuilt base that differs by one site from the
       base that was made passes [frozen] and the mask check against that
       rebuild, but its metal layers do not fit the base layers that were
       made.
     - High
     - ``make check-rebuild`` holds release 1.3's final DEF, GDS and both
       SPEFs to run 017's checksums, and the change stage refuses a base
       whose checksums differ.
     - ``make check-rebuild`` and its bad case, which refuses a changed GDS
       sum, and ``make eco2-base-bad``, in which the stage stops on a
       changed GDS sum (passes, run 020)
   * - M4
     - The reference for equivalence could miss a patch of the grade, and
       the proof would then pass against the wrong RTL. The grade has no
       patch, so there is no fault.
     - Low
     - None needed. The change's patch applies after release 1.1's patch to
       the same copy that release 1.3 was synthesized from.
     - Equivalence of release 1.4 with the patched RTL: the project's own
       proof and sign-off's equivalence (passes, run 020)
   * - M5
     - ``word_large`` runs from the west strip across the sample column to
       the flag beside A1 and A2, and the plan did not count its repeaters.
     - Low
     - One net crosses the sample column. The change record counts its
       repeaters and names the spares: a ``buf_2`` driver and two ``buf_1``
       in channel groups, in segments of 786, 791 and 770 um.
     - Setup and slew at slow on the new nets, in the change's timing record
       (passes, run 020: worst setup +0.721 ns, no new slew violation) and
       in sign-off's slack and electrical checks (passes, run 020)
   * - M6
     - XOR gates on the word flops' Q outputs add up to about 200 um of wire
       at the start of the window multiply.
     - Low
     - The gates take the free Q_N outputs, and the XOR of two inverted bits
       equals the XOR of the bits.
     - The capture paths from the ten tapped flops against release 1.3's in
       the change record (passes, run 020: at most 0.019 ns less setup, hold
       unchanged)
   * - M7
     - The chain nearest a new flop may be the ``pclk`` chain, which would
       cross clocks with no lockup latch.
     - Low
     - Each flop is stitched only into a ``clk`` chain, between two flops of
       its own clock branch.
     - Shift-mode hold at fast in sign-off (passes, run 020), and the scan
       shift simulation through every chain (passes, run 020: chains 3 and 4
       at 536 and 535 flops)
   * - M8
     - A scan exemption by name (``spare_*``) passes a used spare flop that
       was left off its chain.
     - Low
     - The exemption list is release 1.4's list of unused spare flops,
       taken from the list of spares used.
     - The floorplan and scan check's bad case, in which a used spare flop
       is taken off its chain and refused (passes, run 020)
   * - P1
     - The block awaits samples with the root gate closed, and a word is
       accepted in cycle k-1. The word register loads at edge k, but a root
       gate that learns of the word from ``word_valid`` in cycle k passes
       edge k+2 at the earliest, after the window multiply stage needed edge
       k+1. The first word after every idle period is lost.
     - High
     - The whole capture with its three gates stays on ``clk``, in front of
       the root gate. Nothing that a word needs in its first three cycles is
       behind it (specification, Release 1.5: root clock gate).
     - Release 1.5's root run from a closed root gate (words with gaps of 1,
       2, 3 and 1,000 cycles, a word in the first cycle of ``s_ready`` after
       ENABLE and after each reset) against the model, on the RTL and the
       final netlist, and its bad case with the window multiply gate behind
       the root gate (passes, run 024)
   * - P2
     - The root gate's enable register takes the unit enables' next value
       alone. When the formatter's enable falls after cycle 9, the root gate
       blocks edge 11, at which the formatter's enable register takes its
       falling value and the formatter its last edge. Taking the present
       value alone opens every window a cycle late.
     - High
     - The root gate passes edge n+1 when any unit gate enable S is high in
       cycle n or n-1: its enable is ``unit_enable`` or ``unit_enable_q``,
       given once as a formula in the specification.
     - The root gate's window check and the hold assertion in every bench
       run, the cases of a record's last word with nothing else running and
       of a disable and an APB reset in mid-transform, the two bad RTLs with
       one term alone, and the proof of the rule from reset with every input
       free (``make prove-root-rule``, passes, run 024)
   * - P3
     - An inner gate enabled while its parent unit gate is closed loses an
       edge that neither the hold assertion nor the inner window check sees.
     - Low
     - For each nested pair, an assertion that the inner enable is high only
       in cycles in which its parent passes the next edge.
     - That assertion in every bench run, and mutant 112 of release 1.0's
       draw (lane 0's gate enable held at 1) killed by it (passes, run 024, with the cell checks compiled in)
   * - P4
     - ``s_valid`` drives the input word's gate enable through the accept
       AND as well as its input register.
     - Low, no change
     - None beyond P1. The input budget of 3.3 ns is timed at the word
       gate's clock pin as before.
     - Sign-off's port budget and setup at slow (passes, run 024)
   * - P5
     - Every register behind the root gate gains its enable, so no
       combinational proof relates release 1.5's RTL to release 1.4's, and the
       bench covers only the arrival patterns that it drives.
     - Low
     - The root rule's invariant is proved on the sequencer and enable logic
       from reset with ``s_valid`` free where a tool can decide it.
     - The equivalence tool proves release 1.5's sequencer equal to release
       1.4's on every output but ``root_enable`` and gives no answer on the
       whole, and the formal tool proves the rule by induction
       (``make prove-root-rule``, proved by the formal tool, run 024)
   * - P6
     - The allowance of 1% at full load (0.178 mW at N = 1) counts only the
       root gate, but the split trunks and the always-on subtree's balancing
       buffers run at full load too.
     - Low
     - The plan estimates the structure's full-load cost part by part before
       layout, and the tree's skew bound is set so that balancing the root
       gate's stage does not take delay buffers on every gated branch.
     - Plan record (run 022), trials (run 023), and the power script on both
       releases in one run (met, 17.615 against 17.849 mW at N = 1, run 024)
   * - P7
     - A fifth function group in CI, with its own synthesis, flow and early
       sign-off, passes 20 minutes unless it runs beside the others.
     - Low
     - Release 1.5's group runs whole. Where CI cannot fit on an idle
       machine, the README says which part of a frozen release's group CI
       leaves out, and ``make signoff`` still runs it.
     - CI's step times: 32 steps, every release's group whole, passed in
       709 s and 847 s on an idle machine (run 026)
   * - P8
     - The utilization band leaves about 1,400 um2 for LARGE, the root gate
       and resynthesis.
     - Low
     - If the band is missed, the spare clusters give way, evenly and by the
       fewest cells.
     - The floorplan check and the spare check: 53.50% with every spare
       cluster, so none gave way (passes, run 024)

   * - F1
     - LANES = 1, N = 1. The interval's 256th word is accepted at edge d, and
       a CTRL write of 0 (or ``presetn`` falling) lands in the clk cycle after
       d. The sequencer sees ENABLE low before the capture's ``done``, leaves
       ``SNAP_CAPTURE`` and closes the capture, whose last words in flight
       are dropped. The complete snapshot is never transformed and the record
       is lost.
     - High
     - The capture raises ``complete`` from the cycle that accepts the 256th
       word, and the sequencer leaves on a low ENABLE only while it is low
       (specification, Release 1.6: reset edges and late disable).
     - Release 1.6's run ``late_disable``: a CTRL write and an APB reset in
       the cycle after the last word's edge at N = 1 and 2, each record whole
       at 11,005 cycles, the next capture 11,004 edges after the last word
       (passes, run 027), and the same run on release 1.5's RTL, which loses
       the record (fails, run 027)
   * - F2
     - RECORDS = 0x00FF, LAST_SEQUENCE = 0x00FE. ``rst_n`` falls so that the
       asynchronous clear of the status counts reaches ``apb_prdata`` inside
       the setup and hold window of the ``pclk`` edge that ends a STATUS read's
       setup phase. Each bit takes the count or 0 on its own, so the read can
       return 0x00F0.
     - High
     - The core reset's ``pclk`` synchronizer samples ``rst_n`` like data, so
       the counts clear just after a ``pclk`` edge and a read 40 ns later
       returns the count or 0.
     - The reset edge bench: a core reset in a STATUS read's setup phase,
       with RECORDS and LAST_SEQUENCE judged at every change (passes on
       release 1.6, refuses release 1.5, run 027)
   * - F3
     - A record word leaves and ``s_ready`` is high with a word offered when
       ``rst_n`` falls 0.1 ns before a ``clk`` edge. ``s_ready``, ``r_valid``
       and ``r_data`` clear inside the neighbours' setup and hold window, so
       the telemetry buffer can store a torn word. ``presetn`` does the same
       to the APB outputs.
     - High
     - Each reset is sampled by two stages of its own clock. The port
       registers clear through their D inputs at the third edge, and the
       logic behind them through their asynchronous resets just after the
       same edge (interface, Resets).
     - The reset edge bench: each reset alone between edges with a record
       leaving, a word offered and a transfer in its access phase, every
       port judged at every change and from the third edge (passes on
       release 1.6, refuses release 1.5, run 027)
   * - F4
     - A plain two-stage synchronizer holds ones or unknowns at power-on, so
       every register is undefined until the second ``clk`` edge, and the
       bench finds ``s_ready`` unknown at its first edge.
     - High
     - Both resets low together clear every stage at once (the chip reset),
       so power-on needs no clock. Each reset alone stays edge-aligned.
     - Every run of the bench gets past its start from the chip reset, on
       the RTL and from three random starts and all ones on both netlists
       (run 027)
   * - F5
     - The port registers clear through stage 2 at the third edge, while
       the logic clears on stage 2 just after the second. Between the two
       edges ``s_ready`` is high with the capture in reset, and a word is
       taken and lost.
     - High
     - The logic clears on stage 3 (the OR of stages 2 and 3), at the same
       edge as the ports, and leaves reset with stage 2 as before.
     - The reset edge bench's probes: no port high at an edge while the
       logic behind it is in reset (passes, run 027)
   * - F6
     - A ``presetn`` pulse of one ``pclk`` cycle leaves stage 2 low for one
       cycle, so stage 2 rises and stage 3 falls at the same edge, and their
       OR can glitch low on every asynchronous reset.
     - Medium
     - Each reset must be held low for at least three cycles of its clock
       (interface, Resets), which keeps stage 2 low for two.
     - By argument, in the specification; every reset of the benches is
       held longer (not checked on a short pulse)
   * - F7
     - ``presetn`` falls 7 ns after a ``pclk`` edge. CTRL clears at the
       third ``pclk`` edge, 113 ns later, and ``s_ready`` falls about 19
       ``clk`` edges after the fall, beyond the disable's five.
     - Medium
     - The core's ENABLE synchronizer takes CTRL.ENABLE and ``presetn``, so
       the core sees ENABLE fall as ``presetn`` falls.
     - The bench's run ``apb_reset`` and the root run's APB reset cases
       (pass, run 027)
   * - F8
     - Resynthesis of release 1.6 adds about 1,800 um2 of cells, spread over
       the whole netlist, and the starting utilization rises to 53.54%, over
       the band of P8.
     - Low
     - As P8 says, the spare clusters give way evenly and by the fewest
       cells: one spare flop each, 1,655 um2.
     - The floorplan check and the spare check: 53.48%, 752 spares (passes,
       run 027)
   * - F9
     - One record has been sent and STATUS reads 0x00000001, and ENABLE is
       then cleared. ``rst_n`` falls 1 ns after a ``pclk`` edge and rises
       three ``clk`` cycles and 1 ns later, before the next ``pclk`` edge.
       No stage of the core reset's ``pclk`` synchronizer samples it, so the
       status receiver stays out of reset, while the core clears its record
       toggle. The receiver counts the toggle's fall, and STATUS reads
       0x00000002. After two records the toggle is already 0, and STATUS
       keeps 0x00010002.
     - High
     - A catch register, cleared by ``rst_n`` at once and set at the next
       ``pclk`` edge, holds the reset for the synchronizer's stages, so the
       receiver clears at the second ``pclk`` edge after any core reset
       (specification, Release 1.6: reset edges and late disable).
     - The reset edge bench's case ``core_reset_short`` after one and after
       two records, and the same short reset in the APB registers' unit
       bench with the toggle at 1 and at 0 (pass, run 029), and the reset
       edge bench on release 1.6's RTL without the catch register (fails,
       run 029)

Notes that are not faults:

- Binary16 rounding happens once, on the exact quotient (N = 3 and a band sum
  of 49,177 x 2^12 show the error of rounding twice).
- The accumulator saturation cannot be reached for N up to 16, and its
  coverage exclusion says so.
- About 460 ADDR and DIN pins of the macros need hold padding at the slow
  corner.
- The SRAM supply straps must land on both the VDD! and the VDDARRAY! bands of
  every macro.
- The flat window's coefficients sum to 8,388,608, one more than Hann's, and
  both windows limit a bin to 16,384, so the range bounds and the saturation
  and binary16 logic need no change (specification, Ranges with the flat
  window).
- The coefficient select adds no cycle, so the snapshot period, the record
  latency and the power ratios do not change.
- The one-period bound on the CONFIG crossing must also cover the WINDOW
  registers. It is set between the two clocks, so it does.
- At 7.5 ns an accumulator read leaves 0.11 to 0.15 ns for the DOUT wire at
  equal clock arrival, and the macro's clock lead adds to it (specification,
  SRAM read at 7.5 ns).
- The port budgets are external delays, so the port paths of run 008 keep
  +1.354 ns (``s_valid``) and +2.282 ns (``r_data``) at 7.5 ns without any
  change.
- The record schedule is counted in cycles and does not change. The power
  ratios compare load cases at the same clock. The static drop grows with
  the clock rate from 0.090% per rail, far below 3%. The ceiling of 48,000
  synthesized cells holds, and the bench takes the grade's clock from
  ``+period_ns``.
