#!/usr/bin/env python3
# ============================================================================
# peebles_model.py : reference model of peebles_hist
# ============================================================================

import argparse
import bisect
import dataclasses
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import encoding  # noqa: E402


# ============================================================================
# Sizes and frame schedule
# ============================================================================

BINS = 2048
TAPS = 12
GAIN_SEGMENTS = 16
LANES = 4
BIN_MAX = 0xFFFF
WINDOW_CYCLES = 28
DESKEW_DEPTH = 16
ELASTIC_DEPTH = 8
QUEUE_DEPTH = 10
DROPS_MAX = 255

WAVELENGTH_1064 = 0
WAVELENGTH_532 = 1

CORE_PERIOD_PS = 9250
LANE_PERIOD_PS = 16000
RING_PERIOD_PS = 40000


def raw_word_cycle(p, n):
    return 68 + (4 * n) // p


def record_cycle(p):
    return 64 + 4096 // p + 640


def minimum_frame(p):
    return 4096 // p + 1024


class AmbiguousCase(Exception):
    """The outcome of a case depends on latencies that the interface leaves open."""


# ============================================================================
# Registers
# ============================================================================

IDENT_VALUE = 0xB0

# name: (address, bytes, bits, reset value)
REGISTERS = {
    "GATE_START":     (0x10, 2, 16, 0),
    "TAG_MAP":        (0x12, 1, 8, 0x09),
    "FILTER_SHIFT":   (0x13, 1, 4, 0),
    "NOISE_START":    (0x14, 2, 11, 0),
    "NOISE_LOG2":     (0x16, 1, 4, 6),
    "SURFACE_MARGIN": (0x17, 2, 16, 16),
    "SEABED_MARGIN":  (0x19, 2, 16, 16),
    "SEARCH_HALF":    (0x1B, 1, 8, 64),
    "GAIN_SHIFT":     (0x1C, 1, 3, 7),
    "ALPHA":          (0x1D, 1, 8, 128),
    "BETA":           (0x1E, 1, 8, 32),
    "COSINE":         (0x1F, 2, 16, 0xFFFF),
}
for _index in range(TAPS):
    REGISTERS["TAP%d" % _index] = (0x30 + _index, 1, 8, 1 if _index == 0 else 0)
for _index in range(GAIN_SEGMENTS):
    REGISTERS["GAIN%d" % _index] = (0x40 + _index, 1, 8, 16)

ADDRESS_IDENT = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_RING_STATUS = 0x02
ADDRESS_FRAME_COUNT = 0x80
ADDRESS_FRAME_ERRORS = 0x82
ADDRESS_CODE_ERRORS = 0x84
ADDRESS_MISALIGN = 0x88
ADDRESS_MARKER_REJECTS = 0x8C
ADDRESS_DROPS = 0x90
ADDRESS_LANE_ALIGNED = 0x94


def _byte_masks():
    masks = {}
    for address, size, bits, _ in REGISTERS.values():
        for offset in range(size):
            remaining = bits - 8 * offset
            masks[address + offset] = (1 << min(8, remaining)) - 1
    return masks


SHADOW_MASKS = _byte_masks()


def reset_shadows():
    shadows = {}
    for address, size, _, value in REGISTERS.values():
        for offset in range(size):
            shadows[address + offset] = (value >> (8 * offset)) & 0xFF
    return shadows


def register_value(shadows, name):
    address, size, _, _ = REGISTERS[name]
    value = 0
    for offset in range(size):
        value |= shadows[address + offset] << (8 * offset)
    return value


def register_writes(name, value):
    """Ring writes (address, byte) that set a register to value."""
    address, size, _, _ = REGISTERS[name]
    return [(address + offset, (value >> (8 * offset)) & 0xFF) for offset in range(size)]


def _signed8(value):
    return value - 256 if value & 0x80 else value


@dataclasses.dataclass(frozen=True)
class Config:
    gate_start: int
    tag_map: int
    filter_shift: int
    noise_start: int
    noise_log2: int
    surface_margin: int
    seabed_margin: int
    search_half: int
    gain_shift: int
    alpha: int
    beta: int
    cosine: int
    taps: tuple
    gains: tuple

    @classmethod
    def from_shadows(cls, shadows):
        return cls(
            gate_start=register_value(shadows, "GATE_START"),
            tag_map=register_value(shadows, "TAG_MAP"),
            filter_shift=register_value(shadows, "FILTER_SHIFT"),
            noise_start=register_value(shadows, "NOISE_START"),
            noise_log2=register_value(shadows, "NOISE_LOG2"),
            surface_margin=register_value(shadows, "SURFACE_MARGIN"),
            seabed_margin=register_value(shadows, "SEABED_MARGIN"),
            search_half=register_value(shadows, "SEARCH_HALF"),
            gain_shift=register_value(shadows, "GAIN_SHIFT"),
            alpha=register_value(shadows, "ALPHA"),
            beta=register_value(shadows, "BETA"),
            cosine=register_value(shadows, "COSINE"),
            taps=tuple(_signed8(register_value(shadows, "TAP%d" % k)) for k in range(TAPS)),
            gains=tuple(register_value(shadows, "GAIN%d" % k) for k in range(GAIN_SEGMENTS)),
        )

    @classmethod
    def defaults(cls):
        return cls.from_shadows(reset_shadows())


# ============================================================================
# Steering and processing
# ============================================================================

def steer(event, config):
    """Return (wavelength, bin) of an event, or None if it is not kept."""
    timestamp = event & 0xFFFF
    tag = (event >> 16) & 0x3
    if timestamp < config.gate_start:
        return None
    bin_index = timestamp - config.gate_start
    if bin_index > BINS - 1:
        return None
    destination = (config.tag_map >> (2 * tag)) & 0x3
    if destination == 1:
        return WAVELENGTH_1064, bin_index
    if destination == 2:
        return WAVELENGTH_532, bin_index
    return None


def matched_filter(histogram, taps, shift):
    filtered = []
    for b in range(BINS):
        total = 0
        for k in range(TAPS):
            if b + k < BINS:
                total += taps[k] * histogram[b + k]
        filtered.append(min(max(total >> shift, 0), BIN_MAX))
    return filtered


def noise_floor(filtered, start, log2):
    n = min(log2, 10)
    end = min(start + (1 << n), BINS)
    return sum(filtered[start:end]) >> n


def first_maximum(values, low, high):
    best_index = low
    for b in range(low, high + 1):
        if values[b] > values[best_index]:
            best_index = b
    return best_index


def _fits24(value):
    return -(1 << 23) <= value < (1 << 23)


@dataclasses.dataclass
class Tracker:
    x: int = 0
    v: int = 0
    valid: bool = False
    misses: int = 0


@dataclasses.dataclass
class FrameResult:
    noise_1064: int
    noise_532: int
    surface_bin: int
    surface_peak: int
    surface_valid: bool
    window_low: int
    window_high: int
    seabed_bin: int
    seabed_peak: int
    seabed_valid: bool
    slant: int
    depth: int
    tracker: Tracker


def process(hist_1064, hist_532, config, cosine, tracker):
    """Processing of one closed frame. Returns FrameResult with the new tracker."""
    f_1064 = matched_filter(hist_1064, config.taps, config.filter_shift)
    f_532 = matched_filter(hist_532, config.taps, config.filter_shift)
    noise_1064 = noise_floor(f_1064, config.noise_start, config.noise_log2)
    noise_532 = noise_floor(f_532, config.noise_start, config.noise_log2)

    # surface
    s = first_maximum(f_1064, 0, BINS - 1)
    surface_peak = f_1064[s]
    surface_valid = surface_peak > noise_1064 + config.surface_margin

    # search window
    predicted = tracker.x + tracker.v
    if tracker.valid:
        center = s + (predicted >> 8)
        low = center - config.search_half
        high = center + config.search_half
    else:
        low = s + 1
        high = BINS - 1
    low = max(low, s + 1)
    high = min(high, BINS - 1)
    if low > BINS - 1:
        raise AmbiguousCase("search window low end %d does not fit the record" % low)

    # seabed
    if low <= high:
        gained = {}
        for b in range(low, high + 1):
            segment = min((b - s) >> config.gain_shift, GAIN_SEGMENTS - 1)
            gained[b] = min((f_532[b] * config.gains[segment]) >> 4, BIN_MAX)
        m_bin = low
        for b in range(low, high + 1):
            if gained[b] > gained[m_bin]:
                m_bin = b
        seabed_peak = gained[m_bin]
        seabed_valid = surface_valid and seabed_peak > noise_532 + config.seabed_margin
    else:
        m_bin = 0
        seabed_peak = 0
        seabed_valid = False
    slant = m_bin - s

    # tracker
    new = dataclasses.replace(tracker)
    if seabed_valid and tracker.valid:
        residual = 256 * slant - predicted
        new.x = predicted + ((config.alpha * residual) >> 8)
        new.v = tracker.v + ((config.beta * residual) >> 8)
        new.misses = 0
    elif seabed_valid:
        new.x = 256 * slant
        new.v = 0
        new.valid = True
        new.misses = 0
    elif tracker.valid:
        new.x = predicted
        new.misses = tracker.misses + 1
        if new.misses >= 8:
            new.valid = False
    if not (_fits24(new.x) and _fits24(new.v)):
        raise AmbiguousCase("tracker state leaves 24 bits")

    depth = (max(new.x, 0) * cosine) >> 20
    return FrameResult(noise_1064, noise_532, s, surface_peak, surface_valid, low, high,
                       m_bin, seabed_peak, seabed_valid, slant, depth, new)


