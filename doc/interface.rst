Interface specification
=======================

VERDEN-SCA captures, analyzes and reads back the upstream spectrum of eight cable
RF ports. Everything seen at the ports of the top level ``verden_sca`` and of
the port slice ``sca_slice`` is specified here, with every register, packet and
fixed latency, so that a testbench can be built from this specification alone.
Where two requests can meet on one address or resource, the outcome is given,
or the order is stated to be free.

All times are in cycles of ``clk`` unless ``pclk`` is named. "Cycle c" is the
clock period that ends with rising edge c, so a value "at the pins in cycle c"
is sampled by edge c.

Top-level ports
---------------

Every port except ``pclk``, ``presetn``, ``apb_*``, ``rst_n`` and the scan ports
is synchronous to ``clk``. Ports named with ``N`` exist for N = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south, middle
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - core reset, active low, asynchronous at the pin
   * - ``smpN_valid``
     - in
     - 1
     - south
     - a sample of port N is present in this cycle
   * - ``smpN_data``
     - in
     - 32
     - south
     - complex sample, I in [31:16], Q in [15:0], two's complement
   * - ``symN_valid``
     - in
     - 1
     - south
     - an equalized symbol of port N is present (at most one in any four cycles)
   * - ``symN_data``
     - in
     - 32
     - south
     - symbol, I in [31:16], Q in [15:0], two's complement
   * - ``symN_sid``
     - in
     - 14
     - south
     - service identifier of the burst
   * - ``symN_first``, ``symN_last``
     - in
     - 1 each
     - south
     - first and last symbol of a burst (both set for a one-symbol burst)
   * - ``symN_order``
     - in
     - 4
     - south
     - bits per axis of the burst's square QAM (1 = QPSK to 6 = 4096-QAM)
   * - ``pt_in``
     - in
     - 257
     - south, middle
     - burst receiver's decoded-data bus, passed through
   * - ``pt_out``
     - out
     - 257
     - north, above ``pt_in``
     - ``pt_in`` delayed by exactly three cycles
   * - ``map_valid``, ``map_ready``
     - in, out
     - 1 each
     - west
     - MAP grant handshake
   * - ``map_data``
     - in
     - 64
     - west
     - grant word (see Grant word)
   * - ``map_sync``
     - in
     - 1
     - west
     - time-base pulse (see Time base)
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - west
     - APB clock (100 MHz, asynchronous to ``clk``) and its reset, active low
   * - ``apb_paddr``
     - in
     - 16
     - west
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - west
     - write data and byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - west
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - west
     - transfer end and error
   * - ``axis_tvalid``, ``axis_tready``
     - out, in
     - 1 each
     - east
     - readback stream handshake
   * - ``axis_tdata``
     - out
     - 128
     - east
     - two 64-bit readback words, the earlier in [63:0]
   * - ``axis_tkeep``
     - out
     - 16
     - east
     - ``16'hffff``, or ``16'h00ff`` when only [63:0] carries a word
   * - ``axis_tlast``
     - out
     - 1
     - east
     - the beat holds the last word of a packet
   * - ``axis_tid``
     - out
     - 3
     - east
     - port number of the beat
   * - ``axis_tuser``
     - out
     - 4
     - east
     - packet type (see Packets)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - west
     - scan chains (see Scan)

Sample path and fixed latencies
-------------------------------

Each port's samples pass two register stations at the top (south strip, then
spine), the slice input register, the packing register and the write register,
and are stored by the bank's clock edge. Counting the edge that samples the pin
as the first, a sample is stored in its bank at the sixth edge if it is the
first sample of a 64-bit ring word and at the fifth if it is the second. This
holds when the second sample of a word follows the first in the next cycle, as
it does at one sample per cycle. If ``smpN_valid`` is low between the two, the
first sample waits in the packing register and is stored with the second. The
latency is the same for every port and every slice placement. It is shown by a
project test that watches every bank's write port.

