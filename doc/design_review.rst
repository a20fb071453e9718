Design review
=============

The plan was reviewed before any design work, and again in a second round, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the boundaries and corners, the clock and power plans,
and the design's own hazards. Each fault below was shown by a failing case. The
fix is in the specification, and the last column names the testbench run or
flow run that covers it. Run names are those of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A grant arrives 100 samples before its start with a pre-trigger of 64.
       A reader that starts when the trigger fires reads the previous lap of
       the ring and never meets the writer, so no overrun is flagged.
     - serious
     - Matched grants are queued with their start, and a window opens when the
       sample index reaches its first sample. The reader never reads at or past
       the write pointer. Grants too far back or more than 2^31 ahead are
       dropped and counted.
     - ``trigger``: grants early, late, out of reach and at the ring's edge,
       each sample checked against the sample driven at its MAP time
   * - R2
     - A toggle handshake with an odd number of accesses done. A core-only
       reset clears the core side, which then sees a new request and repeats
       the last write. A core reset shorter than a ``pclk`` period goes unseen.
     - serious
     - Four-phase handshake, both sides idle at 0, a synchronized "core in
       reset" flag that answers with ``apb_pslverr``, minimum reset lengths.
     - ``resets`` and ``apb_resets``: each reset alone and both together, at
       the minimum length, in each cycle of a transfer, the next access done
       once with the right data
   * - R3
     - The sample counter starts at an asynchronous reset release, one cycle
       away from the MAC's count, and a core-only reset shifts it by the reset
       length.
     - serious
     - ``map_sync`` sets the MAP time base through the same broadcast latency
       as grants, with a stated offset.
     - ``timebase``: ``map_sync`` at several points, during and just after a
       core reset
   * - R4
     - A record waiting behind a 1,024-word window is overwritten by the next
       burst and goes out under the old header.
     - serious
     - Records are latched at the last symbol, and a burst stores points only
       when the memory is free, else it flags its record.
     - ``burst``: back-to-back bursts with the stream held off
   * - R5
     - A reader that asks for banks in order locks to half a word per cycle,
       and a merge that sends one port's chunks fills a beat every two cycles.
     - serious
     - A four-word reordering reader, and a merge that gathers two words of
       one port per beat and interleaves ports beat by beat.
     - ``workload`` (all eight ports, beats per cycle, no overrun within the
       limit) and ``readback`` (one port alone, and two ports in different
       columns with no cycle of ``axis_tready`` high without a beat)
   * - R6
     - ``map_ready`` still reads 1 in the cycle reset asserts and rises before
       the slices leave reset.
     - serious, narrow
     - ``map_ready`` is cleared from the synchronizer stage ahead of the reset
       pipeline and set after the last slice reset stage.
     - a bench check in every run that ``map_ready`` is low during core
       reset, a grant held through a reset and taken in the first ready cycle
       in ``timebase``, and the top unit test's monitor that ``map_ready`` is
       never high while any slice is in reset
   * - R7
     - A register group whose clock-gate enable stays low through reset keeps
       its power-up X, so ``rb_valid`` is unknown after reset.
     - minor
     - The synchronized reset is ORed into every clock gate's enable.
     - the four-state reset simulation (Icarus)
   * - R8
     - A ``clk`` pin at the west end puts the stream output 520 um from it.
     - minor
     - ``clk`` enters at the middle of the south edge, root in the middle of
       the spine.
     - flat timing of the output ports at SS and FF, and the insertion-delay
       and skew report
   * - R9
     - 20 RVT gate levels a stage need about 1,035 ps at SS with derate.
     - minor
     - About 16 RVT levels a stage, LVT where deeper, SLVT under 25%.
     - placed timing of the slice at SS, and the Vt-mix report
   * - R10
     - A 10% derate on typical-only SRAM views gives 240 ps where the kit's SS
       to TT ratio gives 325 ps.
     - minor
     - The SRAM paths are planned with the 1.5 ratio, and SRAM figures are
       marked as estimates.
     - a timing run of the bank read path with the macro delays scaled by 1.5
   * - R11
     - A 512-point FFT needs 256-word average and peak memories, two macros
       each, 11 a slice.
     - minor
     - The FFT length is 128 or 256 points.
     - the trial-synthesis record
   * - S1
     - Burst A ends and waits behind a window, burst B of 16 symbols ends 64
       cycles later and overwrites A's record, so A's points go out with B's
       sums.
     - serious
     - Up to four complete records wait, none is overwritten, and one that
       finds the queue full is discarded and counted.
     - ``burst``: a short burst after a long one whose record waits
   * - S2
     - A ``map_sync`` reloads the counter under a queued grant and an open
       window, which then open a lap late or stall.
     - serious
     - The ring, queue and windows use a free-running index, and ``map_sync``
       only records an offset used to convert grants on arrival.
     - ``timebase``: ``map_sync`` with a grant queued
   * - S3
     - Grant B waits behind window A, and when it opens its first sample has
       been overwritten, so the reader sends newer samples under B's header.
     - serious
     - A window opens when its first sample has been reached or passed, and
       the age check is repeated at opening.
     - ``trigger``: two queued grants, the second's first sample gone
   * - S4
     - Grants carry no port, so slice 5 captures on grants for port 0.
     - serious
     - A 3-bit port field in the grant word, and the top gives each grant to
       its port's slice only.
     - ``trigger``: grants for other ports never trigger a slice
   * - S5
     - A spectrum snapshot read over 512 cycles mixes bins of several frames
       under one header, and may read the word being written.
     - moderate
     - The snapshot is a live read with frame counts in its header and
       trailer, and the reader never reads the word being written.
     - ``spectrum``: a snapshot during updates
   * - S6
     - A one-byte APB write reaches the slice as a full-word write, because
       the slice ports have no byte strobes.
     - serious
     - ``reg_strb`` is carried through the crossing to every slice register.
     - ``registers``: byte-strobed writes on every writable register

