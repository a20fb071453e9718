Verification
============

Latency and reset tests
-----------------------

Two project tests look inside the full ``verden_sca`` RTL, which the sign-off
testbench cannot do from the ports. Both simulate the top level with all eight
real slices in Icarus Verilog, with the SRAM models of ``sim/models`` and the
kit's model of the clock-gating cell read from the platform. They build under
``build/tests``. Each runner prints one line per check and a summary line
``N passed, N failed``, and exits non-zero on any miss. A missing tool or
source file, a compile error, a time-out, a testbench that stops before its
report, and an output line that the runner cannot parse all count as misses.
The tests run with ``make test-latency`` and ``make test-reset-x``, which call
``python3 tests/latency/run.py`` and ``python3 tests/reset_x/run.py``.

Sample latency and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/latency/tb_latency.sv`` drives tagged samples on all eight ports at
once, first 256 back to back and then 256 as word pairs with random gaps of 0
to 3 cycles between words, drawn separately for each port. It watches the
enable, write, address and data ports of the four ring bank wrappers in every
slice through hierarchical references. For each sample it counts the rising
edges from the one that samples the pin (edge 1) to the one at which its bank
stores it. Gaps fall only between words, because the first sample of a word
waits in the packing register for the second one and would otherwise be
stored later.

The runner requires, for each port, that every sample is stored exactly once,
in its own slice, at the bank, address and half of its ring index, with the
first sample of a word at edge 6 and the second at edge 5. It also requires
the same figures for all eight ports and no store after edge 7.

The same run puts new random data on ``pt_in`` in every cycle, through the
power-up reset and a second core reset, and compares ``pt_out`` with ``pt_in``
of 1 to 6 cycles before. The check requires no mismatch at three cycles and
mismatches at every other delay.

Reset with unknown state
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_x/tb_reset_x.sv`` starts with every register at X and every
input at a known idle value. Both reset pins are low from time 0 for their
minimum lengths, ``rst_n`` for 64 cycles of ``clk`` at 941 ps (60.2 ns, more
than 4 ``pclk`` periods) and ``presetn`` for 4 periods of ``pclk`` at 10 ns.
After the release the core idles for 400 cycles. Nine APB reads follow
(``ID`` and then ``CAPTURE_LENGTH`` of each slice), and then 400 more idle
cycles. In the middle of every cycle of its clock, from the release of its
reset pin to the end, none of these signals may be X or Z:

- ``map_ready``, ``axis_tvalid``, ``axis_tlast``, ``axis_tkeep``,
  ``axis_tid``, ``axis_tuser`` and ``scan_out`` on ``clk``
- ``apb_pready`` and ``apb_pslverr`` on ``pclk``
- ``rb_valid``, ``rb_last``, ``rb_user`` and ``reg_ack`` at the ports of each
  slice, on ``clk``

Each read must also end without ``apb_pslverr`` and return the register's
reset value.

Bad inputs
~~~~~~~~~~

Every check was run once on a bad input and failed. The options are listed
in each runner's ``--help``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``tests/latency/run.py --expect-first 7``
     - the eight port checks fail
   * - ``tests/latency/run.py --skew-port 4``
     - port 4 is recorded one edge early at the pins, so port 4 and the
       identity check fail
   * - ``tests/latency/run.py --bound 5``
     - the bound check fails
   * - ``tests/latency/run.py --pt-delay 2``
     - the pass-through check fails
   * - ``tests/reset_x/run.py --inject-x dut.u_axis_out.outgoing``
     - ``axis_tlast``, ``axis_tkeep``, ``axis_tid`` and ``axis_tuser`` fail
   * - ``tests/reset_x/run.py --inject-x dut.u_slice3.u_readback.rb_user``
     - slice 3 fails
   * - ``tests/reset_x/run.py --inject-x dut.u_axis_out.occupied``
     - ``axis_tvalid`` fails, and ``axis_tlast``, ``axis_tkeep``, ``axis_tid``
       and ``axis_tuser`` with it, because the read pointer takes the X
   * - ``--inject-x`` with ``dut.u_grant_input.map_ready``,
       ``dut.u_apb.apb_pready``, ``dut.u_apb.apb_pslverr`` or ``scan_out``
     - the named output fails
   * - ``tests/reset_x/run.py --wrong-read-data``
     - the ``ID`` read fails

``--inject-x`` forces the named signal to X for two ``pclk`` periods during
the first idle time. A register without reset then keeps the X until it is
loaded again.

Results
~~~~~~~

These figures come from the last runs of ``python3 tests/latency/run.py`` and
``python3 tests/reset_x/run.py``, which took about 12 s and 15 s and passed
11 of 11 and 26 of 26 checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ports 0 to 7
     - 512 samples each, the 256 first samples of a word stored at edge 6 and
       the 256 second samples at edge 5, none missing, misplaced or stored
       twice
   * - bound
     - latest store at edge 6
   * - pass-through
     - 882 cycles compared, no mismatch at three cycles, mismatches at 1, 2,
       4, 5 and 6 cycles
   * - ``map_ready``, ``axis_tvalid``
     - known after ``clk`` edge 2, and ``map_ready`` rises after edge 69
   * - ``axis_tlast``, ``axis_tkeep``, ``axis_tid``, ``axis_tuser``
     - known after ``clk`` edge 6
   * - ``scan_out``
     - known after ``clk`` edge 1
   * - ``apb_pready``, ``apb_pslverr``
     - known after ``pclk`` edge 1
   * - slice ports, every slice
     - known after ``clk`` edge 4
   * - X checks
     - no X or Z in the 1,459 ``clk`` and 139 ``pclk`` cycles after the
       releases, which come after ``clk`` edge 64 and ``pclk`` edge 4
   * - reads
     - all nine answered after 4 ``pclk`` periods with their reset values
       (``0x5ca00100`` and 256) and no ``apb_pslverr``

