#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import anc_model as model

GENERATOR = "model/make_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ORIGIN = 60
LINE_LENGTHS = (741, 740)
MAX_ANC_WORDS = 720
WARM_LINES = 6
FIRST_CHECKED = 6

# bench timing in ns: link cycle c begins at its rising edge, 20c + 10
LINK_EDGE_NS = 10.0
SPI_PERIOD_NS = 50.0
SPI_GAP_NS = 100.0
SPI_MIN_GAP_NS = 50.0
WRITE_BITS = 48
READ_BITS = 56
BIST_CYCLES = 8 * 5120

# a write acts a few link cycles after its frame, a read samples between header and data
WRITE_SETTLE = 3
READ_SAMPLE_NS = (775.0, 1225.0)
EVENT_LATENCY = 12
CLEAR_SPREAD = (-4, 10)
RESET_MARGIN = 40
LINK_RESET_EDGES = 2
CORE_RESET_EDGES = 2

# expected-file opcodes
OP_SYNC = 0x1
OP_LINE = 0x2
OP_XYZ = 0x3
OP_LENGTH = 0x4
OP_WINDOW = 0x5
OP_PACKETS = 0x6
OP_PACKET = 0x7
OP_WORD = 0x8
OP_SEGMENT_END = 0x9
OP_END = 0xF

# script opcodes
SC_WAIT = 0x1
SC_WRITE = 0x2
SC_READ = 0x3
SC_RANGE = 0x4
SC_CUT = 0x5
SC_RESET = 0x6
SC_BIST_PIN = 0x7
SC_PINS = 0x8
SC_COMPLETED = 0x9
SC_GAP = 0xA
SC_LINE_CLEAR = 0xB
SC_MARK = 0xC
SC_WAIT_DONE = 0xD
SC_TIMEOUT = 0xE
SC_END = 0xF

MARKS = {"window_start": 0, "window_end": 1}
PIN_DONE = 1
PIN_FAIL = 2
PIN_IRQ_N = 4

REG_ID = 0x00
REG_CONTROL = 0x01
REG_SOFT_RESET = 0x02
REG_DEFAULT_ACTION = 0x03
REG_SKEW_TIMEOUT = 0x04
REG_BIST = 0x05
REG_LINE_CLEAR = 0x06
REG_LINE_LENGTH = 0x07
REG_IRQ_STATUS = 0x08
REG_IRQ_ENABLE = 0x09
REG_STATUS = 0x0A
REG_RULE = 0x80


def ns_to_cycle(time_ns):
    return (time_ns - LINK_EDGE_NS) / 20.0


def cycle_to_ns(cycle):
    return 20.0 * cycle + LINK_EDGE_NS


def all_counters():
    addresses = [model.DUPLICATES, model.TABLE_FULL, model.RULE_DROPS]
    for link in range(4):
        addresses += [model.link_counter(link, offset) for offset in range(model.LINK_COUNTERS)]
    return addresses


def shifted_value(counters, address, until, shift):
    saved = counters.clears
    counters.clears = {a: [t + shift for t in times] for a, times in saved.items()}
    try:
        return counters.value(address, until)
    finally:
        counters.clears = saved


