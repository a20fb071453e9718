Burst quality
=============

The burst quality unit ``sca_burst`` measures how well each upstream burst of
its port was received. For every symbol of a burst it finds the nearest point
of the burst's square QAM constellation and adds the error power and the
signal power to two sums. When the burst ends, the sums, the symbol count, the
SID and the order form a record, and the unit sends the record as a burst
record packet (type 4). The first 256 symbols of a burst can be kept in the
point memory and sent with the record.

This document refines the Interface specification, sections Burst quality
and Packets, which remains binding.

Ports
-----

The slice registers every input before it reaches the unit.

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
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable of the clock gates, test mode
   * - ``symbol_valid``
     - in
     - 1
     - a symbol is present, at most one in any four cycles
   * - ``symbol_data``
     - in
     - 32
     - I in [31:16], Q in [15:0], two's complement
   * - ``symbol_sid``, ``symbol_order``
     - in
     - 14, 4
     - SID and bits per axis, used from the first symbol of a burst
   * - ``symbol_first``, ``symbol_last``
     - in
     - 1 each
     - first and last symbol of a burst
   * - ``burst_enable``
     - in
     - 1
     - ``CONTROL.burst_enable``
   * - ``clear_counters``
     - in
     - 1
     - one-cycle pulse of ``COMMAND.clear_counters``
   * - ``lost_records``
     - out
     - 32
     - ``LOST_RECORDS``
   * - ``records_waiting``
     - out
     - 3
     - ``STATUS.records_waiting``, 0 to 4
   * - ``packet_valid``, ``packet_ready``
     - out, in
     - 1 each
     - packet word handshake, AXI4-Stream rules
   * - ``packet_data``, ``packet_last``
     - out
     - 64, 1
     - packet word, set on the trailer
   * - ``packet_type``
     - out
     - 4
     - always 4

Every output is driven from a register, except ``packet_type``, which is a
constant.

Bursts
------

A symbol is taken when ``symbol_valid`` and ``burst_enable`` are both high. A
burst starts with a symbol that has ``symbol_first`` set and ends with one that
has ``symbol_last`` set. Both are set for a one-symbol burst. The SID and the
order are taken from the first symbol, and the order is clamped so that 0
becomes 1 and 7 to 15 become 6. A symbol without ``symbol_first`` that arrives
outside a burst is ignored.

The unit works on a symbol for four cycles and relies on the interface rule of
at most one symbol in any four cycles. Symbols that come closer give undefined
sums.

Slicer and powers
-----------------

For order m the points of each axis lie at odd multiples of
``d = 2^(15-m)``. For an axis value x (signed 16 bits) the decision is
``p = (2 * clamp(floor(x / 2d), -2^(m-1), 2^(m-1) - 1) + 1) * d`` and the error
is ``e = x - p``. For a 16-bit x the clamp does not change the value. The
decision p is then x with its low 16 - m bits replaced by a one followed by
zeros, and e is the low 16 - m bits of x with the top one of them inverted,
read as a signed number.

Per symbol the error power is ``eI^2 + eQ^2`` and the signal power is
``pI^2 + pQ^2``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - error e per axis
     - ``-d`` to ``d - 1``, so ``e^2 <= 2^(30-2m) <= 2^28``
   * - decision p per axis
     - ``-(2^15 - d)`` to ``2^15 - d``, so ``p^2 < 2^30``
   * - error power per symbol
     - at most ``2^29``
   * - signal power per symbol
     - below ``2^31``
   * - error sum, signal sum
     - 64 bits, modulo ``2^64``
   * - symbol count
     - 32 bits, saturating at ``0xffffffff``

The sums cannot wrap before ``2^33`` symbols, and the count saturates only for
a burst of more than ``2^32 - 1`` symbols.

Records
-------

The unit holds four record slots. A record takes a slot in the cycle its last
symbol is taken. Its sums are final and written five cycles later, and from
the sixth cycle on the record counts in ``records_waiting`` and can be sent.
``records_waiting`` is the number of complete records whose trailer has not
yet been accepted. Records are sent in the order of their last symbols.

