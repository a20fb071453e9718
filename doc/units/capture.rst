Capture, trigger and readback
=============================

The capture part of ``sca_slice`` keeps the sample ring, turns MAP grants
into capture windows, feeds the spectrum unit, answers register requests and
sends packets on the slice stream. Ports, registers, packet formats and fixed
latencies are given in the Interface specification.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``sca_slice``
     - input registers of every slice port, unit instances, scan outputs tied low
   * - ``sca_slice_registers``
     - request decode, byte strobes, configuration, command pulses, counters
   * - ``sca_trigger``
     - time base, entry match, drop checks, pending queue
   * - ``sca_trigger_time_base``, ``sca_trigger_entries``, ``sca_trigger_match``, ``sca_trigger_queue``
     - parts of the trigger
   * - ``sca_capture``
     - ring writer, banks, spectrum feed, window reader and window packet
   * - ``sca_capture_writer``, ``sca_capture_banks``, ``sca_capture_feed``, ``sca_capture_reader``, ``sca_capture_packet``
     - parts of the capture unit
   * - ``sca_readback``
     - packet choice and the registered stream output
   * - ``sca_sram_256x64``
     - bank wrapper, holds the macro enable low in test mode

Every slice input is registered once in ``sca_slice`` and every output comes
from a register. The one exception is ``rb_ready``, which steers the stream
output register and its skid register directly, as the stream handshake
requires. No other logic sees it, so the sources behind the readback only see
registered ready signals.

Sample path and ring
--------------------

Counting the top's two stations as edges 1 and 2, a sample passes these
registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - First sample of a word
     - Second sample of a word
   * - 3
     - slice input register
     - slice input register
   * - 4
     - packing register
     - write register
   * - 5
     - write register
     - stored in its bank
   * - 6
     - stored in its bank
     -

The first sample waits in the packing register until the second arrives, so
with gaps in ``smp_valid`` the first sample is stored at the second one's
edge 5. The sample index counts ``in_smp_valid``, the input register's valid
bit, and is 0 for the first valid sample after ``rst_n`` rises.

The ring holds 2,048 samples in 1,024 words of 64 bits. Sample i lies in word
``w = (i >> 1) mod 1024``, in bank ``w mod 4`` at address ``w >> 2``, in bits
[31:0] when i is even and [63:32] when odd. A word is written once per two
valid samples, so at full rate the writer takes every second cycle and each
bank at most one cycle in eight. The writer keeps ``stored_words``, the count
of words stored so far, which the feed and the reader compare against.

The packing and write registers are clocked through their own clock gates,
enabled by the sample that loads them.

Bank clients
------------

Each bank has three clients with fixed priority.

.. list-table::
   :header-rows: 1

   * - Priority
     - Client
     - When it asks
   * - 1
     - writer
     - in the cycle after the second sample of a word reaches the input register
   * - 2
     - spectrum feed
     - only in cycles without a write, one bank at most
   * - 3
     - window reader
     - any bank not taken by the writer or the feed, several banks in one cycle

Because the feed never reads in a write cycle, at most one bank is busy with a
write or a feed read in any cycle, and the reader always has three banks. A
bank can be busy for two cycles in a row (a write, then the feed reading the
word just written), never for three.

The read path is one cycle long. The macro is clocked at the end of the issue
cycle, and in the next cycle its output goes straight into the reader's slot
register for that bank, or through the 4:1 bank select into the feed's word
buffer. No other logic is in that cycle. In test mode the bank wrapper holds
the macro enable low.

Spectrum feed
-------------

When ``CONTROL.spectrum_enable`` is set and the feed is idle, the feed picks
the next frame start whose first word is not yet written, that is
``stored_words`` rounded up to a multiple of 128 words (256 samples). It then
reads each word once it is written. A small signed counter of written but
unread words decides this, so the feed needs no wide compare.

A read is issued when the counter is positive, no write is in the cycle, and
fewer than three words are issued but not delivered. Words return into a
three-word buffer, and the feed hands one sample per cycle to
``sca_spectrum``, low half first. At full rate the writer stores a word every
second cycle and the feed reads it in the free cycle between. The buffer holds
the word in delivery and a prefetch of two, so a read that loses a cycle to a
write still arrives before the previous word is used up. The feed has no
backpressure from the spectrum unit.