class Run:
    def __init__(self, name, lines, skews=(0, 0, 0, 0), seed=1):
        self.name = name
        self.lines = lines
        self.skews = list(skews)
        self.steps = {}
        self.random = random.Random(seed)
        self.lengths = []
        self.starts = [ORIGIN]
        self.extend(lines + 2)
        self.items = {}
        self.lost = set()
        self.silent = set()
        self.spurious = []
        self.ops = []
        self.dont_care = set()
        self.segments = []
        self.counter_skip = set()
        self.expect_cut = set()
        self.min_line_clear = 0

    def extend(self, count):
        while len(self.lengths) < count:
            self.lengths.append(LINE_LENGTHS[len(self.lengths) % 2])
            self.starts.append(self.starts[-1] + self.lengths[-1])

    # input streams

    def skew_at(self, link, line):
        skew = self.skews[link]
        for first, value in sorted(self.steps.get(link, ())):
            if line >= first:
                skew = value
        return skew

    def line_start(self, link, line):
        return self.starts[line] + self.skew_at(link, line)

    def largest_skew(self):
        return max(self.skews + [value for steps in self.steps.values() for first, value in steps])

    def add(self, link, line, words, corrupt=None, offset=None):
        self.items.setdefault((link, line), []).append((tuple(words), corrupt, offset))

    def user_words(self, count):
        return [model.with_parity(self.random.randrange(256)) for _ in range(count)]

    def packet(self, did, sdid, count):
        return model.make_packet(did, sdid, self.user_words(count))

    def stream(self, link, total):
        words = [model.BLANK] * total
        for line in range(self.lines):
            if (link, line) in self.silent:
                continue
            base = self.line_start(link, line)
            limit = self.line_start(link, line + 1)
            if (link, line) not in self.lost:
                words[base:base + 4] = [model.ONES, model.ZERO, model.ZERO, model.xyz_code(line)]
            position = base + model.TRS_WORDS
            used = 0
            for packet, corrupt, offset in self.items.get((link, line), []):
                if offset is not None:
                    if base + offset < position:
                        raise ValueError(f"{self.name}: link {link} line {line} places a packet over another")
                    position = base + offset
                body = corrupt(list(packet)) if corrupt is not None else list(packet)
                full = list(model.ADF) + body
                used += len(full)
                if position + len(full) > limit:
                    if (link, line) not in self.expect_cut:
                        raise ValueError(f"{self.name}: link {link} line {line} runs into the next TRS")
                    full = full[:limit - position]
                words[position:position + len(full)] = full
                position += len(full)
            if used > MAX_ANC_WORDS and (link, line) not in self.expect_cut:
                raise ValueError(f"{self.name}: link {link} line {line} carries {used} ANC words")
        for link_of, line, offset in self.spurious:
            if link_of != link:
                continue
            base = self.line_start(link, line) + offset
            if any(word != model.BLANK for word in words[base:base + 4]):
                raise ValueError(f"{self.name}: spurious TRS on link {link} line {line} overlaps data")
            words[base:base + 4] = [model.ONES, model.ZERO, model.ZERO, model.xyz_code(line)]
        return words

    # register script

    def at(self, line, fraction=0.0, link=0):
        self.ops.append(("wait", self.line_start(link, line) + int(fraction * self.lengths[line])))

    def spi_write(self, address, data):
        self.ops.append(("write", address, data))

    def spi_read(self, address, expect, mask=0xFFFFFFFF):
        self.ops.append(("read", address, expect, mask))

    def spi_range(self, address, mask, low, high):
        self.ops.append(("range", address, mask, low, high))

    def count_now(self, address):
        self.ops.append(("count", address))

    def write_rules(self, rules, default=None):
        for index, word in sorted(rules.items()):
            self.spi_write(REG_RULE + index, word)
        if default is not None:
            self.spi_write(REG_DEFAULT_ACTION, default)

    def clear_start_up_counters(self):
        """Empty lines, stale lines and lost TRS of the start-up are cleared once the lines are locked."""
        for link in range(4):
            self.spi_write(model.link_counter(link, model.EMPTY_LINES), 0)
            self.spi_write(model.link_counter(link, model.TX_STALE_LINES), 0)
        self.spi_write(model.link_counter(0, model.TRS_LOST), 0)

    def check_counters(self, extra=()):
        """Counter reads at the end: every counter the model expects to move, and the given ones."""
        self.ops.append(("counters", tuple(extra)))

    def mark(self, name):
        self.ops.append(("mark", name))

    def schedule(self):
        """Times of every script operation as the bench runs it, in ns."""
        time = 0.0
        gap = SPI_GAP_NS
        timed = []
        for op in self.ops:
            kind = op[0]
            start = time
            if kind == "wait":
                target = cycle_to_ns(op[1]) + 1.0
                if target < time:
                    raise ValueError(f"{self.name}: script is late for cycle {op[1]} by {time - target:.0f} ns")
                start = end = target
            elif kind in ("write", "read", "range", "count", "completed", "line_clear"):
                bits = WRITE_BITS if kind == "write" else READ_BITS
                end = start + SPI_PERIOD_NS * bits + SPI_PERIOD_NS / 2 + gap
            elif kind == "cut":
                end = start + SPI_PERIOD_NS * op[4] + SPI_PERIOD_NS / 2 + gap
            elif kind == "gap":
                gap = op[1]
                end = start
            elif kind == "reset":
                first_edge = math.ceil((start - LINK_EDGE_NS) / 20.0 + 1e-9)
                end = cycle_to_ns(first_edge + op[1] - 1) + 3.0
            elif kind == "wait_done":
                end = start + 20.0 * op[2]
            else:
                end = start
            timed.append((op, start, end))
            time = end
        return timed

    # register state seen by the model

    def writes_to(self, address):
        for op, start, end in self.timed:
            if op[0] == "write" and op[1] == address:
                yield ns_to_cycle(end) + WRITE_SETTLE, op[2]

    def reset_spans(self):
        for op, start, end in self.timed:
            if op[0] == "reset":
                yield ns_to_cycle(start), ns_to_cycle(end)

    def register_at(self, address, reset_value):
        changes = sorted(list(self.writes_to(address)) + [(a, reset_value) for a, b in self.reset_spans()])

        def value(time):
            current = reset_value
            for when, data in changes:
                if when <= time:
                    current = data
            return current
        return value

    def rule_tables(self):
        tables = [(float("-inf"), model.RuleTable())]
        events = []
        for op, start, end in self.timed:
            if op[0] == "reset":
                events.append((ns_to_cycle(start), "reset", None, None))
            elif op[0] == "write" and (REG_RULE <= op[1] < REG_RULE + model.RULE_COUNT
                                       or op[1] == REG_DEFAULT_ACTION):
                events.append((ns_to_cycle(end) + WRITE_SETTLE, "write", op[1], op[2]))
        for when, kind, address, data in sorted(events, key=lambda e: e[0]):
            table = model.RuleTable() if kind == "reset" else tables[-1][1].copy()
            if kind == "write" and address == REG_DEFAULT_ACTION:
                table.default_action = data & 0x1F
            elif kind == "write":
                table.rules[address - REG_RULE] = data & 0x7FFFFF
            tables.append((when, table))

        def at(time):
            chosen = tables[0][1]
            for when, table in tables:
                if when <= time:
                    chosen = table
            return chosen
        return at

    def soft_reset_spans(self, bit):
        spans = []
        begin = None
        for when, data in self.writes_to(REG_SOFT_RESET):
            if (data >> bit) & 1 and begin is None:
                begin = when
            elif not (data >> bit) & 1 and begin is not None:
                spans.append((begin, when))
                begin = None
        return spans

    def bist_spans(self):
        spans = []
        for op, start, end in self.timed:
            if op[0] == "write" and op[1] == REG_BIST and op[2] & 1:
                begin = ns_to_cycle(end) + WRITE_SETTLE
                spans.append((begin, begin + BIST_CYCLES * model.CORE_NS / model.LINK_NS + 20))
            if op[0] == "bist_pin" and op[1]:
                begin = ns_to_cycle(end) + WRITE_SETTLE
                spans.append((begin, begin + BIST_CYCLES * model.CORE_NS / model.LINK_NS + 20))
        return spans

    # model

    def expand_counters(self, requested, chosen):
        ops = []
        for op in requested:
            if op[0] != "counters":
                ops.append(op)
                continue
            wanted = set(op[1]) | chosen
            ops += [("count", address) for address in all_counters()
                    if address in wanted and address not in self.counter_skip]
        return ops

    def build(self, sig_depth):
        requested = self.ops
        self.ops = self.expand_counters(requested, set(all_counters()))
        self.model(sig_depth)
        moved = {address for address in all_counters() if self.counters.value(address) != 0}
        self.ops = self.expand_counters(requested, moved)
        self.timed = self.schedule()
        self.ops = requested
        return self

    def model(self, sig_depth):
        self.timed = self.schedule()
        script_end = ns_to_cycle(self.timed[-1][2])
        while self.starts[self.lines] < script_end + 400:
            self.lines += 1
            self.extend(self.lines + 2)
        total = self.starts[self.lines] + self.largest_skew()

        control = self.register_at(REG_CONTROL, 0xF)
        enabled = lambda link, time: bool((control(time) >> link) & 1)
        # The link soft reset reaches the link datapath through a two-flop synchronizer, so that datapath enters
        # reset up to two link cycles after the core datapath, which enters at the write itself.
        link_soft = self.soft_reset_spans(0)
        link_spans = list(self.reset_spans()) + [(a + LINK_RESET_EDGES, b + LINK_RESET_EDGES) for a, b in link_soft]
        core_spans = self.soft_reset_spans(1) + self.bist_spans() \
            + [(a, b + CORE_RESET_EDGES * model.CORE_NS / model.LINK_NS) for a, b in link_soft]

        def link_running(time):
            return all(not (a - RESET_MARGIN <= time <= b + RESET_MARGIN) for a, b in link_spans)

        self.streams = [self.stream(link, total) for link in range(4)]
        self.line_index = {(link, self.line_start(link, line)): line
                           for link in range(4) for line in range(self.lines)}

        counters = model.Counters()
        for op, start, end in self.timed:
            if op[0] == "write" and 0x10 <= op[1] < 0x80:
                counters.clear(op[1], ns_to_cycle(end) + WRITE_SETTLE)
            if op[0] == "reset":
                for address in all_counters():
                    counters.clear(address, ns_to_cycle(end))

        # receive ports
        trs_lists = []
        received = []
        status_counter = {"ok": model.RX_PACKETS, "parity": model.RX_PARITY_ERRORS,
                          "checksum": model.RX_CHECKSUM_ERRORS, "format": model.RX_FORMAT_ERRORS}
        for link in range(4):
            trs_list, packets = model.parse_link(
                link, self.streams[link], lambda time, link=link: enabled(link, time) and link_running(time))
            trs_lists.append(trs_list)
            received.append(packets)
            for packet in packets:
                counters.now = packet.end
                if packet.status == "ok" and any(packet.start <= b + RESET_MARGIN and packet.end >= a
                                                 for a, b in core_spans):
                    packet.status = "dropped"
                    counters.add(model.link_counter(link, model.RX_DROPPED))
                    continue
                counters.add(model.link_counter(link, status_counter[packet.status]))
        self.received = received

        # line timer
        regular = {}
        continuing = set()
        for link in range(4):
            previous = None
            for trs in trs_lists[link]:
                line = self.regular_line(link, trs.time)
                if line is not None:
                    regular[(link, line)] = (trs.time, trs.xyz)
                    if previous is not None and self.regular_line(link, previous) == line - 1 and all(
                            enabled(link, time) and link_running(time) for time in range(previous, trs.time)):
                        if self.continues(trs.time - previous):
                            continuing.add((link, line))
                previous = trs.time
        blackout = set()
        for a, b in link_spans:
            for line in range(self.lines):
                if self.starts[line] + self.largest_skew() + model.OUT_OFFSET >= a - 8 \
                        and self.starts[line] <= b + 2 * max(LINE_LENGTHS):
                    blackout.add(line)

        reference = model.line_timer(
            regular, continuing, [[trs.time for trs in trs_list] for trs_list in trs_lists], self.lines,
            lambda link, line: enabled(link, self.line_start(link, line)), blackout, counters)
        self.reference = reference

        # line records
        link_restarts = [b for a, b in link_spans]
        records = [[], [], [], []]
        for link in range(4):
            trs_list = trs_lists[link]
            early = model.early_trs([trs.time for trs in trs_list],
                                    lambda time: model.continue_low(reference, time), link_restarts)
            for index in range(len(trs_list) - 1):
                opened = trs_list[index].time
                close = trs_list[index + 1].time
                line = self.regular_line(link, opened)
                if line is not None and line in blackout:
                    continue
                if any(opened <= b + RESET_MARGIN and close >= a - RESET_MARGIN for a, b in link_spans):
                    continue
                if any(a - RESET_MARGIN <= close <= b + RESET_MARGIN for a, b in core_spans):
                    continue
                if line is not None and (link, line) not in continuing:
                    self.check_pairing(link, line, opened)
                number = self.trs_number(link, opened)
                repeat = early[index + 1] or self.trs_number(link, close) == number
                packets = [p.words for p in received[link] if p.status == "ok" and opened < p.end < close
                           and not any(close > a and p.end < b + RESET_MARGIN for a, b in core_spans)]
                records[link].append(model.Record(link, number, opened, close, packets, repeat))

        timeout = self.register_at(REG_SKEW_TIMEOUT, model.SKEW_TIMEOUT_RESET)
        restarts = [b + RESET_MARGIN for a, b in core_spans] + \
                   [self.starts[line] for line in self.blackout_ends(blackout)]
        self.merged = model.merge_lines(
            records, enabled, self.rule_tables(), counters, sig_depth=sig_depth,
            timeout_at=lambda time: (timeout(time) & 0xFFF) * model.CORE_NS / model.LINK_NS,
            restart_times=restarts)
        model.line_tables(self.merged, reference, counters)

        # output lines whose data was in flight when a datapath reset came
        for a, b in core_spans + link_spans:
            for number in self.checked_lines():
                if number + 1 in reference and reference[number + 1].start + model.OUT_OFFSET > a - RESET_MARGIN \
                        and self.starts[number - 2] + min(self.skews) < b + RESET_MARGIN:
                    self.dont_care.add(number)

        # A link datapath reset cuts a TRS on the pins after the words already launched, and the testbench needs a
        # whole TRS to end a checked line, so no checked line may end near one.
        for a, b in link_spans:
            for number in self.checked_lines():
                trs = reference[number + 1].start + model.OUT_OFFSET if number + 1 in reference else None
                if trs is not None and a - RESET_MARGIN <= trs <= b + RESET_MARGIN:
                    raise model.AmbiguousCase(f"{self.name}: the link datapath reset from cycle {a:.0f} may cut the "
                                              f"TRS that ends output line {number}")

        # transmit ports
        model.stale_lines(self.merged, reference, counters)
        self.outputs = {}
        for number in self.checked_lines():
            if number not in reference or number + 1 not in reference:
                raise model.AmbiguousCase(f"{self.name}: output line {number} has no reference start")
            if number in self.dont_care:
                here = reference[number]
                self.outputs[number] = model.OutputLine(
                    number, here.start, int(reference[number + 1].start - here.start), False, 0, here.xyz,
                    here.known, None)
                continue
            try:
                self.outputs[number] = model.transmit(self.merged, reference, number, counters)
            except model.AmbiguousCase as error:
                raise model.AmbiguousCase(f"{self.name}: {error}")
        self.counters = counters
        self.total = total

    def blackout_ends(self, blackout):
        return [line for line in sorted(blackout) if line + 1 not in blackout and line + 1 < self.lines]

    def continues(self, interval):
        """A TRS continues its link's numbering within 32 cycles of the measured length, 740 or 741 here."""
        inside = [abs(interval - length) <= 32 for length in LINE_LENGTHS]
        if any(inside) != all(inside):
            raise model.AmbiguousCase(f"{self.name}: a TRS {interval} cycles after the previous one may or may not "
                                      f"continue its link's numbering")
        return all(inside)

    def regular_line(self, link, time):
        if (link, time) not in self.line_index:
            return None
        line = self.line_index[(link, time)]
        return None if (link, line) in self.lost or (link, line) in self.silent else line

    def check_pairing(self, link, line, time):
        """A TRS that relocks must lie clearly nearest to its own reference line, so locking and tracking agree.

        A TRS that continues its link's numbering takes the previous number plus one at any distance from the
        reference line.
        """
        own = self.reference.get(line)
        if own is None:
            return
        for other in (line - 1, line + 1):
            if other in self.reference and abs(self.reference[other].start - time) < abs(own.start - time) + 8:
                raise model.AmbiguousCase(f"{self.name}: link {link} line {line} is too close to reference line "
                                          f"{other} to be paired by timing")

    def nearest_line(self, time):
        return min(self.reference, key=lambda number: (abs(self.reference[number].start - time), number))

    def trs_number(self, link, time):
        """Number of a TRS: its own line for a regular one, else the reference line whose start is nearest."""
        line = self.regular_line(link, time)
        if line is not None:
            return line
        distances = sorted(abs(line.start - time) for line in self.reference.values())
        if len(distances) > 1 and distances[1] - distances[0] < 16:
            raise model.AmbiguousCase(f"{self.name}: link {link} TRS at cycle {time} lies near half a line from two "
                                      f"reference lines")
        return self.nearest_line(time)

    def checked_lines(self):
        numbers = []
        for first, last in self.segments:
            numbers += list(range(first, last + 1))
        return numbers

    # files

    def header(self):
        return f"// generated by {GENERATOR}, run {self.name}\n"

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        for link in range(4):
            with open(os.path.join(folder, f"link{link}.mem"), "w") as out:
                out.write(self.header())
                words = self.streams[link]
                index = 0
                while index < len(words):
                    run = 1
                    while index + run < len(words) and words[index + run] == words[index] and run < 4095:
                        run += 1
                    out.write(f"{run:03x}{words[index]:03x}\n")
                    index += run
            with open(os.path.join(folder, f"expect{link}.mem"), "w") as out:
                out.write(self.header())
                for word in self.expect_words(link):
                    out.write(f"{word:08x}\n")
        with open(os.path.join(folder, "script.mem"), "w") as out:
            out.write(self.header())
            for word in self.script_words():
                out.write(f"{word:08x}\n")

    def expect_words(self, link):
        words = []
        for first, last in self.segments:
            words.append(op(OP_SYNC, int(self.reference[first].start)))
            for number in range(first, last + 1):
                line = self.outputs[number]
                words.append(op(OP_LINE, number))
                words.append(op(OP_XYZ, (int(line.xyz_known) << 12) | line.xyz))
                if line.length_exact:
                    words.append(op(OP_LENGTH, (line.length << 12) | line.length))
                elif line.packets is not None:
                    words.append(op(OP_LENGTH, ((line.length - 10) << 12) | (line.length + 10)))
                else:
                    words.append(op(OP_LENGTH, 0))
                words.append(op(OP_WINDOW, line.window_end))
                if line.packets is None:
                    words.append(op(OP_PACKETS, 0))
                    continue
                packets = line.packets[link]
                words.append(op(OP_PACKETS, (1 << 16) | len(packets)))
                for packet in packets:
                    words.append(op(OP_PACKET, len(packet)))
                    words += [op(OP_WORD, word) for word in packet]
            words.append(op(OP_SEGMENT_END, 0))
        words.append(op(OP_END, 0))
        return words

    def script_words(self):
        words = [op(SC_TIMEOUT, self.total + 2000)]
        bist_start = None
        for entry, start, end in self.timed:
            kind = entry[0]
            if bist_start is None and (kind == "bist_pin" and entry[1] or kind == "write" and entry[1] == REG_BIST
                                       and entry[2] & 1):
                bist_start = end
            if kind == "wait":
                words.append(op(SC_WAIT, entry[1]))
            elif kind == "write":
                words += [op(SC_WRITE, entry[1]), entry[2] & 0xFFFFFFFF]
            elif kind == "read":
                words += [op(SC_READ, entry[1]), entry[2], entry[3]]
            elif kind == "range":
                words += [op(SC_RANGE, entry[1]), entry[2], entry[3], entry[4]]
            elif kind == "count":
                low, high = self.counter_range(entry[1], start)
                words += [op(SC_RANGE, entry[1]), 0xFFFF, low, high]
            elif kind == "cut":
                words += [op(SC_CUT, (entry[1] << 16) | (entry[4] << 8) | entry[2]), entry[3]]
            elif kind == "reset":
                words.append(op(SC_RESET, entry[1]))
            elif kind == "bist_pin":
                words.append(op(SC_BIST_PIN, entry[1]))
            elif kind == "test_pins":
                words.append(op(SC_BIST_PIN, (entry[2] << 5) | (entry[1] << 4)))
            elif kind == "pins":
                words.append(op(SC_PINS, (entry[2] << 4) | entry[1]))
            elif kind == "completed":
                address = model.link_counter(entry[1], model.TX_COMPLETED)
                words.append(op(SC_COMPLETED, (entry[1] << 8) | address))
            elif kind == "gap":
                words.append(op(SC_GAP, int(entry[1])))
            elif kind == "line_clear":
                words.append(op(SC_LINE_CLEAR, entry[1]))
            elif kind == "mark":
                words.append(op(SC_MARK, MARKS[entry[1]]))
            elif kind == "wait_done":
                # the bench times the run from the fall of bist_done it sees, after the script ops since the start
                shortest = BIST_CYCLES * model.CORE_NS / model.LINK_NS - ns_to_cycle(start) + ns_to_cycle(bist_start)
                words += [op(SC_WAIT_DONE, entry[1]), int(shortest) - 20]
                bist_start = None
            else:
                raise ValueError(f"{self.name}: unknown script entry {entry}")
        words.append(op(SC_END, 0))
        return words

    def counter_range(self, address, start):
        early = ns_to_cycle(start + READ_SAMPLE_NS[0]) - EVENT_LATENCY
        late = ns_to_cycle(start + READ_SAMPLE_NS[1])
        low = shifted_value(self.counters, address, early, CLEAR_SPREAD[1])
        high = shifted_value(self.counters, address, late, CLEAR_SPREAD[0])
        return min(low, high), max(low, high)