Top-level testbench and mutants
-------------------------------

The self-checking testbench ``tb/verden_sca_tb.sv`` was written from the
Interface specification and the reference model. Its twelve runs are
``workload``, ``resets``, ``apb_resets``, ``trigger``, ``timebase``,
``burst``, ``spectrum``, ``registers``, ``readback``, ``spectrum_pause``,
``grant_reach`` and ``window_pause``. The slice is tested
where it stands, as each of the eight instances. The slice's sign-off and its
mutants use instance ``u_slice0``, so a test aimed at a slice mutant runs on
port 0.

The first draw at the top caught 18 of 30, because the bench compared
spectra bit for bit on one port only and no run had gaps in the samples of
port 0. The spectrum run now compares every port's average and peak
snapshots, the readback run has gaps in every port's samples, and the trigger
run matches each of the 64 port and entry pairs once.

Checks added for the survivors and for coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Round robin (``workload`` and ``readback``). While all eight ports hold
  beats, every run of eight consecutive beats must carry eight different
  ``axis_tid`` values. The workload checks this at full stream rate from the
  point where every port has sent 16 words of its window to the first
  ``axis_tlast``. The readback run repeats it with ``axis_tready`` random at
  half rate and windows of 512 samples that begin 100 samples back, so no
  port runs dry and none can overrun. The coverage runs below check 1,985
  and 961 beats.
* Two ports at full rate (``readback``). With two or more ports sending,
  every cycle with ``axis_tready`` high carries a beat (Interface
  specification, section AXI4-Stream output). Ports 1 and 6, in columns 0
  and 3, read windows of 1,024 samples that begin 1,400 samples back, so
  that both slices have their words in the ring from the start, with
  ``axis_tready`` high. From the point where both packets have sent 16
  words until either is within 34 words of its end, no cycle may lack a
  beat, and at least 400 cycles must be counted. On the current RTL
  (commit 3f169d0) it counts 461 beats in 461 cycles (``signoff run
  signoff/verden_sca.toml --only bench``). It is the only bench check of
  a full stream with fewer than eight ports sending.
* Record slots (``burst``). Port 0 sends one record with the stream running
  and then four behind a stopped stream, the first long enough to stay in its
  slot, in two rounds. The single record shifts the slots by one between the
  rounds, so every slot holds an unsent record while a later one is written.
* Test mode (``resets``). A core reset is applied in functional mode and
  again with ``test_mode`` high, and ``map_ready`` must rise fewer cycles
  after the pin in test mode (5 and 4 cycles in the ``resets`` run). Registers
  are read after the reset and after an APB reset in test mode. A core reset
  in functional mode follows, because the banks are not written in test mode.
* APB resets during a slow access (``apb_resets``). Four more points of the
  sweep reset the APB side one ``pclk`` cycle into an access to slice 7. The
  request then falls while the core still waits for the slice's answer, and
  the access must still take effect at most once.
* ``FRAME_COUNT`` after writes to read-only registers (``registers``). The
  random byte-strobe writes before this step can set ``spectrum_enable`` of
  port 6, so the step now clears it, waits 1,000 cycles and requires the
  count to stay at the value read then.

Each new check was seen to fail once on a scratch copy of the RTL with one
change, simulated with Verilator outside the sign-off:

.. list-table::
   :header-rows: 1

   * - Change in the scratch copy
     - Result
   * - merge column 2 compares ``last_port`` with 0 instead of port 4
     - ``workload`` fails 809 of 844 runs of eight beats, and in
       ``readback`` the eight ports never stream together
   * - the header clock gate of record slot 1 opens on every allocation
     - ``burst`` fails six checks on port 0 records (SID and order, count,
       sequence number)
   * - ``sca_reset_sync`` without the test-mode bypass
     - ``resets`` fails, with ``map_ready`` rising 5 cycles after the pin in
       both modes

The two-port check was seen to fail on the working copy with one line of
``sca_top_gather`` changed, its credit's worst case adding
``{2'b01, ~half_after}`` instead of ``{2'b00, ~half_after}``, through
``signoff run signoff/verden_sca.toml --only bench``: ``readback`` fails
with 695 of 1,158 cycles without a beat (463 beats), and the other eleven
runs pass. The top unit test with stand-in slices (``python3
tests/top/run.py --only merge``, not part of ``make ci``) fails on the same
change in its five runs that check a full stream (``merge_two_ports``,
``merge_two_ports_short``, ``merge_west_pair``, ``merge_east_pair`` and
``merge_eight_ports``). The line was restored before the commit.

Runs on paused samples
~~~~~~~~~~~~~~~~~~~~~~

