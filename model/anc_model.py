from dataclasses import dataclass, field

BLANK = 0x200
ONES = 0x3FF
ZERO = 0x000
ADF = (ZERO, ONES, ONES)
TRS_WORDS = 4
OUT_OFFSET = 8
SIG_DEPTH = 16
RULE_COUNT = 64
PAYLOAD_ID = (0x41, 0x01)
PAYLOAD_ID_LINK_WORD = 3

LINK_NS = 20.0
CORE_NS = 8.333
SKEW_TIMEOUT_RESET = 927
NOMINAL_LENGTH = 741
EARLY_MARGIN = 2

# counter offsets inside a link block at 20h + 16k
RX_PACKETS = 0
RX_PARITY_ERRORS = 1
RX_CHECKSUM_ERRORS = 2
RX_FORMAT_ERRORS = 3
RX_DROPPED = 4
DESKEW_NO_ROOM = 5
EMPTY_LINES = 6
TX_NO_ROOM = 7
TX_HELD_BACK = 8
TX_COMPLETED = 9
TX_STALE_LINES = 10
TRS_LOST = 11
LINK_COUNTERS = 12

DUPLICATES = 0x10
TABLE_FULL = 0x11
RULE_DROPS = 0x12


def link_counter(link, offset):
    return 0x20 + 16 * link + offset


# link words

def parity8(value):
    return bin(value & 0xFF).count("1") & 1


def with_parity(value):
    value &= 0xFF
    even = parity8(value)
    return value | (even << 8) | ((even ^ 1) << 9)


def parity_ok(word):
    even = parity8(word)
    return ((word >> 8) & 1) == even and ((word >> 9) & 1) == (even ^ 1)


def checksum(words):
    total = sum(word & 0x1FF for word in words) & 0x1FF
    return total | ((((total >> 8) & 1) ^ 1) << 9)


def xyz_code(line):
    # the line number modulo 8 goes into F, V and H with valid protection bits, so output lines can be told apart
    f = (line >> 2) & 1
    v = (line >> 1) & 1
    h = line & 1
    protection = ((v ^ h) << 3) | ((f ^ h) << 2) | ((f ^ v) << 1) | (f ^ v ^ h)
    return 0x200 | (f << 8) | (v << 7) | (h << 6) | (protection << 2)


def make_packet(did, sdid, user_words):
    """Packet words from DID to CS, without the ADF."""
    body = [with_parity(did), with_parity(sdid), with_parity(len(user_words))] + list(user_words)
    return tuple(body + [checksum(body)])


def packet_did(words):
    return words[0] & 0xFF


def packet_sdid(words):
    return words[1] & 0xFF


def packet_dc(words):
    return words[2] & 0xFF


def is_payload_id(words):
    return (packet_did(words), packet_sdid(words)) == PAYLOAD_ID and packet_dc(words) > PAYLOAD_ID_LINK_WORD