A last symbol that finds all four slots taken (by records that wait, are being
sent or are still being summed) discards its record and adds one to
``LOST_RECORDS``. A record does not overwrite another.

Every burst that ends gets a sequence number, the number of bursts that have
ended since reset with this one included, modulo ``2^32``. A burst ends at its
last symbol or when a first symbol interrupts it. Recorded and lost bursts are
both numbered, so a gap in the sequence numbers of the records shows how many
were lost. A burst that is abandoned because ``burst_enable`` falls is neither
numbered nor counted as lost.

``LOST_RECORDS`` counts discarded records and bursts ended by a first symbol.
It saturates at ``0xffffffff``. ``clear_counters`` sets it to zero, and a loss
in the same cycle as ``clear_counters`` is counted after the clear.

Point memory
------------

The point memory is a ``fakeram7_256x32`` macro behind the wrapper
``sca_sram_256x32``. Point i of a burst is its symbol word i, stored unchanged
at address i for i below 256.

A burst takes the memory at its first symbol if the memory is free. The burst
holds the memory while it is open, and its record holds it until the record's
trailer is accepted. The memory is freed earlier when the burst is ended by a
first symbol, when it is abandoned, and when its record is discarded. A burst
that takes the memory writes its first ``min(count, 256)`` symbols and its
record has header bit 18 set. A burst that finds the memory held writes
nothing and its record has bit 19 set instead.

Reads and writes never meet, so the memory needs no arbitration. Only the
holder uses the memory. A burst writes while it is open, and its record reads
only after the burst has ended and the record is complete. The testbench
checks that no cycle has both a write and a read request.

In test mode the wrapper holds the macro enable low, so scan shift and capture
cannot write it.

Packet
------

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
     - order after clamping
   * -
     - [18]
     - points included
   * -
     - [19]
     - points lost
   * -
     - [63:32]
     - symbol count
   * - 1
     - [63:0]
     - error sum
   * - 2
     - [63:0]
     - signal sum
   * - point word k
     - [31:0], [63:32]
     - points 2k and 2k + 1, only with points included
   * - trailer
     - [31:0]
     - sequence number of the burst
   * -
     - [63:32]
     - ``LOST_RECORDS`` in the cycle before the trailer is first offered

A record with points has ``ceil(min(count, 256) / 2)`` point words. With an
odd number of points the last point word has zero in [63:32]. Unused header
bits are zero.

The words follow AXI4-Stream rules. A word stays on ``packet_data`` with
``packet_valid`` high until ``packet_ready`` is high, and ``packet_type`` is 4
on every word.

With the last symbol in cycle c and no other packet of the unit in progress,
the header is offered from cycle c + 7. With ``packet_ready`` high the header
and both sums go out in consecutive cycles. A point word is offered no
earlier than four cycles after the header or the previous point word is first
offered, because every point word takes two reads of the single-port memory.
The trailer follows the last point word, or the signal sum when there are no
points. The next header is offered no earlier than the second cycle after a
trailer is accepted.

When requests meet
------------------

Events of one cycle are taken in this order: a trailer that is accepted, the
fall of ``burst_enable``, ``clear_counters``, then the symbol.

* A burst that starts while records wait is taken as usual. It gets the point
  memory only if no record holds it.
* A last symbol that finds the four slots taken discards its record (section
  Records). If the burst held the point memory, the memory is freed in that
  cycle.
* A symbol with ``symbol_first`` inside a burst ends that burst without a
  record, numbers it and counts it in ``LOST_RECORDS``. The symbol starts the
  new burst in the same cycle. If the ended burst held the point memory, the
  new burst takes it over. If the symbol also has ``symbol_last`` set, the
  one-symbol burst ends in the same cycle with the next sequence number, and
  ``LOST_RECORDS`` can grow by two.
* When ``burst_enable`` is low, no symbol is taken, and an open burst is
  abandoned in the first such cycle. It leaves no record, gets no sequence
  number, is not counted as lost and frees the point memory if it held it.
  Records that already have a slot are finished and sent. After
  ``burst_enable`` rises again, symbols are ignored until the next first
  symbol.