Samples with ``smpN_valid`` low are legal input, and a pause may last any
time. Three runs stop the samples of each port from a chosen sample index on
(``sample_limit`` in the bench) and check what must still happen during the
pause. Every port pauses at its own point, so one run covers eight cases.
``spectrum_pause`` and ``window_pause`` start from a core reset with the
samples stopped, so that the bench knows each slice's sample index.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks during the pause
   * - ``spectrum_pause``
     - Table samples with ``spectrum_enable``, paused 9, 1, 0, 30, 60, 100,
       120 and 200 samples into frame 5 on ports 0 to 7. After a second core
       reset, with ``burst_enable`` as well, paused 60, 4, 0, 16, 40, 100,
       200 and 220 samples into frame 2, an average snapshot on every port
       from 50 cycles after the last pause, then six bursts of two symbols
       200 cycles apart on every port. After a third core reset, twelve
       frames with short pauses inside the FFT stages' periods (below),
       stopped at the end of frame 12
     - ``FRAME_COUNT`` reads 5 after 2,000 cycles, and an average and a peak
       snapshot count 5 frames and match the model. In the second part each
       trailer follows its command within 1,024 cycles, all 48 records are
       sent, ``STATUS[8:6]`` and ``LOST_RECORDS`` read 0. In the third part
       snapshots after frames 4 and 8 match the model, and after the stop
       ``FRAME_COUNT`` reads 12 and an average and a peak snapshot count 12
       frames and match the model
   * - ``grant_reach``
     - ``CAPTURE_LENGTH`` 400 and the stream held. Grant A 60 samples ahead,
       then grant B, and the samples paused from index S, A's first + 500.
       B's first is 1,792 samples behind the newest sample S - 1 on ports 0,
       3, 5 and 7, 1,793 on ports 1, 4 and 6 and 1,791 on port 2. A grant C
       for sample S follows, and the stream is released 40 cycles after the
       pause
     - B is sent as a window at 1,791 and 1,792 and dropped and counted at
       1,793. C stays queued, because its first sample has not arrived
       (``STATUS`` shows no window open and one grant queued), and is sent
       once the samples resume
   * - ``window_pause``
     - ``CAPTURE_LENGTH`` 2, 4, 6, 10, 16, 24, 32 and 40 on ports 0 to 7, a
       grant 100 samples ahead and the samples paused after the window's last
       sample, first from an even and then from an odd first sample. Six
       bursts of two symbols 150 cycles apart follow 500 cycles after the
       pause. A third window per port, ``CAPTURE_LENGTH`` 12, 4, 6, 8, 10,
       14, 20 and 40, starts at an odd sample about 60 samples ahead. The
       second sample of each of its ring words is held back 3, 1, 2, 3, 4,
       1, 2 and 3 cycles, and the samples pause after its last one
     - Each window is sent within 200 cycles of its last sample and matches
       the model, all 48 records are sent, ``STATUS`` shows no window open
       and no record waiting, and ``LOST_RECORDS`` reads 0

All twelve runs pass at both levels (``signoff run signoff/verden_sca.toml
--only bench -j 3`` and the same for ``signoff/sca_slice.toml``) on the RTL
of commit 6341d15, whose snapshot trailer counts the frame in writing. On
commit 3c6c506 the ``readback`` run fails at both levels (below).

Windows behind a snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~

A window that opens while its port sends a snapshot waits for the snapshot's
trailer, because a started packet is finished first. The Interface
specification promises a whole window of 1,472 samples that opens at age 0,
with all eight ports sending, so no word of the snapshot may wait for a
frame. The last part of ``readback`` checks this. It is not a run of its
own because the sign-off allows twelve runs, but ``+test=snapshot_window``
runs it alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Stimulus
     - Checks
   * - last part of ``readback``
     - Core reset and ``map_sync``, entry 0 armed with repeat on every port,
       ``PRETRIGGER`` 0, ``AVERAGE_SHIFT`` 1, trigger and spectrum enabled,
       a sample in every cycle and ``axis_tready`` high. Two rounds, each
       starting at a frame start with a lead window on every port, of
       1,100 + 16p + 8r samples on port p in round r, and a snapshot
       command behind it. When the snapshot's header is on the stream, a
       grant opens a window of 1,472 samples at age 0 behind it. A filler
       window of 400 samples follows, its first sample 3,000 after the
       window's, so that every port keeps sending. The snapshots start at 16
       points of the frame, 16 cycles apart
     - Every window is whole and matches the ring, with ``DROPPED_GRANTS``
       at 0 in its trailer, ``OVERRUNS`` reads 0, and the 16 snapshots pass
       the bench's snapshot checks with frame counts that fit their MAP
       times. The beats of a snapshot come at most 16 cycles apart (two turns of the round
       robin), and no port is without a packet for more than 16 cycles while
       the windows are sent. Each window header's delay from the window's
       first sample is printed

With the snapshot trailer mend every window header follows its first sample by 514
cycles, and the beats of every snapshot come 8 or 9 cycles apart. On commit
3c6c506 the read of a snapshot's last word waits for the frame in writing
whenever an earlier word already holds it. The beats of nine of the 16
snapshots then come 18 to 169 cycles apart at their widest, and the window
behind the longest wait (port 7, round 1) reaches the stream 639 cycles after
its first sample and ends with the overrun bit:

