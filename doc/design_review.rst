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
       limit) and ``readback`` (one port alone)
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
