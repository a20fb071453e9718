"""Reference model of the burst quality unit of the slice.

The model is bit exact for the slicer, the power sums, the record queue,
the point memory ownership and the burst record packet (type 4).

Use ``slice_axis`` and ``slice_symbol`` for single symbols, and
``burst_records`` for a run of cycles. A run is given as one ``Cycle`` per
clock cycle, counted from the first cycle after reset, together with the
cycles in which a record's trailer was accepted (valid and ready both high).
Those handshakes are an input because the model does not time the packet
stream. ``record_packet`` builds the words of one packet.

Timing rules of the unit that the model follows:

* Events of one cycle are taken in this order: the trailer handshake, the
  fall of ``burst_enable``, ``clear_counters``, then the symbol.
* A record takes a slot in the cycle of its last symbol and is complete
  ``RECORD_LATENCY`` cycles later.
* ``lost_records`` and ``records_waiting`` are registered: a change made in
  cycle c shows in cycle c + 1.
"""

from dataclasses import dataclass, field
from typing import Iterable, List, Optional, Sequence, Set, Tuple

RECORD_SLOTS = 4
POINT_DEPTH = 256
RECORD_LATENCY = 5
COUNT_MAX = 0xFFFFFFFF
PACKET_TYPE = 4

_MASK32 = 0xFFFFFFFF
_MASK64 = 0xFFFFFFFFFFFFFFFF


def clamp_order(order: int) -> int:
    """Bits per axis after clamping: 0 gives 1, 7 to 15 give 6.

    >>> [clamp_order(order) for order in (0, 1, 6, 7, 15)]
    [1, 1, 6, 6, 6]
    """
    if order == 0:
        return 1
    if order > 6:
        return 6
    return order


def to_signed16(value: int) -> int:
    """Two's complement value of the low 16 bits."""
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def slice_axis(x: int, order: int) -> Tuple[int, int]:
    """Decision and error of one axis value x (signed 16 bit) for a clamped order.

    d = 2^(15 - m), p = (2 * clamp(floor(x / 2d), -2^(m-1), 2^(m-1) - 1) + 1) * d,
    e = x - p.

    >>> slice_axis(-32768, 1)
    (-16384, -16384)
    >>> slice_axis(32767, 1)
    (16384, 16383)
    >>> slice_axis(0, 2)
    (8192, -8192)
    >>> slice_axis(-1, 2)
    (-8192, 8191)
    >>> slice_axis(32767, 6)
    (32256, 511)
    """
    m = order
    d = 1 << (15 - m)
    level = x // (2 * d)
    level = max(-(1 << (m - 1)), min((1 << (m - 1)) - 1, level))
    decision = (2 * level + 1) * d
    return decision, x - decision


def slice_symbol(data: int, order: int) -> Tuple[Tuple[int, int], Tuple[int, int]]:
    """Decisions and errors of a symbol word (I in [31:16], Q in [15:0]).

    ``order`` is the burst's order as given; it is clamped here.
    Returns ((pI, eI), (pQ, eQ)).
    """
    m = clamp_order(order)
    return (slice_axis(to_signed16(data >> 16), m),
            slice_axis(to_signed16(data), m))


def symbol_powers(data: int, order: int) -> Tuple[int, int]:
    """Error power eI^2 + eQ^2 and signal power pI^2 + pQ^2 of one symbol.

    >>> symbol_powers(0x80007FFF, 1) == (16384 ** 2 + 16383 ** 2, 2 * 16384 ** 2)
    True
    """
    (p_i, e_i), (p_q, e_q) = slice_symbol(data, order)
    return e_i * e_i + e_q * e_q, p_i * p_i + p_q * p_q


@dataclass
class Cycle:
    """Inputs of the unit in one clock cycle."""
    symbol_valid: bool = False
    symbol_data: int = 0
    symbol_sid: int = 0
    symbol_first: bool = False
    symbol_last: bool = False
    symbol_order: int = 0
    burst_enable: bool = False
    clear_counters: bool = False


@dataclass
class Record:
    """One burst record, as it waits in a slot."""
    sid: int
    order: int
    points_included: bool
    count: int
    error_sum: int
    signal_sum: int
    sequence: int
    points: List[int]
    last_cycle: int

    @property
    def complete_cycle(self) -> int:
        """First cycle in which the record counts in records_waiting."""
        return self.last_cycle + RECORD_LATENCY + 1


@dataclass
class Trace:
    """Result of a run: records in sending order and the two status outputs per cycle."""
    records: List[Record] = field(default_factory=list)
    dropped: List[Tuple[int, str]] = field(default_factory=list)
    lost_records: List[int] = field(default_factory=list)
    records_waiting: List[int] = field(default_factory=list)
    errors: List[str] = field(default_factory=list)
    unsent: int = 0