.. code-block:: text

   BENCH FAIL at 21189.819 ns: port 7: snapshot beats 169 cycles apart with all eight ports sending (round 1)
   BENCH FAIL at 23947.995 ns: port 7: window at MAP 0x000026b3 (1472 samples) overran
   BENCH FAIL at 25203.300 ns: port 7 OVERRUNS after windows behind snapshots reads 0x00000001, expected 0x00000000

On that commit a window overruns only when its snapshot starts in a narrow
part of the frame. In the sweep above only the snapshot that starts 174
samples into its frame leads to an overrun, so the check on the snapshot's
beats is the one that fails at most points of the frame.

Pauses inside the FFT stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flip-flop delay of the FFT moves only part of its slots when a held
difference leaves without an input (Spectrum arithmetic, section FFT
decomposition). That happens only while the drain of a frame's last period
meets a pause in the next frame. When a frame follows the one before it
without gaps, the drain of stage 3 meets samples 192 to 223 of the new frame
and that of stage 4 samples 224 to 239. Every pause before such a sample
delays the rest of the frame against the drain. The feed hands on a word
only once it is written, so a pause at the pins before an even sample stops
the FFT input before that same sample.

The third part of ``spectrum_pause`` holds back the samples of port p in
every frame f (0 to 11) at these points:

.. list-table::
   :header-rows: 1

   * - Hold
     - Before sample of the frame
     - Cycles
   * - stages 1 and 2
     - random even, 0 to 190
     - random L, from 0 (no hold) to the smaller of 14 - b and 30 - a
   * - stage 3
     - 192 + a, with a = 2 ((3 f + 5 p) mod 16)
     - random, 1 to 15 - b - L
   * - stage 4
     - 224 + b, with b = 2 ((f + 3 p) mod 8)
     - random, 1 to 12
   * - stages 5 to 8
     - random even, 240 to 254
     - random, 1 to 8

All holds ahead of the stage 4 hold stay below 16 - b cycles, so that it
still falls inside the drain. On port 0, which the slice's mutants use, b
takes every even value from 0 to 14, and a takes 12 of the 16 even values
from 0 to 30 (not 8, 14, 20 and 26). The part adds 7,527 cycles to the run.

Coverage
~~~~~~~~

Line and branch coverage is measured by
``signoff run signoff/<level>.toml --only lock,design,bench,coverage``. Four
exclusions, appended to both configurations, leave out the saturating arms of
the burst symbol count, ``LOST_RECORDS``, ``DROPPED_GRANTS`` and
``FRAME_COUNT``, because each needs 2^32 events. The earlier figures come
from the bench before the checks above and without exclusions. Both levels
are above the limits of 90 % of lines and of branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, before
     - Branches, before
     - Lines, now
     - Branches, now
   * - ``sca_slice``
     - 99.53 % (1281 of 1287)
     - 98.95 % (661 of 668)
     - 99.84 % (1275 of 1277)
     - 99.70 % (658 of 660)
   * - ``verden_sca``
     - 99.37 % (1586 of 1596)
     - 98.87 % (790 of 799)
     - 99.87 % (1578 of 1580)
     - 99.75 % (789 of 791)

Two points stay uncovered at both levels:

* ``sca_burst_tracker``, a record dropped while its burst owns the point
  memory. It needs four records waiting, none of them owning the memory,
  when a new burst starts. That happens only if the owning record leaves the
  slice while the records behind it are still held. This depends on the
  buffer depth between the slice and the pins, so no run aims at it.
* ``sca_spectrum_update``, the power saturation. No known input reaches it
  (Spectrum arithmetic, section Power).

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Result
   * - slice
     - ``signoff run signoff/sca_slice.toml --only mutants -j 3 --out build/mut-slice``
     - passed, 658 s: 30 of 30 caught over all modules, one proved
       equivalent, and 19 of 20 in control logic
   * - top
     - ``signoff run signoff/verden_sca.toml --only mutants -j 3 --out build/mut-top``
     - passed, 921 s: 30 of 30 caught over all modules, one proved
       equivalent, and 18 of 20 in control logic, one proved equivalent

The record slot and round-robin checks catch the two survivors of the
earlier draws that changed the ports (slot 1's header gate in the ``burst``
run, the last-port compare of merge column 2 in the ``workload`` run).
``spectrum_pause`` catches the five in the slot shift enables of the
flip-flop FFT delays (``sca_fft_delay``), which matter only while a stage's
inputs pause inside a period. In the slice's draw they are bit 4 of the
position held at 0 in slot 16 of stage 3, and the position compare held at 1
in slot 13 and inverted in slot 2 of stage 4. In the top's draw they are the
enables of slots 2 and 5 of stage 3 held at 1. The inverted compare also
fails the run's first part, where stage 4 drains the last frame with no
input, and the other four need the third part (section Pauses inside the FFT
stages). For the three that remain, the reasoning below finds no
behaviour at the ports that tells them apart from the design (an argument,
not a proof), so no test was written for them:

* ``sca_burst_tracker``, the reset term of the header clock-gate enable. The
  burst SID and order behind that gate are used only for symbols that
  continue an open burst, and a burst opens only with a first symbol, which
  loads them.
* ``sca_top_grant_input``, the reset term of the grant word's clock-gate
  enable inverted. The word then also loads in cycles without ``map_valid``.
  The grant columns take it only with a grant valid bit, which is set only
  for a cycle in which ``map_valid`` loaded the word in both versions.