def op(code, value):
    return (code << 28) | (value & 0x0FFFFFFF)


# runs

def start_up(run, rules=None, default=None, control=None):
    run.ops.append(("reset", 10))
    run.at(1)
    if control is not None:
        run.spi_write(REG_CONTROL, control)
    run.write_rules(rules or {}, default)
    run.at(4, 0.2)
    run.clear_start_up_counters()


def one_output_rules():
    return {index: model.rule_word(0x50 + index, 0, 1 << index, sdid_care=False) for index in range(4)}


def load_line(run, link, line, sizes=(173, 173, 173, 173)):
    """Packets of one link and line, each to one output, rotated so that every output gets an equal share."""
    for slot, size in enumerate(sizes):
        output = (link + slot + line) % 4
        run.add(link, line, run.packet(0x50 + output, line & 0xFF, size))


def rule_sweep(run, rows):
    """Rows get distinct words with the valid bit clear, so a write that reaches another row shows on read-back."""
    words = {index: (0x15A5A5 ^ (index * 0x10204) ^ (index << 16)) & 0x3FFFFF for index in rows}
    for index in rows:
        run.spi_write(REG_RULE + index, words[index])
    words[rows[0]] ^= 0x3FFFFF
    run.spi_write(REG_RULE + rows[0], words[rows[0]])
    for index in rows:
        run.spi_read(REG_RULE + index, words[index])