The pass-through bus takes exactly three cycles. ``pt_out`` in cycle c + 3
equals ``pt_in`` in cycle c, for every bit and every cycle, reset or not. The
three stations have no reset and no enable, so ``pt_out`` is unknown for the
first three cycles after power-up.

Grants and ``map_sync`` pass the west register and the broadcast register, and
samples and symbols pass the south and spine stations, so all four reach the
slice input registers in the cycle after the same number of edges (two). A
grant or ``map_sync`` at the pins in cycle c therefore meets, at the slice, the
sample that was at the pins in cycle c.

Time base
---------

Each slice keeps a free-running 32-bit sample index. It is zero for the first
valid sample that reaches the slice after the slice's reset ends, and advances
by one for each cycle in which ``smpN_valid`` was high at the pins. The ring,
the pending grant queue and the capture windows all use this index, so nothing
moves when ``map_sync`` arrives.

Software sees the MAP time base. A ``map_sync`` pulse that is accepted at the
pins in cycle c (``map_sync`` high and ``map_ready`` high) makes the first
valid sample of that port at the pins in cycle c or later have MAP time 0. The
slice records the offset between the two counts and converts every grant on
arrival. MAP times are modulo 2^32. Each later pulse sets a new offset. It
affects grants that arrive after it, while queued grants and an open window
keep the conversion they were given. A ``map_sync`` and a ``map_valid`` in the
same cycle are both accepted, and the grant is converted with the new offset.

After a core reset, a slice has no time base until the first ``map_sync``. Until
then it drops every grant that matches an armed entry and counts each one in
``DROPPED_GRANTS``.

Grant word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``start``
     - MAP time of the first granted sample
   * - [45:32]
     - ``sid``
     - service identifier
   * - [49:46]
     - ``iuc``
     - interval usage code
   * - [52:50]
     - ``port``
     - the RF port that the grant is for
   * - [63:53]
     - ``length``
     - granted length in minislots, carried to the window header only

A grant is accepted in a cycle with ``map_valid`` and ``map_ready`` both high.
The top gives it to the slice of its ``port`` only. ``map_ready`` falls at the
first ``clk`` edge after ``rst_n`` falls, stays low while any part of the core
is in reset, and rises only after every slice has left reset (see Resets).
Apart from reset, ``map_ready`` is high in every cycle, because slices never
stall grants.

Trigger
-------

Each slice has 8 trigger entries. Entry e matches a grant when

``((grant.sid ^ MATCH.sid) & MASK.sid) == 0`` and
``((grant.iuc ^ MATCH.iuc) & MASK.iuc) == 0`` and ``ARM.armed`` is set.

A mask bit of 1 compares that bit. A grant that matches no armed entry, or that
arrives while ``CONTROL.trigger_enable`` is 0, is ignored and not counted.

Outcomes where requests meet:

- A grant that matches several entries is taken once, for the lowest-numbered
  matching entry. Only that entry is disarmed, if it is one-shot.
- An entry that is written in the same cycle as a grant matches it with its old
  value. Arming, disarming or changing an entry never affects grants that are
  already queued or a window that is open.
- A one-shot entry is disarmed when its grant is accepted into the queue,
  whether or not the window later opens.

Each slice queues up to 8 matched grants in arrival order. For a matched grant,
the first sample of its window is ``first = start - PRETRIGGER``, converted to
the sample index. Let ``D`` be ``first`` minus the MAP time of the sample that
was at the pins in the grant's pin cycle, or of the next valid sample when none
was at the pins in that cycle, as a signed 32-bit number. The grant
is dropped and counted in ``DROPPED_GRANTS`` when:

- the slice has no time base,
- ``D < -1792`` (the window would begin too far back in the ring),
- the queue is full.

Because ``D`` is taken as signed, a grant more than 2^31 samples ahead is seen
as behind, and dropped by the second rule.