``feed_frame_start`` marks the first sample of each frame, and
``feed_frame_time`` gives its MAP time, ``2 * frame_word - sync_index``
computed when the frame's first word is read. The feed stops after the first
frame whose last word it reads with ``spectrum_enable`` clear.

Trigger
-------

Time base
~~~~~~~~~

``sca_trigger_time_base`` keeps three 32-bit counts:

* ``sample_count``, the index of the sample in the input register in this
  cycle (or of the next valid one)
* ``sync_index``, the sample index recorded by the last ``grant_sync``
* ``map_count``, the MAP time of the sample in the input register, kept as a
  separate counter so that the trigger does not subtract the two

A ``grant_sync`` sets ``sync_index`` to ``sample_count`` of its cycle and
restarts ``map_count``. ``base_valid`` is clear from reset to the first pulse.
A fourth count, ``reference_count``, runs three cycles behind
``sample_count`` and is used only by the open checks below.

Match and drop checks
~~~~~~~~~~~~~~~~~~~~~

A grant takes three pipeline stages before it reaches the queue. Cycle T is
the cycle in which the grant sits in the input register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - T
     - compare with MATCH and MASK of the eight entries (arming aside),
       ``first_time = start - PRETRIGGER``, select the time base, sample
       ``CONTROL.trigger_enable``
   * - T + 1
     - the two conversion sums below
   * - T + 2
     - apply ARM, pick the lowest matching entry, drop checks, write the
       queue slot, disarm a one-shot entry
   * - T + 3
     - earliest cycle in which the grant is counted in STATUS and seen by the
       open logic

Stage T + 1 computes:

* ``D = first_time - now``, where ``now`` is ``map_count``, or 0 when a
  ``grant_sync`` is in the same cycle
* ``first = first_time + offset``, where ``offset`` is ``sync_index``, or
  ``sample_count`` when a ``grant_sync`` is in the same cycle

Each is a two-operand 32-bit sum in a separate stage, because a
three-operand sum and the compare after it would not fit one stage. Stage
T + 2 then only compares ``D`` against -1,792 and resolves the match.

ARM is applied in T + 2 rather than T so that a grant one cycle behind an
accepted grant already sees a one-shot entry disarmed. A grant is dropped and
counted when it matches an armed entry and either has no time base, has
``D < -1792``, or finds eight grants queued in cycle T + 2. A grant that
matches no armed entry, or arrives with ``trigger_enable`` clear, is ignored
and not counted.

Pending queue and window open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has eight slots of 96 bits (first index, MAP time of the first
sample, SID, IUC, entry, length), each behind its own clock gate. The slot at
the tail is written for every matched grant while the queue is not full, and
the tail moves only when the grant is accepted, so the gate enable comes
from registers.

The head's first index is copied into a register one cycle after it becomes
the head, and the age ``reference_count - first - 1`` is registered the cycle
after. The open decision in cycle X only compares this registered age:

* the head opens when no window is open, no open is on its way to the
  capture unit, and the age is 0 or more
* in that cycle the head is dropped and counted instead when the age exceeds
  1,792

The earliest open decision for a grant is X = T + 5. ``reference_count``
counts the samples that reached the input register up to and including cycle
X - 5, the depth of that pipeline, so the age is the index of the newest of
them minus ``first``. That is the sample in the input register in cycle
X - 5, or the last one before it when that cycle holds none. The age is the
same sum as ``reference_count - first`` with the carry-in left out. When
cycle T holds a sample, a grant that opens at once is therefore judged
against the same sample as on arrival, and its age equals ``-D``. This keeps
the edge of the ring the same in both checks, so ``D = -1792`` is kept and
opens and ``D = -1793`` is dropped on arrival. A grant that waits behind a
window is checked again against the newest sample of its own open cycle,
five cycles back.