Third round: top of run verden_sca-p7 and slice of run slice-r12
-----------------------------------------------------------------

This round worked cases through the top's floorplan and clock as committed
for run verden_sca-p7 and through the slice settings of run slice-r12. The
slice figures come from the database of run slice-r12 after its tree and the
repair that follows it, timed at SS and FF with placement parasitics and the
func constraints of the slice. The top figures come from trial t3 of run
verden_sca-p7, the first trial on the views of run slice-r12, timed in the
same way on its database after the tree and on the one after the repair that
follows it, with the constraints that the flow wrote. The later change to
the taps of the south strip (trials t5 and t6) was not reviewed. No global
route, detailed route, flat timing or sign-off ran on either level, so every
figure is an estimate before routing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``pt_in`` may change at the mean register arrival M (its earliest
       budget is 0 ps), and the hold check takes that arrival early-derated
       and the clock L of the south station late-derated. A bit reaches its
       flop at 0.95 M + 28.9 ps through its port buffer and must stay until
       1.05 L + 8 + 31.3 ps (uncertainty and the hold of the SDFHx1 at SS).
       With M = 775.3 ps this needs L about 84 ps before the mean, and the
       chain of the strip aims 40 ps before the spine. On the tree of trial
       t3 every bit misses hold, by up to 157.6 ps at SS (257 bits) and 93.2
       ps at FF (241 bits), and after the tree's repair the station lies at
       758.5 to 853.3 ps and still misses by 155.7 ps. A lead of 84 ps would
       break the 30 ps bar of T2.
     - serious
     - Hold delay on every ``pt_in`` bit inside the south region, counted in
       the rows of the strip. The same sum holds for every top input whose
       earliest arrival is the mean. The south stations miss in the same way
       on the tree of trial t3 (by up to 211.0 ps on their valid registers),
       and the grant inputs will once T2 brings them to the mean.
     - run verden_sca-p7
   * - T2
     - The clocks item of sign-off holds every register on a port near the
       mean at every corner, within 30 ps as the project reads it. After the
       tree's repair 570 of the 1,722 registers on the ``clk`` ports of the
       top (counted once for each port) are outside at SS, and 392 are
       outside 47 ps. The ``map_*`` registers lie 53.8 to 96.7 ps early, the
       ``axis_*`` ones 44.9 to 67.6 ps late and the valid registers of the
       south stations up to 143.9 ps late. The clock plan places the slices
       and the strips, but no port group at the ends of the spine.
     - moderate
     - Hang the port groups at the ends of the spine, and the valid
       registers of the south stations, at the mean as the strips are hung.
     - run verden_sca-p7
   * - T3
     - The repair after the tree swaps the buffers of the trunk to LVT (the
       entry, the root, the west trunk and 8 of the 32 tap and chain
       buffers), after the slices and gates were hung. The clock pin of
       ``u_slice0`` moves from 530.0 to 440.4 ps at SS and that of
       ``u_slice2`` from 493.1 to 431.6 ps, and all 304 registers that face
       ``u_slice0`` and ``u_slice1`` end 30.1 to 52.3 ps before their slice.
       The flow reads the bar only before the repair, where ``u_slice4``,
       ``u_slice5`` and ``u_slice6`` already miss it by up to 6.3 ps.
     - serious
     - Mark the trunk, the chains, the hang buffers and the clock buffers of
       the slices with their nets as not to be touched before any repair,
       and read the bar again at the end of the stage, at SS and FF.
     - run verden_sca-p8 marks the clock network's 1,993 buffers, inverters
       and gates before the repair (``flow/verden_sca/repair.tcl``); the
       nets are not marked, and the bar is not yet read again at the end of
       the stage
   * - T4
     - The clock gates of the slice are hung at 165.6 to 265.4 ps (mean
       234.1 ps), 111.7 ps before the mean register (345.8 ps at SS), and an
       ICG needs 63 to 80 ps of setup. After the tree's repair the enable of
       ``u_spectrum/u_snapshot/u_trailer_gate`` misses setup by 11.4 ps
       (launched at 393.0 ps, gate at 232.6 ps), the slice's worst path, and
       a burst record gate misses by 0.6 ps. ``rst_n``, which may arrive 300
       ps after the mean, reaches the enable of
       ``u_capture/u_reader/g_slot[0].u_slot_gate`` with 15.3 ps left before
       routing.
     - moderate
     - Add the slack of the enable to the cost of hanging a gate, so that no
       gate is hung earlier than its enable allows.
     - run slice-r12
   * - T5
     - The registers of the slice come at 255.2 to 395.4 ps at SS, a skew of
       140.2 ps and a latest pin of 395.4 ps against the slice targets of 60
       ps and 300 ps (Verification, section Slice targets). The targets are
       judged on the final layout, and the tree already reads more than
       twice the skew limit.
     - moderate
     - None in run slice-r12. Both figures improve on run slice-r9 (193.7
       and 541.2 ps) and stay failed until the tree is built against the
       targets.
     - run slice-r12 on its final layout: 296.4 ps and 503.2 ps, the late
       end in the ``u_burst/u_records`` subtrees round the readback-point
       SRAM; run slice-r13, with that SRAM on the west edge: 85.5 ps and
       343.2 ps, both still failed
   * - T6
     - The port registers of the slice lie 36.4 ps before to 22.1 ps after
       its mean at SS, and 24 of 376 are outside 30 ps (20 of them
       ``in_grant_head``). At FF they lie 25.5 ps before to 26.9 ps after,
       and the late ones miss hold against the early input budget of 0 ps.
       After the tree's repair ``in_reg_wdata[19]``, clocked at 240.1 ps
       late-derated against 167.2 ps for the budget, misses by 20.7 ps at FF
       with four hold buffers in front of it, and the ten worst inputs miss
       by 16.8 to 20.7 ps.
     - moderate
     - Hang the port registers of the slice together, at the mean or a
       little before it, and count the hold delay that the early budget of 0
       ps then needs at FF.
     - run slice-r12
   * - T7
     - After the tree's repair in trial t3, hold across the slice pins at FF
       misses in six of the eight placements, by 3.7 ps (``sym_sid`` of
       ``u_slice4`` and ``u_slice5``), 3.2 ps (``grant_data`` and
       ``reg_req`` of ``u_slice6`` and ``u_slice7``) and up to 0.9 ps
       (``reg_req`` of slices 0, 1, 4 and 5).
     - minor
     - Hold repair at FF on the top side of the pins, which the budgets
       leave to the top.
     - run verden_sca-p7
   * - T8
     - Physical design of the top (section Floorplan, as committed for run
       verden_sca-p7) takes the slice's next height as 149.85 um with a
       spine of 55.35 um. The slice of run slice-r12 is 149.04 um tall,
       which puts the north row at y = 215.46 um and leaves a spine of 56.97
       um, as the floorplan of trial t3 reads.
     - minor
     - Give the height and the spine of run slice-r12 in that table.
     - run verden_sca-p7

   * - T9
     - The constraints that the clock stage of the top writes keep the
       reference register chosen before the repair of that stage. In trial
       t3 that register (``u_gather_2/g_entry[1].high_q[43]``) ends the
       stage at 763.1 ps at SS, midway between 712.8 and 813.3 ps, against a
       mean of 775.3 ps, so the repair at global route times every port
       budget of the top 12.2 ps early. The slice's reference of run
       slice-r12 stays within 4.2 ps of its mean.
     - minor
     - Read the constraints again after the repair of the clock stage,
       before they are written.
     - run verden_sca-p7