The queue head opens as a window when no window is open and the sample index
has reached or passed its ``first``. In that cycle the age rule is checked
again. If ``first`` is more than 1,792 samples behind the newest sample, the
grant is dropped and counted, and the next head is considered. A window whose
first sample lies before sample index 0, which can happen only before the ring
has been filled once after reset, is dropped and counted in the same way. Only
one window is open at a time. The window holds the ``CAPTURE_LENGTH`` samples from
``first`` on, with the length sampled when the window opens.

Clearing ``trigger_enable``, disarming an entry and ``map_sync`` leave queued
grants and an open window as they are. Only a core reset empties the queue.

Capture ring and windows
------------------------

The ring holds the last 2,048 samples in four banks of 256 words, two samples a
word. Sample index i is in word ``(i >> 1) mod 1024``, bank ``word mod 4``, low
half for even i. Each bank has three clients in fixed priority. The capture
write always wins, then the spectrum read, then the window reader. A window
takes no sample before it has reached the slice, and it is sent whole once its
last sample has reached the slice, without waiting for a later one.

A window ends early with ``overrun`` set in its trailer if the writer is about
to overwrite a ring word that holds a sample of the open window that the reader
has not yet fetched. The samples fetched until then are sent.

With axis_tready high and all eight ports sending, the merge gives each port
one beat (two words) every eight cycles. At that share a window of up to 1,472
samples never overruns if it opens with its first sample at most 0 samples old,
which is the case for a grant that arrives before ``first`` and finds no window
open. A window that opens with its first sample ``a`` samples old never
overruns if ``CAPTURE_LENGTH + a <= 1472``. The derivation is in the section
Capture, trigger and readback.

Packets
-------

A slice sends packets on its 64-bit stream, one at a time and never
interleaved. Each packet is a header word, payload words and a trailer word.
``rb_user`` (and ``axis_tuser`` at the top) gives the packet type on every
word, and ``rb_last`` marks the trailer.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
   * - 1
     - capture window
   * - 2
     - spectrum average snapshot
   * - 3
     - spectrum peak snapshot
   * - 4
     - burst record

A slice serves waiting packets in the order capture window, burst record,
spectrum snapshot. A packet that has started is always finished first.

Capture window (type 1):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - [31:0]
     - MAP time of the first sample of the window
   * -
     - [45:32], [49:46]
     - SID and IUC of the grant
   * -
     - [52:50]
     - matching entry
   * -
     - [63:53]
     - grant length
   * - payload k
     - [31:0], [63:32]
     - samples ``first + 2k`` and ``first + 2k + 1``
   * - trailer
     - [15:0]
     - number of payload words sent
   * -
     - [16]
     - overrun
   * -
     - [31:17]
     - zero
   * -
     - [63:32]
     - value of ``DROPPED_GRANTS`` when the slice forms the trailer, which can
       be earlier than the trailer on the stream

A complete window has ``CAPTURE_LENGTH / 2`` payload words.

Spectrum snapshot (type 2 average, type 3 peak). The snapshot is a live read.
Its words are read while the spectrum keeps being updated, so a word holds the
value it has when it is read. The header counts the frames completed when the
first payload word is read, and the trailer counts the frames up to the newest
one that any payload word holds. The update writes a frame's words in
bit-reversed order, so that frame can still be in writing when the last
payload word is read, and the trailer then counts it as well. Every payload
word holds a frame from the header's count to the trailer's, and when the two
differ the snapshot spans those frames. No word of the packet waits for a
frame.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - [31:0]
     - frames completed when the first payload word is read
   * -
     - [63:32]
     - MAP time of the first sample of the last completed frame
   * - payload a, a = 0 to 127
     - [31:0], [63:32]
     - bins a and a + 128
   * - trailer
     - [31:0]
     - frames completed when the last payload word is read, plus one when an
       earlier payload word already holds the frame in writing
   * -
     - [63:32]
     - MAP time of the first sample of that frame

Before the first ``map_sync`` after reset, MAP times are sample indices.

