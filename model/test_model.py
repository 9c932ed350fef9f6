# ============================================================================
# test_model.py : checks of the reference model on worked examples
# ============================================================================

import dataclasses
import os
import sys

import pytest


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import encoding  # noqa: E402
import peebles_model as model  # noqa: E402
from peebles_model import Entry, KIND_EVENT, KIND_MARKER  # noqa: E402


# ============================================================================
# Common functions
# ============================================================================

def bits(symbol):
    return "".join(str((symbol >> k) & 1) for k in range(10))


def word(first, second):
    return first | (second << 10)


def stimulus(p=4, run_cycles=12000, ring_in=None, resets=None):
    release = 102000
    if resets is None:
        resets = [(0, pin, 0) for pin in model.RESET_PINS] + [(release, pin, 1) for pin in model.RESET_PINS]
    words = run_cycles * model.CORE_PERIOD_PS // model.LANE_PERIOD_PS + 8
    return model.Stimulus(lane_words=[[0] * words for _ in range(model.LANES)], ring_in=ring_in or [],
                          resets=resets, run_ps=run_cycles * model.CORE_PERIOD_PS, p=p)


def run_core(entries, p=4, config=None, run_cycles=12000, spans=()):
    """Core alone, at the nominal corner, with a set taken at 2 us."""
    test_stimulus = stimulus(p, run_cycles)
    test_stimulus.loss_spans = tuple(spans)
    corner = model.corners(5)[0]
    deliveries = [(2000000, config or model.Config.defaults())]
    core = model.Core(test_stimulus, corner, entries, deliveries)
    return core, core.run()


def markers(*indices_by_lane):
    return [[Entry(KIND_MARKER, index) for index in indices] for indices in indices_by_lane]


def with_events(entries, lane, events):
    entries[lane] = sorted(entries[lane] + [Entry(KIND_EVENT, index, value) for index, value in events],
                           key=lambda entry: entry.word)
    return entries