Several cases held. The pass-through span has 771 M7 tracks, and the via
stacks down to the nine slice strap pairs under it block about seven tracks
each, which leaves 602 after the 15% that global route holds back, for 257
bits. Each strip keeps 29 rows of 49.344 um for 131.1 um2 of station cells
and port buffers (33.9%). On the tree of trial t3, with 330 ps of input
delay and the 5% derate on the clock of the station, ``pt_in`` keeps 360.8
ps of setup at SS, and ``pt_out`` keeps 74.7 ps of hold at SS and 31.0 ps at
FF. With the 149.04 um slice the grid of the top puts 13 M8 pairs over each
row of slices at an 11.465 um pitch, every one of them across the M5 straps
of the slice. The 316 slice pins keep their x positions and M5 tracks, and
the obstructions of the abstract over the whole die cover no pin or strap
that those of run slice-r9 left open.

Review of the stream output queue
---------------------------------

This round worked cases through ``sca_top_axis_out`` as changed for run
verden_sca-p9, a two-entry queue in place of the output and skid registers.
An Icarus testbench around the module alone ran 400,000 cycles on each of
three seeds over ten patterns of ``beat_valid``, ``axis_tready`` and both
resets, against a reference queue, with checks of the stream's hold rule,
``beat_taken``, X at the outputs, occupancy and the ready. No beat was lost,
duplicated or reordered, with both inputs high one beat passed per cycle,
and four broken copies of the module were each caught. One case failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``core_sync_n`` asserts asynchronously and resets five flops of the
       queue (both occupied flags, both pointers and ``beat_taken``). With
       both entries full and ``axis_tready`` low, an assertion 0.05 ns
       before an edge that the pointers take and the flags miss changes
       ``axis_tdata`` from beat 2 to beat 3 while ``axis_tvalid`` stays
       high, for one cycle. The old stage reset only ``axis_tvalid`` and
       ``beat_taken`` from it, and its data could not change under a held
       valid.
     - minor
     - Let one flop take ``rst_n & sync_rst_n`` (``stream_on``), gate
       ``axis_tvalid`` with it, and reset the flags, pointers and
       ``beat_taken`` from ``rst_n & stream_on``, one edge later. Not yet
       made, since run verden_sca-p9 was routed with the queue as reviewed.
     - open; the next top run, with a test of the partial capture