The open decision loads the window fields from the head slot. In cycle X + 1
the capture unit starts the reader and samples ``CAPTURE_LENGTH``, and the
window counts as open (``STATUS[1]``) from X + 2 until the trailer leaves the
reader. Consecutive opens are at least three cycles apart.

Window reader
-------------

The reader fetches ring words from ``first >> 1`` on and never asks for a
word that is not yet stored. It keeps four slots, one per bank. Slot b always
holds the ring word of bank b among the four words from the head word on.
Each slot is idle (not part of the window), pending, in flight or loaded.

Asking for banks strictly in order would make the reader fall into step with
the writer. A read blocked by a write comes back one cycle late, and from
then on the reader would meet the writer's bank every time, so it would get
half a word per cycle. The reader therefore asks for every pending slot whose
word is stored and whose bank is free, in any order and several in one
cycle, and hands words on in order from the head slot.

It sustains one word per cycle for three reasons:

* a slot is given its next word, four on, in the same cycle the head word is
  taken from it, so a bank can be asked on any of three cycles before its
  word is needed
* no bank is busy for three cycles in a row
* slots that lost a cycle are refilled together afterwards, because every
  free bank is read in the same cycle

``available``, the number of stored words from the head on, is kept as a
12-bit counter (plus one per store, minus one per word taken). Only values up
to 1,028 matter, because an overrun stops the reader before the writer is
further ahead, and once every word of the window is fetched the count is
unused.

Odd first sample
~~~~~~~~~~~~~~~~

When ``first`` is odd, payload word k holds samples ``first + 2k`` and
``first + 2k + 1``, which straddle two ring words. The window packet takes
the first ring word only to keep its upper half in a carry register. Each
following ring word then gives one payload word, its lower half above the
carry, and leaves its upper half as the next carry. The window reads
``CAPTURE_LENGTH / 2 + 1`` ring words in that case, and the last upper half
is not used.

The window's last sample is then the lower half of its last ring word, and
that word is stored only when the next sample, which lies outside the
window, arrives. While the last sample waits in the packing register, the
reader marks the head as the tail (the window's last word, not stored, every
other slot idle, and ``sample_count`` odd). The packet then takes the sample
from the packing register for its last payload word, and the window ends
without waiting. The tail is kept off ``head_take``, which steers the bank
addresses. The spectrum feed has no such case, because a frame starts at an
even index and ends at an odd one.

Overrun
~~~~~~~

In a write cycle, ``available`` equals the word being written minus the head
word, so the word about to be overwritten lies ``available - 1024`` words
from the head:

* from 0 to 3 it is in a slot, and it is lost if that slot is still pending
* at 4 it is the next word to be given a slot, and it is lost if the window
  still needs words beyond the four slots

The write that overwrites such a word takes its bank in that cycle, so the
word cannot be saved. The reader registers the overrun, asks for no more
words, and ends the window at the first word that was not fetched. The
words before it are sent, the trailer carries the overrun bit, and
``OVERRUNS`` counts the window.

With the stream held low from before the window opens, the slice holds six
payload words. The readback's output and skid registers take the header and
payload word 0, the window output register payload word 1, and the four slots
the ring words of payload words 2 to 5 (for an odd first sample the carry
holds one more half). A window that is overrun under a stalled stream
therefore sends six payload words.

Overrun-free limit
~~~~~~~~~~~~~~~~~~

The Interface specification states the limit (section Capture ring and
windows). With every port sending, each slice gets two words every eight
cycles, and a window of length L whose first sample is a samples old when it
opens never overruns if ``L + a <= 1472``. The limit is derived below with the
writer at full rate, which is the worst case, and without the merge's
buffering.

Let X be the open decision cycle, ``odd`` the parity of ``first``, and j the
offset of a ring word from ``first >> 1``. The age a refers to the sample in
the input register in cycle X - 5, so the second sample of ring word
``j + 1024``, which overwrites word j, is in the write register in cycle
``X + 2j + 2045 - a - odd``. Word j must be asked for before that cycle.

