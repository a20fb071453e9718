"""Reference model of the capture trigger, time base, window selection and
capture-window packet of one VERDEN-SCA slice.

The model runs on the values at the slice ports, one entry per ``clk``
cycle. A value "in port cycle p" is sampled by rising edge p into the slice
input registers, so the slice works on it in cycle p + 1. The cycle numbers
of every result are port cycles of the same count.

What the model takes from the run instead of computing it is the cycle in
which each window's trailer left the window reader (``closes``). That cycle
depends on the stream and on the spectrum and burst packets, which the model
does not follow. Everything else (grant conversion, entry match, drops, the
queue, the opening cycle of each window, the age check, the samples of each
window, the packet words and the register values) is computed here.

Timing of the trigger, counted from the input-register cycle T of a grant:

* T: match against MATCH and MASK, conversion with PRETRIGGER, the time base
  and CONTROL.trigger_enable as they are in cycle T.
* T + 1: the two sums of the conversion.
* T + 2: ARM is applied, lowest entry wins, drop checks (no time base,
  ``D < -1792``, eight grants queued in cycle T + 2). Accepted grants enter
  the queue and one-shot entries are disarmed at the end of T + 2.
* The queue head is loaded one cycle after it becomes the head, and its age
  is registered the cycle after. A head can open at T + 5 at the earliest.
* Open decision in cycle X: the head opens when no window is open, no open is
  in flight, and ``newest - first >= 0``, where newest is the index of the
  newest sample in the input register by cycle X - 5 (the one in that cycle,
  or the last before it when the cycle holds none). It is dropped instead
  when that difference exceeds 1,792.
* The reader starts in X + 1, which also samples CAPTURE_LENGTH, and the
  window counts as open (STATUS bit 1) from X + 2 until its close cycle.
"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
RING_SAMPLES = 2048
REACH = 1792
QUEUE_DEPTH = 8
ENTRY_COUNT = 8
SHARE_LIMIT = 1472

# Payload words held in the slice when the stream is stalled from before the
# window opens: the output and skid registers of the readback, the window
# output register and four reorder slots, the header taking one place.
STALL_PAYLOAD_WORDS = 6

# Cycles from the stream's ready to a fetch, used only to refuse a verdict
# when a stall ends too close to the writer's lap.
STALL_MARGIN = 8

REGISTER_CONTROL = 0x000
REGISTER_STATUS = 0x001
REGISTER_PRETRIGGER = 0x002
REGISTER_CAPTURE_LENGTH = 0x003
REGISTER_AVERAGE_SHIFT = 0x004
REGISTER_COMMAND = 0x005
REGISTER_DROPPED_GRANTS = 0x006
REGISTER_OVERRUNS = 0x007
REGISTER_LOST_RECORDS = 0x008
REGISTER_FRAME_COUNT = 0x009
REGISTER_SCRATCH = 0x00A
REGISTER_MATCH = 0x010
REGISTER_MASK = 0x011
REGISTER_ARM = 0x012


def signed32(value):
    """Return a 32-bit value as a signed integer."""
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def grant_word(start, sid, iuc, port=0, length=0):
    """Pack a grant word from its fields."""
    return ((start & MASK32) | (sid & 0x3FFF) << 32 | (iuc & 0xF) << 46
            | (port & 0x7) << 50 | (length & 0x7FF) << 53)


def split_grant(word):
    """Return the fields of a grant word as a dict."""
    return {
        "start": word & MASK32,
        "sid": word >> 32 & 0x3FFF,
        "iuc": word >> 46 & 0xF,
        "port": word >> 50 & 0x7,
        "length": word >> 53 & 0x7FF,
    }


def merge_bytes(old, new, strobe, width_mask):
    """Apply byte strobes of a register write and keep the register's bits."""
    value = old
    for lane in range(4):
        if strobe >> lane & 1:
            lane_mask = 0xFF << (8 * lane)
            value = (value & ~lane_mask) | (new & lane_mask)
    return value & width_mask


@dataclass
class Entry:
    """One trigger entry: MATCH, MASK and ARM."""

    match: int = 0
    mask: int = 0
    armed: bool = False
    repeat: bool = False

    def matches(self, sid, iuc):
        """True when the grant's SID and IUC match, arming aside."""
        sid_ok = ((sid ^ self.match) & self.mask & 0x3FFF) == 0
        iuc_ok = ((iuc ^ (self.match >> 16)) & (self.mask >> 16) & 0xF) == 0
        return sid_ok and iuc_ok


@dataclass
class Window:
    """A window that was opened, with what it holds."""

    grant_cycle: int
    open_cycle: int
    first: int
    time: int
    sid: int
    iuc: int
    entry: int
    length: int
    age: int
    payload_words: int = 0
    close_cycle: int = None
    overrun: bool = False
    sent: int = 0
    dropped_at_trailer: int = 0
    words: list = field(default_factory=list)