def finish(run, line, extra=()):
    run.at(line)
    run.check_counters(extra)


def per_link(*offsets):
    return [model.link_counter(link, offset) for link in range(4) for offset in offsets]


def full_load():
    run = Run("full_load", lines=20, skews=(0, 37, 74, 111), seed=11)
    start_up(run, one_output_rules())
    for line in range(6, 14):
        for link in range(4):
            load_line(run, link, line)
    run.at(8, link=3)
    run.mark("window_start")
    run.at(14, link=3)
    run.mark("window_end")
    run.segments = [(6, 17)]
    run.at(16)
    run.min_line_clear = sum(model.entries_of(words) for link in range(4) for words, _, _ in run.items[(link, 8)])
    run.ops.append(("line_clear", run.min_line_clear))
    run.check_counters([model.DUPLICATES, model.TABLE_FULL, model.RULE_DROPS]
                       + per_link(model.RX_DROPPED, model.DESKEW_NO_ROOM, model.EMPTY_LINES, model.TX_NO_ROOM,
                                  model.TX_HELD_BACK, model.TX_COMPLETED, model.TX_STALE_LINES))
    return run


def idle():
    run = Run("idle", lines=34, skews=(0, 15, 30, 45), seed=12)
    start_up(run)
    run.at(7, link=3)
    run.mark("window_start")
    run.at(11, link=3)
    run.mark("window_end")

    # five spurious TRS in one line use up the line records of one link after another
    run.spi_write(REG_IRQ_ENABLE, 0x04)
    run.spi_write(REG_IRQ_STATUS, 0x04)
    run.spi_read(REG_IRQ_STATUS, 0x00, 0x04)
    run.ops.append(("pins", PIN_IRQ_N, PIN_IRQ_N))
    for link in range(4):
        line = 12 + link
        for offset in range(100, 250, 30):
            run.spurious.append((link, line, offset))

        # Check early in the line. At the link's next TRS the rest of the line finds all four records still in
        # use and raises the overflow interrupt again, which would race the read after the clear.
        run.at(line, 0.4, link=link)
        run.ops.append(("pins", 0, PIN_IRQ_N))
        run.spi_read(REG_IRQ_STATUS, 0x04, 0x04)
        run.spi_write(REG_IRQ_STATUS, 0x04)
        run.spi_read(REG_IRQ_STATUS, 0x00, 0x04)
        run.ops.append(("pins", PIN_IRQ_N, PIN_IRQ_N))
    run.spi_write(REG_IRQ_ENABLE, 0x00)

    run.at(18)
    for address in per_link(model.EMPTY_LINES, model.TX_STALE_LINES) + [model.link_counter(0, model.TRS_LOST)]:
        run.count_now(address)

    # link 1 disabled and enabled again in mid-line while the core sleeps
    run.at(21, 0.5)
    run.spi_write(REG_CONTROL, 0xD)
    run.at(22, 0.5)
    run.spi_write(REG_CONTROL, 0xF)

    # Each soft reset lands on a line-end wake, the request reaching the core about 122 cycles after the write
    # starts. Which line ends fall inside the flush decides the empty lines, so those counters start again after.
    run.ops.append(("wait", run.line_start(1, 23) - 122))
    run.spi_write(REG_SOFT_RESET, 0x2)
    run.spi_write(REG_SOFT_RESET, 0x0)
    run.spi_read(REG_STATUS, 0x0, 0x3)
    run.ops.append(("wait", run.line_start(2, 26) - 122))
    run.spi_write(REG_SOFT_RESET, 0x1)
    run.spi_write(REG_SOFT_RESET, 0x0)
    run.spi_read(REG_STATUS, 0x0, 0x3)
    run.at(30, 0.2)
    run.clear_start_up_counters()
    run.segments = [(6, 22), (31, 33)]
    finish(run, 33, per_link(model.RX_PACKETS, model.EMPTY_LINES) + [model.link_counter(0, model.TRS_LOST)])
    return run


