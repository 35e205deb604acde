# LID cluster reference model

import bisect
import math
from dataclasses import dataclass, field

import numpy as np

LEFT_REACH = 128
RUN_PIXELS = 64
MAX_WIDTH = 16
STRIPES = 4
SLOTS = 64
QUEUE_WORDS = 256
LINE_WRAP = 4096
RESTART_AHEAD = 2048

CORE_NS = 8.5106
RX_NS = 16.0
PIXEL_LATENCY = 36

# Receive path latency bounds, in core cycles unless named otherwise
LINK_CYCLES_MAX = 40
STEP_MARGIN_WORDS = 4
PREFETCH_WORDS = 16
DRAIN_SLACK = 64
GUARD_BEFORE = 8
GUARD_AFTER = 40
CLEAR_CYCLES = 100
RX_EVENT_CYCLES = 12

MODE_LEFT = 0
MODE_UP = 1
MODE_PREDICT = 2
MODE_UNUSED = 3
RAW_COUNT = 5

TYPE_ROW = 0
TYPE_STRIPE = 1
TYPE_CLUSTER = 2
TYPE_UNUSED = 3
TYPE_MALFORMED = 15

EVENT_UNDERRUN = 1
EVENT_DECODE = 2
EVENT_SEQUENCE = 4
EVENT_RESTART = 8

FLAG_OVERFLOW = 0x10
FLAG_FRAME = 0x20
FLAG_HEADER = 0x40
FLAG_UNDERRUN_ANY = 0x80

RANK_LIMIT = tuple(math.comb(RUN_PIXELS, k) for k in range(5))
RUN_BITS = {MODE_LEFT: 9, MODE_UP: 8}
PREDICT_BITS = (5, 25, 25, 25, 25, 69)


class AmbiguityError(Exception):
    """The outcome depends on receive path timing that the specification leaves open."""


class PayloadEnd(Exception):
    pass


# Predictor and ranks

def predict(left, up, up_left):
    return up if up != up_left else left


def rank_of(positions):
    return sum(math.comb(p, i + 1) for i, p in enumerate(sorted(positions)))


def unrank(rank, count):
    positions = []
    for i in range(count, 0, -1):
        low = i - 1
        high = RUN_PIXELS - 1
        while low < high:
            middle = (low + high + 1) // 2
            if math.comb(middle, i) <= rank:
                low = middle
            else:
                high = middle - 1
        positions.append(low)
        rank -= math.comb(low, i)
    return sorted(positions)


def mask_of(positions):
    mask = 0
    for p in positions:
        mask |= 1 << p
    return mask


# Bit streams

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if value < 0 or value >> width:
            raise ValueError(f"{value} does not fit {width} bits")
        self.value |= value << self.length
        self.length += width

    def extend(self, other):
        self.value |= other.value << self.length
        self.length += other.length

    def words(self):
        count = (self.length + 31) // 32
        return [(self.value >> (32 * i)) & 0xFFFFFFFF for i in range(count)]


class BitReader:
    def __init__(self, words):
        self.value = 0
        for i, word in enumerate(words):
            self.value |= (word & 0xFFFFFFFF) << (32 * i)
        self.length = 32 * len(words)
        self.position = 0

    def take(self, width):
        if self.position + width > self.length:
            self.position = self.length
            raise PayloadEnd()
        value = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return value


# Runs

@dataclass(frozen=True)
class Run:
    mode: int
    value: int = 0
    count: int = 0

    def bits(self):
        if self.mode == MODE_PREDICT:
            return PREDICT_BITS[self.count] if self.count <= RAW_COUNT else 5
        return RUN_BITS.get(self.mode, 2)


def copy_left(distance):
    return Run(MODE_LEFT, distance)


def copy_up(distance):
    return Run(MODE_UP, distance)


def predicted(positions):
    positions = sorted(positions)
    if not positions:
        return Run(MODE_PREDICT, 0, 0)
    if len(positions) <= 4:
        return Run(MODE_PREDICT, rank_of(positions), len(positions))
    return Run(MODE_PREDICT, mask_of(positions), RAW_COUNT)