* ``sca_top_apb_core``, the ``settled`` term of the wait after reset. It
  matters only if the request is high within two cycles of the core leaving
  reset. The APB side drops the request at most two ``pclk`` edges after the
  ``rst_n`` pin falls, well inside the minimum reset. It raises a new one two
  ``pclk`` edges after the pin rises at the earliest, while the core leaves
  reset a few ``clk`` cycles after it. This holds at the specified clocks and
  reset lengths only, so the proof, which allows any input, does not close.

The third part of ``window_pause`` catches the slice's mutant 96, the term
``state[bank] != IDLE`` of ``others_idle`` in ``sca_capture_reader`` held
at 0. Without that term the reader takes the tail from the packing register
while the head is still an earlier word of the window, one of the last four.
The carry is then not reloaded, so later payload words carry a stale sample
in bits [31:0]. This needs the reader to wait on a word whose first sample
is already in the packing register, and no window of the earlier runs met
that case. In the slice's draw above, ``window_pause`` fails on port 0,
word 5 of the window of 12 samples. On a scratch copy of the RTL with the change in every slice,
simulated with Verilator outside the sign-off, it fails on ports 0, 3, 4
and 7, whose holds are 3 or 4 cycles, and passes on the ports with holds of
1 and 2 cycles.

Run time
~~~~~~~~

In the coverage run of the top, the nine runs take 194,613 cycles, against
176,771 before the checks were added. It reported 17.2 s of RTL simulation
before and between 17.8 s and 28.6 s in the runs above, which shared the
machine with other jobs. The three runs on paused samples now take 21,034,
9,420 and 12,944 cycles, the split ring words adding 1,083 cycles to
``window_pause``. For all twelve runs ``signoff run signoff/verden_sca.toml
--only bench -j 3 --out build/bench`` reported 42.4 s and 43.4 s of RTL
simulation in two runs, over the bench's 40 s, and the same at the slice's
level (``--out build/bench-slice``) 33.5 s. The machine was shared with
other jobs at a load of 11 to 14. ``window_pause`` took 2.1 s, 1.9 s and
1.9 s of them. Every run was slower in the top's two runs than in the
slice's, ``registers`` taking 7.1 s and 6.6 s against 3.1 s.

The windows behind snapshots add about 16 us of simulated time (some 17,000
cycles) to ``readback``. On commit 6341d15 it took 4.2 s at the top and
4.6 s at the slice's level, against 1.2 s and 1.7 s before the part was
added. All twelve runs together then reported 36.6 s and 39.6 s of RTL
simulation (``signoff run ... --only bench -j 3`` at each level) at a
machine load of 8 to 14, which leaves the slice's level close to the bench's
40 s. Before the part, on commit 3c6c506
at a load of about 3, the runs reported 32.4 s and 38.0 s.

Scan shift
----------

``tests/scan/run.py`` shifts a bit stream through every scan chain of a
gate-level netlist and compares it at the scan outputs. It first traces the
chains through the netlist in Python, and then simulates the shift in
Verilator with the kit's cell models. The slice runs on its own netlist. The
top runs on its netlist together with the slice netlist, which serves all eight
instances.

Chain structure
~~~~~~~~~~~~~~~

Each chain is traced back from ``scan_out[c]``. The trace passes buffers,
inverters and assignments, goes from the SI pin of a scan flop to the QN pin
of the flop before it, and at the top goes from a slice's ``scan_out[c]`` on
to the same slice's ``scan_in[c]``. It counts the flops and inverters on the
way. A chain passes when:

* it starts at ``scan_in[c]`` and meets no other cell, constant, undriven net
  or flop of another chain on the way
* its length is the expected count in the table below
* it holds no synchronizer flop (``first_stage`` or ``second_stage``)
* at the top, chains 0 to 3 pass slice chain c of ``u_slice0`` to
  ``u_slice7`` in that order with no top flop between the slices, and chains
  4 and 5 hold only flops whose clock pin traces back to ``clk`` or ``pclk``

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Expected length
   * - ``sca_slice``
     - 0 to 3
     - the N scan flops of the netlist split as the stitching splits them,
       floor(N(c+1)/4) - floor(Nc/4) for chain c
   * - ``verden_sca``
     - 0 to 3
     - eight times slice chain c
   * - ``verden_sca``
     - 4, 5
     - the top's scan flops clocked from ``clk``, and from ``pclk``

Every scan flop of each netlist must lie on exactly one chain.

Shift
~~~~~

The testbench ``tests/scan/tb_scan.sv`` holds ``scan_en`` and ``test_mode``
at 1 and runs ``clk`` and ``pclk`` at 10 ns, with ``pclk`` 2.5 ns behind
``clk``. Both resets stay released. With ``test_mode`` high the synchronized
resets follow their pins. A reset held low would open every clock gate through
the reset term of its enable and so hide a gate whose test enable is lost. The
scan outputs are read 0.5 ns before the end of each cycle.

Each chain gets its own stream. It starts with a walking one and a walking
zero (eight zeros, a one, eight zeros, eight ones, a zero, eight ones) and
continues with pseudo-random bits from a generator seeded for the chain. The
run lasts 2L + 98 cycles for the longest chain L, so that every output is
compared over more cycles than its chain is long. A chain of L flops must
return its input of L - 1 cycles before, inverted when the count of flops and
inverters on it is odd, because SDFH has only a QN output. Any mismatch, X or
Z fails the chain. On a miss the runner searches for the scan input, length
and polarity that the output does follow, and prints them.