def payload(first, words, sample):
    """Payload words of a window: word k holds samples first + 2k (low) and
    first + 2k + 1 (high)."""
    result = []
    for k in range(words):
        low = sample(first + 2 * k)
        high = sample(first + 2 * k + 1)
        result.append((high & MASK32) << 32 | (low & MASK32))
    return result


def header_word(window):
    """Header word of a capture-window packet."""
    return ((window.time & MASK32) | window.sid << 32 | window.iuc << 46
            | window.entry << 50 | window.length << 53)


def trailer_word(sent, overrun, dropped):
    """Trailer word of a capture-window packet."""
    return (sent & 0xFFFF) | (1 << 16 if overrun else 0) | (dropped & MASK32) << 32


def packet_words(window, sample):
    """All words of a capture-window packet: header, payload and trailer."""
    words = [header_word(window)]
    words += payload(window.first, window.sent, sample)
    words.append(trailer_word(window.sent, window.overrun, window.dropped_at_trailer))
    return words


class Stimulus:
    """Port values per cycle, built from a list of events.

    Levels (rst_n, smp_valid, rb_ready) hold until changed. Pulses (grant,
    sync, register requests) last one cycle.
    """

    def __init__(self, cycles):
        self.cycles = cycles
        self.rst_n = [0] * cycles
        self.smp_valid = [0] * cycles
        self.rb_ready = [1] * cycles
        self.grant = [None] * cycles
        self.sync = [0] * cycles
        self.request = [None] * cycles

    @classmethod
    def from_events(cls, cycles, events):
        """Build from (cycle, kind, values) events as in a vector file."""
        stim = cls(cycles)
        levels = {"rst_n": 0, "smp_valid": 0, "rb_ready": 1}
        by_cycle = {}
        for cycle, kind, values in events:
            by_cycle.setdefault(cycle, []).append((kind, values))
        for cycle in range(cycles):
            for kind, values in by_cycle.get(cycle, []):
                if kind in levels:
                    levels[kind] = values[0]
                elif kind == "grant":
                    stim.grant[cycle] = values[0]
                elif kind == "sync":
                    stim.sync[cycle] = 1
                elif kind == "write":
                    stim.request[cycle] = (True, values[0], values[1], values[2])
                elif kind == "read":
                    stim.request[cycle] = (False, values[0], 0, 0)
                else:
                    raise ValueError(f"unknown event {kind}")
            stim.rst_n[cycle] = levels["rst_n"]
            stim.smp_valid[cycle] = levels["smp_valid"]
            stim.rb_ready[cycle] = levels["rb_ready"]
        return stim