def idle_skew():
    run = Run("idle_skew", lines=20, skews=(0, 120, 240, 360), seed=23)
    start_up(run)
    run.at(7, link=3)
    run.mark("window_start")
    run.at(11, link=3)
    run.mark("window_end")
    run.segments = [(6, 14)]
    finish(run, 14, per_link(model.RX_PACKETS, model.EMPTY_LINES) + [model.link_counter(0, model.TRS_LOST)])
    return run


def one_link():
    run = Run("one_link", lines=20, skews=(0, 37, 74, 111), seed=13)
    start_up(run, one_output_rules())
    for line in range(6, 12):
        load_line(run, 0, line)
    run.at(8, link=3)
    run.mark("window_start")
    run.at(12, link=3)
    run.mark("window_end")
    run.segments = [(6, 15)]
    finish(run, 14, per_link(model.RX_PACKETS, model.DESKEW_NO_ROOM, model.TX_HELD_BACK))
    return run


def timecode(run, value):
    return model.make_packet(0x60, 0x60, [model.with_parity((value >> (4 * i)) & 0xF | 0x30) for i in range(16)])


def payload_id(link, byte3=0x00):
    return model.make_packet(0x41, 0x01, [model.with_parity(b) for b in (0x89, 0x0A, byte3, (link << 6) | 0x01)])


def crc_flips(count):
    """For each CRC bit, the change of user words (data bits with their parity) that flips that bit alone."""
    base = [model.with_parity(0)] * count
    reference = model.crc16([model.with_parity(count)] + base)
    columns = []
    for index in range(count):
        for bit in range(8):
            changed = list(base)
            changed[index] = model.with_parity(1 << bit)
            flip = [a ^ b for a, b in zip(base, changed)]
            columns.append((model.crc16([model.with_parity(count)] + changed) ^ reference, flip))
    rows = []
    for crc, flip in columns:
        for pivot, pivot_flip in rows:
            if crc ^ pivot < crc:
                crc ^= pivot
                flip = [a ^ b for a, b in zip(flip, pivot_flip)]
        if crc:
            rows.append((crc, flip))
            rows.sort(reverse=True)
    flips = {}
    for bit in range(16):
        target = 1 << bit
        flip = [0] * count
        for pivot, pivot_flip in rows:
            if target ^ pivot < target:
                target ^= pivot
                flip = [a ^ b for a, b in zip(flip, pivot_flip)]
        if target:
            raise ValueError(f"no change of {count} user words flips CRC bit {bit} alone")
        flips[bit] = flip
    return flips


def crc_collision(run, did, sdid, short, long):
    """Two packets of `short` and `long` user words (long at least 3) with the same DID, SDID and CRC."""
    first = run.packet(did, sdid, short)
    target = model.crc16(first[2:-1])
    payload = run.user_words(long)
    flips = crc_flips(long)
    difference = model.crc16([model.with_parity(long)] + payload) ^ target
    for bit in range(16):
        if (difference >> bit) & 1:
            payload = [word ^ flip for word, flip in zip(payload, flips[bit])]
    second = model.make_packet(did, sdid, payload)
    if model.signature(second) != model.signature(first):
        raise ValueError(f"no CRC collision for {short} and {long} user words")
    return [first, second]


def dedup():
    run = Run("dedup", lines=26, skews=(0, 20, 40, 60), seed=14)
    rules = {index: model.rule_word(0x30 + index, 0, 1 << index, sdid_care=False) for index in range(4)}
    rules[4] = model.rule_word(0x60, 0x60, 0xF, dedup=True)
    rules[5] = model.rule_word(0x41, 0x01, 0xF, dedup=True)
    rules[6] = model.rule_word(0x52, 0, 0x1, dedup=True, sdid_care=False)
    rules[7] = model.rule_word(0x46, 0, 0x0, dedup=True, sdid_care=False)
    rules[8] = model.rule_word(0x42, 0, 0x0, dedup=True, sdid_care=False)
    start_up(run, rules, default=0x14)

    # same timecode after 32 fillers, payload identifiers differing in the channel field only
    for line in (6, 7):
        for link in range(4):
            for index in range(32):
                run.add(link, line, run.packet(0x30 + link, index, 1))
            run.add(link, line, timecode(run, 0x1234567890ABCDEF))
            run.add(link, line, payload_id(link))

    # one link with a different timecode, one with a different payload identifier
    for link in range(4):
        run.add(link, 8, timecode(run, 0x1111 if link == 3 else 0x2222))
        run.add(link, 8, payload_id(link, 0x10 if link == 2 else 0x00))

    # more dedup packets than the table holds
    distinct = [run.packet(0x52, index, 2) for index in range(40)]
    for words in distinct:
        run.add(0, 9, words)
    run.add(0, 9, timecode(run, 0x4444))
    for index in (0, 1, 2, 3, 35, 36):
        run.add(1, 9, distinct[index])
    for link in range(1, 4):
        run.add(link, 9, timecode(run, 0x4444))

    # the table starts empty on the next line; default action with dedup
    unmatched = run.packet(0x70, 0x01, 5)
    for link in range(4):
        run.add(link, 10, timecode(run, 0x1234567890ABCDEF))
        if link in (0, 2):
            run.add(link, 10, unmatched)
    run.add(3, 10, run.packet(0x70, 0x02, 5))

    # pairs that differ in one DID or SDID bit, each bit set first and then clear, and the other way round,
    # with the first of each pair on link 0 and the second on link 1
    did, sdid = 0x45, 0x2A
    for line, field, set_first in ((11, 0, True), (12, 0, False), (13, 1, True), (14, 1, False)):
        for bit in range(8):
            payload = run.user_words(2)
            pair = []
            for value in (True, False) if set_first else (False, True):
                fields = [did, sdid]
                fields[field] = fields[field] | (1 << bit) if value else fields[field] & ~(1 << bit)
                pair.append(model.make_packet(fields[0], fields[1], payload))
            run.add(0, line, pair[0])
            run.add(1, line, pair[1])

    # pairs whose CRCs differ in one bit, in both orders
    flips = crc_flips(3)
    for line, set_first in ((15, True), (16, False), (17, True), (18, False)):
        for bit in range(8) if line < 17 else range(8, 16):
            payload = run.user_words(3)
            other = [word ^ flip for word, flip in zip(payload, flips[bit])]
            if bool((model.crc16([model.with_parity(3)] + payload) >> bit) & 1) != set_first:
                payload, other = other, payload
            run.add(0, line, model.make_packet(did, sdid, payload))
            run.add(1, line, model.make_packet(did, sdid, other))

    # a full table of dropped packets, each followed by one that differs in DID bit 2 alone, in both orders, so
    # that every table entry is compared in that bit
    for line, first, second in ((19, 0x46, 0x42), (20, 0x42, 0x46)):
        for index in range(model.SIG_DEPTH):
            run.add(0, line, model.make_packet(first, index, [model.with_parity(line)]))
        for index in range(model.SIG_DEPTH):
            run.add(1, line, model.make_packet(second, index, [model.with_parity(line)]))

    # packets of different lengths whose CRCs collide are duplicates, whichever comes first; an error that the CRC
    # makes at a fixed step shows up differently in each length and splits the pair
    lengths = ((1, 3), (2, 3), (1, 4), (2, 4), (3, 4), (2, 5), (3, 5), (4, 5), (1, 6), (5, 6), (4, 7), (6, 7))
    for line, longer_first in ((21, False), (22, True)):
        for index, (short, long) in enumerate(lengths):
            pair = crc_collision(run, 0x45, 0x30 + index, short, long)
            if longer_first:
                pair.reverse()
            run.add(2, line, pair[0])
            run.add(3, line, pair[1])

    run.segments = [(6, 24)]
    finish(run, 24, [model.RULE_DROPS])
    return run