Burst record (type 4):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - [13:0]
     - SID
   * -
     - [17:14]
     - order (bits per axis, after clamping)
   * -
     - [18]
     - points included
   * -
     - [19]
     - points lost, because the point memory was still held by an unsent burst
   * -
     - [63:32]
     - symbol count
   * - 1
     - [63:0]
     - error power sum
   * - 2
     - [63:0]
     - signal power sum
   * - points k
     - [31:0], [63:32]
     - received points 2k and 2k + 1 (only if included)
   * - trailer
     - [31:0]
     - burst sequence number (bursts ended since reset, lost ones too)
   * -
     - [63:32]
     - value of ``LOST_RECORDS`` when the slice forms the trailer, which can be
       earlier than the trailer on the stream

The points are the first ``min(count, 256)`` received symbols, as they arrived.
With an odd number of points, the last point word has zero in [63:32].

AXI4-Stream output
------------------

The merge gathers two words of one port into each 128-bit beat, the earlier in
[63:0]. A packet's last word goes out in a beat of its own port, with
``axis_tlast`` set, and with ``axis_tkeep = 16'h00ff`` if it falls in [63:0].
Beats of different ports interleave, round robin over ports that hold a beat,
and ``axis_tid`` names the port. Beats of one port stay in order. With two or
more ports sending, every cycle with ``axis_tready`` high carries a full beat.
``axis_tvalid`` is low during core reset, and a packet that was in flight when
the core reset is lost.

Spectrum
--------

The spectrum unit reads frames of 256 consecutive samples from the ring. A
frame starts at a sample index that is a multiple of 256. When
``CONTROL.spectrum_enable`` is set, every frame from the next frame start on is
processed, one every 256 cycles. When ``spectrum_enable`` is cleared,
processing stops after the first frame whose last word is read from the ring
with the enable clear. The arithmetic is given in the section Spectrum
arithmetic and in the reference model. The output of each frame is
the power of each bin, ``P[k]`` for k = 0 to 255, a 32-bit unsigned number.

The average and the peak are updated once per frame:

- ``avg[k] = avg[k] + ((P[k] - avg[k]) >>> AVERAGE_SHIFT)``, computed on 33-bit
  signed values, with an arithmetic shift.
- ``peak[k] = max(peak[k], P[k])``.

The first frame after ``spectrum_enable`` rises loads ``avg[k] = P[k]``, and
the first frame after a ``COMMAND.clear_peak`` loads ``peak[k] = P[k]``.
``FRAME_COUNT`` counts completed frames since reset.

Burst quality
-------------

A burst starts with a symbol that has ``first`` set and ends with one that has
``last`` set. SID and order are taken from the first symbol. Symbols outside a
burst are ignored. A symbol with ``first`` set inside a burst ends that burst
without a record, and counts it in ``LOST_RECORDS``. Orders 0 and 7 to 15 are
clamped to 1 and 6.

For order m, the points of each axis lie at odd multiples of ``d = 2^(15-m)``.
For each axis value x (signed 16 bits), the decision is
``p = (2 * clamp(floor(x / 2d), -2^(m-1), 2^(m-1) - 1) + 1) * d`` and the error is
``e = x - p``. Per symbol, the error power is ``eI^2 + eQ^2`` and the signal
power ``pI^2 + pQ^2``. Both are summed over the burst in 64-bit accumulators,
and the symbols are counted.

At the last symbol the sums, the count and the burst's SID and order form a
record. The slice holds up to four complete records waiting to be sent and
never overwrites one. A record that finds all four held is discarded and
counted in ``LOST_RECORDS``. The first 256 symbols of a burst are stored in the
point memory only if no unsent record owns it when the burst starts. That
burst's record then owns the points and carries them. A burst that can't store
points sets ``points lost`` in its record.

APB and registers
-----------------

The APB slave follows APB4. ``apb_paddr[1:0]`` is ignored. ``apb_pready`` stays
low until the access has been carried out in the core domain and its answer
has returned. Byte strobes apply to every writable register. A read has no side
effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - ``0x0000`` to ``0x0fff``
     - top registers
   * - ``0x1000 * (N + 1)`` to ``+ 0x0fff``, N = 0 to 7
     - slice N, word address ``apb_paddr[11:2]``
   * - ``0x9000`` to ``0xffff``
     - none (the access completes with ``apb_pslverr`` and no effect)