def raw_bin(words, frame, wavelength, bin_index):
    frame_words = [w for w in words if w.frame == frame and w.index < 1024]
    value = frame_words[wavelength * 512 + bin_index // 4].value
    return (value >> (16 * (bin_index % 4))) & 0xFFFF


# ============================================================================
# Line code
# ============================================================================

def test_known_symbols():
    assert bits(encoding.encode_symbol(encoding.K28_5, True, encoding.MINUS)[0]) == "0011111010"
    assert bits(encoding.encode_symbol(encoding.K28_5, True, encoding.PLUS)[0]) == "1100000101"
    assert bits(encoding.encode_symbol(0xB5, False, encoding.MINUS)[0]) == "1010101010"
    assert bits(encoding.encode_symbol(0xF1, False, encoding.MINUS)[0]) == "1000110111"
    assert bits(encoding.encode_symbol(0xF1, False, encoding.PLUS)[0]) == "1000110001"
    assert bits(encoding.encode_symbol(0xEB, False, encoding.PLUS)[0]) == "1101001000"


def test_every_data_symbol_decodes():
    for rd in (encoding.MINUS, encoding.PLUS):
        for value in range(256):
            symbol, _ = encoding.encode_symbol(value, False, rd)
            assert encoding.decode_symbol(symbol, rd) == (value, False, None)


def test_lane_words_to_entries():
    encoder = encoding.Encoder()

    def idle():
        return word(encoder.control(encoding.K28_5), encoder.data(encoding.D16_2))

    def data(low, high):
        return word(encoder.data(low), encoder.data(high))

    words = [idle(), idle(), data(0x34, 0x12), data(0x56, 0x78), idle(), data(0x01, 0x02), idle(),
             word(encoder.control(encoding.K28_5), encoder.control(encoding.K28_0)), idle(), idle()]
    entries = model.receive_lane(words, model.Clock(16000, 0), [], 0, model.HYPOTHESES[0])
    kinds = [(entry.kind, entry.word, entry.value) for entry in entries]
    assert kinds == [("event", 3, 0x78561234), ("code_error", 6, 0), ("marker", 7, 0)]


def test_cut_half_gives_two_entries_in_turn():
    encoder = encoding.Encoder()

    def idle():
        return word(encoder.control(encoding.K28_5), encoder.data(encoding.D16_2))

    def data(low, high):
        return word(encoder.data(low), encoder.data(high))

    def marker():
        return word(encoder.control(encoding.K28_5), encoder.control(encoding.K28_0))

    words = [idle(), idle(), data(0x34, 0x12), marker(), marker(), idle(), data(0x01, 0x02),
             word(encoder.raw(0b0010001111), encoder.data(encoding.D16_2)), idle(), idle()]
    entries = model.receive_lane(words, model.Clock(16000, 0), [], 0, model.HYPOTHESES[0])
    kinds = [(entry.kind, entry.word) for entry in entries]
    assert kinds == [("code_error", 3), ("marker", 4), ("marker", 5), ("code_error", 7), ("code_error", 8)]


@pytest.mark.parametrize("value, rd", [(0x27, encoding.MINUS), (0x27, encoding.PLUS),
                                       (0x75, encoding.MINUS), (0x75, encoding.PLUS)])
def test_special_sub_block_sets_disparity_in_an_error(value, rd):
    encoder = encoding.Encoder()

    def idle(balanced=False):
        return word(encoder.control(encoding.K28_5), encoder.data(0xB5 if balanced else encoding.D16_2))

    def data(low, high):
        return word(encoder.data(low), encoder.data(high))

    # D7.1 and D21.3 from the other column end on the opposite disparity
    words = [idle(), idle(rd == encoding.PLUS)]
    wrong, _ = encoding.encode_symbol(value, False, -encoder.rd)
    words += [word(encoder.data(0xB5), encoder.raw(wrong))]
    assert encoder.rd == -rd
    words += [data(0x34, 0x12), data(0x56, 0x78), data(0x0F, 0xF0), data(0x00, 0xFF), idle(), idle()]
    entries = model.receive_lane(words, model.Clock(16000, 0), [], 0, model.HYPOTHESES[0])
    kinds = [(entry.kind, entry.word, entry.value) for entry in entries]
    assert kinds == [("code_error", 2, 0), ("event", 4, 0x78561234), ("event", 6, 0xFF00F00F)]


def test_aligner_finds_any_offset():
    encoder = encoding.Encoder()
    stream = ""
    for n in range(12):
        if n == 6:
            symbols = (encoder.data(0xCD), encoder.data(0xAB))
        elif n == 7:
            symbols = (encoder.data(0x01), encoder.data(0x00))
        else:
            symbols = (encoder.control(encoding.K28_5), encoder.data(encoding.D16_2))
        stream += bits(symbols[0]) + bits(symbols[1])
    for offset in (1, 9, 13, 19):
        words = [int(stream[20 * i + offset:20 * i + offset + 20][::-1], 2) for i in range(11)]
        entries = model.receive_lane(words, model.Clock(16000, 0), [], 0, model.HYPOTHESES[0])
        assert [(e.kind, e.value) for e in entries] == [("event", 0x0001ABCD)]


# ============================================================================
# Steering, filter and processing
# ============================================================================

def test_gate_edges():
    config = dataclasses.replace(model.Config.defaults(), gate_start=1000)
    assert model.steer(999, config) is None
    assert model.steer(1000, config) == (model.WAVELENGTH_1064, 0)
    assert model.steer(1000 + 2047, config) == (model.WAVELENGTH_1064, 2047)
    assert model.steer(1000 + 2048, config) is None
    high = dataclasses.replace(config, gate_start=65535)
    assert model.steer(65535, high) == (model.WAVELENGTH_1064, 0)
    assert model.steer(0, high) is None


def test_tag_map():
    config = model.Config.defaults()
    assert model.steer(5 | (1 << 16), config) == (model.WAVELENGTH_532, 5)
    assert model.steer(5 | (2 << 16), config) is None
    assert model.steer(5 | (3 << 16), config) is None
    swapped = dataclasses.replace(config, tag_map=0x16)
    assert model.steer(5, swapped) == (model.WAVELENGTH_532, 5)
    assert model.steer(5 | (2 << 16), swapped) == (model.WAVELENGTH_1064, 5)


def test_filter_worked_example():
    histogram = [0] * model.BINS
    histogram[10], histogram[11], histogram[12] = 4, 6, 2
    histogram[2047] = 9
    taps = [1, 2, -1] + [0] * 9
    filtered = model.matched_filter(histogram, taps, 1)
    assert filtered[8:14] == [0, 1, 7, 5, 1, 0]
    assert filtered[2046] == 9
    assert filtered[2047] == 4


def test_filter_clamps():
    histogram = [0] * model.BINS
    histogram[5] = 65535
    filtered = model.matched_filter(histogram, [127, 0, -128] + [0] * 9, 0)
    assert filtered[5] == 65535
    assert filtered[3] == 0


def test_noise_window_clipped():
    filtered = [0] * model.BINS
    for b in range(2040, 2048):
        filtered[b] = 8
    assert model.noise_floor(filtered, 2040, 4) == 4
    assert model.noise_floor(filtered, 1024, 12) == 64 // 1024


def processing_config():
    gains = [16] * 16
    gains[3] = 64
    return dataclasses.replace(model.Config.defaults(), gains=tuple(gains))


def test_first_frame_finds_seabed():
    config = processing_config()
    hist_1064 = [0] * model.BINS
    hist_1064[100] = hist_1064[101] = 50
    hist_532 = [0] * model.BINS
    hist_532[260] = 41
    hist_532[600] = 30
    result = model.process(hist_1064, hist_532, config, 0xFFFF, model.Tracker())
    assert (result.surface_bin, result.surface_peak, result.surface_valid) == (100, 50, True)
    assert (result.window_low, result.window_high) == (101, 2047)
    assert (result.seabed_bin, result.seabed_peak, result.seabed_valid) == (600, 120, True)
    assert result.slant == 500
    assert (result.tracker.x, result.tracker.v, result.tracker.valid) == (128000, 0, True)
    assert result.depth == 7999


def test_tracker_update():
    config = processing_config()
    hist_1064 = [0] * model.BINS
    hist_1064[100] = 50
    hist_532 = [0] * model.BINS
    hist_532[610] = 25
    hist_532[300] = 90
    tracker = model.Tracker(x=128000, v=0, valid=True)
    result = model.process(hist_1064, hist_532, config, 0xFFFF, tracker)
    assert (result.window_low, result.window_high) == (536, 664)
    assert (result.seabed_bin, result.seabed_peak) == (610, 100)
    assert (result.tracker.x, result.tracker.v) == (129280, 320)


def test_tracker_rounds_down():
    hist_1064 = [0] * model.BINS
    hist_1064[100] = 50
    hist_532 = [0] * model.BINS
    hist_532[200] = 40
    tracker = model.Tracker(x=25603, v=0, valid=True)
    result = model.process(hist_1064, hist_532, model.Config.defaults(), 0xFFFF, tracker)
    assert result.slant == 100
    assert (result.tracker.x, result.tracker.v) == (25601, -1)


def test_track_lost_after_eight_misses():
    hist_1064 = [0] * model.BINS
    hist_1064[100] = 50
    empty = [0] * model.BINS
    tracker = model.Tracker(x=25600, v=256, valid=True)
    for miss in range(1, 9):
        result = model.process(hist_1064, empty, model.Config.defaults(), 0xFFFF, tracker)
        tracker = result.tracker
        assert tracker.valid == (miss < 8)
    assert tracker.x == 25600 + 8 * 256


def test_record_layout():
    config = dataclasses.replace(processing_config(), gate_start=0x1234)
    hist_1064 = [0] * model.BINS
    hist_1064[100] = hist_1064[101] = 50
    hist_532 = [0] * model.BINS
    hist_532[600] = 30
    result = model.process(hist_1064, hist_532, config, 0xF747, model.Tracker())
    words = model.record_words(7, config, 0xF747, 0b1011, result)
    assert words[0] == 7 | (0x1234 << 16) | (0b1011 << 32) | (0b111 << 36) | (0xF747 << 48)
    assert words[1] == 0 | (0 << 16) | (100 << 32) | (50 << 48)
    assert words[2] == 600 | (120 << 16) | (500 << 32) | (((128000 * 0xF747) >> 20) << 48)
    assert words[3] == 128000 | (0 << 24) | (101 << 48)


# ============================================================================
# Deskew and frames
# ============================================================================

def test_window_decisions():
    entries = markers([700, 2200, 3700], [703, 2200, 2700, 3700 + 18], [706], [710, 2200])
    core, result = run_core(entries)
    decisions = [(accepted, holding, active) for _, _, accepted, holding, active in result.windows]
    assert decisions == [
        (True, (0, 1, 2, 3), ()),
        (True, (0, 1, 3), (0, 1, 2, 3)),
        (False, (1,), (0, 1, 3)),
        (False, (0,), (0, 1, 3)),
        (False, (1,), (0, 1, 3)),
    ]
    assert core.misalign == [0, 0, 1, 0]
    assert core.marker_rejects == [1, 2, 0, 0]
    assert core.aligned == [True, True, False, True]


def test_half_of_the_lanes_is_not_enough():
    entries = markers([700, 2200], [700, 2200], [700], [700])
    core, result = run_core(entries)
    assert [accepted for _, _, accepted, _, _ in result.windows] == [True, False]
    assert core.marker_rejects == [1, 1, 0, 0]
    assert core.aligned == [True] * 4


def test_window_is_28_cycles():
    _, result = run_core(markers([700], [700 + 15], [], []))
    assert [holding for _, _, _, holding, _ in result.windows] == [(0, 1)]
    _, result = run_core(markers([700], [700 + 16], [], []))
    assert [holding for _, _, _, holding, _ in result.windows] == [(0,), (1,)]
    start, decision, _, _, _ = result.windows[0]
    assert decision == start + 28


def test_frames_follow_lane_order_at_swap():
    entries = markers(*[[700, 2200, 3700]] * 4)
    entries = with_events(entries, 0, [(2198, 40)])
    entries = with_events(entries, 1, [(2201, 40), (2203, 40)])
    entries = with_events(entries, 2, [(2199, 41 | (1 << 16))])
    core, result = run_core(entries)
    assert raw_bin(result.words, 0, 0, 40) == 1
    assert raw_bin(result.words, 1, 0, 40) == 2
    assert raw_bin(result.words, 0, 1, 41) == 1


def test_bin_saturates():
    per_lane = 16385
    entries = markers(*[[700, 700 + 2 * per_lane + 4, 700 + 2 * per_lane + 1504]] * 4)
    for lane in range(model.LANES):
        entries = with_events(entries, lane, [(702 + 2 * n, 5) for n in range(per_lane)])
    _, result = run_core(entries, run_cycles=62000)
    assert raw_bin(result.words, 0, 0, 5) == 65535


def test_early_window_is_ignored():
    entries = markers(*[[700, 700 + 1000, 700 + 1500]] * 4)
    core, result = run_core(entries)
    assert len(result.early_windows) == 1
    assert core.frame_errors == 1
    assert [info.number for info in result.frames] == [0]


def test_schedule_at_two_bins_per_cycle():
    """At P = 2 a window 2,600 cycles after the release is early, and raw words come every 2 cycles."""
    spacing = 1503
    indices = [700, 700 + spacing, 700 + 2 * spacing]
    _, four = run_core(markers(*[indices] * 4), p=4, run_cycles=14000)
    assert len(four.frames) == 2 and not four.early_windows
    _, two = run_core(markers(*[indices] * 4), p=2, run_cycles=14000)
    assert len(two.frames) == 1 and len(two.early_windows) == 1
    release = two.frames[0].release
    cycles = [w.cycle - release for w in two.words]
    assert cycles[:3] == [68, 70, 72]
    assert cycles[1023] == 68 + 2 * 1023
    assert cycles[1024:] == [2752, 2753, 2754, 2755]
    assert model.minimum_frame(2) == 3072


# ============================================================================
# Loss spans
# ============================================================================

def queue_burst_entries(surface=True):
    """All four lanes into their own words of 532 nm bank 0, words 800 to 1400."""
    entries = markers(*[[700, 3300]] * 4)
    for lane in range(model.LANES):
        burst = [(800 + 2 * n, 512 + 4 * (32 * lane + n % 32) | (1 << 16)) for n in range(300)]
        entries = with_events(entries, lane, burst)
    if surface:
        entries = with_events(entries, 0, [(1500 + 2 * n, 1900) for n in range(20)])
    spans = [model.LossSpan(lane, 800, 1400, model.LOSS_QUEUE) for lane in range(model.LANES)]
    return entries, spans


def test_queue_span_gives_bounds_and_balance():
    entries, spans = queue_burst_entries()
    core, result = run_core(entries, run_cycles=9000, spans=spans)
    bounded = [w.index for w in result.words if w.bounded]
    assert bounded == list(range(512 + 128, 512 + 256))
    _, snapshot = result.status_copies[0]
    for value in snapshot["drops"]:
        assert isinstance(value, model.Bound) and value.low == 1 and value.high < model.DROPS_MAX
    serials, events = snapshot["balance"]
    assert events == 4 * 300 + 20 and len(serials) == 1


def test_record_that_depends_on_losses_is_ambiguous():
    entries, spans = queue_burst_entries(surface=False)
    try:
        run_core(entries, run_cycles=9000, spans=spans)
    except model.AmbiguousCase as error:
        assert "depends on which events are lost" in str(error)
    else:
        raise AssertionError("a record that reads lossable bins was accepted")


def test_buffer_span_counts_decisions_of_a_full_buffer():
    entries = markers(*[[700, 3300]] * 4)
    entries[1] = sorted(entries[1] + [Entry(KIND_MARKER, 900 + n) for n in range(20)], key=lambda e: e.word)
    entries = with_events(entries, 1, [(920 + 2 * n, 512 + n % 64 | (1 << 16)) for n in range(130)])
    entries = with_events(entries, 0, [(1500 + 2 * n, 1900) for n in range(20)])
    spans = [model.LossSpan(1, 920, 1180, model.LOSS_BUFFER)]
    core, result = run_core(entries, run_cycles=9000, spans=spans)
    assert core.marker_rejects == [0, 20, 0, 0]
    _, snapshot = result.status_copies[0]
    drops = snapshot["drops"][1]
    assert isinstance(drops, model.Bound) and 10 <= drops.low <= 20 and drops.high == 130
    assert snapshot["balance"] is None


def test_buffer_span_counts_no_decision_after_its_last_write():
    """A decision after the span's last write frees a place that no entry fills."""
    entries = markers(*[[700, 3300]] * 4)
    entries[1] = sorted(entries[1] + [Entry(KIND_MARKER, 900 + n) for n in range(20)], key=lambda e: e.word)
    entries = with_events(entries, 1, [(920 + 2 * n, 512 + n % 64 | (1 << 16)) for n in range(60)])
    entries = with_events(entries, 0, [(1500 + 2 * n, 1900) for n in range(20)])
    spans = [model.LossSpan(1, 920, 1040, model.LOSS_BUFFER)]
    core, result = run_core(entries, run_cycles=9000, spans=spans)
    last_write = core.stimulus.lane_clocks[1].edge(920 + 2 * 59) + core.corner.lane_write_ps
    free = model.BUFFER_FREE_LANE_CYCLES * model.LANE_PERIOD_PS
    before = sum(1 for _, decision, _, holding, _ in result.windows
                 if holding == (1,) and core.clock.edge(decision) + free < last_write)
    drops = result.status_copies[0][1]["drops"][1]
    assert core.marker_rejects[1] == 20 and before < 20
    assert isinstance(drops, model.Bound) and before - 3 <= drops.low <= before and drops.high == 60


def held_row_entries(gap=54, quiet=True):
    """Lanes 0 and 1 behind six false markers, then 35 events each into their own words of one bank."""
    entries = markers(*[[700, 3300]] * 4)
    spans = []
    for lane in (0, 1):
        entries[lane] = sorted(entries[lane] + [Entry(KIND_MARKER, 900 + n) for n in range(6)],
                               key=lambda e: e.word)
        first = 906 + gap
        burst = [(first + 2 * n, 512 + 4 * (32 * lane + n % 32) | (1 << 16)) for n in range(35)]
        entries = with_events(entries, lane, burst)
        spans.append(model.LossSpan(lane, first, first + 69, model.LOSS_HELD))
    entries = with_events(entries, 0, [(1500 + 2 * n, 1900) for n in range(20)])
    if not quiet:
        entries = with_events(entries, 2, [(1010, 600 | (1 << 16))])
    return entries, spans


def test_held_span_gives_tight_bounds():
    entries, spans = held_row_entries()
    core, result = run_core(entries, run_cycles=9000, spans=spans)
    assert core.marker_rejects == [6, 6, 0, 0]
    _, snapshot = result.status_copies[0]
    for value in snapshot["drops"][:2]:
        low, high = (value.low, value.high) if isinstance(value, model.Bound) else (value, value)
        assert low >= 3 and high <= low + 2
    assert snapshot["drops"][2:] == [0, 0]
    assert snapshot["balance"][1] == 2 * 35 + 20


def test_held_span_needs_the_other_lanes_quiet():
    entries, spans = held_row_entries(quiet=False)
    try:
        run_core(entries, run_cycles=9000, spans=spans)
    except model.AmbiguousCase as error:
        assert "sends an event" in str(error)
    else:
        raise AssertionError("an event of another lane during a held release was accepted")


def test_held_span_may_not_fill_the_elastic_buffer():
    entries, spans = held_row_entries(gap=0)
    try:
        run_core(entries, run_cycles=9000, spans=spans)
    except model.AmbiguousCase as error:
        assert "backlog" in str(error)
    else:
        raise AssertionError("a held span that fills the elastic buffer was accepted")


def test_status_copy_inside_a_span_is_ambiguous():
    entries, spans = queue_burst_entries()
    late = [model.LossSpan(lane, 3400, 5000, model.LOSS_QUEUE) for lane in range(model.LANES)]
    for lane in range(model.LANES):
        entries = with_events(entries, lane, [(3400 + 2 * n, 600 | (1 << 16)) for n in range(800)])
    try:
        run_core(entries, run_cycles=9000, spans=spans + late)
    except model.AmbiguousCase as error:
        assert "drains" in str(error)
    else:
        raise AssertionError("a status copy during a loss span was accepted")


def record_word0(words, frame):
    return next(w.value for w in words if w.frame == frame and w.index == 1024)


def buffer_flood_entries(markers_at, flood_first):
    """Twenty false markers on lane 1 and events behind them that overflow its elastic buffer."""
    entries = markers(*[markers_at] * 4)
    held = [Entry(KIND_MARKER, flood_first + n) for n in range(20)]
    entries[1] = sorted(entries[1] + held, key=lambda e: e.word)
    events_first = flood_first + 20
    entries = with_events(entries, 1, [(events_first + 2 * n, 512 + n % 64 | (1 << 16)) for n in range(130)])
    entries = with_events(entries, 0, [(markers_at[0] + 800 + 2 * n, 1900) for n in range(20)])
    spans = [model.LossSpan(1, events_first, events_first + 260, model.LOSS_BUFFER)]
    return entries, spans


def test_queue_loss_marks_its_frame_only():
    entries, spans = queue_burst_entries()
    for lane in range(model.LANES):
        entries[lane] = sorted(entries[lane] + [Entry(KIND_MARKER, 4600)], key=lambda e: e.word)
    _, result = run_core(entries, run_cycles=11000, spans=spans)
    assert [info.lost for info in result.frames] == [True, False]
    assert record_word0(result.words, 0) >> 39 & 1 == 1
    assert record_word0(result.words, 1) >> 39 & 1 == 0


def test_buffer_loss_marks_its_frame():
    entries, spans = buffer_flood_entries([700, 3300], 900)
    _, result = run_core(entries, run_cycles=9000, spans=spans)
    assert record_word0(result.words, 0) >> 39 & 1 == 1


def test_loss_before_frame_zero_marks_no_frame():
    """Lane 1 overflows while the core still waits for its first set."""
    entries, spans = buffer_flood_entries([1500, 2900, 4300], 100)
    test_stimulus = stimulus(4, 11000)
    test_stimulus.loss_spans = tuple(spans)
    deliveries = [(24000000, model.Config.defaults())]
    core = model.Core(test_stimulus, model.corners(5)[0], entries, deliveries)
    result = core.run()
    assert core.span_full[0] > 0
    assert [info.lost for info in result.frames] == [False, False]


def test_buffer_span_cut_by_a_lane_reset():
    """Lane 1's reset falls while its markers are held and its buffer overflows."""
    entries, spans = buffer_flood_entries([700, 3300], 900)
    entries = with_events(entries, 1, [(1400 + 2 * n, 1900) for n in range(4)])
    release = 102000
    lane = model.Clock(model.LANE_PERIOD_PS, 8000)
    resets = ([(0, pin, 0) for pin in model.RESET_PINS] + [(release, pin, 1) for pin in model.RESET_PINS]
              + [(lane.edge(1030) + 4000, "rst_lane1_n", 0), (lane.edge(1200) + 4000, "rst_lane1_n", 1)])
    test_stimulus = stimulus(4, 9000, resets=resets)
    test_stimulus.loss_spans = tuple(spans)
    deliveries = [(2000000, model.Config.defaults())]
    core = model.Core(test_stimulus, model.corners(5)[0], entries, deliveries)
    result = core.run()
    assert 0 < core.span_full[0] and core.span_entries[0] < 130
    assert 0 < core.marker_rejects[1] < 20
    assert [info.lost for info in result.frames] == [True]
    _, snapshot = result.status_copies[0]
    drops = snapshot["drops"][1]
    assert isinstance(drops, model.Bound) and drops.low == core.span_full[0]
    assert drops.high == core.span_entries[0]


def test_buffer_loss_open_at_a_release_is_ambiguous():
    entries, spans = buffer_flood_entries([700, 2000, 3400], 1800)
    entries[1] = [entry for entry in entries[1] if entry.word != 2000]
    try:
        run_core(entries, run_cycles=9000, spans=spans)
    except model.AmbiguousCase as error:
        assert "release" in str(error)
    else:
        raise AssertionError("buffer losses across a release were placed in one frame")


# ============================================================================
# Register ring
# ============================================================================

def ring_run(entries, core_runs=((0, 200000),), copies=()):
    test_stimulus = stimulus(run_cycles=400, ring_in=entries)
    corner = model.corners(5)[0]
    return model.run_ring(test_stimulus, corner, list(core_runs), list(copies), strict=False)


def packets(*triples):
    entries = [(0, 0)] * 20
    for triple in triples:
        entries += [(1, byte) for byte in triple] + [(0, 0)]
    return entries


def test_ring_passes_and_serves():
    result = ring_run(packets((0x83, 0x10, 0x55), (0xC0, 0x12, 0x66), (0x00, 0x00, 0x00)))
    assert [byte for _, byte in result.out] == [0x82, 0x10, 0x55, 0xC0, 0x12, 0x66, 0x40, 0x00, 0xB0]
    assert [edge for edge, _ in result.out][:3] == [21, 22, 23]


def test_ring_reserved_bits_and_commit():
    result = ring_run(packets((0x80, 0x13, 0xFF), (0x00, 0x13, 0x00), (0x80, 0x01, 0x01)))
    assert result.out[5][1] == 0x0F
    assert result.deliveries[-1][1].filter_shift == 0x0F


def test_pending_commit_keeps_its_set():
    """A commit made while the core is in reset is sent whole, without later writes."""
    entries = packets((0x80, 0x10, 0x21), (0x80, 0x01, 0x01), (0x80, 0x10, 0x99))
    result = ring_run(entries, core_runs=[(0, 2000000)])
    assert [config.gate_start for _, config in result.deliveries] == [0x21]


def test_both_resets_together_clear_the_transfer_register():
    """A core reset alone resends the last set, and both resets together send the reset values."""
    corner = model.corners(5)[0]
    for pins, gate_start in ((["rst_core_n"], 0x21), (["rst_core_n", "rst_ring_n"], 0)):
        test_stimulus = stimulus(run_cycles=1200, ring_in=packets((0x80, 0x10, 0x21), (0x80, 0x01, 0x01)))
        test_stimulus.resets = (test_stimulus.resets + [(4000000, pin, 0) for pin in pins]
                                + [(4400000, pin, 1) for pin in pins])
        result = model.run_ring(test_stimulus, corner, model.core_runs(test_stimulus, corner), [], strict=False)
        assert len(result.deliveries) == 3
        assert result.deliveries[-1][1].gate_start == gate_start


def test_latency_case_at_two_bins_per_cycle():
    """The latency case's 2,432-cycle frames are too short at P = 2, so every other window is early."""
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "latency")
    case_stimulus, _ = model.read_case(folder)
    case_stimulus.p = 2
    outcome = model.run_corner(case_stimulus, model.corners(case_stimulus.lane_extra_max)[0])
    releases = [decision for _, decision, accepted, _, _ in outcome.core.windows if accepted]
    assert outcome.core.early_windows == [releases[1]]
    assert [info.release for info in outcome.core.frames] == [releases[2]]
    release = releases[2]
    cycles = [w.cycle - release for w in outcome.core.words]
    assert cycles[:1024] == [68 + 2 * n for n in range(1024)]
    assert cycles[1024:] == [model.record_cycle(2) + n for n in range(4)]