def routing():
    run = Run("routing", lines=20, skews=(0, 30, 60, 90), seed=15)
    rules = {
        0: model.rule_word(0x61, 0x01, 0b0101),
        1: model.rule_word(0x61, 0x00, 0b0010, sdid_care=False),
        2: model.rule_word(0x62, 0x05, 0b0000),
        3: model.rule_word(0x63, 0x00, 0b1111, sdid_care=False, valid=False),
        4: model.rule_word(0x64, 0x00, 0b1000, sdid_care=False),
        5: model.rule_word(0x64, 0x02, 0b0001),
        10: model.rule_word(0x65, 0x01, 0b1111),
        63: model.rule_word(0x66, 0x07, 0b0100),
        20: model.rule_word(0x90, 0x00, 0b0110, sdid_care=False),
    }
    start_up(run, rules, default=0x0A)
    kinds = [(0x61, 0x01), (0x61, 0x02), (0x62, 0x05), (0x62, 0x06), (0x63, 0x00), (0x64, 0x02),
             (0x64, 0x09), (0x65, 0x01), (0x65, 0x02), (0x66, 0x07), (0x66, 0x08), (0x90, 0x17), (0x91, 0x03)]
    for line in range(6, 12):
        for link in range(4):
            order = list(kinds)
            run.random.shuffle(order)
            for did, sdid in order[:9]:
                run.add(link, line, run.packet(did, sdid, run.random.randrange(0, 12)))

    # rule and default changes between lines
    run.at(10, 0.2, link=3)
    run.spi_write(REG_RULE + 2, model.rule_word(0x62, 0x05, 0b1001))
    run.spi_write(REG_RULE + 4, model.rule_word(0x64, 0x00, 0b1000, sdid_care=False, valid=False))
    run.spi_write(REG_DEFAULT_ACTION, 0x00)
    late_lines(run, 13)
    run.segments = [(6, 18)]
    finish(run, 18, [model.DUPLICATES, model.TABLE_FULL]
           + per_link(model.DESKEW_NO_ROOM, model.EMPTY_LINES, model.TX_STALE_LINES))
    return run


def late_lines(run, line):
    """Two lines that reach the transmit ports after the next output line has started, counted as stale.

    The earliest link loses two TRS, so its record of `line` closes two lines late but inside a skew timeout of
    4,095 cycles. The next line waits for that link's next record, and the line after it carries no packets.
    The earliest link closes `line` before any other link closes the line two later, so no line closes while
    the line two before it still waits.
    """
    earliest = min(range(4), key=lambda link: run.skews[link])
    run.at(line - 1, 0.5)
    run.spi_write(REG_SKEW_TIMEOUT, 0xFFF)
    run.lost |= {(earliest, line + 1), (earliest, line + 2)}
    for late in (line, line + 1):
        for link in range(4):
            if link != earliest:
                load_line(run, link, late)
    for link in range(4):
        run.add(link, line + 3, run.packet(0x65, 0x01, 20))


def corrupt_word(index):
    def apply(body):
        body[index] ^= 0x300
        body[-1] = model.checksum(body[:-1])
        return body
    return apply


def corrupt_checksum(body):
    body[-1] ^= 0x001
    return body


def errors():
    run = Run("errors", lines=20, skews=(0, 25, 50, 75), seed=16)
    start_up(run)
    rule_sweep(run, list(range(0, 18)))
    faults = [None, corrupt_word(0), None, corrupt_word(1), corrupt_checksum, corrupt_word(2), None]
    for line in range(6, 10):
        for link in range(4):
            order = list(faults)
            run.random.shuffle(order)
            for fault in order:
                run.add(link, line, run.packet(0x40 + link, line, run.random.randrange(1, 9)), corrupt=fault)
            if (line + link) % 2 == 0:
                offset = run.lengths[line] - 30
                run.add(link, line, run.packet(0x40 + link, 0x77, 40), offset=offset)
                run.expect_cut.add((link, line))

    # header errors back to back on link 1: a header word of 000h every 3 words, a header parity error every 4,
    # the first train starting with the line-end wake of its TRS
    bad_did = model.with_parity(0x41) ^ 0x100
    for line in (10, 11):
        run.add(1, line, list(model.ADF) * 6 + list(run.packet(0x41, line, 4)))
        run.add(1, line, ([bad_did] + list(model.ADF)) * 6 + list(run.packet(0x41, 0x80 + line, 4)))
        run.add(1, line, list(model.ADF) * 3 + ([bad_did] + list(model.ADF)) * 3 + list(run.packet(0x41, 0x90, 2)))
    run.segments = [(6, 13)]
    run.at(13)
    run.spi_read(REG_IRQ_STATUS, 0x02, 0x02)
    run.ops.append(("pins", PIN_IRQ_N, PIN_IRQ_N))
    run.spi_write(REG_IRQ_ENABLE, 0x02)
    run.ops.append(("pins", 0, PIN_IRQ_N))
    run.spi_write(REG_IRQ_STATUS, 0x02)
    run.spi_read(REG_IRQ_STATUS, 0x00, 0x02)
    run.ops.append(("pins", PIN_IRQ_N, PIN_IRQ_N))
    run.check_counters(per_link(model.RX_PACKETS, model.RX_PARITY_ERRORS, model.RX_CHECKSUM_ERRORS,
                                model.RX_FORMAT_ERRORS, model.RX_DROPPED))
    return run


def skew():
    run = Run("skew", lines=38, skews=(360, 240, 120, 0), seed=17)
    for line in range(5):
        run.silent.add((0, line))
    for line in range(10, 13):
        run.silent.add((0, line))
    start_up(run, one_output_rules())
    rule_sweep(run, list(range(18, 50)))
    for line in range(6, 16):
        for link in range(4):
            if (link, line) not in run.silent:
                load_line(run, link, line)
    run.at(19)
    run.spi_write(REG_SKEW_TIMEOUT, 0x40)
    run.check_counters(per_link(model.DESKEW_NO_ROOM, model.EMPTY_LINES, model.TX_STALE_LINES))

    # the later links jump to 340 cycles past the reference one after another, each taking it over, while link 3
    # keeps its own numbering and ends up more than two lines ahead of the output lines
    for line, link, skew in ((20, 2, 700), (22, 1, 1040), (24, 0, 1380), (26, 2, 1720)):
        run.steps.setdefault(link, []).append((line, skew))
    for line in range(20, 33):
        for output in (0, 2, 3):
            if (output + line) % 2 and line != 26:
                run.add(3, line, run.packet(0x50 + output, line, 30))

    # a full window for output 1 holds its line table while three lines without output 1 packets queue behind,
    # so the fourth line end finds every record in use and its packet for output 1 is dropped
    for size in (255, 255, 189):
        run.add(3, 26, run.packet(0x51, 26, size))
    for line in (30, 31, 32):
        run.add(3, line, run.packet(0x51, 0x40 + line, 20))
    run.segments = [(6, 34)]
    finish(run, 33, per_link(model.EMPTY_LINES, model.TX_NO_ROOM, model.TX_HELD_BACK))
    return run