An unused address inside a region reads 0 and ignores writes, without error.
Bits outside the listed fields read 0 and ignore writes.
Every access made while the core is in reset, or while its reset is still
reaching the APB side, completes with ``apb_pslverr`` and has no effect. An
access that is in flight when the core reset asserts also completes with
``apb_pslverr``. Its write may or may not have taken effect, but never twice.

Top registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5ca00100``
     - block identifier
   * - ``0x004``
     - ``PORT_ENABLE``
     - RW
     - ``0x000000ff``
     - [7:0] ports whose readback the merge serves. Clearing a bit holds the
       port's beats in its gather. Up to ten of its beats that are already past
       the gather still leave.
   * - ``0x008``
     - ``GRANT_COUNT``
     - RO
     - 0
     - grants accepted at the pins
   * - ``0x00c``
     - ``BEAT_COUNT``
     - RO
     - 0
     - beats sent on the stream
   * - ``0x010``
     - ``SCRATCH``
     - RW
     - 0
     - no function

Slice registers (word addresses):

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``CONTROL``
     - RW
     - 0
     - [0] trigger_enable, [1] spectrum_enable, [2] burst_enable
   * - ``0x001``
     - ``STATUS``
     - RO
     - 0
     - [0] time base valid, [1] window open, [5:2] grants queued, [8:6] records waiting
   * - ``0x002``
     - ``PRETRIGGER``
     - RW
     - 0
     - [10:0] samples
   * - ``0x003``
     - ``CAPTURE_LENGTH``
     - RW
     - 256
     - [11:0] samples, bit 0 ignored (even), 0 taken as 2, reads back with bit 0
       clear, so 0 reads 0
   * - ``0x004``
     - ``AVERAGE_SHIFT``
     - RW
     - 0
     - [2:0]
   * - ``0x005``
     - ``COMMAND``
     - WO
     - 0
     - [0] snapshot average, [1] snapshot peak, [2] clear peak, [3] clear counters
   * - ``0x006``
     - ``DROPPED_GRANTS``
     - RO
     - 0
     - grants dropped
   * - ``0x007``
     - ``OVERRUNS``
     - RO
     - 0
     - windows ended by overrun
   * - ``0x008``
     - ``LOST_RECORDS``
     - RO
     - 0
     - burst records lost
   * - ``0x009``
     - ``FRAME_COUNT``
     - RO
     - 0
     - spectrum frames completed
   * - ``0x00a``
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - ``0x010 + 4e``
     - ``MATCH`` e
     - RW
     - 0
     - [13:0] SID, [19:16] IUC
   * - ``0x011 + 4e``
     - ``MASK`` e
     - RW
     - 0
     - [13:0] SID mask, [19:16] IUC mask
   * - ``0x012 + 4e``
     - ``ARM`` e
     - RW
     - 0
     - [0] armed, [1] repeat (0 is one-shot)

``COMMAND`` acts on the strobed bytes of a write and reads 0. A snapshot
command while a snapshot of the same type is waiting, or before that
snapshot's trailer enters the slice's readback output, is merged into it. A
later command starts a new snapshot. ``clear counters`` zeroes
``DROPPED_GRANTS``, ``OVERRUNS`` and ``LOST_RECORDS``. A clear in the same cycle
as a counted event zeroes ``DROPPED_GRANTS`` and ``OVERRUNS`` without that
event, and ``LOST_RECORDS`` counts the loss after the clear. A count that
saturates stays at ``0xffffffff``. A write to ``ARM`` e in the same cycle as a
match of e that would disarm it leaves the written value.

Slice ports
-----------