* A trailer accepted in the cycle of a first symbol frees the point memory
  for the new burst. A trailer accepted in the cycle of a last symbol frees
  its slot for the new record.
* A reset clears all bursts, records and counters. A packet that is in
  progress is lost.

Implementation
--------------

The unit has five parts:

* the tracker (``sca_burst_tracker``) for burst state, slots, memory
  ownership and counters
* the power path (``sca_burst_power``, with ``sca_burst_square``)
* the record slots (``sca_burst_records``)
* the memory port (``sca_burst_points``)
* the packet sender (``sca_burst_sender``)

With the symbol taken in cycle c, the work is spread as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - c
     - burst state, slot, count and sequence number updated, the record's
       header fields written, the symbol held, I sliced
   * - c + 1
     - point written, I squared, Q sliced
   * - c + 2
     - Q squared, I powers added to the low 32 bits of the sums
   * - c + 3
     - Q powers added to the low halves, carry added to the high halves
   * - c + 4
     - last carry added to the high halves
   * - c + 5
     - sums written into the slot
   * - c + 6
     - record counted in ``records_waiting``

The sums of a new burst are cleared in cycle c + 1 of its first symbol. The
previous record has taken its sums by then, because symbols are at least four
cycles apart.

The slicer keeps each error as a ones' complement magnitude g and a sign s,
so the square is ``g^2 + s * (2g + 1)``. The squarer forms the partial
products of the 14-bit magnitude and folds rows whose columns do not overlap
into nine rows. Four levels of 3:2 compressors reduce them to two rows, which
are registered. The signal power per axis is built from the decision
level r as ``(4r(r + 1) + 1) * 2^(30-2m)``, so it needs only a 5-bit product.
One squarer and one level product serve I and Q in turn.

The symbol and slice registers, the squarer rows, the low and high halves of
the sums, the burst header, the count, the sequence number, ``LOST_RECORDS``,
each slot's header fields and sums, the two point data registers and the
output word are clocked through ``sca_clock_gate``.

Verification
------------

``model/burst.py`` is the reference model. ``slice_axis``, ``slice_symbol``
and ``symbol_powers`` give the slicer and the powers of one symbol.
``burst_records`` runs a list of per-cycle inputs and returns the records in
sending order together with ``records_waiting`` and ``LOST_RECORDS`` for every
cycle. It is given the cycles in which trailers were accepted, because it does
not time the packet stream. ``record_packet`` builds the words of one packet.

The unit testbench is ``tests/burst/tb_burst.sv``. It plays a case from
``tests/cases/burst_*.txt``, which ``tests/burst/make_cases.py`` generates,
and logs every accepted word, every trailer offer and every change of the two
status outputs. It checks the stream rules, the constant packet type, known
values on the control outputs, the symbol spacing of the case and that the
point memory never gets a read and a write request in one cycle.
``tests/burst/run_burst.py`` compiles the testbench with Icarus Verilog and
the kit's cell models, runs every case and compares each packet word,
``records_waiting`` and ``lost_records`` in every cycle with the model. With
``--wrong-expected`` it flips one bit of the first expected word of every
case, and every case must then fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``orders``
     - every order 0 to 15, values on and next to every decision boundary and
       point, -32768 and 32767
   * - ``queue``
     - six bursts with ``packet_ready`` low, so four records wait and the
       later ones are lost, an interrupt and a discard in one cycle, then
       one-symbol bursts four cycles apart
   * - ``short_after_long``
     - a short burst after a long one whose record waits, counts of 255, 256,
       257 and 400
   * - ``first_inside``
     - first symbols inside bursts, with and without a full queue, and
       ``clear_counters`` in the cycle of two losses
   * - ``enable``
     - ``burst_enable`` low from reset, falling inside a burst and while a
       packet is sent, rising with a first symbol
   * - ``same_cycle``
     - trailers accepted in the cycle of a first symbol and of a last symbol
       with all four slots taken
   * - ``random``
     - 22,000 cycles of random bursts, gaps, ``packet_ready``, enables and
       clears