# ============================================================================
# Cases at 8.0 ns
# ============================================================================

CASES_125 = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases_125")


def misaligned_records(outcome, count=None):
    frames = outcome.frames[:count]
    return sum(1 for frame in frames if (outcome.words[frame[1] + 1024] >> 32) & 0xF != 0xF)


# The skew part of skew_sweep, its first 16 frames, is judged with 2 cycles
# of spread between lanes, as the skew case is. The case itself is built
# with none, because its openings by waiting markers place markers in the
# first and last cycle of their windows.
SWEEP_SKEW_FRAMES = 16
SWEEP_SKEW_SPREAD = 2


def test_skew_sweep_needs_28_cycles(monkeypatch):
    """A 27-cycle window passes the re-timed skew case but loses a lane in the sweep."""
    sweep, _ = model.read_case(os.path.join(CASES_125, "skew_sweep"))
    sweep = dataclasses.replace(sweep, lane_extra_max=SWEEP_SKEW_SPREAD)
    skew, _ = model.read_case(os.path.join(CASES_125, "skew"))
    corners = model.corners(sweep.lane_extra_max)
    assert misaligned_records(model.run_corner(sweep, corners[0]), SWEEP_SKEW_FRAMES) == 0

    # A lane left out by a short window has events at its decisions, which
    # the record may depend on. Only the aligned-lane field is judged here.
    monkeypatch.setattr(model.Core, "_check_lossy_frame", lambda self, frame, cosine, result: None)
    monkeypatch.setattr(model, "WINDOW_CYCLES", 27)
    assert all(misaligned_records(model.run_corner(skew, corner)) == 0
               for corner in model.corners(skew.lane_extra_max)[5:10])
    assert any(misaligned_records(model.run_corner(sweep, corner), SWEEP_SKEW_FRAMES) > 0
               for corner in corners[5:10])
    monkeypatch.setattr(model, "WINDOW_CYCLES", 24)
    assert misaligned_records(model.run_corner(sweep, corners[0]), SWEEP_SKEW_FRAMES) == SWEEP_SKEW_FRAMES