def write_run(writer, run):
    writer.put(run.mode, 2)
    if run.mode == MODE_LEFT:
        writer.put(run.value - 1, 7)
    elif run.mode == MODE_UP:
        writer.put(run.value, 6)
    elif run.mode == MODE_PREDICT:
        writer.put(run.count, 3)
        if 1 <= run.count <= 4:
            writer.put(run.value, 20)
        elif run.count == RAW_COUNT:
            writer.put(run.value, 64)


def row_bits(runs):
    writer = BitWriter()
    for run in runs:
        write_run(writer, run)
    return writer


# Headers

def row_header(stripe, length, restart, rows, first_row):
    return ((TYPE_ROW << 30) | (stripe << 28) | (length << 21) | (int(restart) << 20)
            | ((rows - 1) << 14) | (first_row % LINE_WRAP))


def stripe_header(stripe, enable, width, depth):
    return ((TYPE_STRIPE << 30) | (stripe << 28) | (int(enable) << 20)
            | ((width - 1) << 16) | ((depth - 1) << 10))


def cluster_header(lanes=0xF):
    return (TYPE_CLUSTER << 30) | (lanes << 16)


@dataclass
class Header:
    kind: int
    stripe: int = 0
    length: int = 0
    restart: bool = False
    rows: int = 0
    first_row: int = 0
    enable: bool = True
    width: int = MAX_WIDTH
    depth: int = SLOTS
    lanes: int = 0xF
    error: str = ""


def parse_header(word):
    kind = (word >> 30) & 3
    header = Header(kind)
    header.stripe = (word >> 28) & 3
    if kind == TYPE_ROW:
        header.length = (word >> 21) & 0x7F
        header.restart = bool((word >> 20) & 1)
        header.rows = ((word >> 14) & 0x3F) + 1
        header.first_row = word & 0xFFF
        if (word >> 12) & 3:
            header.error = "reserved bits"
        elif header.length == 0:
            header.error = "row length 0"
    elif kind == TYPE_STRIPE:
        header.length = (word >> 21) & 0x7F
        header.enable = bool((word >> 20) & 1)
        header.width = ((word >> 16) & 0xF) + 1
        header.depth = ((word >> 10) & 0x3F) + 1
        if header.length:
            header.error = "configuration length"
        elif word & 0x3FF:
            header.error = "reserved bits"
    elif kind == TYPE_CLUSTER:
        header.stripe = 0
        header.lanes = (word >> 16) & 0xF
        if (word >> 20) & 0x3FF or word & 0xFFFF:
            header.error = "reserved bits"
    else:
        header.error = "type 3"
    return header


# History

class History:
    def __init__(self):
        self.valid = [False] * SLOTS
        self.width = [0] * SLOTS
        self.pixels = np.zeros((SLOTS, MAX_WIDTH * RUN_PIXELS), np.uint8)
        self.zero = np.zeros(MAX_WIDTH * RUN_PIXELS, np.uint8)

    def clear(self):
        self.valid = [False] * SLOTS

    def write(self, row, width, pixels):
        slot = row % SLOTS
        self.valid[slot] = True
        self.width[slot] = width
        self.pixels[slot, :] = 0
        self.pixels[slot, :width * RUN_PIXELS] = pixels[:width * RUN_PIXELS]

    def read(self, row):
        slot = row % SLOTS
        if not self.valid[slot]:
            return self.zero
        return self.pixels[slot]


# Row decoding

def predict_run(left, up, up_left, mask_bits):
    # Resolve the correction chain in closed form: a pixel whose up and
    # up-left differ restarts the chain, the others carry it with the mask.
    anchor = up != up_left
    parity = np.bitwise_xor.accumulate(mask_bits)
    before = np.concatenate(([0], parity[:-1])).astype(np.uint8)
    key = np.where(anchor, up ^ before, 0).astype(np.uint8)
    index = np.where(anchor, np.arange(RUN_PIXELS), -1)
    last = np.maximum.accumulate(index)
    base = np.where(last >= 0, key[np.maximum(last, 0)], left)
    return (base ^ parity).astype(np.uint8)