Let ``S(m)`` be the cycle in which stream word m of the packet leaves the
slice, m = -1 being the header. The output, skid and window output registers
hold three packet words and the slots four ring words. Ring word j is given a
slot when ring word j - 4 is taken, one cycle after word ``j - 7 - odd`` left
the slice, and it is read at most two cycles later because no bank is busy
for three cycles in a row. Word j is therefore fetched by
``S(j - 7 - odd) + 3``.

At two words per eight cycles, ``S(m) <= S(-1) + 4(m + 1) + 4``. The
condition becomes ``2j <= 2061 - a + 3 odd - H`` with ``H = S(-1) - X``, and
for the last ring word, ``j = L/2 - 1 + odd``:

``L + a <= 2063 + odd - H``

Without another packet in the way, the header is in the window output
register in X + 3, enters the readback output register at the end of X + 4,
and waits at most seven cycles for the slice's turn, so H <= 12 and
``L + a <= 2051``. The worst case is a packet that has just started, because
it is always finished first. The longest is a burst record with 256 points
(header, two sums, 128 point words and trailer, 132 words), which with the
readback's hand-over cycle holds the header back by at most 4 x 133 cycles.
Then H <= 544 and

``L + a <= 1519``

The specification's 1,472 therefore holds with 47 samples to spare. A spectrum
snapshot is 130 words long, and none of its words waits for a frame (Spectrum
arithmetic, section Snapshots). Its sender asks for the next word as the last one
moves on and is granted within five cycles, so with two words held it keeps
ahead of the share of two words every eight cycles. A snapshot in progress
therefore holds the header back by at most 4 x 131 cycles, which gives a little
more room than a burst record. A window opens only after the window before it
has loaded its trailer, so no word of an earlier window is left to wait for.
A window that opens without being blocked can be about 530 samples longer.

Capture-window packet
---------------------

``sca_capture_packet`` builds the packet in a single output register. It
loads the header when the window opens and the register is free, then one
payload word per word taken from the reader, then the trailer once the
reader has finished. The trailer takes ``DROPPED_GRANTS`` as it is in the
cycle the trailer is loaded, and that cycle closes the window.
``CAPTURE_LENGTH`` 0 is taken as 2, so the shortest window has one payload
word.

Register block
--------------

A request sits in the input register for one cycle. Writes take effect at
the end of that cycle, reads take their value from it, and ``reg_ack`` with
``reg_rdata`` follows from registers in the next cycle. The answer is
therefore seen two cycles after ``reg_req`` at the slice port. ``reg_rdata``
is 0 for a write.

Every writable register honours the byte strobes of its bytes, including
MATCH, MASK and ARM (bytes 0 to 2). ``COMMAND`` acts when byte 0 is strobed
and gives one-cycle pulses (``snapshot_average``, ``snapshot_peak``,
``clear_peak``, ``clear_counters``) from registers. ``clear_counters`` zeroes
``DROPPED_GRANTS`` and ``OVERRUNS`` here and ``LOST_RECORDS`` in the burst
unit. A clear wins over a drop or an overrun in the same cycle, which is then
not counted. Counters saturate at ``0xffffffff``. The trigger can drop two
grants in one cycle (one on arrival, one at open), and ``DROPPED_GRANTS`` adds
both.

Readback
--------

``sca_readback`` passes one packet at a time. When no packet is in progress,
it chooses in the next cycle among the sources that hold a word, in the
order capture window, burst record, spectrum snapshot, and keeps that source
until its last word. Choosing from registered state costs one cycle per
packet and keeps each source's valid out of the others' ready.

The output register drives ``rb_valid``, ``rb_data``, ``rb_last`` and
``rb_user``. A skid register behind it takes the word that arrives while the
output is stalled. The sources see ready only while the skid register is
empty, which keeps one word per cycle with ``rb_ready`` high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - grant and ``grant_sync`` in the same cycle
     - the grant is converted with the new offset
   * - ``grant_sync`` with grants queued or a window open
     - they keep the conversion they were given
   * - grant matching several entries
     - taken once, for the lowest-numbered entry, only that entry disarmed
   * - MATCH or MASK written while a grant is in cycle T
     - the grant sees the old value when the write ends in cycle T or later
   * - ARM written while a grant is in cycle T + 2
     - the grant sees the old value when the write ends in cycle T + 2 or
       later, and the written value stays even if the grant disarms the entry
   * - two one-shot grants for one entry in consecutive cycles
     - the first is taken, the second sees the entry disarmed
   * - grant arriving with eight queued while the head opens
     - dropped, since the queue is full in cycle T + 2
   * - arrival drop and open drop in one cycle
     - both counted
   * - ``clear_counters`` and a drop or an overrun in one cycle
     - cleared, the event is not counted
   * - capture write, spectrum read and window read on one bank
     - the write goes ahead, the feed never asks in a write cycle, the reader
       waits for a free cycle
   * - window packet and another packet waiting
     - the packet in progress finishes, then the window goes first