def test_short_frame_limit_holds_2048_cycles(monkeypatch):
    """Frames of exactly 2,048 cycles close, windows at 2,046 cycles are ignored."""
    folder = os.path.join(CASES_125, "saturation_frame_limit")
    case_stimulus, _ = model.read_case(folder)
    words, _, _ = model.read_expected(folder)
    corner = model.corners(case_stimulus.lane_extra_max)[0]
    outcome = model.run_corner(case_stimulus, corner)
    assert outcome.words == words and len(outcome.core.early_windows) == 3
    # At 2,368 cycles the saturation frames before the windows move too, and
    # the model stops on their held spans.
    for length in (2046, 2049, 2048 * 9250 // 8000):
        monkeypatch.setattr(model, "minimum_frame", lambda p, length=length: length)
        try:
            other = model.run_corner(case_stimulus, corner).words
        except model.AmbiguousCase:
            other = None
        assert other != words


def test_waiting_marker_window(monkeypatch):
    """A window opened by a marker that waited behind the one before is decided 28 cycles after it."""
    stimulus, _ = model.read_case(os.path.join(CASES_125, "saturation_frame_limit"))
    outcome = model.run_corner(stimulus, model.corners(stimulus.lane_extra_max)[0])
    rejected = [decision for _, decision, accepted, holding, _ in outcome.core.windows
                if not accepted and holding == (0, 1)]
    gaps = {later - earlier for earlier, later in zip(rejected, rejected[1:]) if later - earlier < 40}
    assert gaps == {model.WINDOW_CYCLES}


def test_left_out_lane_events_are_bounds(monkeypatch):
    """Events of a left-out lane at a decision are bounded, and without the bound the corners disagree."""
    folder = os.path.join(os.path.dirname(CASES_125), "cases", "ring")
    stimulus, _ = model.read_case(folder)
    words, bounded, _ = model.read_expected(folder)
    outcome = model.run_corner(stimulus, model.corners(stimulus.lane_extra_max)[0])
    assert outcome.decision_words and outcome.decision_words <= set(bounded)
    for index in outcome.decision_words:
        for k in range(4):
            assert (outcome.words[index] >> (16 * k)) & 0xFFFF <= (words[index] >> (16 * k)) & 0xFFFF
    monkeypatch.setattr(model.Core, "_left_out", lambda self, lane, cycle: None)
    with pytest.raises(model.AmbiguousCase):
        model.run(stimulus)


SWEEP_POINTS = 40


SWEEP_ADDRESSES = (model.ADDRESS_FRAME_ERRORS, model.ADDRESS_MISALIGN + 1, model.ADDRESS_MARKER_REJECTS + 2)


def sweep_counters(stimulus, corner):
    """FRAME_ERRORS, MISALIGN of lane 1 and MARKER_REJECTS of lane 2 read after the sweep, with their ring edges."""
    outcome = model.run_corner(stimulus, corner)
    first = stimulus.ring_clock.first_edge_at_or_after(stimulus.latency_bounds_from_ps)
    reads = {address: (value, edge + 1) for edge, address, value, _ in outcome.ring_result.reads if edge >= first}
    return [reads[address] for address in SWEEP_ADDRESSES]


@pytest.mark.parametrize("folder, accepted_boundaries", [
    (os.path.join(os.path.dirname(CASES_125), "cases", "ring"), 0),
    (os.path.join(CASES_125, "lane_reset"), 1),
])
def test_sweep_counters_split_the_decisions(folder, accepted_boundaries):
    """Every sweep point is either accepted (lane 1 misaligned) or rejected (lane 2's marker discarded).

    An accepted point adds two early windows, a rejected one adds one, less
    the rejoin windows that close a frame at 8.0 ns. The bounds in the case
    cover every corner.
    """
    stimulus, _ = model.read_case(folder)
    _, _, ring = model.read_expected(folder)
    expected = dict(ring)
    seen = set()
    for corner in model.corners(stimulus.lane_extra_max):
        reads = sweep_counters(stimulus, corner)
        frame_errors, misalign, rejects = (value for value, _ in reads)
        assert misalign + rejects == SWEEP_POINTS
        assert frame_errors == 2 * misalign + rejects - accepted_boundaries
        seen.add(rejects)
        for value, edge in reads:
            assert expected[edge].low <= value <= expected[edge].high
    assert len(seen) > 1