def window():
    run = Run("window", lines=20, skews=(0, 10, 20, 30), seed=18)
    start_up(run, one_output_rules())
    for line in range(6, 11):
        for link, sizes in ((2, (100, 100, 60)), (3, (60, 60, 60))):
            for slot, size in enumerate(sizes):
                run.add(link, line, run.packet(0x51 + (link + slot + line) % 3, line, size))

    # output 0 filled to the last word of its window, then one word more
    for line, size in ((7, 7), (9, 8)):
        for _ in range(4):
            run.add(0, line, run.packet(0x50, line, 173))
        run.add(1, line, run.packet(0x50, 0x99, size))

    # one word more on every other output
    for output in range(1, 4):
        line = 10 + output
        for _ in range(4):
            run.add(0, line, run.packet(0x50 + output, line, 173))
        run.add(1, line, run.packet(0x50 + output, 0x99, 8))

    # while each of these outputs sends its full line, the next line ends with a burst to it from a link that
    # is quiet on the line after, and nothing follows, so a write parked by a forced read must still drain
    for output, link in ((1, 3), (2, 2), (3, 1)):
        line = 11 + output
        for _ in range(2):
            run.add(link, line, run.packet(0x50 + output, 0x40 + line, 173))
    rule_sweep(run, list(range(50, 64)))
    run.segments = [(6, 16)]
    finish(run, 16, per_link(model.TX_HELD_BACK, model.TX_NO_ROOM))
    return run


def dc255_line(run, line, links=range(4)):
    for link in links:
        run.add(link, line, run.packet(0x50 + link, line, 255))
        run.add(link, line, run.packet(0x50 + (link + 1) % 4, line, 20))


def resets():
    run = Run("resets", lines=40, skews=(0, 50, 100, 150), seed=19)
    rules = one_output_rules()
    start_up(run, rules)
    for line in list(range(6, 12)) + list(range(16, 21)) + [24, 26] + list(range(31, 35)):
        dc255_line(run, line)

    # link datapath reset inside the DC 255 packets of line 11
    run.at(11, 0.33 - 2.0 * WRITE_BITS * SPI_PERIOD_NS / 20 / 741 + 0.05)
    run.ops.append(("gap", SPI_MIN_GAP_NS))
    run.spi_write(REG_SOFT_RESET, 0x1)
    run.spi_write(REG_SOFT_RESET, 0x0)
    run.spi_read(REG_RULE + 1, rules[1])
    run.ops.append(("gap", SPI_GAP_NS))

    # core datapath reset while the outputs send the DC 255 packets of line 18
    run.at(20, 0.30 - WRITE_BITS * SPI_PERIOD_NS / 20 / 741)
    run.ops.append(("gap", SPI_MIN_GAP_NS))
    run.spi_write(REG_SOFT_RESET, 0x2)
    run.spi_write(REG_SOFT_RESET, 0x0)
    run.spi_read(REG_RULE + 2, rules[2])
    run.ops.append(("gap", SPI_GAP_NS))
    run.at(24, 0.3)
    for link in range(4):
        run.ops.append(("completed", link))

    # power-on reset, then an access in its first cycle
    run.at(26, 0.4)
    run.ops.append(("reset", 25))
    run.spi_write(REG_RULE + 9, 0x123456)
    run.spi_read(REG_RULE + 9, 0x123456)
    run.write_rules(rules)
    run.at(29, 0.2)
    run.clear_start_up_counters()
    for link in range(4):
        run.counter_skip.add(model.link_counter(link, model.TX_COMPLETED))

    # the link datapath reset may cut the TRS that ends output line 10
    run.segments = [(6, 9), (18, 24), (33, 36)]
    finish(run, 36, per_link(model.RX_PACKETS, model.EMPTY_LINES, model.TX_STALE_LINES))
    return run


def registers():
    run = Run("registers", lines=49, skews=(0, 5, 10, 15), seed=20)
    run.ops.append(("reset", 10))
    run.spi_write(REG_RULE + 5, 0x5A5A5A)
    run.spi_read(REG_RULE + 5, 0x5A5A5A)

    # reset values and read-only registers
    run.spi_read(REG_ID, 0x414E4301)
    run.spi_read(REG_CONTROL, 0xF, 0xF)
    run.spi_read(REG_SOFT_RESET, 0x0, 0x3)
    run.spi_read(REG_DEFAULT_ACTION, 0x0F, 0x1F)
    run.spi_read(REG_SKEW_TIMEOUT, 0x39F, 0xFFF)
    run.spi_read(REG_IRQ_ENABLE, 0x00, 0x1F)
    run.spi_read(REG_BIST, 0x0000, 0xFF07)
    run.spi_write(REG_ID, 0x00000000)
    run.spi_read(REG_ID, 0x414E4301)
    for address in (0x0B, 0x0F, 0x13, 0x1F, 0x2C, 0x5F, 0x60, 0x7F):
        run.spi_write(address, 0xFFFFFFFF)
        run.spi_read(address, 0x0)

    # rule table words
    patterns = {0: 0x7FFFFF, 31: 0x2AAAAA, 32: 0x555555, 63: 0xFFFFFFFF}
    for index, word in patterns.items():
        run.spi_write(REG_RULE + index, word)
    for index, word in patterns.items():
        run.spi_read(REG_RULE + index, word & 0x7FFFFF)
    run.spi_write(REG_SKEW_TIMEOUT, 0xABC)
    run.spi_read(REG_SKEW_TIMEOUT, 0xABC, 0xFFF)
    run.spi_write(REG_SKEW_TIMEOUT, model.SKEW_TIMEOUT_RESET)
    run.spi_write(REG_DEFAULT_ACTION, 0x1F)
    run.spi_read(REG_DEFAULT_ACTION, 0x1F, 0x1F)
    run.spi_write(REG_DEFAULT_ACTION, 0x0F)

    # frames cut short by spi_cs_n
    run.ops.append(("cut", 0, REG_RULE + 8, 0x400123, 40))
    run.ops.append(("cut", 0, REG_RULE + 8, 0x400123, 47))
    run.spi_read(REG_RULE + 8, 0x0)
    run.ops.append(("cut", 1, REG_ID, 0, 30))
    run.spi_read(REG_ID, 0x414E4301)
    run.spi_write(REG_RULE + 8, 0x400123)
    run.spi_read(REG_RULE + 8, 0x400123)

    run.at(9)
    run.clear_start_up_counters()
    run.spi_write(REG_IRQ_STATUS, 0x1F)
    run.spi_read(REG_IRQ_STATUS, 0x00, 0x1F)

    # minimum gap between frames
    run.ops.append(("gap", SPI_MIN_GAP_NS))
    for address, expect, mask in ((REG_ID, 0x414E4301, 0xFFFFFFFF), (REG_RULE + 8, 0x400123, 0xFFFFFFFF),
                                  (REG_ID, 0x414E4301, 0xFFFFFFFF), (REG_CONTROL, 0xF, 0xF)):
        run.spi_read(address, expect, mask)
    run.spi_write(REG_RULE + 7, 0x012345)
    run.spi_read(REG_RULE + 7, 0x012345)
    run.spi_write(REG_RULE + 7, 0x000000)
    run.spi_read(REG_RULE + 7, 0x000000)
    run.ops.append(("gap", SPI_GAP_NS))

    # traffic on link 0, counters read and cleared while counting
    for line in range(12, 19):
        for index in range(20):
            run.add(0, line, run.packet(0x20, index, 10))
    run.add(1, 14, run.packet(0x21, 1, 3), corrupt=corrupt_checksum)
    run.at(13, 0.3)
    run.spi_write(REG_IRQ_ENABLE, 0x02)
    run.spi_read(REG_IRQ_ENABLE, 0x02, 0x1F)
    run.ops.append(("pins", PIN_IRQ_N, PIN_IRQ_N))
    run.at(15, 0.0)
    run.ops.append(("pins", 0, PIN_IRQ_N))
    run.spi_read(REG_IRQ_STATUS, 0x02, 0x1F)
    run.spi_write(REG_IRQ_STATUS, 0x02)
    run.spi_read(REG_IRQ_STATUS, 0x00, 0x1F)
    run.ops.append(("pins", PIN_IRQ_N, PIN_IRQ_N))
    run.spi_write(REG_IRQ_ENABLE, 0x00)
    run.at(16, 0.0)
    run.count_now(model.link_counter(0, model.RX_PACKETS))
    run.count_now(model.link_counter(0, model.RX_PACKETS))
    run.at(16, 0.6)
    run.spi_write(model.link_counter(0, model.RX_PACKETS), 0)
    run.count_now(model.link_counter(0, model.RX_PACKETS))
    run.spi_range(REG_LINE_LENGTH, 0x7FF, 740, 741)
    run.spi_range(REG_LINE_LENGTH, 0x7FF0000, 738 << 16, 738 << 16)
    run.spi_read(REG_STATUS, 0x0, 0x3)
    run.segments = [(10, 21)]
    run.at(22)
    run.check_counters()

    # line-clear register and soft reset status once the traffic is over
    run.spi_write(REG_LINE_CLEAR, 0)
    run.spi_range(REG_LINE_CLEAR, 0xFFFF, 0, 400)
    run.spi_write(REG_SOFT_RESET, 0x3)
    run.spi_read(REG_SOFT_RESET, 0x3, 0x3)
    run.spi_read(REG_STATUS, 0x3, 0x3)
    run.spi_write(REG_SOFT_RESET, 0x0)
    run.spi_read(REG_SOFT_RESET, 0x0, 0x3)
    run.spi_read(REG_STATUS, 0x0, 0x3)

    # spi_cs_n rises just after the request edge of a write and of a read, while the core sleeps
    run.ops.append(("cut", 0, REG_RULE + 10, 0x2468AC, 48))
    run.spi_read(REG_RULE + 10, 0x2468AC)
    run.ops.append(("cut", 1, REG_IRQ_STATUS, 0, 17))
    run.spi_read(REG_RULE + 10, 0x2468AC)

    # scan entry in mid-line during traffic with every gate forced open, a capture cycle, then rst_n and traffic
    for index in range(6):
        run.add(0, 35, run.packet(0x20, 0x40 + index, 10))
    run.at(35, 0.3)
    run.ops.append(("test_pins", 1, 1))
    run.at(35, 0.5)
    run.ops.append(("test_pins", 1, 0))
    run.at(35, 0.51)
    run.ops.append(("test_pins", 1, 1))
    run.at(35, 0.7)
    run.ops.append(("test_pins", 0, 0))
    run.ops.append(("reset", 10))
    run.spi_read(REG_RULE + 10, 0x0)
    run.spi_read(REG_STATUS, 0x0, 0x3)
    for line in range(41, 44):
        for index in range(6):
            run.add(0, line, run.packet(0x20, index, 10))
    run.at(38, 0.2)
    run.clear_start_up_counters()
    run.segments = [(10, 21), (41, 46)]
    run.at(47)
    run.check_counters()
    return run