Cell models
~~~~~~~~~~~

The kit has Verilog models of its RVT cells only. The runner writes copies of
them into its build folder, one set for each threshold-voltage suffix in the
netlist, with the cell names changed, because the LVT cells have the same
functions. The copies differ from the kit's files in two places:

* The timing section of each model (its specify block and the gates that feed
  the conditions of its checks) is replaced by copies of the pins onto the
  ``delayed_*`` nets, which is all that the checks do with their zero limits.
  The simulation has no delays, and the build is shorter without them.
* The kit's flop primitive (``altos_dff``) changes its output in the same
  step as the clock edge. In a first ``run.py slice`` with it, flops behind
  a clock gate took the new value of the flop before them, and the four
  chains behaved as chains of 1,174 to 1,191 flops instead of 2,362. The
  primitive is replaced by ``tests/scan/scan_edge_flop.sv``, a register with
  a nonblocking update. The function gates around it, which select SI when
  SE is high, are the kit's.

The clock gates are the kit's ``ICGx2`` model, which passes the clock while SE
is high. The SRAMs use the models of ``sim/models``, and ``test_mode`` holds
their enables low. At the top the slice is built once as a hierarchical block
(``tests/scan/scan.vlt``). A build with the slice kept as one module but
not as its own block had not finished Verilator's conversion after 31
minutes, and held 7 GB.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make scan-slice``
     - ``run.py slice`` on ``SCAN_SLICE_NETLIST``
   * - ``make scan-top``
     - ``run.py top`` on ``SCAN_TOP_NETLIST`` and ``SCAN_SLICE_NETLIST``
   * - ``make test-scan-check``
     - the slice run on two broken copies of the slice netlist, each of which
       must fail
   * - ``make test-scan-check-top``
     - the top run on a broken copy of the top netlist, which must fail
   * - ``make scan-place-netlists``
     - netlists from the placed databases, written with OpenROAD into
       ``build/scan``

The two netlist variables default to the final netlists (``6_final.v``) of
both levels. The runner prints one line for each check and ends with
``N passed, N failed``. It exits with 1 when a check fails, and with 2 when it
cannot finish: a missing tool, model or netlist, a netlist line that it cannot
read, a cell without a model, a failed build, a build or simulation that runs
past 30 minutes, a simulation that stops early, or an output file of the
wrong shape. The Verilator build uses three jobs and the simulation one
thread.

Bad inputs
~~~~~~~~~~

``tests/cases/scan_break.py`` writes a copy of a good netlist with one fault
at test time, because netlists are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``swap``: SI nets of scan flops 100 and 5000 in file order exchanged
       (``in_reg_wdata[2]`` and a flop of the stage 4 delay line)
     - chains 0 and 2 fail both checks. Chain 0 starts at ``scan_in[2]`` with
       2,885 flops and chain 2 at ``scan_in[0]`` with 1,839, and the runner
       finds each output following the other chain's input, inverted, at
       these lengths.
   * - ``se-low``: SE of scan flop 100 tied to 0
     - the structure passes and the shift of chain 2 fails, its output matching
       no input at any length
   * - ``slice-order``: ``scan_in`` buses of ``u_slice2`` and ``u_slice5``
       exchanged in the top netlist
     - chains 0 to 3 fail both checks. Each passes slices 0, 1, 5, 6 and 7
       only, 11,810 flops, and its output follows its input at that length.

``--expect-fail structure`` or ``--expect-fail shift`` turns such a run into
a pass when a check of that kind fails, and the make targets use it. A run
that cannot finish still exits with 2.

Results
~~~~~~~

On the final netlists ``make scan-slice`` passed 9 of 9 checks (run
slice-r9) and ``make scan-top`` 15 of 15 (runs verden_sca-p6 and slice-r9,
as before on runs verden_sca-p5 and slice-r9).
The figures below come from the earlier placed netlists that ``make
scan-place-netlists`` wrote from the slice's ``3_place.odb`` and the top's
``3_3_place_gp.odb`` (``SCAN_SLICE_NETLIST=build/scan/sca_slice_place.v``,
``SCAN_TOP_NETLIST=build/scan/verden_sca_place_gp.v``).

.. list-table::
   :header-rows: 1

   * - Level, chain
     - Flops
     - Polarity
     - Cycles compared
     - Result
   * - slice, 0 to 3
     - 2,362 each
     - not inverted
     - 2,461
     - pass, no mismatch
   * - top, 0 to 3
     - 18,896 each (8 x 2,362)
     - not inverted
     - 18,995
     - pass, no mismatch
   * - top, 4 (``clk``)
     - 8,150
     - not inverted
     - 29,741
     - pass, no mismatch
   * - top, 5 (``pclk``)
     - 90
     - not inverted
     - 37,801
     - pass, no mismatch