Clock gating
------------

The following register groups have separate clock gates: the packing and
write registers, the four reorder slots, the three feed buffer words, the
eight queue slots, the window fields, the trigger's stage registers and the
MATCH and MASK registers of each entry. Each gate is enabled by its load
condition ORed with ``~rst_n``, and its ``test_enable`` is tied to
``scan_en``.

Verification
------------

The slice testbench ``tb_slice_capture`` drives ``sca_slice`` from the vector
files ``tests/cases/capture_*.vec``, which ``tests/slice/cases.py`` writes.
``tests/slice/run_capture_tests.py`` runs each case in Icarus Verilog with
the kit's clock-gate model and the SRAM models, and compares the stream and
every register answer with ``model/capture.py``. The model computes the
trigger, the queue, the opening cycle of each window, the age checks and the
packet words, and takes from the run only the cycle in which each window's
trailer leaves the reader. Each case also states its expected outcome.
``--wrong claim`` replaces that with the outcome the rule excludes, which must
make every case fail. Samples carry ``index * 0x9e3779b1``.

The ``throughput`` case was run as
``python3 tests/slice/run_capture_tests.py --stub-dir DIR``, with DIR holding
a stand-in for the spectrum unit (which has no part in the measurement). It
measured 700 payload words in 700 cycles, one word per cycle. The spectrum
feed delivered 3,840 samples without a gap in 15 whole frames, the last one
finished after ``spectrum_enable`` fell.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected outcome
   * - ``on_time``
     - D = 0 opens at once, with the sample at the pins in the grant's cycle first
   * - ``early``
     - D = +500 opens when its first sample arrives
   * - ``late``
     - D = -1,000 opens at once and reads the past
   * - ``out_of_reach``
     - no time base, D = -3,000 and D = 2^31 + 5 are dropped and counted
   * - ``ring_edge``
     - D = -1,792 is kept, D = -1,793 is dropped
   * - ``queued_gone``
     - a queued grant whose first sample is too old when it opens is dropped and counted
   * - ``odd_first``
     - odd first samples in the past and in the future are realigned
   * - ``overrun``
     - with ``rb_ready`` low the window ends with six payload words and the overrun bit
   * - ``throughput``
     - the payload leaves at one word per cycle with the writer at full rate
       and the spectrum feed on, the feed delivers whole frames without a gap,
       and it finishes its frame when ``spectrum_enable`` falls
   * - ``two_entries``
     - entries 2 and 5 both match, entry 2 takes the grant, the next grant takes entry 5
   * - ``rearm``
     - a one-shot entry re-armed during a window takes a new grant, which waits in the queue
   * - ``byte_strobes``
     - each writable register keeps the bytes that are not strobed
   * - ``sync_move``
     - a queued grant keeps its conversion after a new ``grant_sync``, and a
       grant with a ``grant_sync`` in its cycle takes the new one
   * - ``queue_full``
     - with eight grants waiting behind a window, a ninth is dropped and counted
   * - ``paused_edge``
     - with the samples paused, a queued grant 1,792 samples behind the newest
       sample opens, one 1,793 behind is dropped, and one whose first sample
       has not arrived stays queued
   * - ``odd_pause``
     - with an odd first sample and the samples paused after the window's last
       one, windows of 40 and 2 samples are sent whole
   * - ``odd_split_pairs``
     - with an odd first sample and the two samples of each ring word four
       cycles apart, only the window's last word is taken from the packing
       register