All slice ports are on the edge that faces the spine and are synchronous to
``clk``. ``rst_n`` is the synchronous reset from the top's reset pipeline. The
slice registers every input before use and drives every output from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and synchronous reset, active low
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 32
     - samples after the two top stations
   * - ``sym_valid``, ``sym_data``, ``sym_sid``, ``sym_first``, ``sym_last``, ``sym_order``
     - in
     - 1, 32, 14, 1, 1, 4
     - symbols after the two top stations
   * - ``grant_valid``, ``grant_data``
     - in
     - 1, 64
     - a grant for this slice's port, as the grant word
   * - ``grant_sync``
     - in
     - 1
     - ``map_sync`` as accepted at the pins
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_strb``
     - in
     - 1, 1, 10, 32, 4
     - register request, a one-cycle pulse with its fields
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - answer, a one-cycle pulse, 2 to 4 cycles after ``reg_req``
   * - ``rb_valid``, ``rb_ready``
     - out, in
     - 1 each
     - readback handshake (AXI4-Stream rules)
   * - ``rb_data``, ``rb_last``, ``rb_user``
     - out
     - 64, 1, 4
     - readback word, packet end and packet type
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

At most one register request is outstanding. In test mode the SRAM enables are
held low, so shift and capture never write a bank.

Resets
------

Each clock domain has one reset pin, asynchronous at the pin and synchronized
on entry. All other flip-flops reset synchronously.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum assertion
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` periods
     - every slice, the grant broadcast, the merge, the top registers and the
       core half of the APB crossing
   * - ``presetn``
     - 4 ``pclk`` periods
     - the APB half of the crossing

A reset of the core alone clears all capture, spectrum and burst state, the
time base, the top registers and the stream. The APB side keeps working and
answers every access with ``apb_pslverr`` until the core has left reset. A
reset of the APB side alone abandons the access in progress without an answer.
The core finishes an access it had already seen, at most once, and is ready
for the next. In both cases the first access after the reset ends is carried
out exactly once, with the right data.

No port accepts a transfer while the logic behind it is in reset.
``map_ready`` and ``axis_tvalid`` fall at the first ``clk`` edge after
``rst_n`` falls. A handshake at that edge still takes place, and its grant or
packet is lost with the reset. Both stay low during core reset, and APB
accesses get ``apb_pslverr``.

With ``test_mode`` high, the synchronized resets follow their pins directly.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Content
   * - ``scan_in[3:0]``
     - chain c passes slice chain c of slices 0 to 7 in order, then ``scan_out[c]``
   * - ``scan_in[4]``
     - top flip-flops on ``clk``
   * - ``scan_in[5]``
     - top flip-flops on ``pclk``

The flip-flops of the reset synchronizers and the first stages of clock-domain
synchronizers are left out of the chains. The chains are stitched after
placement, and the RTL ties the scan outputs low.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The last changes
before it came from the first full pass through the flow. They added a
register station per column to the register fabric and put plain enables in
place of clock gates on the stream output's registers, whose enables follow
``axis_tready``. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The stream output became a two-entry queue after
the freeze, because ``axis_tready`` into the enables of its 274 data
registers missed setup by 244.5 ps in run verden_sca-p8. Four slice
changes followed from failing bench runs:

- the FFT stages drain their held differences while the next frame's
  inputs pause (run ``spectrum_pause``)
- the trigger's reference count refers to the newest sample when the
  reference cycle holds none (run ``grant_reach``)
- a window with an odd first sample ends from the packing register once its
  last sample is in (run ``window_pause``)
- a snapshot's trailer counts the frame in writing instead of waiting for
  its last word, so that a window behind the snapshot does not overrun (the
  last part of run ``readback``)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Slice area, standard cells with taps and macros, after global route (run slice-r8)
     - 14,282 um2
   * - Slice core at 53% of that area
     - 26,947 um2, taken as 177.120 x 152.820 um (27,067.5 um2, 52.8%)
   * - Slice die
     - 177.552 x 153.360 um
   * - Top die, 2:1, four slices and three channels wide
     - 747.792 x 373.950 um, channels of 11.664 um, strips of 4.320 um, spine of 56.430 um