All 9,448 scan flops of the slice and all 8,240 of the top lie on the
chains, and no chain holds an inverter, so each polarity follows from its
length. The top's eight other flops are those of the three reset
synchronizers and the first stages of the two clock-domain synchronizers,
and none of them is on a chain. Chain 4 ends on
``u_apb_core/access_wdata[20]`` and chain 5 on ``u_apb/settled[0]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Simulation
     - Cycles
   * - ``make scan-slice``
     - 140 s
     - under 1 s
     - 4,822
   * - ``make scan-top``
     - 398 s
     - 76 s
     - 37,890
   * - ``make test-scan-check``
     - 175 s and 173 s
     - under 1 s each
     - 4,822 each
   * - ``make test-scan-check-top``
     - 403 s
     - 74 s
     - 37,890

The builds took three jobs on a machine shared with other work, and reading
and tracing the netlists took 3 s to 9 s more.

The netlists of the previous placements passed in the same way. The top then
had 8,269 scan flops, and chain 4 held 8,179 of them and returned its input
inverted. That slice netlist was also run once under Icarus Verilog
(``run.py slice build/scan/sca_slice_place.v --simulator icarus``) with the
same models and four-valued logic. It passed all nine checks with no X at
the scan outputs, in 700 s of simulation.

Gate-level APB accesses
-----------------------

``tests/gate_apb/run.py`` (``make gate-apb``) builds the chip from the top's
and the slice's final netlists under the kit's cell models, as the scan shift
simulation does, and runs ``tests/gate_apb/tb_apb.sv`` in Verilator. The
testbench applies both resets and checks ``map_ready``, reads of ``ID`` and
``PORT_ENABLE``, a write and a read of ``SCRATCH``, and a read of port 0's
``CAPTURE_LENGTH`` through slice 0, each against the Interface
specification, section APB and registers. It stands in for the sign-off's
gate-level simulation of the top, which fails in the command's own Verilator
model (``signoff/pending``). On the final netlists of runs verden_sca-p5 and
slice-r9 it passed 6 of 6 (build 292 s), and again on those of runs
verden_sca-p6 and slice-r9. ``make test-gate-apb`` ties ``apb_psel`` low in
the wrapper. The check then fails, with no answer to the ``ID`` read and 5 of
6 checks failed.

Loops across the levels
-----------------------

The structure check of each level looks for combinational loops inside one
netlist, with the slices as boxes at the top. A loop that leaves the top
through a slice input and comes back through a slice output also needs a path
through logic inside the slice, so neither level can see it alone.
``tests/cross_loops/run.py`` (``make cross-loops``) reads both final netlists
and the kit's Liberty at TT. Every cell contributes the arcs along which an
input change reaches an output without a clock edge: combinational and
three-state arcs, latch data arcs, clock gates and asynchronous preset and
clear. The runner first finds every path from a slice input bit to a slice
output bit in the slice netlist, and with ``--slice-liberty`` it adds the arcs
of the slice's abstract. These arcs are then placed in each of the eight
slice instances, and the top's nets are searched for strongly connected
components. A loop is printed net by net with the cell or slice arc between
each pair. The runner prints three checks (loops inside the slice, loops in
the top with the slices as boxes, loops through the slice ports) and ends
with ``CROSS LOOPS PASS`` or ``FAIL``. It exits with 1 on a loop and with 2
when it cannot finish, for example on a missing file, a cell without a
Liberty view or a netlist line that it cannot read.

The sign-off's gate-level model of the top (run verden_sca-p6, both
netlists) was verilated again with its own command, but with lint warnings and
``UNOPTFLAT`` switched on. Verilator reports no circular logic in either model.
The warnings on the netlists name only unread nets (``apb_paddr[1:0]``,
``rb_user[3]`` of every slice, and ``scan_in[5:4]`` of the synthesized
netlist), and none names a gate of ``u_apb`` or ``apb_psel`` and
``apb_penable``. The slice RTL, which that model uses for the eight
instances, was checked the same way with Yosys (``proc``, ``flatten``,
then a selection of the outputs reached from the inputs through anything but
flip-flops). No output was reached, with the memories' read ports counted as
paths and without.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - final netlists of runs verden_sca-p6 and slice-r9, with the slice
       abstract of run slice-r9 (``sca_slice_typical.lib``)
     - pass, 22 s: 0 arcs from 209 input bits to 107 output bits in the
       netlist and 0 in the abstract, 0 loops inside the slice, in the top
       and through the slice ports
   * - slice RTL (Yosys)
     - no output reached from an input through logic, no loop

``make test-cross-loops`` writes copies of both netlists with
``tests/cross_loops/inject.py``. Buffer ``output667``, which drives
``reg_ack`` in the slice, is fed from ``reg_req`` instead, and inverter
``u_register_column_1/_244_``, which drives ``reg_req`` of ``u_slice3``, is
fed from that slice's ``reg_ack``. Neither level then holds a loop of its
own. The check must fail with exit code 1. It reports one loop of two
nets, from ``request_column_1[1]`` through ``u_slice3`` (``reg_req`` to
``reg_ack``) and back through the inverter, while the slice and top checks
pass. With the slice's half alone the runner must pass and list the arc
``reg_req`` to ``reg_ack``. Both runs behave this way on the netlists of runs
verden_sca-p6 and slice-r9 (43 s).

Top IR drop, stand-in
---------------------