def record_packet(record: Record, lost_records: int) -> List[int]:
    """Words of the burst record packet, header first, trailer last.

    ``lost_records`` is the counter value that goes into the trailer.
    """
    header = (record.sid & 0x3FFF) | (record.order << 14)
    if record.points_included:
        header |= 1 << 18
    else:
        header |= 1 << 19
    header |= (record.count & _MASK32) << 32
    words = [header, record.error_sum & _MASK64, record.signal_sum & _MASK64]
    if record.points_included:
        points = record.points[:min(record.count, POINT_DEPTH)]
        for index in range(0, len(points), 2):
            low = points[index]
            high = points[index + 1] if index + 1 < len(points) else 0
            words.append(low | (high << 32))
    words.append((record.sequence & _MASK32) | ((lost_records & _MASK32) << 32))
    return words


@dataclass
class _OpenBurst:
    sid: int
    order: int
    owns_points: bool
    count: int = 0
    error_sum: int = 0
    signal_sum: int = 0
    points: List[int] = field(default_factory=list)


def burst_records(cycles: Sequence[Cycle], trailer_cycles: Iterable[int]) -> Trace:
    """Run the unit over ``cycles`` (cycle 0 is the first after reset).

    ``trailer_cycles`` holds the cycles in which a trailer was accepted. The
    records are returned in the order they are sent. A trailer handshake for
    which no complete record waits is listed in ``Trace.errors``.
    """
    trailers: Set[int] = set(trailer_cycles)
    trace = Trace()
    queue: List[Record] = []
    burst: Optional[_OpenBurst] = None
    memory_busy = False
    sequence = 0
    lost = 0
    waiting = 0

    for cycle, inputs in enumerate(cycles):
        trace.lost_records.append(lost)
        trace.records_waiting.append(waiting)
        lost_now = 0

        # Trailer handshake
        if cycle in trailers:
            if not queue or queue[0].complete_cycle > cycle:
                trace.errors.append(f"cycle {cycle}: trailer accepted with no complete record")
            else:
                sent = queue.pop(0)
                trace.records.append(sent)
                if sent.points_included:
                    memory_busy = False

        # Burst enable low abandons the open burst
        if not inputs.burst_enable and burst is not None:
            if burst.owns_points:
                memory_busy = False
            burst = None

        # Symbol
        if inputs.symbol_valid and inputs.burst_enable:
            take = False
            if inputs.symbol_first:
                if burst is not None:
                    sequence += 1
                    lost_now += 1
                    trace.dropped.append((cycle, "interrupted"))
                    if burst.owns_points:
                        memory_busy = False
                owns = not memory_busy
                if owns:
                    memory_busy = True
                burst = _OpenBurst(inputs.symbol_sid & 0x3FFF, clamp_order(inputs.symbol_order), owns)
                take = True
            elif burst is not None:
                take = True
            if take:
                error, signal = symbol_powers(inputs.symbol_data, burst.order)
                burst.error_sum = (burst.error_sum + error) & _MASK64
                burst.signal_sum = (burst.signal_sum + signal) & _MASK64
                if burst.owns_points and burst.count < POINT_DEPTH:
                    burst.points.append(inputs.symbol_data & _MASK32)
                burst.count = min(burst.count + 1, COUNT_MAX)
                if inputs.symbol_last:
                    sequence += 1
                    if len(queue) < RECORD_SLOTS:
                        queue.append(Record(burst.sid, burst.order, burst.owns_points, burst.count,
                                            burst.error_sum, burst.signal_sum, sequence & _MASK32,
                                            burst.points, cycle))
                    else:
                        lost_now += 1
                        trace.dropped.append((cycle, "queue full"))
                        if burst.owns_points:
                            memory_busy = False
                    burst = None

        # Counters, visible from the next cycle
        base = 0 if inputs.clear_counters else lost
        lost = min(base + lost_now, COUNT_MAX)
        waiting = sum(1 for record in queue if record.complete_cycle <= cycle + 1)

    trace.unsent = len(queue)
    return trace


def expected_packets(trace: Trace, trailer_offer_cycles: Sequence[int]) -> List[List[int]]:
    """Packets of the trace's records, given the cycle each trailer was first offered.

    The trailer holds the lost_records value of the cycle before it is first
    offered, which is when it is loaded into the output register.
    """
    packets = []
    for record, offered in zip(trace.records, trailer_offer_cycles):
        packets.append(record_packet(record, trace.lost_records[offered - 1]))
    return packets