def decode_row(reader, row, width, depth, history, left_reach=LEFT_REACH):
    """Return the pixels, the first run that cannot be decoded and the kind of error."""
    total = width * RUN_PIXELS
    out = np.zeros(total, np.uint8)
    above = history.read(row - 1)[:total]
    above_left = np.concatenate(([0], above[:-1])).astype(np.uint8)
    for run in range(width):
        start = run * RUN_PIXELS
        end = start + RUN_PIXELS
        try:
            mode = reader.take(2)
            if mode == MODE_LEFT:
                distance = reader.take(7) + 1
                if distance > left_reach:
                    return out, run, "copy left distance"
                source = np.zeros(distance, np.uint8)
                if start - distance >= 0:
                    source = out[start - distance:start].copy()
                else:
                    known = out[:start]
                    source[distance - start:] = known
                repeats = -(-RUN_PIXELS // distance)
                out[start:end] = np.tile(source, repeats)[:RUN_PIXELS]
            elif mode == MODE_UP:
                distance = reader.take(6)
                if distance == 0 or distance >= depth:
                    return out, run, "copy up distance"
                out[start:end] = history.read(row - distance)[start:end]
            elif mode == MODE_PREDICT:
                count = reader.take(3)
                if count > RAW_COUNT:
                    return out, run, "count"
                if count == 0:
                    mask = 0
                elif count == RAW_COUNT:
                    mask = reader.take(64)
                else:
                    rank = reader.take(20)
                    if rank >= RANK_LIMIT[count]:
                        return out, run, "rank"
                    mask = mask_of(unrank(rank, count))
                mask_bits = np.array([(mask >> i) & 1 for i in range(RUN_PIXELS)], np.uint8)
                left = int(out[start - 1]) if start else 0
                out[start:end] = predict_run(left, above[start:end], above_left[start:end],
                                             mask_bits)
            else:
                return out, run, "mode 3"
        except PayloadEnd:
            return out, run, "ends early"
    return out, None, ""


def decode_row_reference(reader, row, width, depth, history, left_reach=LEFT_REACH):
    """Pixel-by-pixel decoder, kept plain to check the vectorized one."""
    total = width * RUN_PIXELS
    out = [0] * total
    above = [int(v) for v in history.read(row - 1)[:total]]
    for run in range(width):
        start = run * RUN_PIXELS
        try:
            mode = reader.take(2)
            if mode == MODE_LEFT:
                distance = reader.take(7) + 1
                if distance > left_reach:
                    return np.array(out, np.uint8), run, "copy left distance"
                for x in range(start, start + RUN_PIXELS):
                    out[x] = out[x - distance] if x - distance >= 0 else 0
            elif mode == MODE_UP:
                distance = reader.take(6)
                if distance == 0 or distance >= depth:
                    return np.array(out, np.uint8), run, "copy up distance"
                source = history.read(row - distance)
                for x in range(start, start + RUN_PIXELS):
                    out[x] = int(source[x])
            elif mode == MODE_PREDICT:
                count = reader.take(3)
                if count > RAW_COUNT:
                    return np.array(out, np.uint8), run, "count"
                if count == 0:
                    mask = 0
                elif count == RAW_COUNT:
                    mask = reader.take(64)
                else:
                    rank = reader.take(20)
                    if rank >= RANK_LIMIT[count]:
                        return np.array(out, np.uint8), run, "rank"
                    mask = mask_of(unrank(rank, count))
                for i in range(RUN_PIXELS):
                    x = start + i
                    left = out[x - 1] if x else 0
                    up_left = above[x - 1] if x else 0
                    out[x] = predict(left, above[x], up_left) ^ ((mask >> i) & 1)
            else:
                return np.array(out, np.uint8), run, "mode 3"
        except PayloadEnd:
            return np.array(out, np.uint8), run, "ends early"
    return np.array(out, np.uint8), None, ""


def pixel_words(pixels):
    padded = np.zeros(MAX_WIDTH * RUN_PIXELS, np.uint8)
    padded[:len(pixels)] = pixels
    packed = np.packbits(padded, bitorder="little")
    return [int(w) for w in packed.view("<u8")]


# Receive path

@dataclass
class Packet:
    index: int
    header: Header
    word: int
    payload: list = field(default_factory=list)
    end_index: int = -1
    status: str = "open"
    kind_code: int = 0

    @property
    def words(self):
        return self.header.length + 1 if self.header.kind == TYPE_ROW else 1

    def key(self):
        return self.index


def parse_stream(stream, fits):
    """Split the stream into packets and receive path events.

    fits(packet, time) decides whether a row or stripe configuration packet
    has room in its queue when its header arrives.
    """
    packets = []
    events = []
    clears = []
    state = "idle"
    current = None
    for index, (valid, frame, data) in enumerate(stream):
        if not valid:
            continue
        time = index * RX_NS
        if frame:
            if state == "open":
                current.status = "short"
                events.append((time, FLAG_FRAME))
            header = parse_header(data)
            current = Packet(index, header, data)
            packets.append(current)
            if header.error:
                current.status = "header error"
                events.append((time, FLAG_HEADER))
                state = "skip"
                continue
            if header.kind == TYPE_CLUSTER:
                current.status = "applied"
                current.end_index = index
                clears.append((time, header.lanes))
                state = "idle"
                continue
            accepted = fits(current, time)
            if not accepted:
                events.append((time, FLAG_OVERFLOW))
            if header.kind == TYPE_STRIPE:
                current.status = "committed" if accepted else "overflow"
                current.end_index = index
                state = "idle"
            else:
                current.status = "writing" if accepted else "overflow"
                state = "open"
            continue
        if state == "open":
            current.payload.append(data)
            if len(current.payload) == current.header.length:
                current.end_index = index
                if current.status == "writing":
                    current.status = "committed"
                state = "idle"
        elif state == "idle":
            stray = Packet(index, Header(TYPE_UNUSED, error="stray"), data)
            stray.status = "stray"
            stray.end_index = index
            packets.append(stray)
            events.append((time, FLAG_FRAME))
            state = "skip"
    if state == "open":
        current.status = "unfinished"
    return packets, events, clears


# Slice

@dataclass
class Line:
    width: int = 0
    words: list = field(default_factory=lambda: [0] * MAX_WIDTH)
    events: int = 0
    in_step: bool = False


@dataclass
class Timing:
    read_low: float = math.inf
    read_high: float = math.inf
    consume_low: float = math.inf
    drain_high: float = math.inf
    consumed: list = field(default_factory=list)

    def held_words(self, words, time):
        if self.drain_high <= time:
            return 0
        done = [count for end, count in self.consumed if end <= time]
        return words - (max(done) if done else 0)


class SliceModel:
    def __init__(self, stripe, packets, line_times, left_reach=LEFT_REACH, core_ns=CORE_NS):
        self.stripe = stripe
        self.packets = packets
        self.times = line_times
        self.left_reach = left_reach
        self.core_ns = core_ns
        self.width = MAX_WIDTH
        self.depth = SLOTS
        self.enabled = True
        self.mode = "out"
        self.held = None
        self.pending = []
        self.history = History()
        self.next_packet = 0
        self.free = (0.0, 0.0)
        self.lines = [Line() for _ in line_times]
        self.timing = {p.key(): Timing() for p in packets}
        self.events = []
        self.problems = []
        self.last_output_end = -math.inf
        self.restart_row = 0
        self.deferred = None

    # Times

    def cycles(self, count):
        return count * self.core_ns

    def arrival(self, packet):
        last = packet.end_index * RX_NS
        low = last + RX_NS
        high = (last + (packet.words + STEP_MARGIN_WORDS) * RX_NS
                + self.cycles(LINK_CYCLES_MAX))
        return low, high

    def line_at(self, time):
        return bisect.bisect_right(self.times, time) - 1

    def event_line(self, time):
        return min(max(self.line_at(time), 0), len(self.times) - 1)

    def add_event(self, line, bit, low, high):
        if 0 <= line < len(self.lines):
            self.lines[line].events |= bit
        self.events.append((low, high, bit))

    def line_window(self, line):
        start = self.times[line]
        return start, start + self.cycles(PIXEL_LATENCY + 8 * self.width + GUARD_AFTER)

    # Configuration

    def apply(self, header):
        self.width = header.width
        self.depth = header.depth
        was_enabled = self.enabled
        self.enabled = header.enable
        if not self.enabled:
            self.mode = "disabled"
        elif not was_enabled:
            self.mode = "out"

    def apply_pending(self):
        for header in self.pending:
            self.apply(header)
        self.pending = []

    def go_out(self):
        self.mode = "out" if self.enabled else "disabled"
        self.held = None
        self.apply_pending()

    # Reads while out of step or disabled

    def immediate_read(self, packet, line):
        arrive_low, arrive_high = self.arrival(packet)
        low = max(arrive_low, self.free[0])
        high = max(arrive_high, self.free[1])
        timing = self.timing[packet.key()]
        timing.read_low = low
        timing.read_high = high
        timing.consume_low = low
        header = packet.header
        start = self.times[line] if line < len(self.times) else math.inf
        if low > start + self.cycles(GUARD_AFTER):
            return False
        straddles = high >= start - self.cycles(GUARD_BEFORE)
        if header.kind == TYPE_STRIPE:
            if straddles and header.enable != self.enabled:
                self.problems.append(
                    f"stripe {self.stripe}: enable change read across line {line}")
            if low < start - self.cycles(GUARD_BEFORE) or not straddles:
                self.apply(header)
            else:
                self.deferred = header
        elif self.mode == "disabled" or not header.restart:
            pass
        else:
            first = self.line_at(low - self.cycles(GUARD_AFTER))
            last = self.line_at(high)
            decisions = {self.ahead(header.first_row, current)
                         for current in range(first, last + 1)}
            if len(decisions) > 1:
                self.problems.append(
                    f"stripe {self.stripe}: restart to {header.first_row} read across a line")
            if decisions == {True}:
                self.mode = "wait"
                self.restart_row = header.first_row
                self.hold(packet, low, high)
                self.add_event(self.event_line(low), EVENT_RESTART, low, high)
                return True
            self.add_event(self.event_line(low), EVENT_SEQUENCE, low, high)
        done = self.cycles(4 if header.kind == TYPE_STRIPE else 2 * packet.words + 16)
        self.free = (low + self.cycles(1), high + done)
        timing.drain_high = high + done + self.cycles(DRAIN_SLACK)
        return True

    @staticmethod
    def ahead(row, current):
        return (row - (current + 1)) % LINE_WRAP < RESTART_AHEAD

    def hold(self, packet, low, high):
        self.held = {
            "packet": packet,
            "reader": BitReader(packet.payload),
            "next": packet.header.first_row,
            "left": packet.header.rows,
        }
        self.timing[packet.key()].read_low = low
        self.timing[packet.key()].read_high = high

    # Reads while in step

    def in_step_read(self, packet, line):
        arrive_low, arrive_high = self.arrival(packet)
        start = self.times[line]
        low = max(arrive_low, self.free[0])
        high = max(arrive_high, self.free[1])
        timing = self.timing[packet.key()]
        if arrive_high > start - self.cycles(GUARD_BEFORE):
            if arrive_low > start + self.cycles(PIXEL_LATENCY):
                return False
            self.problems.append(
                f"stripe {self.stripe}: packet at {packet.index} may miss line {line}")
            return False
        timing.read_low = low
        timing.read_high = high
        header = packet.header
        if header.kind == TYPE_STRIPE:
            self.pending.append(header)
            timing.consume_low = low
            timing.drain_high = high + self.cycles(16 + DRAIN_SLACK)
            self.free = (low, high + self.cycles(2))
            return True
        self.apply_pending()
        expected = line
        if self.mode == "disabled":
            self.discard(packet, low, high)
            return True
        if header.restart:
            if self.ahead(header.first_row, expected - 1):
                self.mode = "wait"
                self.restart_row = header.first_row
                self.hold(packet, low, high)
                self.add_event(self.event_line(low), EVENT_RESTART, low, high)
                return True
        elif header.first_row == expected % LINE_WRAP:
            self.hold(packet, low, high)
            return True
        self.add_event(self.event_line(low), EVENT_SEQUENCE, low, high)
        self.mode = "out"
        self.discard(packet, low, high)
        return True

    def discard(self, packet, low, high):
        timing = self.timing[packet.key()]
        timing.read_low = low
        timing.read_high = high
        timing.consume_low = low
        done = self.cycles(2 * packet.words + 16)
        self.free = (low + self.cycles(1), high + done)
        timing.drain_high = high + done + self.cycles(DRAIN_SLACK)

    # Lines

    def output_blank(self, line):
        entry = self.lines[line]
        entry.width = self.width if self.mode != "disabled" else 0

    def decode(self, line):
        held = self.held
        packet = held["packet"]
        assert held["next"] % LINE_WRAP == line % LINE_WRAP
        timing = self.timing[packet.key()]
        if held["next"] == packet.header.first_row:
            timing.consume_low = self.times[line]
        pixels, error_run, _ = decode_row(held["reader"], line, self.width, self.depth,
                                          self.history, self.left_reach)
        entry = self.lines[line]
        entry.width = self.width
        entry.in_step = True
        window_end = self.times[line] + self.cycles(8 * self.width + DRAIN_SLACK)
        if error_run is not None:
            window_end += self.cycles(2 * packet.words)
            pixels[error_run * RUN_PIXELS:] = 0
            entry.words = pixel_words(pixels)
            self.add_event(line, EVENT_DECODE, *self.line_window(line))
            timing.drain_high = window_end
            self.free = (self.times[line], window_end)
            self.go_out()
            return
        entry.words = pixel_words(pixels)
        self.history.write(line, self.width, pixels)
        timing.consumed.append((window_end, 1 + held["reader"].position // 32))
        held["next"] += 1
        held["left"] -= 1
        if held["left"]:
            return
        timing.drain_high = window_end
        self.free = (self.times[line], self.times[line] + self.cycles(8 * self.width
                                                                      + GUARD_AFTER))
        reader = held["reader"]
        self.held = None
        if (reader.position + 31) // 32 < packet.header.length:
            self.add_event(line, EVENT_DECODE, *self.line_window(line))
            self.go_out()

    def run(self):
        self.deferred = None
        for line, start in enumerate(self.times):
            if self.deferred is not None:
                self.apply(self.deferred)
                self.deferred = None

            # read what comes before this line
            while self.held is None and self.next_packet < len(self.packets):
                packet = self.packets[self.next_packet]
                if self.mode == "in":
                    if not self.in_step_read(packet, line):
                        break
                elif not self.immediate_read(packet, line):
                    break
                self.next_packet += 1
                if self.deferred is not None:
                    break

            # early line
            early = start < self.last_output_end - 1e-3
            if early:
                if self.mode == "in":
                    self.add_event(line, EVENT_SEQUENCE, *self.line_window(line))
                    self.go_out()
                self.lines[line].width = 0
                continue

            if self.mode == "wait" and line % LINE_WRAP == self.restart_row:
                self.history.clear()
                self.mode = "in"
            if self.mode == "in":
                if self.held is None:
                    self.add_event(line, EVENT_UNDERRUN, *self.line_window(line))
                    self.go_out()
                    self.output_blank(line)
                else:
                    self.decode(line)
            else:
                self.output_blank(line)
            if self.lines[line].width:
                self.last_output_end = start + self.cycles(8 * self.lines[line].width)
        return self


# Cluster

@dataclass
class Result:
    lines: list
    packets: list
    flags: int
    rx_events: list
    slice_events: list
    clears: list
    occupancy: list
    timing: dict


def line_times_for(first_cycle, period, count, core_ns=CORE_NS):
    return [(first_cycle + n * period) * core_ns for n in range(count)]


def simulate(stream, line_times, left_reach=LEFT_REACH, iterations=8, core_ns=CORE_NS):
    """Run the receive path and the four slices over a whole case."""
    timing = {}
    dropped = None
    for _ in range(iterations):
        occupancy = [0] * STRIPES
        ambiguous = []
        queues = [[] for _ in range(STRIPES)]

        def fits(packet, time):
            stripe = packet.header.stripe
            need = packet.words
            high = 0
            low = 0
            for other in queues[stripe]:
                if other.status != "committed":
                    continue
                info = timing.get(other.key(), Timing())
                high += info.held_words(other.words, time)
                if info.consume_low > time:
                    low += other.words
            low = max(0, low - PREFETCH_WORDS)
            occupancy[stripe] = max(occupancy[stripe], high + need)
            if dropped is None or high + need <= QUEUE_WORDS:
                queues[stripe].append(packet)
                return True
            if low + need > QUEUE_WORDS:
                return False
            ambiguous.append(f"stripe {stripe}: overflow of packet at {packet.index} "
                             f"is not certain ({low} to {high} words held)")
            queues[stripe].append(packet)
            return True

        packets, rx_events, clears = parse_stream(stream, fits)
        slices = []
        for stripe in range(STRIPES):
            own = [p for p in packets
                   if p.status == "committed" and p.header.kind in (TYPE_ROW, TYPE_STRIPE)
                   and p.header.stripe == stripe]
            slices.append(SliceModel(stripe, own, line_times, left_reach, core_ns).run())
        timing = {}
        for model in slices:
            timing.update(model.timing)
        now_dropped = {p.index for p in packets if p.status == "overflow"}
        if now_dropped == dropped:
            break
        dropped = now_dropped
    else:
        raise AmbiguityError("receive path did not settle")

    problems = ambiguous + [p for model in slices for p in model.problems]
    flags, clear_problems = final_flags(slices, rx_events, clears, core_ns)
    problems += clear_problems
    if problems:
        raise AmbiguityError("; ".join(problems))
    for packet in packets:
        packet.kind_code = packet_code(packet)
    return Result(
        lines=[model.lines for model in slices],
        packets=packets,
        flags=flags,
        rx_events=rx_events,
        slice_events=[model.events for model in slices],
        clears=clears,
        occupancy=occupancy,
        timing=timing,
    )


def packet_code(packet):
    if packet.status in ("header error", "short", "stray", "unfinished"):
        return TYPE_MALFORMED
    return packet.header.kind


def final_flags(slices, rx_events, clears, core_ns=CORE_NS):
    timed = []
    for time, flag in rx_events:
        timed.append((time, time + RX_EVENT_CYCLES * core_ns, flag))
    for model in slices:
        for low, high, bit in model.events:
            flag = 0
            if bit & (EVENT_UNDERRUN | EVENT_DECODE | EVENT_SEQUENCE):
                flag |= 1 << model.stripe
            if bit & EVENT_UNDERRUN:
                flag |= FLAG_UNDERRUN_ANY
            if flag:
                timed.append((low, high, flag))
    problems = []
    last_clear = -math.inf
    for time, _ in clears:
        end = time + CLEAR_CYCLES * core_ns
        for low, high, _ in timed:
            if low <= end and high >= time:
                problems.append(f"status event near the clear at {time:.0f} ns")
        last_clear = max(last_clear, end)
    flags = 0
    for low, _, flag in timed:
        if low > last_clear:
            flags |= flag
    return flags, problems