Sign-off's power and drop analyses of the top need the workload on the top's
gate-level model, which fails there (``signoff/pending``). Until it runs,
``scripts/ir_top/run.py`` (``make ir-top``) gives the static drop of the top's
grid with a stated activity instead of a simulated one. Its first line and
its verdicts say that it is a stand-in. Each slice is given the power of its
sign-off run. The 3% IR drop limit is split as in the VERDEN-SCA design plan,
1% inside the slice and 2% at the top.

The OpenROAD session reads the top's final database and SPEF, the kit's
Liberty at TT and the slice's typical abstract, and the functional SDC with
propagated clocks. These inputs are used:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - supply
     - 0.7 V, the ``nom_voltage`` of the kit's TT Liberty
   * - bar per rail
     - ``ir_drop_pct`` of the top's locked limits (2%), 14.0 mV
   * - top cells
     - activity 0.5 (a random data bit) on every net but the clocks, whose
       pins switch with ``clk`` at 941 ps and ``pclk`` at 10 ns
   * - each slice
     - ``power_mw`` of the slice's sign-off report (``report.json``), given
       to PDNSim with ``set_pdnsim_inst_power``
   * - sources
     - the bump feed points of ``signoff/verden_sca.bumps.toml``, each a
       square pin over the width of the M9 strap under it
   * - resistances
     - those of the database, as the flow sets them (``flow/verden_sca/rc.tcl``)

The flow's supply pins cover the whole M9 straps, so PDNSim would feed the
grid along every strap. The session therefore removes them and makes pins at
the feed points instead. It does not write the database. PDNSim joins a
macro's current to one node that is tied to every shape of the macro's
supply pins, so each slice draws its current through all of its M5 straps as
if they were joined inside it. The drop inside the slice counts against the
slice's 1%.

``run.py`` judges each rail by the larger of the solver's worst drop and the
worst instance pin in its voltage file, and requires the solver's total power
to match the power that was given within 2%. It exits with 1 when a rail is
over its limit and with 2 when it cannot finish (a missing input, a failed or
timed-out session, a record or report that it cannot read).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make ir-top`` on run verden_sca-p6, slices at 97.765 mW from the
       sign-off of run slice-r9, top cells 58.9 mW, 841.0 mW in all
     - fails: VDD 121.5 mV (17.4%) and VSS 116.3 mV (16.6%), worst at the
       slices of column 0, and up to 66.1 mV and 77.2 mV at the top's own
       cells at the west edge of the die
   * - ``make test-ir-top``, slices at ten times their power
     - fails as required: VDD 1,200 mV, VSS 1,140 mV (a linear solve, so
       the figures only scale)
   * - ``make test-ir-top``, slices at no power and activity 0 (22.3 mW of
       clock power at the top)
     - passes as required: VDD 9.4 mV, VSS 10.0 mV, at clock buffers of
       ``u_gather_6`` and ``u_gather_7`` at the east edge

Each run took about 7 minutes on four threads. The drop scales with the
current, so with this grid, these bump feed points and this spread of power
the top would meet its 14 mV only at about a ninth of the 841 mW. The stated
activity hardly matters, because the top's own cells draw 7% of the power at
activity 0.5.

Slice targets
-------------

``make targets-slice`` judges the slice's final layout, timed with the flow's
SPEF, against these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - utilization (standard cells, taps and macros over the core)
     - 53%, within one point either way
   * - SLVT share of the cells without fill, decap and taps
     - at most 25%
   * - register skew of ``clk`` at SS (latest less earliest register clock
       pin)
     - at most 60 ps
   * - insertion of ``clk`` at SS (latest register clock pin)
     - at most 300 ps

Skew and insertion fail when the record comes from another database than
``6_final`` or was timed without SPEF. The top has separate limits (channels
of at most 12 um and top registers within 30 ps of the mean register arrival
of the slice they face).

``make test-targets`` runs the check on prepared bad records. Besides the
records in ``tests/cases``, ``tests/targets_limits/records.py`` writes three
slice records at test time: one at 52.02%, 60.0 ps and 300.0 ps, which must
pass, one at 51.98%, 60.1 ps and 300.1 ps, which must fail all three targets,
and one at 54.02%, which must fail utilization only.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make targets-slice`` on the final layout of run slice-r9
     - utilization 51.729% fails (below 53% by more than one point), register
       skew 193.7 ps fails, insertion 541.2 ps fails (the latest register
       clock pin, mean 400.7 ps), SLVT 0% passes
   * - ``make test-targets``
     - every bad record fails as expected, the record at the limits passes

Open points
-----------

These are known gaps, found by the unit work or by reading the tests:

* The scan shift simulation has no delays, so it does not show the hold of
  the scan hops between slices, which is left to the top's timing and to
  ``make flat-timing``.
* No run writes a trigger entry in the same cycle as a matching grant,
  because APB timing cannot hit that cycle from the pins.
* Counter saturation and the 64-bit sum wrap are not simulated, because they
  take too many events for a short run.
* The core side of the APB crossing waits for the request to fall after its
  own reset. With the minimum reset lengths the request is always already
  low, so that wait is never exercised.
* In test mode only the resets and register accesses are checked. No check
  observes that the banks are not written.
* The top's static drop has only the stand-in above, with a stated activity
  and the slices as single loads, and on run verden_sca-p6 it misses the
  top's 2% by about eight times on both rails.
* The cross-level loop check reads netlists and Liberty arcs only. It does
  not look into the sign-off's own Verilator model, whose stale APB gates
  remain unexplained.