class SliceModel:
    """Cycle model of the trigger side of a slice and the window packets.

    ``sample`` maps a sample index to its 32-bit value. ``closes`` lists the
    close cycle of each window in order, as seen in the run.
    """

    def __init__(self, stim, sample, closes=(), reach=REACH):
        self.stim = stim
        self.sample = sample
        self.closes = list(closes)
        self.reach = reach
        self.windows = []
        self.answers = []
        self.answer_kinds = []
        self.drops = []
        self.port_index = {}

    # REGISTER HELPERS
    def _reset(self):
        self.sample_count = 0
        self.sync_index = 0
        self.map_count = 0
        self.base_valid = False
        self.valid_delay = [0, 0, 0]
        self.reference = 0
        self.control = 0
        self.pretrigger = 0
        self.capture_words = 128
        self.average_shift = 0
        self.scratch = 0
        self.entries = [Entry() for _ in range(ENTRY_COUNT)]
        self.match = None
        self.check = None
        self.queue = []
        self.head_loaded = False
        self.head_first = 0
        self.age_valid = False
        self.age = 0
        self.age_borrow = False
        self.ring_filled = False
        self.open_valid = False
        self.open_window = None
        self.drop_count = 0
        self.dropped = 0
        self.overruns = 0
        self.clear_counters = False

    def _busy(self, cycle):
        for window in self.windows:
            close = window.close_cycle
            if window.open_cycle + 2 <= cycle and (close is None or cycle <= close):
                return True
        return False

    def _read(self, address, cycle):
        status = (int(self.base_valid) | int(self._busy(cycle)) << 1
                  | len(self.queue) << 2)
        simple = {
            REGISTER_CONTROL: self.control,
            REGISTER_STATUS: status,
            REGISTER_PRETRIGGER: self.pretrigger,
            REGISTER_CAPTURE_LENGTH: self.capture_words << 1,
            REGISTER_AVERAGE_SHIFT: self.average_shift,
            REGISTER_DROPPED_GRANTS: self.dropped,
            REGISTER_OVERRUNS: self.overruns,
            REGISTER_SCRATCH: self.scratch,
        }
        if address in simple:
            return simple[address]
        if 0x010 <= address < 0x030:
            entry = self.entries[(address - 0x010) >> 2]
            field_index = address & 3
            if field_index == 0:
                return entry.match
            if field_index == 1:
                return entry.mask
            if field_index == 2:
                return int(entry.armed) | int(entry.repeat) << 1
        return 0

    def _write(self, address, data, strobe):
        if address == REGISTER_CONTROL:
            self.control = merge_bytes(self.control, data, strobe, 0x7)
        elif address == REGISTER_PRETRIGGER:
            self.pretrigger = merge_bytes(self.pretrigger, data, strobe, 0x7FF)
        elif address == REGISTER_CAPTURE_LENGTH:
            value = merge_bytes(self.capture_words << 1, data, strobe, 0xFFE)
            self.capture_words = value >> 1
        elif address == REGISTER_AVERAGE_SHIFT:
            self.average_shift = merge_bytes(self.average_shift, data, strobe, 0x7)
        elif address == REGISTER_SCRATCH:
            self.scratch = merge_bytes(self.scratch, data, strobe, MASK32)
        elif 0x010 <= address < 0x030:
            entry = self.entries[(address - 0x010) >> 2]
            field_index = address & 3
            if field_index == 0:
                entry.match = merge_bytes(entry.match, data, strobe & 7, 0xF3FFF)
            elif field_index == 1:
                entry.mask = merge_bytes(entry.mask, data, strobe & 7, 0xF3FFF)
            elif field_index == 2 and strobe & 1:
                entry.armed = bool(data & 1)
                entry.repeat = bool(data & 2)
                return "arm"
        return None

    # MAIN LOOP
    def run(self):
        """Simulate every cycle. Returns self with windows, drops and
        answers filled in."""
        stim = self.stim
        self._reset()
        in_valid = in_sync = 0
        in_grant = None
        in_request = None
        index_of_count = 0
        for cycle in range(1, stim.cycles):
            port = cycle - 1
            if stim.rst_n[port]:
                in_valid = stim.smp_valid[port]
                in_sync = stim.sync[port]
                in_grant = stim.grant[port]
                in_request = stim.request[port]
            else:
                in_valid = in_sync = 0
                in_grant = None
                in_request = None
            if not stim.rst_n[cycle]:
                self._reset()
                continue
            if in_valid:
                self.port_index[index_of_count] = port
                index_of_count += 1

            # Stage 1
            next_check = None
            if in_grant is not None:
                fields = split_grant(in_grant)
                first_time = (fields["start"] - self.pretrigger) & MASK32
                now = 0 if in_sync else self.map_count
                offset = self.sample_count if in_sync else self.sync_index
                next_check = {
                    "valid": bool(self.control & 1),
                    "base": bool(in_sync) or self.base_valid,
                    "hit": [entry.matches(fields["sid"], fields["iuc"])
                            for entry in self.entries],
                    "distance": signed32(first_time - now),
                    "first": (first_time + offset) & MASK32,
                    "time": first_time,
                    "sid": fields["sid"],
                    "iuc": fields["iuc"],
                    "length": fields["length"],
                    "grant_cycle": port,
                }

            # Stage 2
            push = None
            drop_arrival = 0
            disarm = None
            check = self.check
            if check is not None and check["valid"]:
                armed_hit = [hit and entry.armed
                             for hit, entry in zip(check["hit"], self.entries)]
                if any(armed_hit):
                    winner = armed_hit.index(True)
                    too_far = check["distance"] < -self.reach
                    full = len(self.queue) >= QUEUE_DEPTH
                    if check["base"] and not too_far and not full:
                        push = dict(check, entry=winner)
                        if not self.entries[winner].repeat:
                            disarm = winner
                    else:
                        drop_arrival = 1
                        reason = ("no time base" if not check["base"]
                                  else "out of reach" if too_far else "queue full")
                        self.drops.append((check["grant_cycle"], reason))

            # Open decision
            busy = self._busy(cycle)
            pop = (self.age_valid and not busy and not self.open_valid
                   and signed32(self.age) >= 0)
            open_now = (pop and signed32(self.age) <= self.reach
                        and not (self.age_borrow and not self.ring_filled))
            drop_open = int(pop and not open_now)
            if drop_open:
                self.drops.append((self.queue[0]["grant_cycle"], "too old at open"))

            # Register requests
            answer = None
            write_result = None
            if in_request is not None:
                is_write, address, data, strobe = in_request
                if is_write:
                    answer = (cycle + 1, 0)
                else:
                    answer = (cycle + 1, self._read(address, cycle))
            command = 0
            if in_request is not None and in_request[0]:
                _, address, data, strobe = in_request
                if address == REGISTER_COMMAND and strobe & 1:
                    command = data & 0xF
                else:
                    write_result = (address, data, strobe)
            if answer is not None:
                self.answers.append(answer)
                self.answer_kinds.append("write" if in_request[0] else "read")

            # Capture side events in this cycle
            if self.open_valid:
                window = self.open_window
                window.payload_words = max(self.capture_words, 1)
            trailer_events = [w for w in self.windows if w.close_cycle == cycle]
            for window in trailer_events:
                window.dropped_at_trailer = self.dropped
                self._decide(window)

            # EDGE
            if self.clear_counters:
                self.dropped = 0
                self.overruns = 0
            else:
                self.dropped = min(MASK32, self.dropped + self.drop_count)
                overrun_event = sum(1 for w in trailer_events if w.overrun)
                self.overruns = min(MASK32, self.overruns + overrun_event)
            self.clear_counters = bool(command & 8)
            self.drop_count = drop_arrival + drop_open

            head = self.queue[0] if self.queue else None
            new_age = (self.reference - 1 - self.head_first) & MASK32
            new_borrow = self.head_first >= self.reference
            self.ring_filled = self.ring_filled or self.reference >= 2048
            new_age_valid = self.head_loaded and not pop
            if not self.head_loaded and head is not None:
                self.head_first = head["first"]
            self.head_loaded = False if pop else (self.head_loaded or bool(self.queue))
            self.age = new_age
            self.age_borrow = new_borrow
            self.age_valid = new_age_valid

            self.open_valid = open_now
            if open_now:
                entry = self.queue[0]
                window = Window(
                    grant_cycle=entry["grant_cycle"], open_cycle=cycle,
                    first=entry["first"], time=entry["time"], sid=entry["sid"],
                    iuc=entry["iuc"], entry=entry["entry"], length=entry["length"],
                    age=signed32(self.age))
                order = len(self.windows)
                if order < len(self.closes):
                    window.close_cycle = self.closes[order]
                self.windows.append(window)
                self.open_window = window
            if pop:
                self.queue.pop(0)
            if push is not None:
                self.queue.append(push)

            if disarm is not None:
                self.entries[disarm].armed = False
            if write_result is not None:
                self._write(*write_result)

            self.check = self.match
            self.match = next_check

            # Time base
            self.reference = (self.reference + self.valid_delay[2]) & MASK32
            self.valid_delay = [in_valid] + self.valid_delay[:2]
            if in_sync:
                self.sync_index = self.sample_count
                self.map_count = in_valid
                self.base_valid = True
            else:
                self.map_count = (self.map_count + in_valid) & MASK32
            self.sample_count = (self.sample_count + in_valid) & MASK32

        for window in self.windows:
            if window.close_cycle is None:
                self._decide(window)
        return self

    # WINDOW CONTENT
    def _lap_cycle(self, word):
        """Port cycle in which the write register holds ring word ``word``."""
        index = 2 * word + 1
        if index not in self.port_index:
            return None
        return self.port_index[index] + 2

    def _decide(self, window):
        """Decide overrun and the words sent, once the window has closed or
        the run has ended."""
        stim = self.stim
        words = window.payload_words
        odd = window.first & 1
        start = window.open_cycle + 1
        end = window.close_cycle if window.close_cycle is not None else stim.cycles - 1
        lost = (window.first >> 1) + STALL_PAYLOAD_WORDS + odd
        lap = self._lap_cycle(lost + RING_SAMPLES // 2)
        stalled = [not stim.rb_ready[c] for c in range(start, end + 1)]
        if words <= STALL_PAYLOAD_WORDS or lap is None or lap > end or not any(stalled):
            overrun = False
        elif all(stalled[:lap - start + 1]):
            overrun = True
        else:
            resume = next(c for c in range(start, lap + 1) if stim.rb_ready[c])
            still_ready = all(stim.rb_ready[c] for c in range(resume, end + 1))
            if still_ready and resume + STALL_MARGIN <= lap:
                overrun = False
            else:
                raise ValueError("stall too close to the lap to call")
        window.overrun = overrun
        window.sent = STALL_PAYLOAD_WORDS if overrun else words
        window.words = packet_words(window, self.sample)


def feed_check(frames, sample, sync_index):
    """Check spectrum-feed frames: each holds 256 consecutive samples from a
    multiple of 256, with the MAP time of its first sample. ``frames`` is a
    list of (samples, frame_time). Returns a list of problems."""
    problems = []
    for number, (samples, frame_time) in enumerate(frames):
        first = (frame_time + sync_index) & MASK32
        if first % 256:
            problems.append(f"frame {number}: first index {first} is not a frame start")
        if len(samples) != 256:
            problems.append(f"frame {number}: {len(samples)} samples")
        for offset, value in enumerate(samples):
            if value != sample(first + offset):
                problems.append(f"frame {number}: sample {offset} is {value:#x}")
                break
    return problems