def bist():
    run = Run("bist", lines=64, skews=(0, 40, 80, 120), seed=21)
    start_up(run, one_output_rules())
    for line in list(range(6, 9)) + list(range(33, 36)):
        for link in range(4):
            load_line(run, link, line, sizes=(60, 30))

    # header format errors every three words on link 1 through both BIST runs take its counter past 8,191
    train = list(model.ADF) * 238 + [model.ZERO]
    for line in list(range(10, 33)) + list(range(37, 51)):
        run.add(1, line, train)

    # bist_done may rise up to 3,467 link cycles after the run length, the script goes on 67 cycles after it
    length = math.ceil(BIST_CYCLES * model.CORE_NS / model.LINK_NS)
    wait_done = ("wait_done", length + 3467, length + 67)

    run.at(8, 0.5)
    run.spi_write(REG_BIST, 0x1)
    run.spi_read(REG_BIST, 0x1, 0x1)
    run.spi_read(REG_STATUS, 0x2, 0x2)
    run.ops.append(("pins", 0, PIN_DONE))
    run.spi_write(REG_BIST, 0x1)
    run.ops.append(wait_done)
    run.ops.append(("pins", PIN_DONE, PIN_DONE | PIN_FAIL))
    run.at(33)
    run.spi_read(REG_BIST, 0x0002, 0xFF07)
    run.spi_read(REG_IRQ_STATUS, 0x01, 0x01)
    run.spi_read(REG_STATUS, 0x0, 0x2)

    # start by pin on an idle link
    run.at(38)
    run.ops.append(("bist_pin", 1))
    run.ops.append(wait_done)
    run.ops.append(("pins", PIN_DONE, PIN_DONE | PIN_FAIL))
    run.ops.append(("bist_pin", 0))
    run.at(62)
    run.ops.append(("pins", PIN_DONE, PIN_DONE | PIN_FAIL))
    run.spi_read(REG_BIST, 0x0002, 0xFF07)
    run.segments = [(6, 9), (34, 37)]
    run.counter_skip |= {model.link_counter(link, model.EMPTY_LINES) for link in range(4)}
    run.counter_skip |= {model.link_counter(link, model.TX_STALE_LINES) for link in range(4)}
    run.counter_skip |= {model.link_counter(link, model.TX_COMPLETED) for link in range(4)}
    run.counter_skip |= {model.link_counter(link, model.RX_DROPPED) for link in range(4)}
    run.check_counters()
    return run


def lost_trs():
    run = Run("lost_trs", lines=34, skews=(0, 150, 272, 296), seed=22)
    start_up(run, one_output_rules(), control=0x1)
    for line in range(6, 13):
        for link in range(4):
            load_line(run, link, line, sizes=(40, 20))
    run.lost.add((0, 9))

    # all links on, then a spurious and a lost TRS on the latest link, then the latest link off
    run.at(13, 0.2, link=3)
    run.spi_write(REG_CONTROL, 0xF)
    for line in range(15, 26):
        for link in range(4):
            load_line(run, link, line, sizes=(40, 20))
    run.spurious.append((3, 17, 300))
    run.lost.add((3, 19))
    run.at(22, 0.2, link=3)
    run.spi_write(REG_CONTROL, 0x7)
    run.segments = [(6, 27)]
    run.dont_care = {10, 11, 13, 14, 15, 16}
    finish(run, 27, per_link(model.DESKEW_NO_ROOM, model.EMPTY_LINES, model.TX_STALE_LINES))
    return run


RUNS = {
    "full_load": full_load,
    "idle": idle,
    "idle_skew": idle_skew,
    "one_link": one_link,
    "dedup": dedup,
    "routing": routing,
    "errors": errors,
    "skew": skew,
    "window": window,
    "resets": resets,
    "registers": registers,
    "bist": bist,
    "lost_trs": lost_trs,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the top-level testbench.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to write (default: all)")
    parser.add_argument("--sig-depth", type=int, default=model.SIG_DEPTH)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    for name in arguments.runs:
        run = RUNS[name]().build(arguments.sig_depth)
        run.write_files(os.path.join(arguments.out, name))
        packets = sum(len(line.packets[link]) for line in run.outputs.values() if line.packets
                      for link in range(4))
        end = ns_to_cycle(run.timed[-1][2])
        print(f"{name}: {end / 1e3 * 20:.0f} us, {len(run.checked_lines())} output lines and {packets} packets checked")


if __name__ == "__main__":
    main()