def raw_words(hist_1064, hist_532):
    words = []
    for histogram in (hist_1064, hist_532):
        for n in range(BINS // 4):
            word = 0
            for k in range(4):
                word |= histogram[4 * n + k] << (16 * k)
            words.append(word)
    return words


def record_words(frame_number, config, cosine, aligned_mask, result, lost=False):
    word0 = (frame_number & 0xFFFF) | (config.gate_start << 16) | (aligned_mask << 32)
    word0 |= int(result.surface_valid) << 36
    word0 |= int(result.seabed_valid) << 37
    word0 |= int(result.tracker.valid) << 38
    word0 |= int(lost) << 39
    word0 |= cosine << 48
    word1 = result.noise_1064 | (result.noise_532 << 16) | (result.surface_bin << 32)
    word1 |= result.surface_peak << 48
    word2 = result.seabed_bin | (result.seabed_peak << 16) | ((result.slant & 0xFFFF) << 32)
    word2 |= result.depth << 48
    word3 = (result.tracker.x & 0xFFFFFF) | ((result.tracker.v & 0xFFFFFF) << 24)
    word3 |= (result.window_low & 0x7FF) << 48
    return [word0, word1, word2, word3]


# ============================================================================
# Clocks and resets
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Clock:
    period: int
    phase: int

    def edge(self, index):
        return self.phase + index * self.period

    def first_edge_after(self, time):
        if time < self.phase:
            return 0
        return (time - self.phase) // self.period + 1

    def first_edge_at_or_after(self, time):
        if time <= self.phase:
            return 0
        return -((self.phase - time) // self.period)


RESET_PINS = ["rst_core_n", "rst_ring_n"] + ["rst_lane%d_n" % k for k in range(LANES)]

INFINITY = 1 << 62


def reset_intervals(resets, pin):
    """Intervals (fall, rise) in ps during which a reset pin is low."""
    intervals = []
    fall = None
    for time, name, value in sorted(resets):
        if name != pin:
            continue
        if value == 0 and fall is None:
            fall = time
        elif value == 1 and fall is not None:
            intervals.append((fall, time))
            fall = None
    if fall is not None:
        intervals.append((fall, INFINITY))
    return intervals


def domain_reset_edges(clock, intervals):
    """Edge ranges [first, running) in reset, for a two-flop release."""
    ranges = []
    for fall, rise in intervals:
        first = clock.first_edge_at_or_after(fall)
        running = INFINITY if rise >= INFINITY else clock.first_edge_after(rise) + 2
        ranges.append((first, running))
    return ranges


def in_ranges(index, ranges):
    for first, end in ranges:
        if first <= index < end:
            return True
    return False


# ============================================================================
# Stimulus and latency corners
# ============================================================================

LOSS_QUEUE = "queue"
LOSS_BUFFER = "buffer"
LOSS_HELD = "held"


@dataclasses.dataclass(frozen=True)
class LossSpan:
    """Lane words whose events may be lost, in the lane's queue or in its elastic buffer."""
    lane: int
    first_word: int
    last_word: int
    kind: str


@dataclasses.dataclass(frozen=True)
class Bound:
    """A value that the pins do not fix, known to lie from low to high."""
    low: int
    high: int
    balance: bool = False


@dataclasses.dataclass
class Stimulus:
    lane_words: list
    ring_in: list
    resets: list
    core_clock: Clock = Clock(CORE_PERIOD_PS, 4625)
    lane_clocks: tuple = tuple(Clock(LANE_PERIOD_PS, 8000) for _ in range(LANES))
    ring_clock: Clock = Clock(RING_PERIOD_PS, 20000)
    run_ps: int = 0
    p: int = 4
    lane_extra_max: int = 5
    loss_spans: tuple = ()
    latency_bounds_from_ps: int = None


@dataclasses.dataclass(frozen=True)
class Corner:
    lane_write_ps: int
    crossing_ps: int
    lane_extra: tuple
    core_sync: int
    take_ring: int
    idle_ring: int
    status_ring: int
    clear_extra: int
    resend_ring: int


LANE_WRITE_RANGE = (16000, 100000)
CROSSING_RANGE = (44000, 160000)
CORE_SYNC_RANGE = (2, 3)
TAKE_RANGE = (1, 4)
IDLE_RANGE = (5, 14)
STATUS_RANGE = (1, 6)
CLEAR_EXTRA_RANGE = (0, 18)
RESEND_RANGE = (2, 12)


def corners(lane_extra_max, count=14, seed=1):
    """Nominal corner, both extremes and seeded mixes of the extremes."""
    ranges = [LANE_WRITE_RANGE, CROSSING_RANGE, None, CORE_SYNC_RANGE, TAKE_RANGE,
              IDLE_RANGE, STATUS_RANGE, CLEAR_EXTRA_RANGE, RESEND_RANGE]
    extra_patterns = [(0, 0, 0, 0), (1, 1, 1, 1), (1, 0, 0, 0), (0, 1, 0, 0), (0, 0, 1, 0),
                      (0, 0, 0, 1), (0, 1, 1, 1), (1, 0, 1, 1), (1, 1, 0, 1), (1, 1, 1, 0),
                      (1, 0, 1, 0), (0, 1, 0, 1)]

    def build(choice, pattern):
        values = []
        for index, bounds in enumerate(ranges):
            if bounds is None:
                values.append(tuple(lane_extra_max * bit for bit in pattern))
            elif choice[index] == "mid":
                values.append((bounds[0] + bounds[1]) // 2)
            else:
                values.append(bounds[choice[index]])
        return Corner(*values)

    nominal = build(["mid"] * len(ranges), (0, 0, 0, 0))
    result = [dataclasses.replace(nominal, lane_extra=(lane_extra_max // 2,) * LANES),
              build([0] * len(ranges), (0, 0, 0, 0)),
              build([1] * len(ranges), (1, 1, 1, 1))]
    generator = random.Random(seed)
    for index in range(count):
        choice = [generator.randint(0, 1) for _ in ranges]
        result.append(build(choice, extra_patterns[index % len(extra_patterns)]))
    return result


# ============================================================================
# Lane receive
# ============================================================================

KIND_EVENT = "event"
KIND_MARKER = "marker"
KIND_CODE_ERROR = "code_error"

COMMA_PATTERNS = ("0011111010", "1100000101")


@dataclasses.dataclass(frozen=True)
class Entry:
    kind: str
    word: int
    value: int = 0
    offset: int = 0


@dataclasses.dataclass(frozen=True)
class Hypothesis:
    keep_uncertain: bool


HYPOTHESES = [Hypothesis(True), Hypothesis(False)]


def _symbol(bits, start):
    value = 0
    for position in range(10):
        if bits[start + position] == "1":
            value |= 1 << position
    return value


def aligned_words(words, first, last):
    """Aligned words of lane words first..last-1 after a reset.

    Returns (start bit, last lane word, uncertain, symbol 0, symbol 1) tuples.
    """
    bits = "".join(format(words[i], "020b")[::-1] for i in range(first, last))
    commas = []
    for pattern in COMMA_PATTERNS:
        position = bits.find(pattern)
        while position >= 0:
            commas.append(position)
            position = bits.find(pattern, position + 1)
    commas.sort()

    moves = []
    offset = None
    for position in commas:
        if offset is None or (position - offset) % 20 != 0:
            moves.append(position)
            offset = position % 20

    result = []
    for index, start in enumerate(moves):
        end = moves[index + 1] if index + 1 < len(moves) else len(bits)
        boundary_words = []
        position = start
        while position < end and position + 20 <= len(bits):
            boundary_words.append(position)
            position += 20
        for number, position in enumerate(boundary_words):
            uncertain = number == 0
            if index + 1 < len(moves):
                straddling = position + 20 > end
                before = number + 1 < len(boundary_words) and boundary_words[number + 1] + 20 > end
                uncertain = uncertain or straddling or before
            last_word = first + (position + 19) // 20
            result.append((position, last_word, uncertain,
                           _symbol(bits, position), _symbol(bits, position + 10)))
    return result


# The running disparity follows the bits of every symbol, an invalid one too,
# as the code's standard defines it for the receiver.
def _decode(symbol, rd):
    value, control, error = encoding.decode_symbol(symbol, rd)
    return value, control, error, encoding.rd_after_symbol(symbol, rd)


def _word_kind(slot0, slot1):
    value0, control0, error0 = slot0
    value1, control1, error1 = slot1
    if error0 is None and error1 is None:
        if control0 and value0 == encoding.K28_5:
            if control1 and value1 == encoding.K28_0:
                return "marker"
            if not control1:
                return "idle"
        elif not control0 and not control1:
            return "data"
    return "error"


def receive_segment(words, first, last, hypothesis):
    """Entries of one lane between two resets."""
    entries = []
    rd = None
    low_half = None
    queued_until = -1

    # One entry leaves per lane cycle. The second entry of a word, and every
    # entry that follows it in the next words without a break, leaves one
    # lane cycle after its word.
    def emit(kind, word, value, offset, second=False):
        nonlocal queued_until
        if second:
            word = entries[-1].word + 1
            queued_until = word
        elif word <= queued_until:
            word = queued_until + 1
            queued_until = word
        entries.append(Entry(kind, word, value, offset))

    for start, last_word, uncertain, symbol0, symbol1 in aligned_words(words, first, last):
        if uncertain and not hypothesis.keep_uncertain:
            continue
        offset = start % 20
        value0, control0, error0, rd = _decode(symbol0, rd)
        value1, control1, error1, rd = _decode(symbol1, rd)
        kind = _word_kind((value0, control0, error0), (value1, control1, error1))
        if kind == "data":
            half = value0 | (value1 << 8)
            if low_half is None:
                low_half = half
            else:
                emit(KIND_EVENT, last_word, low_half | (half << 16), offset)
                low_half = None
            continue
        cut = low_half is not None
        if cut:
            emit(KIND_CODE_ERROR, last_word, 0, offset)
            low_half = None
        if kind == "marker":
            emit(KIND_MARKER, last_word, 0, offset, second=cut)
        elif kind == "error":
            emit(KIND_CODE_ERROR, last_word, 0, offset, second=cut)
    return entries


def receive_lane(words, clock, resets, lane, hypothesis):
    """Entries of one lane, each tagged with the lane word that completes it."""
    ranges = domain_reset_edges(clock, reset_intervals(resets, "rst_lane%d_n" % lane))
    entries = []
    index = 0
    while index < len(words):
        if in_ranges(index, ranges):
            index += 1
            continue
        end = index
        while end < len(words) and not in_ranges(end, ranges):
            end += 1
        entries.extend(receive_segment(words, index, end, hypothesis))
        index = end
    return entries


# ============================================================================
# Register ring
# ============================================================================

@dataclasses.dataclass
class RingResult:
    out: list
    deliveries: list
    reads: list


def _status_byte(snapshot, address):
    if address in (ADDRESS_FRAME_COUNT, ADDRESS_FRAME_COUNT + 1):
        return (snapshot["frame_count"] >> (8 * (address - ADDRESS_FRAME_COUNT))) & 0xFF
    if address == ADDRESS_FRAME_ERRORS:
        return snapshot["frame_errors"]
    for base, key in ((ADDRESS_CODE_ERRORS, "code_errors"), (ADDRESS_MISALIGN, "misalign"),
                      (ADDRESS_MARKER_REJECTS, "marker_rejects"), (ADDRESS_DROPS, "drops")):
        if base <= address < base + LANES:
            return snapshot[key][address - base]
    if address == ADDRESS_LANE_ALIGNED:
        return snapshot["lane_aligned"]
    return 0


STATUS_ADDRESSES = set(range(0x80, 0x83)) | set(range(0x84, 0x95))


def _zero_snapshot():
    return {"frame_count": 0, "frame_errors": 0, "code_errors": [0] * LANES,
            "misalign": [0] * LANES, "marker_rejects": [0] * LANES, "drops": [0] * LANES,
            "lane_aligned": 0, "serial": None, "balance": None}


def run_ring(stimulus, corner, core_runs, status_copies, strict):
    """Ring domain, edge by edge.

    core_runs is a list of (fall ps, running ps) of the core reset.
    status_copies is a list of (core time ps, snapshot).
    """
    ring = stimulus.ring_clock
    ring_ranges = domain_reset_edges(ring, reset_intervals(stimulus.resets, "rst_ring_n"))
    ring_falls = [fall for fall, _ in reset_intervals(stimulus.resets, "rst_ring_n")]
    powered_up = False

    # Both resets low together reset the transfer register, as at power-up
    power_resets = sorted(max(ring_fall, core_fall)
                          for ring_fall, ring_rise in reset_intervals(stimulus.resets, "rst_ring_n")
                          for core_fall, core_rise in reset_intervals(stimulus.resets, "rst_core_n")
                          if max(ring_fall, core_fall) < min(ring_rise, core_rise))
    power_index = 0

    copies = []
    for time, snapshot in status_copies:
        readable = time + corner.status_ring * RING_PERIOD_PS
        if any(time <= fall < readable for fall, _ in core_runs):
            continue
        copies.append((ring.first_edge_at_or_after(readable), snapshot))
    copies.sort(key=lambda copy: copy[0])
    requests = sorted(running + corner.resend_ring * RING_PERIOD_PS for _, running in core_runs)

    shadows = reset_shadows()
    transfer = tuple(sorted(shadows.items()))
    pending = None
    busy_until = -1
    transfers = []
    last_reset = 0
    core_waiting = True
    status = _zero_snapshot()
    position = 0
    serve = False
    write = False
    address = 0

    out = []
    deliveries = []
    reads = []
    last_edge = max(len(stimulus.ring_in), ring.first_edge_after(stimulus.run_ps)) + 2
    copy_index = 0
    request_index = 0
    fall_index = 0

    def core_in_reset(time):
        for fall, running in core_runs:
            if fall <= time < running:
                return True
        return False

    def core_resets_between(start, end):
        for fall, _ in core_runs:
            if start <= fall < end:
                return True
        return False

    def send(edge, values):
        nonlocal transfer, busy_until
        start = ring.edge(edge)
        transfer = values
        busy_until = start + corner.idle_ring * RING_PERIOD_PS
        transfers.append((start, busy_until))
        take_time = start + corner.take_ring * RING_PERIOD_PS
        if not core_resets_between(start, take_time + 1) and not core_in_reset(take_time):
            deliveries.append((take_time, Config.from_shadows(dict(values))))

    def ring_status(edge):
        time = ring.edge(edge)
        if core_waiting:
            return None
        if any(start >= last_reset and finish <= time for start, finish in transfers):
            taken_bit = 1
        else:
            return None
        busy = 1 if time < busy_until else 0
        return (1 if pending is not None else 0) | (busy << 1) | (taken_bit << 2)

    def read_register(edge, register):
        if register == ADDRESS_IDENT:
            return IDENT_VALUE
        if register == ADDRESS_RING_STATUS:
            return ring_status(edge)
        if register in SHADOW_MASKS:
            return shadows[register] & SHADOW_MASKS[register]
        if register in STATUS_ADDRESSES:
            if status is None:
                return None
            return _status_byte(status, register)
        return 0

    for edge in range(last_edge):
        time = ring.edge(edge)

        # ring reset asserted since the last edge
        while fall_index < len(ring_falls) and ring_falls[fall_index] <= time:
            fall = ring_falls[fall_index]
            fall_index += 1
            out = [(sample, byte) for sample, byte in out if ring.edge(sample) < fall]
            shadows = reset_shadows()
            pending = None
            position = 0
            if powered_up:
                status = None
                last_reset = fall
        while power_index < len(power_resets) and power_resets[power_index] <= time:
            power_index += 1
            transfer = tuple(sorted(reset_shadows().items()))
        if in_ranges(edge, ring_ranges):
            continue
        powered_up = True

        # status copy
        while copy_index < len(copies) and copies[copy_index][0] <= edge:
            status = copies[copy_index][1]
            copy_index += 1

        # core request after its reset
        for fall, running in core_runs:
            if fall <= time < running + corner.resend_ring * RING_PERIOD_PS:
                core_waiting = True
                last_reset = max(last_reset, fall)

        # packet byte
        valid, byte = stimulus.ring_in[edge] if edge < len(stimulus.ring_in) else (0, 0)
        if not valid:
            position = 0
        else:
            output = byte
            if position == 0:
                write = bool(byte & 0x80)
                done = bool(byte & 0x40)
                hops = byte & 0x3F
                serve = False
                if not done and hops != 0:
                    output = (byte & 0xC0) | (hops - 1)
                elif not done:
                    output = byte | 0x40
                    serve = True
            elif position == 1:
                address = byte
            elif position == 2:
                if serve and write:
                    if address in SHADOW_MASKS:
                        shadows[address] = byte & SHADOW_MASKS[address]
                    elif address == ADDRESS_CONTROL and byte & 1:
                        pending = tuple(sorted(shadows.items()))
                elif serve:
                    value = read_register(edge, address)
                    copy = status.get("serial") if status is not None and address in STATUS_ADDRESSES else None
                    reads.append((edge, address, value, copy))
                    if value is None:
                        if strict:
                            raise AmbiguousCase("ring read of 0x%02X at ring edge %d has no defined value"
                                                % (address, edge))
                        value = 0
                    output = value
            else:
                raise AmbiguousCase("ring packet longer than three bytes at ring edge %d" % edge)
            position += 1
            out.append((edge + 1, output))

        # transfer handshake
        if request_index < len(requests) and time >= requests[request_index] and time >= busy_until:
            while request_index < len(requests) and requests[request_index] <= time:
                request_index += 1
            if not core_in_reset(time):
                core_waiting = False
                send(edge, pending if pending is not None else transfer)
                pending = None
        elif pending is not None and time >= busy_until and not core_waiting:
            send(edge, pending)
            pending = None

    return RingResult(out, deliveries, reads)


# ============================================================================
# Core
# ============================================================================

class Frame:
    def __init__(self, number, serial, opened, config, aligned_mask):
        self.number = number
        self.serial = serial
        self.opened = opened
        self.config = config
        self.aligned_mask = aligned_mask
        self.histograms = [[0] * BINS, [0] * BINS]
        self.lossable = [[0] * BINS, [0] * BINS]
        self.lossy = False
        self.at_decision = False
        self.lost = False
        self.lost_unknown = False
        self.events = None


@dataclasses.dataclass
class OutputWord:
    cycle: int
    value: int
    frame: int
    index: int
    bounded: bool = False
    at_decision: bool = False


@dataclasses.dataclass
class FrameInfo:
    number: int
    release: int
    marker_ps: int
    marker_key: tuple
    result: object
    serial: int = 0
    bounded: bool = False
    events: int = 0
    lost: bool = False


@dataclasses.dataclass
class CoreResult:
    words: list
    frames: list
    status_copies: list
    counted_events: int
    early_windows: list
    windows: list
    lane_reset_seen: list = dataclasses.field(default_factory=list)


def _saturate(value, limit):
    return min(value, limit)


# A lane held by its marker stores at most its deskew FIFO, its elastic buffer
# and the buffer's output register. The margin covers entries that the model
# already counts as arrived while the lane is still writing them.
HELD_ENTRIES = DESKEW_DEPTH + ELASTIC_DEPTH + 1
HELD_MARGIN = 6

# The place that a decision frees reaches the lane's write side through the
# read pointer's synchronizer. A run of lost entries ends only when an entry
# is written into it, so a decision counts only if the span still writes an
# entry this many lane cycles after it.
BUFFER_FREE_LANE_CYCLES = 4

# A status copy must come this long after the last entry of a loss span,
# so that every drop of the span has been counted.
SPAN_SETTLE_CYCLES = 64

# A loss counted up to this cycle of a release belongs to the closing frame.
LOSS_CLOSING_CYCLES = 2

# An elastic buffer loss is counted when the entry that carries its flag
# enters the deskew FIFO, which the model places only between the arrival
# of the span's first entry and the departure of the first entry after the
# span. The margin widens that window toward earlier cycles, to cover the
# move of an entry into a FIFO that is not full.
BUFFER_LOSS_MARGIN = 8

# A queue span certainly loses an event once its estimate reaches this.
QUEUE_LOSS_CERTAIN = 2 * QUEUE_DEPTH

# A held span's events must leave the deskew while no lane outside its pair
# sends an event, from this many cycles before its run to this many after.
HELD_QUIET_CYCLES = 24


class Core:
    """Core domain, cycle by cycle, at one latency corner."""

    def __init__(self, stimulus, corner, lane_entries, deliveries):
        self.stimulus = stimulus
        self.corner = corner
        self.clock = stimulus.core_clock
        self.p = stimulus.p
        self.core_runs = core_runs(stimulus, corner)
        self.deliveries = sorted(((self.clock.first_edge_at_or_after(time), config)
                                  for time, config in deliveries), key=lambda item: item[0])
        self.spans = list(stimulus.loss_spans)
        self.arrivals = [self._arrivals(lane, lane_entries[lane]) for lane in range(LANES)]
        self.lane_reset_seen = [self._lane_reset_seen(lane) for lane in range(LANES)]
        self.cycle = 0
        self.frame_serial = 0
        self.copy_serial = 0

        # loss span bookkeeping
        count = len(self.spans)
        self.span_entries = [0] * count
        for lane_arrivals in self.arrivals:
            for _, _, _, span in lane_arrivals:
                if span is not None:
                    self.span_entries[span] += 1
        self.span_taken = [0] * count
        self.span_arrived = [None] * count
        self.span_done = [None] * count
        self.span_kept = [0] * count
        self.span_counted = [None] * count
        self.span_full = [0] * count
        self.span_frames = [set() for _ in range(count)]
        self.span_last_write = [0] * count
        self.span_departures = [[] for _ in range(count)]
        self.span_arrivals = [[] for _ in range(count)]
        for lane_arrivals in self.arrivals:
            for cycle, _, _, span in lane_arrivals:
                if span is not None:
                    self.span_arrivals[span].append(cycle)
        for lane_arrivals in self.arrivals:
            for _, _, pin, span in lane_arrivals:
                if span is not None:
                    written = pin + self.corner.lane_write_ps
                    self.span_last_write[span] = max(self.span_last_write[span], written)

    def _span_of(self, lane, word):
        for index, span in enumerate(self.spans):
            if span.lane == lane and span.first_word <= word <= span.last_word:
                return index
        return None

    # ------------------------------------------------------------------------
    # Entry timing
    # ------------------------------------------------------------------------

    def _arrivals(self, lane, entries):
        clock = self.stimulus.lane_clocks[lane]
        lane_ranges = reset_intervals(self.stimulus.resets, "rst_lane%d_n" % lane)
        lane_release = []
        for fall, rise in lane_ranges:
            if rise >= INFINITY:
                lane_release.append((fall, INFINITY))
            else:
                lane_release.append((fall, clock.edge(clock.first_edge_after(rise) + 2)))
        write_half = []
        for fall, rise in reset_intervals(self.stimulus.resets, "rst_core_n"):
            end = INFINITY if rise >= INFINITY else clock.edge(clock.first_edge_after(rise) + 2)
            write_half.append((fall, end))

        result = []
        for entry in entries:
            pin = clock.edge(entry.word)
            written = pin + self.corner.lane_write_ps
            if any(fall <= written < end for fall, end in lane_release):
                continue
            if any(fall <= written < end for fall, end in write_half):
                continue
            arrival = written + self.corner.crossing_ps + self.corner.lane_extra[lane] * self.clock.period
            lost = False
            for fall, running in self.core_runs:
                if written < fall <= arrival:
                    lost = True
                if fall <= arrival < running:
                    arrival = running
            if lost:
                continue
            cycle = self.clock.first_edge_at_or_after(arrival)
            span = self._span_of(lane, entry.word)
            if span is not None and entry.kind != KIND_EVENT:
                raise AmbiguousCase("lane %d word %d: a %s inside a loss span" % (lane, entry.word, entry.kind))
            result.append((cycle, entry, pin, span))
        return result

    def _lane_reset_seen(self, lane):
        clock = self.stimulus.lane_clocks[lane]
        seen = []
        for fall, rise in reset_intervals(self.stimulus.resets, "rst_lane%d_n" % lane):
            start = self.clock.first_edge_after(fall) + self.corner.core_sync - 1
            if rise >= INFINITY:
                end = INFINITY
            else:
                released = clock.edge(clock.first_edge_after(rise) + 1)
                end = self.clock.first_edge_after(released) + self.corner.core_sync - 1
            seen.append((start, end))
        return seen

    # ------------------------------------------------------------------------
    # State
    # ------------------------------------------------------------------------

    def _reset_state(self, running):
        self.fifo = [deque() for _ in range(LANES)]
        self.head_since = [None] * LANES
        self.head_counted = [None] * LANES
        self.aligned = [False] * LANES
        self.window_start = None
        self.window_first = None
        self.frame = None
        self.next_frame = 0
        self.config = None
        self.clear_done = running + 512 + self.corner.clear_extra
        self.tracker = Tracker()
        self.frame_count = 0
        self.frame_errors = 0
        self.code_errors = [0] * LANES
        self.misalign = [0] * LANES
        self.marker_rejects = [0] * LANES
        self.lane_in_reset = [False] * LANES
        self.queue_estimate = [0.0] * LANES
        self.queue_high = [0] * LANES
        self.buffer_low = [0] * LANES
        self.buffer_high = [0] * LANES
        self.lossy_frames = []
        self.spans_done = []
        self.last_boundary = None
        self.buffer_waiting = [None] * LANES
        self.held_low = [0] * LANES
        self.held_high = [0] * LANES
        self.held_runs = {}
        self.held_finished = []
        self.marker_taken = [None] * LANES
        self.kept_cycles = [[] for _ in range(LANES)]
        self.last_counted = [None] * LANES

    # ------------------------------------------------------------------------
    # Drops
    # ------------------------------------------------------------------------

    def _drops(self, lane):
        """DROPS of a lane, exact or as a Bound.

        Under round robin a lane whose queue holds events for a saturated bank
        gets a quarter of the bank's cycles, so the loss of a queue span is
        estimated as its events less a quarter of its cycles and the queue.
        The estimate only decides that DROPS is above 0, or at 255 when it
        exceeds 255 by half again. A lane gets at least a sixth of the bank,
        which gives the upper bound. In the elastic buffer every decision
        that frees a slot of a full buffer ends a run of lost entries.
        """
        queue_low = 0
        if self.queue_estimate[lane] >= 1.5 * DROPS_MAX:
            queue_low = DROPS_MAX
        elif self.queue_estimate[lane] >= 2 * QUEUE_DEPTH:
            queue_low = 1
        low = min(DROPS_MAX, self.buffer_low[lane] + queue_low + self.held_low[lane])
        high = min(DROPS_MAX, self.buffer_high[lane] + self.queue_high[lane] + self.held_high[lane])
        return low if low == high else Bound(low, high)

    def _span_taken(self, index):
        self.span_taken[index] += 1
        if self.span_taken[index] < self.span_entries[index]:
            return
        self.span_done[index] = self.cycle
        span = self.spans[index]
        if span.kind == LOSS_QUEUE:
            kept = self.span_kept[index]
            if kept:
                first, last = self.span_counted[index]
                cycles = last - first + 1
                estimate = kept - cycles / 4 - (QUEUE_DEPTH + 1)
                self.queue_estimate[span.lane] += estimate
                self.queue_high[span.lane] += max(0, kept - cycles // 6)
                self._queue_loss(index, estimate, kept - cycles // 6)
        elif span.kind == LOSS_HELD:
            self.held_finished.append(index)
        else:
            self.buffer_low[span.lane] += self.span_full[index]
            self.buffer_high[span.lane] += self.span_entries[index]
            self.buffer_waiting[span.lane] = index
        self.spans_done.append(index)

    # ------------------------------------------------------------------------
    # Events lost per frame
    # ------------------------------------------------------------------------

    @staticmethod
    def _mark_lost(frame, certain):
        if frame is None:
            return
        if certain:
            frame.lost = True
        else:
            frame.lost_unknown = True

    def _queue_loss(self, index, estimate, high):
        """A queue loss is counted with its event, so it belongs to the frame of its events."""
        if high <= 0:
            return
        frames = self.span_frames[index]
        if len(frames) > 1:
            span = self.spans[index]
            raise AmbiguousCase("queue loss span of lane %d from word %d spans two frames"
                                % (span.lane, span.first_word))
        for frame in frames:
            self._mark_lost(frame, estimate >= QUEUE_LOSS_CERTAIN)

    def _held_done(self, index):
        """Bounds of a held span, once it and its partner have left the deskew.

        Two lanes held behind the same rejected windows release their backlog
        in the cycle after the decision, one event per cycle each, into one
        bank that no other lane uses then. While both queues request, round
        robin grants them in turn, so a lane that receives an event in each of
        n cycles keeps at most ceil((n - 1) / 2) of them beyond the 10 that
        its empty queue takes. A partner whose run ends with a full queue
        still requests for 10 cycles. Events after the run arrive no faster than the
        grants, so they are not lost.
        """
        span = self.spans[index]
        departures = self.span_departures[index]
        if not departures or self.span_kept[index] != self.span_entries[index]:
            raise AmbiguousCase("held span of lane %d from word %d has events that no bank counts"
                                % (span.lane, span.first_word))
        first = departures[0]
        if self.marker_taken[span.lane] != first - 1:
            raise AmbiguousCase("held span of lane %d from word %d does not follow its marker"
                                % (span.lane, span.first_word))
        pair = self.held_runs.setdefault(first, {})
        pair[span.lane] = index
        if len(pair) < 2:
            return
        if len(pair) > 2:
            raise AmbiguousCase("more than two held spans released in cycle %d" % (first - 1))

        def run(lane, release):
            cycle = release + 1
            count = 0
            for arrival in self.span_arrivals[pair[lane]]:
                if arrival > cycle:
                    break
                count += 1
                cycle += 1
            return count

        runs = [{lane: run(lane, first - 1) for lane in pair}]
        longest = max(runs[0].values())
        for lane in range(LANES):
            if lane in pair:
                continue
            cycles = self.kept_cycles[lane]
            low = bisect.bisect_left(cycles, first - HELD_QUIET_CYCLES)
            if low < len(cycles) and cycles[low] <= first + longest + HELD_QUIET_CYCLES:
                raise AmbiguousCase("lane %d sends an event while the held spans of cycle %d drain"
                                    % (lane, first - 1))
        for lane, span_index in pair.items():
            lows = []
            highs = []
            for value in runs:
                own = value[lane]
                partner = max(other for key, other in value.items() if key != lane)
                extension = QUEUE_DEPTH if partner >= 2 * QUEUE_DEPTH else 0
                both = min(own, partner + extension)
                lows.append(max(0, (both + 1) // 2 - QUEUE_DEPTH))
                highs.append(max(0, (own + 2) // 2 - QUEUE_DEPTH + 1))
            self.held_low[lane] += min(lows)
            self.held_high[lane] += max(highs)
            self._queue_loss(span_index, 2 * QUEUE_DEPTH if min(lows) > 0 else 0, max(highs))

    def _buffer_window_start(self, index):
        return self.span_arrived[index] - BUFFER_LOSS_MARGIN

    def _buffer_loss(self, lane):
        """Place the losses of a buffer span once the first entry after it leaves the deskew."""
        index = self.buffer_waiting[lane]
        self.buffer_waiting[lane] = None
        if self.last_boundary is not None and \
                self._buffer_window_start(index) <= self.last_boundary + LOSS_CLOSING_CYCLES:
            span = self.spans[index]
            raise AmbiguousCase("buffer losses of lane %d from word %d may fall on either side of the "
                                "release in cycle %d" % (lane, span.first_word, self.last_boundary))
        self._mark_lost(self.frame, self.span_full[index] > 0)

    def _boundary(self, cycle):
        """A release that opens a frame. No loss span may still be open across it."""
        for index, span in enumerate(self.spans):
            done = self.span_done[index] is not None
            if span.kind == LOSS_BUFFER:
                arrived = self.span_arrived[index] is not None
                still_open = arrived and (not done or self.buffer_waiting[span.lane] == index)
            else:
                still_open = not done and self.frame in self.span_frames[index]
            if still_open:
                raise AmbiguousCase("%s loss span of lane %d from word %d is open at the release in cycle %d"
                                    % (span.kind, span.lane, span.first_word, cycle))
        self.last_boundary = cycle

    def _take(self, lane):
        if self.buffer_waiting[lane] is not None:
            self._buffer_loss(lane)
        item = self.fifo[lane].popleft()
        if item[3] is not None:
            self.span_departures[item[3]].append(self.cycle)
            self._span_taken(item[3])
        return item

    def _clear(self, lane):
        while self.fifo[lane]:
            self._take(lane)

    def _balance(self, drops):
        """(frame serials, events) when every drop so far is a queue drop that DROPS holds."""
        if not self.spans_done or any(self.spans[i].kind == LOSS_BUFFER for i in self.spans_done):
            return None
        if any(isinstance(value, Bound) and value.high >= DROPS_MAX for value in drops):
            return None
        if any(value == DROPS_MAX for value in drops):
            return None
        if any(frame.events is None for frame in self.lossy_frames):
            return None
        return (tuple(frame.serial for frame in self.lossy_frames),
                sum(frame.events for frame in self.lossy_frames))

    def _snapshot(self):
        for index, span in enumerate(self.spans):
            arrived = self.span_arrived[index]
            if arrived is None or arrived > self.cycle:
                continue
            done = self.span_done[index]
            if done is None or self.cycle - done < SPAN_SETTLE_CYCLES:
                raise AmbiguousCase("status copy in cycle %d while the loss span of lane %d from word %d drains"
                                    % (self.cycle, span.lane, span.first_word))
        drops = [self._drops(k) for k in range(LANES)]
        serial = self.copy_serial
        self.copy_serial += 1
        return {
            "frame_count": self.frame_count,
            "frame_errors": self.frame_errors,
            "code_errors": list(self.code_errors),
            "misalign": list(self.misalign),
            "marker_rejects": list(self.marker_rejects),
            "drops": drops,
            "lane_aligned": sum(1 << k for k in range(LANES) if self.aligned[k]),
            "serial": serial,
            "balance": self._balance(drops),
        }

    # ------------------------------------------------------------------------
    # Frame control
    # ------------------------------------------------------------------------

    def _release(self, cycle, released):
        mask = sum(1 << k for k in range(LANES) if self.aligned[k])
        if self.frame is None:
            if cycle >= self.clear_done and self.config is not None:
                self._boundary(cycle)
                self._open(cycle, mask)
            return
        if cycle - self.frame.opened < minimum_frame(self.p):
            self.frame_errors = _saturate(self.frame_errors + 1, 255)
            self.early.append(cycle)
            return
        self._boundary(cycle)
        self._close(cycle, released)
        self._open(cycle, mask)

    def _open(self, cycle, mask):
        self.frame = Frame(self.next_frame, self.frame_serial, cycle, self.config, mask)
        self.frame_serial += 1
        self.next_frame += 1
        self.frame_count = _saturate(self.frame_count + 1, 0xFFFF)

    def _close(self, cycle, released):
        frame = self.frame
        cosine = self.config.cosine
        result = process(frame.histograms[0], frame.histograms[1], frame.config, cosine,
                         self.tracker)
        if frame.lossy and frame.at_decision:
            raise AmbiguousCase("frame %d: events at a decision in a frame with a loss span" % frame.number)
        if frame.lossy or frame.at_decision:
            self._check_lossy_frame(frame, cosine, result)
        if frame.lost_unknown and not frame.lost:
            raise AmbiguousCase("whether frame %d lost events depends on the latency" % frame.number)
        self.tracker = result.tracker
        words = raw_words(frame.histograms[0], frame.histograms[1])
        for n, value in enumerate(words):
            wavelength, base = divmod(4 * n, BINS)
            bounded = any(frame.lossable[wavelength][base:base + 4])
            self.pending_words.append(OutputWord(cycle + raw_word_cycle(self.p, n), value,
                                                 frame.number, n, bounded, bounded and frame.at_decision))
        record = record_words(frame.number, frame.config, cosine, frame.aligned_mask, result, frame.lost)
        for n, value in enumerate(record):
            self.pending_words.append(OutputWord(cycle + record_cycle(self.p) + n, value,
                                                 frame.number, len(words) + n))
        self.pending_snapshots.append(cycle + record_cycle(self.p))
        marker_ps, marker_key = min(released)
        frame.events = sum(frame.histograms[0]) + sum(frame.histograms[1])
        self.frames.append(FrameInfo(frame.number, cycle, marker_ps, marker_key, result,
                                     frame.serial, frame.lossy, frame.events, frame.lost))
        self.counted += frame.events

    def _check_lossy_frame(self, frame, cosine, result):
        """The record of a frame must not depend on which of its lossable events are lost."""
        for wavelength in range(2):
            for bin_index in range(BINS):
                if frame.lossable[wavelength][bin_index] and frame.histograms[wavelength][bin_index] >= BIN_MAX:
                    raise AmbiguousCase("frame %d: lossable events in a saturated bin" % frame.number)
        generator = random.Random(frame.serial)
        for draw in range(4):
            kept = []
            for wavelength in range(2):
                counts = frame.histograms[wavelength]
                lossable = frame.lossable[wavelength]
                if draw == 0:
                    kept.append([c - l for c, l in zip(counts, lossable)])
                else:
                    kept.append([c - generator.randint(0, l) if l else c for c, l in zip(counts, lossable)])
            if process(kept[0], kept[1], frame.config, cosine, self.tracker) != result:
                raise AmbiguousCase("the record of frame %d depends on which events are lost" % frame.number)

    # ------------------------------------------------------------------------
    # Deskew
    # ------------------------------------------------------------------------

    def _decide(self, cycle):
        active = [k for k in range(LANES) if self.aligned[k] and not self.lane_in_reset[k]]
        holding = [k for k in range(LANES)
                   if self.fifo[k] and self.fifo[k][0][1].kind == KIND_MARKER
                   and self._counted_from(k, cycle) <= cycle]
        in_both = [k for k in active if k in holding]
        accepted = (not active and bool(holding)) or 2 * len(in_both) > len(active)
        released = []
        for k in holding:
            if len(self.fifo[k]) >= HELD_ENTRIES + HELD_MARGIN:
                span = self.fifo[k][-1][3]
                freed = self.clock.edge(cycle) + BUFFER_FREE_LANE_CYCLES * self.stimulus.lane_clocks[k].period
                if span is not None and self.spans[span].kind == LOSS_BUFFER \
                        and self.span_last_write[span] > freed:
                    self.span_full[span] += 1
            arrival, entry, pin, _ = self._take(k)
            self.head_since[k] = None
            self.head_counted[k] = None
            self.marker_taken[k] = cycle
            released.append((pin, (k, entry.offset,
                                   (pin - self.clock.phase) % self.clock.period)))
            if not accepted:
                self.marker_rejects[k] = _saturate(self.marker_rejects[k] + 1, 255)
        self.windows.append((self.window_start, cycle, accepted, tuple(holding), tuple(active)))
        if accepted:
            for k in active:
                if k not in holding:
                    self._left_out(k, cycle)
                    self.aligned[k] = False
                    self.misalign[k] = _saturate(self.misalign[k] + 1, 255)
            for k in holding:
                self.aligned[k] = True
            self._release(cycle, released)
        self.window_start = None
        self.window_first = None

    def _left_out(self, lane, cycle):
        """Bound the events of a lane that an accepted window leaves out.

        The lane's event that left in the cycle before the decision is
        counted, and the one held at its head in the decision cycle is
        dropped. Each can reach its head one cycle later or earlier at
        another phase of the lane against core_clk, so both go into the
        closing frame as events that may be missing.
        """
        if self.frame is None:
            return
        last = self.last_counted[lane]
        if last is not None and last[0] == cycle - 1 and last[1] is self.frame:
            self._at_decision(last[2], last[3])
        if self.fifo[lane]:
            arrival, entry, _, span = self.fifo[lane][0]
            if entry.kind == KIND_EVENT and arrival < cycle:
                if span is not None:
                    raise AmbiguousCase("lane %d word %d: an event of a loss span at a decision"
                                        % (lane, entry.word))
                steered = steer(entry.value, self.frame.config)
                if steered is not None:
                    wavelength, bin_index = steered
                    histogram = self.frame.histograms[wavelength]
                    histogram[bin_index] = _saturate(histogram[bin_index] + 1, BIN_MAX)
                    self._at_decision(wavelength, bin_index)

    def _at_decision(self, wavelength, bin_index):
        self.frame.lossable[wavelength][bin_index] += 1
        self.frame.at_decision = True

    def _counted_from(self, lane, cycle):
        """First cycle in which the window logic sees the marker at the head of a lane.

        The deskew flags a marker at the head from a register, so a marker
        that enters an empty FIFO counts from the cycle after its arrival,
        and one that waited behind other entries from the cycle in which it
        becomes the head. A marker that became the head in the decision
        cycle itself has no start yet.
        """
        if self.head_counted[lane] is not None:
            return self.head_counted[lane]
        arrival = self.fifo[lane][0][0]
        return cycle if arrival < cycle else cycle + 1

    def _count(self, lane, event, span=None):
        if self.frame is None:
            return
        steered = steer(event, self.frame.config)
        if steered is None:
            return
        wavelength, bin_index = steered
        histogram = self.frame.histograms[wavelength]
        histogram[bin_index] = _saturate(histogram[bin_index] + 1, BIN_MAX)
        self.kept_cycles[lane].append(self.cycle)
        if span is None:
            self.last_counted[lane] = (self.cycle, self.frame, wavelength, bin_index)
            return
        self.frame.lossable[wavelength][bin_index] += 1
        if not self.frame.lossy:
            self.frame.lossy = True
            self.lossy_frames.append(self.frame)
        self.span_kept[span] += 1
        self.span_frames[span].add(self.frame)
        first = self.span_counted[span][0] if self.span_counted[span] else self.cycle
        self.span_counted[span] = (first, self.cycle)

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self):
        clock = self.clock
        end = clock.first_edge_after(self.stimulus.run_ps)
        self.words = []
        self.frames = []
        self.copies = []
        self.pending_words = []
        self.pending_snapshots = []
        self.early = []
        self.windows = []
        self.counted = 0

        resets = sorted((clock.first_edge_at_or_after(fall), self._running_cycle(running_ps))
                        for fall, running_ps in self.core_runs)
        reset_index = 0
        running = 0
        self._reset_state(0)
        in_reset = False
        next_entry = [0] * LANES
        delivery_index = 0
        seen_events = []
        for lane in range(LANES):
            for start, finish in self.lane_reset_seen[lane]:
                seen_events.append(start)
                seen_events.append(finish)

        cycle = 0
        while cycle < end:
            self.cycle = cycle

            # core reset
            while reset_index < len(resets) and resets[reset_index][0] <= cycle:
                asserted, running = resets[reset_index]
                reset_index += 1
                self._flush_outputs(asserted)
                self._reset_state(running)
                in_reset = True
            if in_reset and cycle >= running:
                in_reset = False
            if in_reset:
                for lane in range(LANES):
                    while (next_entry[lane] < len(self.arrivals[lane])
                           and self.arrivals[lane][next_entry[lane]][0] <= cycle):
                        next_entry[lane] += 1
                while delivery_index < len(self.deliveries) and self.deliveries[delivery_index][0] <= cycle:
                    delivery_index += 1
                cycle = running if running < INFINITY else end
                continue

            # status copy
            while self.pending_snapshots and self.pending_snapshots[0] <= cycle:
                self.copies.append((clock.edge(self.pending_snapshots.pop(0)), self._snapshot()))

            # lane resets seen through the synchronizer
            for lane in range(LANES):
                inside = any(start <= cycle < finish for start, finish in self.lane_reset_seen[lane])
                if inside and not self.lane_in_reset[lane]:
                    self.aligned[lane] = False
                    self.head_since[lane] = None
                    self.head_counted[lane] = None
                    self._clear(lane)
                self.lane_in_reset[lane] = inside

            # arrivals
            for lane in range(LANES):
                entries = self.arrivals[lane]
                while next_entry[lane] < len(entries) and entries[next_entry[lane]][0] <= cycle:
                    item = entries[next_entry[lane]]
                    next_entry[lane] += 1
                    span = item[3]
                    if span is not None and self.span_arrived[span] is None:
                        self.span_arrived[span] = cycle
                    if self.lane_in_reset[lane]:
                        if span is not None:
                            self._span_taken(span)
                        continue
                    self.fifo[lane].append(item)

                    # Only an entry that may be lost may find the lane's
                    # buffers nearly full, and a held span's bounds count
                    # queue losses alone.
                    held = span is not None and self.spans[span].kind == LOSS_HELD
                    if (span is None or held) and len(self.fifo[lane]) > DESKEW_DEPTH + ELASTIC_DEPTH - 2:
                        raise AmbiguousCase("lane %d backlog of %d entries at cycle %d"
                                            % (lane, len(self.fifo[lane]), cycle))

            # deskew
            if self.window_first is not None and cycle == self.window_first + WINDOW_CYCLES - 1:
                self._decide(cycle)
            else:
                for lane in range(LANES):
                    if not self.fifo[lane]:
                        continue
                    arrival, entry, _, span = self.fifo[lane][0]
                    if entry.kind == KIND_MARKER:
                        if self.head_since[lane] is None:
                            self.head_since[lane] = cycle
                            self.head_counted[lane] = self._counted_from(lane, cycle)
                        if self.window_start is None:
                            self.window_start = cycle
                        counted = self.head_counted[lane]
                        if self.window_first is None or counted < self.window_first:
                            self.window_first = counted
                        continue

                    # The head is read from the FIFO's registers, so an entry
                    # leaves at the earliest in the cycle after its arrival.
                    if arrival >= cycle:
                        continue
                    self._take(lane)
                    if entry.kind == KIND_EVENT:
                        if self.aligned[lane]:
                            self._count(lane, entry.value, span)
                    else:
                        self.code_errors[lane] = _saturate(self.code_errors[lane] + 1, 255)

            # held spans, once their last event is counted
            while self.held_finished:
                self._held_done(self.held_finished.pop(0))

            # configuration taken from the ring
            while delivery_index < len(self.deliveries) and self.deliveries[delivery_index][0] <= cycle:
                self.config = self.deliveries[delivery_index][1]
                delivery_index += 1

            # skip quiet stretches
            if self.window_start is None and not any(self.fifo):
                upcoming = [end]
                for lane in range(LANES):
                    if next_entry[lane] < len(self.arrivals[lane]):
                        upcoming.append(self.arrivals[lane][next_entry[lane]][0])
                if delivery_index < len(self.deliveries):
                    upcoming.append(self.deliveries[delivery_index][0])
                if reset_index < len(resets):
                    upcoming.append(resets[reset_index][0])
                if self.pending_snapshots:
                    upcoming.append(self.pending_snapshots[0])
                upcoming.extend(point for point in seen_events if point > cycle)
                cycle = max(cycle + 1, min(upcoming))
            else:
                cycle += 1

        self._flush_outputs(INFINITY)
        return CoreResult(self.words, self.frames, self.copies, self.counted, self.early,
                          self.windows, self.lane_reset_seen)

    def _running_cycle(self, running_ps):
        if running_ps >= INFINITY:
            return INFINITY
        return self.clock.first_edge_at_or_after(running_ps)

    def _flush_outputs(self, asserted):
        """Move scheduled words to the output, dropping those a reset clears."""
        for word in sorted(self.pending_words, key=lambda w: w.cycle):
            if word.cycle < asserted - 1:
                self.words.append(word)
        self.pending_words = []
        self.pending_snapshots = []


def core_runs(stimulus, corner):
    """(fall ps, running ps) of every core reset at this corner."""
    clock = stimulus.core_clock
    runs = []
    for fall, rise in reset_intervals(stimulus.resets, "rst_core_n"):
        if rise >= INFINITY:
            runs.append((fall, INFINITY))
        else:
            runs.append((fall, clock.edge(clock.first_edge_after(rise) + corner.core_sync)))
    return runs


# ============================================================================
# Whole block
# ============================================================================

@dataclasses.dataclass
class Outcome:
    words: list
    ring: list
    frames: list
    core: CoreResult
    ring_result: RingResult
    corner: Corner
    bounded_words: list = dataclasses.field(default_factory=list)
    balance_events: object = None
    decision_words: set = dataclasses.field(default_factory=set)


def _mark_balance(core, ring):
    """Flag the DROPS bytes and frames of the first status copy that balances the queue drops.

    Returns (ring bytes, frame serials, events), with the bytes as a new list.
    """
    out = list(ring.out)
    snapshots = {snapshot["serial"]: snapshot for _, snapshot in core.status_copies}
    reads = [(edge, address - ADDRESS_DROPS, copy) for edge, address, _, copy in ring.reads
             if ADDRESS_DROPS <= address < ADDRESS_DROPS + LANES]
    for _, _, copy in reads:
        snapshot = snapshots.get(copy)
        if snapshot is None or snapshot["balance"] is None:
            continue
        chosen = {}
        for edge, lane, other in reads:
            if other == copy and lane not in chosen:
                chosen[lane] = edge
        if len(chosen) != LANES:
            raise AmbiguousCase("DROPS of only some lanes read from the status copy that balances the drops")
        position = {sample: index for index, (sample, _) in enumerate(out)}
        for edge in chosen.values():
            index = position.get(edge + 1)
            if index is None:
                raise AmbiguousCase("DROPS read at ring edge %d lost to a ring reset" % edge)
            value = out[index][1]
            low, high = (value.low, value.high) if isinstance(value, Bound) else (value, value)
            out[index] = (edge + 1, Bound(low, high, True))
        serials, events = snapshot["balance"]
        return out, serials, events
    return out, (), None


# Counters of window outcomes, which a case may read as bounds over the
# crossing latencies
LATENCY_BOUND_ADDRESSES = ({ADDRESS_FRAME_ERRORS} | set(range(ADDRESS_MISALIGN, ADDRESS_MISALIGN + LANES))
                           | set(range(ADDRESS_MARKER_REJECTS, ADDRESS_MARKER_REJECTS + LANES)))


def _mark_latency_bounds(stimulus, ring, out):
    """Turn the window counters read from latency_bounds_from_ps on into bounds.

    Each run gives a bound of one value, which run() widens across the
    corners, as it does for DROPS.
    """
    if stimulus.latency_bounds_from_ps is None:
        return out
    first = stimulus.ring_clock.first_edge_at_or_after(stimulus.latency_bounds_from_ps)
    position = {sample: index for index, (sample, _) in enumerate(out)}
    out = list(out)
    for edge, address, _, _ in ring.reads:
        if edge < first or address not in LATENCY_BOUND_ADDRESSES:
            continue
        index = position.get(edge + 1)
        if index is None:
            raise AmbiguousCase("counter read at ring edge %d lost to a ring reset" % edge)
        value = out[index][1]
        if not isinstance(value, Bound):
            out[index] = (edge + 1, Bound(value, value))
    return out


def run_corner(stimulus, corner, hypothesis=HYPOTHESES[0]):
    lane_entries = [receive_lane(stimulus.lane_words[k], stimulus.lane_clocks[k],
                                 stimulus.resets, k, hypothesis) for k in range(LANES)]
    runs = core_runs(stimulus, corner)
    first_pass = run_ring(stimulus, corner, runs, [], strict=False)
    core = Core(stimulus, corner, lane_entries, first_pass.deliveries).run()
    ring = run_ring(stimulus, corner, runs, core.status_copies, strict=True)
    out, balance_serials, balance_events = _mark_balance(core, ring)
    out = _mark_latency_bounds(stimulus, ring, out)
    frames = []
    for info in core.frames:
        first = next((i for i, w in enumerate(core.words) if w.frame == info.number
                      and w.index == 0 and w.cycle > info.release), None)
        if first is not None:
            frames.append((info.number, first, info.marker_ps, info.marker_key, info.bounded,
                           info.serial in balance_serials))
        elif info.serial in balance_serials:
            raise AmbiguousCase("frame %d balances the drops but is not output" % info.number)
    words = [w.value for w in core.words]
    bounded = [index for index, w in enumerate(core.words) if w.bounded]
    decision = {index for index, w in enumerate(core.words) if w.at_decision}
    return Outcome(words, out, frames, core, ring, corner, bounded, balance_events, decision)


def _merge_value(a, b):
    """One ring byte of two corners, a bound widened to cover both, or None if they differ."""
    if a == b:
        return a
    if not isinstance(a, Bound) and not isinstance(b, Bound):
        return None
    a = a if isinstance(a, Bound) else Bound(a, a)
    b = b if isinstance(b, Bound) else Bound(b, b)
    if a.balance != b.balance:
        return None
    return Bound(min(a.low, b.low), max(a.high, b.high), a.balance)


def _merge_ring(reference, other):
    if len(reference) != len(other):
        return None
    merged = []
    for (edge, a), (other_edge, b) in zip(reference, other):
        value = _merge_value(a, b)
        if edge != other_edge or value is None:
            return None
        merged.append((edge, value))
    return merged


def _byte_text(value):
    if isinstance(value, Bound):
        return "%02X to %02X" % (value.low, value.high)
    return "%02X" % value


def _difference(reference, other):
    if reference.words != other.words:
        if len(reference.words) != len(other.words):
            return "%d output words against %d" % (len(reference.words), len(other.words))
        index = next(i for i, (a, b) in enumerate(zip(reference.words, other.words)) if a != b)
        return "output word %d is %016X against %016X" % (index, reference.words[index],
                                                          other.words[index])
    if reference.bounded_words != other.bounded_words:
        return "output words that may fall short differ"
    if _merge_ring(reference.ring, other.ring) is None:
        for a, b in zip(reference.ring, other.ring):
            if a[0] != b[0] or _merge_value(a[1], b[1]) is None:
                return "ring byte at edge %d is %s against %s at edge %d" % (a[0], _byte_text(a[1]),
                                                                          _byte_text(b[1]), b[0])
        return "%d ring bytes against %d" % (len(reference.ring), len(other.ring))
    if [f[:2] + f[4:] for f in reference.frames] != [f[:2] + f[4:] for f in other.frames]:
        return "frames differ"
    if reference.balance_events != other.balance_events:
        return "events of the frames that balance the drops differ"
    return None


def _merge_decision_words(reference, other):
    """Widen the words that hold events at a decision to cover both runs.

    Such an event is counted at some phases of its lane and not at others,
    so each bin takes the higher count, and the word may fall short of it.
    """
    if len(reference.words) != len(other.words):
        return
    decision = reference.decision_words | other.decision_words
    for index in sorted(decision):
        a, b = reference.words[index], other.words[index]
        merged = 0
        for k in range(4):
            merged |= max((a >> (16 * k)) & 0xFFFF, (b >> (16 * k)) & 0xFFFF) << (16 * k)
        for outcome in (reference, other):
            outcome.words[index] = merged
            if index not in outcome.bounded_words:
                outcome.bounded_words.append(index)
                outcome.bounded_words.sort()
    reference.decision_words = other.decision_words = decision


def run(stimulus, corner_count=14, inspect=None):
    """Run every corner and hypothesis. Returns the nominal Outcome.

    A DROPS byte that the pins do not fix is widened to cover every run.
    inspect, if given, is called with the Outcome of every run.
    """
    all_corners = corners(stimulus.lane_extra_max, corner_count)
    reference = run_corner(stimulus, all_corners[0])
    if inspect:
        inspect(reference)
    others = [(corner, HYPOTHESES[0], "at corner %s" % (corner,)) for corner in all_corners[1:]]
    others += [(all_corners[0], hypothesis, "with %s" % (hypothesis,)) for hypothesis in HYPOTHESES[1:]]
    for corner, hypothesis, where in others:
        other = run_corner(stimulus, corner, hypothesis)
        if inspect:
            inspect(other)
        _merge_decision_words(reference, other)
        difference = _difference(reference, other)
        if difference:
            raise AmbiguousCase("%s %s" % (difference, where))
        reference.ring = _merge_ring(reference.ring, other.ring)
    return reference


# ============================================================================
# Case files
# ============================================================================

def _data_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                yield line


def read_setup(folder):
    setup = {}
    for line in _data_lines(os.path.join(folder, "setup.txt")):
        key, value = line.split()
        setup[key] = int(value)
    return setup


def read_case(folder):
    setup = read_setup(folder)
    lanes = [[int(line, 16) for line in _data_lines(os.path.join(folder, "lane%d.hex" % k))]
             for k in range(LANES)]
    ring_in = []
    for line in _data_lines(os.path.join(folder, "ring_in.hex")):
        value = int(line, 16)
        ring_in.append(((value >> 8) & 1, value & 0xFF))
    resets = []
    for line in _data_lines(os.path.join(folder, "resets.txt")):
        time, pin, value = line.split()
        resets.append((int(time), pin, int(value)))
    spans = []
    for line in _data_lines(os.path.join(folder, "losses.txt")):
        lane, first, last, kind = line.split()
        spans.append(LossSpan(int(lane), int(first), int(last), kind))
    stimulus = Stimulus(
        lane_words=lanes,
        ring_in=ring_in,
        resets=resets,
        core_clock=Clock(setup["core_period_ps"], setup["core_phase_ps"]),
        lane_clocks=tuple(Clock(setup["lane%d_period_ps" % k], setup["lane%d_phase_ps" % k])
                          for k in range(LANES)),
        ring_clock=Clock(setup["ring_period_ps"], setup["ring_phase_ps"]),
        run_ps=setup["run_ps"],
        p=setup["p"],
        lane_extra_max=setup.get("lane_extra_max", 5),
        loss_spans=tuple(spans),
        latency_bounds_from_ps=setup.get("latency_bounds_from_ps"),
    )
    return stimulus, setup


def read_expected(folder):
    """Expected words, the lines that are upper bounds, and ring bytes with their bounds."""
    words = [int(line, 16) for line in _data_lines(os.path.join(folder, "expected_out.hex"))]
    bounded = [int(line) for line in _data_lines(os.path.join(folder, "out_bounds.txt"))]
    ring = []
    for line in _data_lines(os.path.join(folder, "expected_ring.hex")):
        value = int(line, 16)
        ring.append((value >> 8, value & 0xFF))
    for line in _data_lines(os.path.join(folder, "ring_bounds.txt")):
        index, low, high, balance = (int(field) for field in line.split())
        ring[index] = (ring[index][0], Bound(low, high, bool(balance)))
    return words, bounded, ring


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the peebles_hist model on a case folder.")
    parser.add_argument("case", help="case folder, such as tests/cases/workload")
    parser.add_argument("--p", type=int, help="bins per filter cycle, instead of the case's")
    parser.add_argument("--nominal", action="store_true", help="run the nominal corner only")
    parser.add_argument("--frames", action="store_true", help="print each frame's record fields")
    arguments = parser.parse_args(argv)

    stimulus, _ = read_case(arguments.case)
    if arguments.p:
        stimulus.p = arguments.p
    try:
        if arguments.nominal:
            outcome = run_corner(stimulus, corners(stimulus.lane_extra_max)[0])
        else:
            outcome = run(stimulus)
    except AmbiguousCase as error:
        print("ambiguous: %s" % error)
        return 2

    print("output words  %d" % len(outcome.words))
    print("ring bytes    %d" % len(outcome.ring))
    print("frames        %d" % len(outcome.frames))
    if arguments.frames:
        for info in outcome.core.frames:
            r = info.result
            print("frame %d release %d surface %d/%d seabed %d/%d slant %d depth %d lost %d track %s"
                  % (info.number, info.release, r.surface_bin, r.surface_peak, r.seabed_bin,
                     r.seabed_peak, r.slant, r.depth, info.lost, r.tracker))

    expected_path = os.path.join(arguments.case, "expected_out.hex")
    if os.path.exists(expected_path) and not arguments.p:
        words, bounded, ring = read_expected(arguments.case)
        same = words == outcome.words and bounded == outcome.bounded_words and ring == outcome.ring
        print("expected files %s" % ("match" if same else "DIFFER"))
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