def crc16(words):
    crc = 0xFFFF
    for word in words:
        for bit in range(9, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def signature(words):
    payload = list(words[2:-1])
    if is_payload_id(words):
        # the parity bits 9:8 follow the channel field in bits 7:6, so both are left out
        payload[1 + PAYLOAD_ID_LINK_WORD] &= 0x3F
    return (packet_did(words) << 24) | (packet_sdid(words) << 16) | crc16(payload)


def transmit_words(words, link):
    """Packet as transmit port `link` sends it: ST 352 link number, parity and checksum regenerated."""
    body = list(words[:-1])
    if is_payload_id(words):
        index = 3 + PAYLOAD_ID_LINK_WORD
        body[index] = with_parity((body[index] & 0x3F) | (link << 6))
    return tuple(body + [checksum(body)])


# rule table

def rule_word(did, sdid, mask, dedup=False, sdid_care=True, valid=True):
    return (int(valid) << 22) | ((did & 0xFF) << 14) | ((sdid & 0xFF) << 6) | (int(sdid_care) << 5) \
        | ((mask & 0xF) << 1) | int(dedup)


class RuleTable:
    def __init__(self):
        self.rules = [0] * RULE_COUNT
        self.default_action = 0x0F

    def copy(self):
        other = RuleTable()
        other.rules = list(self.rules)
        other.default_action = self.default_action
        return other

    def effective(self):
        return tuple((index, rule) for index, rule in enumerate(self.rules) if (rule >> 22) & 1), self.default_action

    def action(self, did, sdid):
        for rule in self.rules:
            if not (rule >> 22) & 1:
                continue
            if ((rule >> 14) & 0xFF) != did:
                continue
            if (rule >> 5) & 1 and ((rule >> 6) & 0xFF) != sdid:
                continue
            return (rule >> 1) & 0xF, bool(rule & 1)
        return self.default_action & 0xF, bool((self.default_action >> 4) & 1)


# receive port

@dataclass
class ReceivedPacket:
    link: int
    words: tuple
    start: int         # link cycle of the first ADF word
    end: int           # link cycle of the CS word
    status: str        # ok, parity, checksum, format


@dataclass
class Trs:
    link: int
    time: int          # link cycle of the 3FFh word
    xyz: int


def parse_link(link, words, enabled=lambda time: True):
    """Receive-port parser: TRS markers and packets with their error class.

    Words are ignored while the link is disabled, and after it is enabled again up to its next TRS.
    """
    trs_list = []
    packets = []
    count = len(words)
    time = 0
    open_packet = None
    opened = 0
    armed = False

    while time < count:
        if not enabled(time):
            armed = False
            open_packet = None
            time += 1
            continue
        if words[time] == ONES and time + 3 < count and words[time + 1] == ZERO and words[time + 2] == ZERO:
            if open_packet is not None:
                packets.append(ReceivedPacket(link, tuple(open_packet), opened, time, "format"))
                open_packet = None
            trs_list.append(Trs(link, time, words[time + 3]))
            armed = True
            time += TRS_WORDS
            continue
        if not armed:
            time += 1
            continue

        if open_packet is None:
            if tuple(words[time:time + 3]) == ADF:
                open_packet = []
                opened = time
                time += 3
                continue
            time += 1
            continue

        if tuple(words[time:time + 3]) == ADF:
            packets.append(ReceivedPacket(link, tuple(open_packet), opened, time, "format"))
            open_packet = []
            opened = time
            time += 3
            continue

        # a header word ends its packet at once: 000h starts the next ADF, a parity error hunts for one
        if len(open_packet) < 3 and words[time] in (ZERO, ONES):
            packets.append(ReceivedPacket(link, tuple(open_packet), opened, time, "format"))
            open_packet = None
            if words[time] == ONES:
                time += 1
            continue
        open_packet.append(words[time])
        if len(open_packet) <= 3 and not parity_ok(words[time]):
            packets.append(ReceivedPacket(link, tuple(open_packet), opened, time, "parity"))
            open_packet = None
            time += 1
            continue
        if len(open_packet) >= 3 and len(open_packet) == packet_dc(open_packet) + 4:
            header_ok = all(parity_ok(word) for word in open_packet[:3])
            if not header_ok:
                status = "parity"
            elif open_packet[-1] != checksum(open_packet[:-1]):
                status = "checksum"
            else:
                status = "ok"
            packets.append(ReceivedPacket(link, tuple(open_packet), opened, time, status))
            open_packet = None
        time += 1

    return trs_list, packets


def continue_low(lines, time):
    """Shortest of the last four measured line lengths less 2, as the line timer holds it at `time`.

    The lengths read the nominal 741 cycles after a reset until they are measured.
    """
    begun = [line for line in lines.values() if line.start <= time]
    history = max(begun, key=lambda line: line.start).history if begun else ()
    lengths = ((NOMINAL_LENGTH,) * 4 + tuple(history))[-4:]
    return min(lengths) - EARLY_MARGIN


def early_trs(times, low_at, restarts=()):
    """For each TRS time of one link, whether it comes early.

    A TRS is early when it arrives less than continue_low cycles after the link's last TRS that was not early. The
    first TRS after a restart (a reset of the link datapath ends) is never early.
    """
    flags = []
    last = None
    for time in times:
        if last is not None and any(last < restart <= time for restart in restarts):
            last = None
        early = last is not None and time - last < low_at(time)
        if not early:
            last = time
        flags.append(early)
    return flags


# line lockstep, merge and distribution

class Counters:
    """Counter events with their time in link cycles, and the clears made by register writes."""

    def __init__(self):
        self.events = []
        self.clears = {}
        self.now = 0.0

    def add(self, address, amount=1):
        self.events.append((self.now, address, amount))

    def clear(self, address, time):
        self.clears.setdefault(address, []).append(time)

    def value(self, address, until=float("inf")):
        start = max([t for t in self.clears.get(address, []) if t <= until], default=float("-inf"))
        total = sum(amount for time, a, amount in self.events if a == address and start <= time < until)
        return min(total, 0xFFFF)


@dataclass
class Record:
    link: int
    number: int
    open: int
    close: int
    packets: list = field(default_factory=list)
    repeat: bool = False    # repeat bit of the TAG_LINE that closed it


@dataclass
class MergedLine:
    number: int
    start: float
    end: float
    outputs: list
    entries: int


class AmbiguousCase(Exception):
    pass


def entries_of(words):
    return 1 + (packet_dc(words) + 2) // 3


def count_start(records, heads, number, active):
    """Time at which the skew count of line `number` starts.

    On every active link whose head record has that number, the first close from the head on without the repeat
    bit counts, and the earliest of these starts the count. A link whose records all carry the bit starts none.
    """
    closes = []
    for link in range(4):
        index = heads[link]
        if index >= len(records[link]) or records[link][index].number != number:
            continue
        if not active(link, records[link][index].close):
            continue
        while index < len(records[link]) and records[link][index].repeat:
            index += 1
        if index < len(records[link]):
            closes.append(records[link][index].close)
    return min(closes, default=float("inf"))


def merge_lines(records, active, rules_at, counters, sig_depth=SIG_DEPTH, timeout_at=None, margin=24,
                restart_times=(), strict=True):
    """Line lockstep over the four deskew queues, then duplicate removal and rule lookup.

    records holds each link's line records in close order. active(link, time), rules_at(time) and
    timeout_at(time) give the register state, times in link cycles. At each restart time (a datapath
    reset ends) the merger takes its expected line from the first record that closes after it.
    """
    if timeout_at is None:
        timeout_at = lambda time: SKEW_TIMEOUT_RESET * CORE_NS / LINK_NS
    merged = {}
    heads = [0, 0, 0, 0]
    restarts = sorted(restart_times) + [float("inf")]
    restart_index = 0
    segment_start = float("-inf")
    free_at = float("-inf")
    expected = None

    while True:
        boundary = restarts[restart_index]
        if expected is None:
            for link in range(4):
                while heads[link] < len(records[link]) and records[link][heads[link]].close < segment_start:
                    heads[link] += 1
            waiting = [records[link][heads[link]] for link in range(4) if heads[link] < len(records[link])]
            waiting = [r for r in waiting if active(r.link, r.close) and r.close < boundary]
            if not waiting:
                if boundary == float("inf"):
                    break
                segment_start = boundary
                restart_index += 1
                continue
            expected = min(waiting, key=lambda r: r.close).number

        heads_now = {}
        for link in range(4):
            while heads[link] < len(records[link]) and records[link][heads[link]].number < expected:
                heads[link] += 1
            if heads[link] < len(records[link]):
                heads_now[link] = records[link][heads[link]]

        closes = [r.close for link, r in heads_now.items() if r.number == expected and active(link, r.close)]
        later = [r.close for link, r in heads_now.items() if r.number > expected and active(link, r.close)]
        if not closes or min(closes) >= boundary:
            if later and min(later) < boundary and (not closes or min(later) < min(closes)):
                expected += 1
                continue
            if boundary == float("inf"):
                break
            expected = None
            segment_start = boundary
            free_at = boundary
            restart_index += 1
            continue

        first = min(closes)
        counted = count_start(records, heads, expected, active)
        deadline = counted + timeout_at(counted)
        if deadline == float("inf") and any(active(link, first) and link not in heads_now for link in range(4)):
            # no close without the repeat bit starts the count, so the line waits beyond the run
            break
        start = max(free_at, first)
        taken = {}
        for link in range(4):
            if not active(link, first):
                continue
            record = heads_now.get(link)
            if record is not None and strict and abs(record.close - deadline) < margin:
                raise AmbiguousCase(f"link {link} record {record.number} closes {record.close - deadline:+.1f} "
                                    f"cycles from the time-out of line {expected}")
            if record is not None and record.close < deadline:
                start = max(start, record.close)
                if record.number == expected:
                    taken[link] = record
                    heads[link] += 1
                continue
            counters.now = deadline
            counters.add(link_counter(link, EMPTY_LINES))
            start = max(start, deadline)

        rules = rules_at(start)
        if strict and any(record.packets for record in taken.values()):
            finish = start + (sum(entries_of(w) for r in taken.values() for w in r.packets) * 7 / 6 + 80) \
                * CORE_NS / LINK_NS
            if rules_at(start - margin).effective() != rules_at(finish + margin).effective():
                raise AmbiguousCase(f"the rule table changes while line {expected} is merged")
        if strict and any(active(link, first - margin) != active(link, deadline + margin) for link in range(4)):
            raise AmbiguousCase(f"a link is switched while line {expected} waits for its records")
        counters.now = start
        outputs = [[], [], [], []]
        table = []
        entries = 0
        for link in range(4):
            record = taken.get(link)
            if record is None:
                continue
            for words in record.packets:
                entries += entries_of(words)
                mask, dedup = rules.action(packet_did(words), packet_sdid(words))
                if dedup:
                    key = signature(words)
                    if key in table:
                        counters.add(DUPLICATES)
                        continue
                    if len(table) >= sig_depth:
                        counters.add(TABLE_FULL)
                    else:
                        table.append(key)
                if mask == 0:
                    counters.add(RULE_DROPS)
                    continue
                for output in range(4):
                    if (mask >> output) & 1:
                        outputs[output].append(words)
        end = start + (entries * 7 / 6 + 80) * CORE_NS / LINK_NS
        merged[expected] = MergedLine(expected, start, end, outputs, entries)
        free_at = end
        expected += 1

    return merged


def line_tables(merged, lines, counters, margin=40, depth=4):
    """Line records of the transmit queues, four per queue.

    A record is held from its line end until the line's last word is in the transmit FIFO. A line end that finds
    every record in use drops the line from that queue and counts one in TX_NO_ROOM. The queue reads in order,
    so a line whose packets wait for their output line holds back the records of every line after it. Only
    certain outcomes are modelled: a line end that may or may not find the table full raises AmbiguousCase.
    """
    order = sorted(merged.values(), key=lambda line: line.end)
    for output in range(4):
        held = []
        for line in order:
            pending = []
            for earlier in held:
                sent = lines.get(earlier.number + 2)
                if sent is None:
                    pending.append(earlier)
                    continue
                begin = max(sent.start + OUT_OFFSET, earlier.end)
                length = sum(len(words) + 3 for words in earlier.outputs[output])
                if line.end > begin + TRS_WORDS + length + margin:
                    continue
                pending.append(earlier)
            if len(pending) < depth:
                held = pending + [line]
                continue

            # the oldest line must still be sending more than a FIFO's worth of entries
            oldest = pending[0]
            sent = lines.get(oldest.number + 2)
            packets = oldest.outputs[output]
            entries = [entries_of(words) for words in packets]
            certain = False
            if sent is not None and len(pending) == depth and packets and entries[-1] > 9 \
                    and oldest.end + margin < sent.start + OUT_OFFSET and len(sent.history) == 4 \
                    and TRS_WORDS + sum(len(words) + 3 for words in packets) <= min(sent.history) - 2 - sent.shortening:
                # the last entry goes into the FIFO of 8 words only once the port has taken the ninth from the
                # end, and here that one lies in the last packet, 3 + 3i words after its ADF begins
                position = TRS_WORDS + sum(len(words) + 3 for words in packets[:-1]) + 3 + 3 * (entries[-1] - 9)
                certain = line.end < sent.start + OUT_OFFSET + position - margin
            if not certain:
                raise AmbiguousCase(f"transmit queue {output} may find its line table full at the end of line "
                                    f"{line.number}")
            counters.now = line.end
            counters.add(link_counter(output, TX_NO_ROOM))
            line.outputs[output] = []
            held = pending


# output line timer and transmit ports

@dataclass
class ReferenceLine:
    start: float
    xyz: int
    known: bool         # XYZ of the reference link's own TRS
    aligned: bool       # starts at that TRS
    steady: bool        # one normal line after an aligned start, no flywheel, move or relock
    exact: bool         # start fixed to the cycle by a steady line before it
    shortening: int     # words taken off this output line, fixed at its start
    history: tuple      # the last four measured lengths


def line_timer(trs_of, continuing, trs_times, line_count, active, blackout, counters):
    """Reference line starts, which number every TRS and time the output lines.

    trs_of maps (link, line) to the time and XYZ of that link's regular TRS, continuing holds the (link, line)
    whose TRS continues the link's own numbering, and trs_times lists the time of every TRS of each link. The
    timer locks to the first TRS and moves to a later link only at a continuing TRS of that link, which
    lengthens the output line in progress. A missing reference TRS keeps the phase on the measured length.
    After two losses in a row, or at the first check after the reference link is disabled, the timer moves
    to the live link with the most recent TRS, and from the next line on it shortens each output line by
    at most 8 words until the output is back in step.
    """
    line_of = {(link, time): line for (link, line), (time, xyz) in trs_of.items()}
    lines = {}
    reference = None
    reference_time = None
    measured = None
    history = ()
    losses = 0

    def last_trs(link, time):
        earlier = [t for t in trs_times[link] if t <= time]
        return earlier[-1] if earlier else None

    for line in range(line_count):
        if line in blackout:
            reference = None
            measured = None
            history = ()
            continue
        previous = lines.get(line - 1)

        # lock, or take up the link that a settled timer would follow by now
        if reference is None or previous is None:
            present = [link for link in range(4) if active(link, line) and (link, line) in trs_of]
            if not present:
                reference = None
                continue
            settled = [link for link in present if (link, line - 1) in continuing]
            if settled:
                reference = max(settled, key=lambda link: trs_of[(link, line)][0])
            else:
                reference = min(present, key=lambda link: trs_of[(link, line)][0])
            reference_time, xyz = trs_of[(reference, line)]
            losses = 0
            lines[line] = ReferenceLine(reference_time, xyz, True, True, False, False, 0, history)
            continue

        expected = reference_time + measured if measured is not None else None
        shortest = min(history) if len(history) == 4 else None
        earliest = previous.start + shortest - previous.shortening if shortest is not None else None
        own = trs_of.get((reference, line)) if active(reference, line) else None
        follows = own is not None and ((reference, line) in continuing
                                       or expected is not None and abs(own[0] - expected) <= 32)

        if follows:
            natural = previous.start + measured if measured is not None else None
            if (reference, line) in continuing:
                measured = own[0] - trs_of[(reference, line - 1)][0]
                history = (history + (measured,))[-4:]
            start = own[0] if earliest is None else max(own[0], earliest)
            steady = start == own[0] and previous.aligned and natural is not None and abs(own[0] - natural) <= 1
            exact = steady or (previous.exact and shortest is not None)
            shortening = min(8, max(0, start - own[0]))
            lines[line] = ReferenceLine(start, own[1], True, start == own[0], steady, exact, shortening, history)
            reference_time = own[0]
            losses = 0
        else:
            if expected is None:
                reference = None
                continue
            start = expected if earliest is None else max(expected, earliest)
            exact = previous.exact and shortest is not None
            shortening = min(8, max(0, start - expected))
            lines[line] = ReferenceLine(start, 0, False, False, False, exact, shortening, history)
            reference_time = expected

            # the check 32 cycles after the expected start, once the line has begun
            check = expected + 32
            enabled = active(reference, line)
            if enabled:
                losses += 1
                counters.now = check
                counters.add(link_counter(0, TRS_LOST))
            if losses >= 2 or not enabled:
                live = {}
                for link in range(4):
                    time = last_trs(link, check)
                    if link == reference or not active(link, line) or time is None:
                        continue
                    number = line_of.get((link, time))
                    if number is None or (link, number) not in continuing:
                        continue
                    if time + measured + 32 < check:
                        continue
                    live[link] = (time, number)
                if live:
                    reference = max(live, key=lambda link: live[link][0])
                    time, number = live[reference]
                    reference_time = time + (line - number) * measured
                    losses = 0

        # a later link that continues its numbering takes over and lengthens this output line
        for link in sorted(range(4), key=lambda link: (trs_of.get((link, line), (float("inf"),))[0], link)):
            if link == reference or (link, line) not in continuing or not active(link, line):
                continue
            if trs_of[(link, line)][0] > reference_time:
                reference = link
                reference_time = trs_of[(link, line)][0]
                losses = 0
    return lines


@dataclass
class OutputLine:
    number: int
    start: float
    length: int
    length_exact: bool
    window_end: int     # 0 where it is not settled
    xyz: int
    xyz_known: bool
    packets: list = field(default_factory=list)     # per output link, words from DID to CS


def stale_lines(merged, lines, counters, margin=40):
    """A line that reaches the transmit ports after output line n+3 has started is discarded and counted."""
    for number, line in merged.items():
        following = lines.get(number + 3)
        if following is None:
            continue
        late = line.end - (following.start + OUT_OFFSET)
        if abs(late) < margin:
            raise AmbiguousCase(f"line {number} reaches the transmit ports {late:+.0f} cycles from the start of "
                                f"output line {number + 3}")
        if late > 0:
            counters.now = line.end
            for output in range(4):
                counters.add(link_counter(output, TX_STALE_LINES))


def transmit(merged, lines, number, counters, late_margin=40):
    """Output line `number` as the four transmit ports send it."""
    if number not in lines or number + 1 not in lines:
        raise AmbiguousCase(f"output line {number} has no reference start")
    reference = lines[number]
    following = lines[number + 1]
    length = following.start - reference.start
    length_exact = reference.exact and following.exact
    if len(reference.history) < 4:
        windows = None
    else:
        window_end = int(min(reference.history) - 2 - reference.shortening)
        windows = (window_end, window_end) if reference.exact else (window_end - 1, window_end + 1)
    line = OutputLine(number, reference.start, int(length), length_exact,
                      windows[0] if windows and windows[0] == windows[1] else 0, reference.xyz, reference.known)
    source = merged.get(number - 2)
    if source is not None and source.end - late_margin > following.start + OUT_OFFSET:
        # reaches the transmit ports after the next output line has started, so it is discarded as stale
        source = None
    if source is not None and source.entries and source.end + late_margin > reference.start + OUT_OFFSET:
        raise AmbiguousCase(f"line {number - 2} is merged too late for output line {number}")
    for output in range(4):
        sent = []
        position = TRS_WORDS
        for words in (source.outputs[output] if source else []):
            size = len(words) + 3
            if windows is None:
                raise AmbiguousCase(f"output line {number} carries packets while its window is unsettled")
            fits = [position + size <= window for window in windows]
            if fits[0] != fits[1]:
                raise AmbiguousCase(f"output line {number} link {output}: packet ends at the window edge")
            if fits[0]:
                sent.append(transmit_words(words, output))
                position += size
            else:
                counters.now = reference.start
                counters.add(link_counter(output, TX_HELD_BACK))
        line.packets.append(sent)
    return line
