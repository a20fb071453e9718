"""Reference model of the readback merge of verden_sca.

Each slice sends 64-bit words, each with a packet type and a flag for the
packet's last word. The merge pairs the words of one port into 128-bit beats.
The order of the beats of one port is fixed, while the interleaving of ports
depends on timing and is left free, so the model gives one beat list per port.
"""

from dataclasses import dataclass

PORTS = 8
FULL_KEEP = 0xFFFF
LOW_KEEP = 0x00FF
WORD_MASK = (1 << 64) - 1


@dataclass(frozen=True)
class Word:
    data: int
    last: bool
    user: int


@dataclass(frozen=True)
class Beat:
    port: int
    data: int
    keep: int
    last: bool
    user: int

    def matches(self, other):
        """Compare two beats, ignoring the upper word of a half beat."""
        mask = (1 << 128) - 1 if self.keep == FULL_KEEP else WORD_MASK
        return (self.port == other.port and self.keep == other.keep
                and self.last == other.last and self.user == other.user
                and (self.data & mask) == (other.data & mask))


def port_beats(port, words):
    """Beats of one port, in order.

    Two consecutive words of a packet form a beat, the earlier in [63:0]. A
    packet's last word ends its beat, so a packet with an odd number of words
    ends with a beat whose keep is 16'h00ff. Beats never mix two packets.
    """
    beats = []
    low = None
    for word in words:
        if low is None:
            if word.last:
                beats.append(Beat(port, word.data & WORD_MASK, LOW_KEEP, True, word.user))
            else:
                low = word
        else:
            data = ((word.data & WORD_MASK) << 64) | (low.data & WORD_MASK)
            beats.append(Beat(port, data, FULL_KEEP, word.last, low.user))
            low = None
    if low is not None:
        raise ValueError(f"port {port}: the last packet has no last word")
    return beats


def merge(streams):
    """Beats of every port, given the words that each port sends.

    streams maps a port number to its list of words. The result maps each
    port to its beats. With axis_tready high and every port holding beats,
    the stream carries ports 0 to 7 in order, one beat each, so every port
    that keeps sending gets one beat in any eight consecutive beats. When
    ports send in bursts, the interleaving depends on the timing of the
    merge stages along the spine and is not modelled.
    """
    return {port: port_beats(port, words) for port, words in streams.items()}


def read_words(path):
    """Words of a stream case file: one hex line per word.

    A line is {port[3:0], last[3:0], user[3:0], data[63:0]}, 19 hex digits.
    Lines starting with // are comments.
    """
    streams = {port: [] for port in range(PORTS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 19:
                raise ValueError(f"{path}:{number}: expected 19 hex digits")
            value = int(text, 16)
            port = value >> 72
            last = (value >> 68) & 0xF
            if port >= PORTS or last > 1:
                raise ValueError(f"{path}:{number}: bad port or last field")
            streams[port].append(Word(value & WORD_MASK, bool(last), (value >> 64) & 0xF))
    return streams


def write_words(path, streams, order, header):
    """Write a stream case file with the words sent in the given port order."""
    position = {port: 0 for port in streams}
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for port in order:
            word = streams[port][position[port]]
            position[port] += 1
            handle.write(f"{port:01x}{int(word.last):01x}{word.user:01x}{word.data:016x}\n")


def format_beat(beat):
    return f"{beat.port} {beat.keep:04x} {int(beat.last)} {beat.user:x} {beat.data:032x}"


def parse_beat(text):
    port, keep, last, user, data = text.split()
    return Beat(int(port), int(data, 16), int(keep, 16), last == "1", int(user, 16))


def read_beats(path):
    """Beats of a beat file, one per line as written by format_beat."""
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                beats.append(parse_beat(text))
    return beats


def compare(expected, observed):
    """Differences between expected beats per port and the observed stream.

    observed is the list of beats in the order they left the block. Returns a
    list of messages, empty when every port got exactly its beats in order.
    """
    problems = []
    by_port = {port: [] for port in range(PORTS)}
    for beat in observed:
        if beat.port not in by_port:
            problems.append(f"beat with port {beat.port}")
            continue
        by_port[beat.port].append(beat)
    for port in range(PORTS):
        wanted = expected.get(port, [])
        seen = by_port[port]
        for index, (want, got) in enumerate(zip(wanted, seen)):
            if not want.matches(got):
                problems.append(f"port {port} beat {index}: expected {format_beat(want)}, got {format_beat(got)}")
                break
        if len(seen) != len(wanted):
            problems.append(f"port {port}: expected {len(wanted)} beats, got {len(seen)}")
    return problems
