#!/usr/bin/env python3
# Alofi-TIE testbench case generator

import argparse
import copy
import pathlib
import random
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import alofi_model as model  # noqa: E402
from alofi_model import RB_DDJ, RB_HIST, RB_LSQ, RB_STATUS  # noqa: E402

PS = 1 << 16
CHANNELS = 4
END_MARK = 0xFF

# Result FIFO entries and the output register
RESULT_QUEUE = 18 + 1

CHECK_EXACT = 0
CHECK_AT_MOST = 1


def jitter_gauss(sigma):
    def draw(rng):
        return max(-3 * sigma, min(3 * sigma, rng.gauss(0.0, sigma)))
    return draw


def jitter_uniform(amplitude):
    return lambda rng: rng.uniform(-amplitude, amplitude)


def jitter_choice(offsets):
    return lambda rng: rng.choice(offsets)


class SerialSource:
    """NRZ data with random bits, a run length limit and jitter on every edge."""

    def __init__(self, rng, ui_ps, start_ps, jitter, max_run=6, exact=False):
        self.rng = rng
        self.ui_ps = ui_ps
        self.start_ps = start_ps
        self.jitter = jitter
        self.max_run = max_run
        self.exact = exact
        self.position = 0
        self.level = rng.randint(0, 1)

    def run_length(self):
        length = 1
        while length < self.max_run and self.rng.random() < 0.5:
            length += 1
        return length

    def edge(self, run=None):
        self.position += run if run is not None else self.run_length()
        self.level ^= 1
        when = self.start_ps + self.position * self.ui_ps + self.jitter(self.rng)
        stamp = round(when) * PS if self.exact else round(when * PS)
        return stamp & model.MASK48, self.level

    def edges(self, count):
        return [self.edge() for _ in range(count)]

    def edges_from_start(self, count):
        self.position = -1
        return [self.edge(run=1)] + self.edges(count - 1)

    def skip(self, unit_intervals):
        self.position += unit_intervals


def with_last(edges, lengths, last_on_full=False):
    """Cut edges into segments, with rec_tlast closing the short ones."""
    assert sum(lengths) == len(edges)
    stream = []
    offset = 0
    for length in lengths:
        for position in range(length):
            closing = position == length - 1 and (length < model.SEGMENT_EDGES or last_on_full)
            stream.append((*edges[offset + position], closing))
        offset += length
    return stream


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(f"{seed}:{name}")
        self.alofi = model.AlofiModel(CHANNELS)
        self.configs = []
        self.records = []
        self.results = []
        self.readbacks = []
        self.params = []
        self.blocks = 0
        self.groups = 0
        self.log = []

    # Configuration and commands
    def config(self, cfg):
        self.configs.append(cfg)
        self.alofi.config = cfg
        return len(self.configs) - 1

    def apply(self, index):
        self.alofi.config = self.configs[index]

    def start(self):
        self.alofi.start()

    def clear(self):
        self.alofi.clear_histograms()

    # Traffic
    def block(self, streams, order="round", gap_chance=0.0, close=False):
        """streams: {channel: [(time, polarity, last)]}; order: "round", "random" or a list of channels.
        Returns the block number."""
        number = self.blocks
        self.blocks += 1
        alofi = self.alofi
        counts = {}
        for channel, stream in sorted(streams.items()):
            if not alofi.accepts(channel):
                for _ in stream:
                    alofi.drop()
                counts[channel] = 0
                continue
            segments, rest = model.split_segments(stream)
            if rest:
                assert close, f"{self.name}: block {number} leaves channel {channel} open"
                segments.append(rest)
            produced = 0
            for segment in segments:
                for result in alofi.replay(channel, segment):
                    self.results.append((number, channel, result))
                    produced += 1
            counts[channel] = produced

        pending = {channel: list(stream) for channel, stream in streams.items()}
        channels = sorted(pending)
        turn = 0
        sequence = list(order) if isinstance(order, list) else []
        while any(pending.values()):
            if sequence:
                channel = sequence.pop(0)
            elif order == "round":
                while not pending[channels[turn % len(channels)]]:
                    turn += 1
                channel = channels[turn % len(channels)]
                turn += 1
            else:
                weights = [len(pending[c]) for c in channels]
                channel = self.rng.choices(channels, weights)[0]
            time, polarity, last = pending[channel].pop(0)
            gap = 0
            if gap_chance and self.rng.random() < gap_chance:
                gap = self.rng.choice([1, 1, 2, 3, 5, 8, 20, 60])
            self.records.append((number, gap, last, channel, time, polarity))
        self.log.append(f"block {number}: " + ", ".join(
            f"channel {c} {len(streams[c])} records {counts[c]} results" for c in sorted(streams)))
        return number

    # Readback expectations
    def group(self):
        self.groups += 1
        return self.groups - 1

    def expect(self, group, kind, channel, index, check=CHECK_EXACT, values=None):
        if values is None:
            values = self.alofi.readback(kind, channel, index)
        self.readbacks.append((check, group, model.selector(kind, channel, index), *values))

    def expect_sums(self, group, channels=range(CHANNELS)):
        for channel in channels:
            for index in range(5):
                self.expect(group, RB_LSQ, channel, index)

    def expect_ddj(self, group, channels=range(CHANNELS)):
        for channel in channels:
            for pattern in range(model.PATTERNS):
                self.expect(group, RB_DDJ, channel, pattern)

    # Write the case files
    def write(self, directory, seed):
        header = f"// generated by tests/gen_cases.py --seed {seed}, case {self.name}; do not edit\n"
        directory.mkdir(parents=True, exist_ok=True)

        lines = [f"{word:08x}" for cfg in self.configs for word in cfg.registers()]
        (directory / f"{self.name}_config.hex").write_text(header + "\n".join(lines) + "\n")

        lines = []
        for number, gap, last, channel, time, polarity in self.records:
            flags = (number << 16) | (gap << 8) | (int(last) << 2) | channel
            lines.append(f"{flags:06x}{(polarity << 48) | time:016x}")
        lines.append(f"{END_MARK << 16:06x}{0:016x}")
        (directory / f"{self.name}_records.hex").write_text(header + "\n".join(lines) + "\n")

        lines = []
        for number, channel, result in self.results:
            flags = (number << 8) | (int(result.last) << 2) | channel
            lines.append(f"{flags:04x}{result.word():016x}")
        lines.append(f"{END_MARK << 8:04x}{0:016x}")
        (directory / f"{self.name}_results.hex").write_text(header + "\n".join(lines) + "\n")

        lines = []
        for check, group, sel, data0, data1, data2 in self.readbacks:
            lines.append(f"{check:02x}{group:02x}{sel:04x}{data2 & model.MASK32:08x}"
                         f"{data1 & model.MASK32:08x}{data0 & model.MASK32:08x}")
        lines.append(f"{END_MARK:02x}{0:030x}")
        (directory / f"{self.name}_readback.hex").write_text(header + "\n".join(lines) + "\n")

        lines = [f"{word & model.MASK32:08x}" for word in self.params] or ["00000000"]
        (directory / f"{self.name}_params.hex").write_text(header + "\n".join(lines) + "\n")

        print(f"{self.name}: {len(self.configs)} configurations, {len(self.records)} records, "
              f"{len(self.results)} results, {len(self.readbacks)} readbacks")
        for line in self.log:
            print(f"  {line}")


# Build common configurations and streams
def nominal_ui(rng):
    return round(rng.uniform(100.0, 200.0), 3)


def pll_config(ui_ps, kp=2, ki=6, enable=0xF, shift=12):
    return model.Config(enable=enable, ref=0, recip=round(2**32 / ui_ps), kp=kp, ki=ki,
                        phase0=0, period0=round(ui_ps * 2**24), shift=shift)


def ref_config(ui_ps, true_ui_ps, start_ps, shift=12, exact=False):
    phase0 = (round(start_ps) << 32) if exact else round(start_ps * 2**32)
    return model.Config(enable=0xF, ref=1, recip=round(2**32 / ui_ps), kp=0, ki=0,
                        phase0=phase0 & model.MASK64, period0=round(true_ui_ps * 2**24), shift=shift)


def short_streams(rng, ui_ps, length, start_ps=20000.0, sigma=0.7):
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui_ps, start_ps + 37.0 * channel, jitter_gauss(sigma))
        streams[channel] = with_last(source.edges(length), [length])
    return streams


# Load all four channels without a pause
def case_workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    case.config(pll_config(ui))
    case.start()
    offsets_ppm = [400, -250, 900, -600]
    segments = 8
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui * (1 + offsets_ppm[channel] * 1e-6), 50000.0 + 11.0 * channel,
                              jitter_gauss(0.8))
        edges = source.edges(segments * model.SEGMENT_EDGES)
        streams[channel] = with_last(edges, [model.SEGMENT_EDGES] * segments, last_on_full=False)
        time, polarity, _ = streams[channel][-1]
        streams[channel][-1] = (time, polarity, True)
    case.block(streams, order="round")
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group, channels=[0])
    return case


# Check the reference clock across segment boundaries
def case_reference(seed):
    case = Case("reference", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    true_ui = ui * (1 + 120e-6)
    start = 30000.0
    case.config(ref_config(ui, true_ui, start))
    case.clear()
    case.start()
    layout = {0: [256, 256, 256, 100], 1: [200, 256, 57, 1, 256], 2: [256, 3, 256, 256], 3: [130, 256, 256, 70]}
    streams = {}
    for channel, lengths in layout.items():
        source = SerialSource(rng, true_ui, start, jitter_gauss(1.0))
        edges = source.edges_from_start(sum(lengths))
        streams[channel] = with_last(edges, lengths, last_on_full=channel == 2)
        time, polarity, _ = streams[channel][-1]
        streams[channel][-1] = (time, polarity, True)
    case.block(streams, order="random")
    boundaries = []
    for channel, lengths in layout.items():
        ties = [r.tie for n, c, r in case.results if c == channel]
        edges = [sum(lengths[:k]) for k in range(1, len(lengths))]
        boundaries.append(f"channel {channel} " + " ".join(f"{ties[e - 1]}/{ties[e]}" for e in edges))
    case.log.append("boundary TIE (last/first): " + "; ".join(boundaries))
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)
        for word in range(48, 80):
            case.expect(group, RB_HIST, channel, word)

    # Space edges just below and just above the rounding point of the UI count, in the
    # top bits of the timestamp and across its wrap
    recip = round(2**32 / ui)
    wrap_start = 2.0**32 - 90000.0
    case.config(ref_config(ui, ui, wrap_start))
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        stamp = round(wrap_start * PS) + rng.randint(-2000, 2000)
        level = rng.randint(0, 1)
        edges = []
        for _ in range(300):
            count = rng.randint(1, 6)
            boundary = (count << 48) - (1 << 47)
            below = rng.randint(0, 1)
            interval = -(-boundary // recip) - below
            assert model.ui_count(interval, recip) == count - below
            stamp = (stamp + interval) & model.MASK48
            level ^= 1
            edges.append((stamp, level))
        streams[channel] = with_last(edges, [256, 44], last_on_full=True)
    number = case.block(streams, order="random")
    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
    case.log.append(f"rounding block: worst TIE {worst / PS:.1f} ps")
    group = case.group()
    case.expect_sums(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_DDJ, channel, 5)

    # Leave idle gaps above 255 UI inside a segment and across a segment boundary.
    # The second gap of channel 3 is longer than 2^24 ps, so the interval uses all 48 bits.
    gap_ui = 100.0
    gap_start = 6.0e5
    case.config(ref_config(gap_ui, gap_ui, gap_start))
    case.start()
    gaps = {0: (100, 300), 1: (256, 300), 2: (60, 100000), 3: (256, 250000)}
    streams = {}
    for channel, (position, gap) in gaps.items():
        source = SerialSource(rng, gap_ui, gap_start, jitter_gauss(1.0))
        edges = source.edges_from_start(position)
        edges += [source.edge(run=gap)] + source.edges(511 - position)
        streams[channel] = with_last(edges, [256, 256], last_on_full=True)
    number = case.block(streams, order="random")
    for channel, (position, gap) in gaps.items():
        ties = [r.tie for n, c, r in case.results if n == number and c == channel]
        worst = max(abs(tie) for tie in ties[position:])
        assert worst < 5 * PS, f"reference: TIE {worst / PS:.1f} ps after the {gap}-UI gap of channel {channel}"
        case.log.append(f"channel {channel}: {gap}-UI gap before edge {position}, worst later TIE {worst / PS:.2f} ps")
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)

    # Fit start time and period from a PLL acquisition, as firmware does from the sums and
    # the time origin that it reads back, and measure the same edges against the fit
    fit_ui = 100.0 * (1 + 150e-6)
    fit_start = 7.3e6
    case.config(pll_config(100.0))
    case.start()
    lengths = [256, 200]
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, fit_ui, fit_start, jitter_gauss(1.5))
        streams[channel] = with_last(source.edges_from_start(sum(lengths)), lengths, last_on_full=True)
    case.block(streams, order="random")
    group = case.group()
    case.expect_sums(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)

    words = [case.alofi.readback(RB_LSQ, 0, index) for index in range(6)]
    count, total_n, total_nn, total_tau, total_ntau = [low | (mid << 32) | (high << 64) for low, mid, high in words[:5]]
    time0 = words[5][0] | (words[5][1] << 32)
    slope = Fraction(count * total_ntau - total_n * total_tau, count * total_nn - total_n * total_n)
    intercept = (total_tau - slope * total_n) / count
    phase0 = model.absolute_start(time0, round(intercept * 2**16))
    period0 = round(slope * 2**8)
    case.config(model.Config(enable=0xF, ref=1, recip=round(2**32 / 100.0), phase0=phase0, period0=period0,
                             shift=12))
    case.start()
    number = case.block(streams, order="random")
    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
    assert worst < 6 * PS, f"reference: TIE {worst / PS:.2f} ps against the fitted clock"
    case.log.append(f"fitted start {phase0 / 2**32:.3f} ps from t0 {time0 / PS:.3f} ps, period "
                    f"{period0 / 2**24:.6f} ps, worst TIE {worst / PS:.2f} ps")
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group, channels=[0])
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)
    return case


# Start one channel 0.5% off its period
def case_pll_offset(seed):
    case = Case("pll_offset", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    case.config(pll_config(ui))
    case.start()
    amplitude = 2.0
    factors = [1.0, 1.005, 0.998, 1.002]
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui * factors[channel], 40000.0 + 23.0 * channel, jitter_uniform(amplitude))
        streams[channel] = with_last(source.edges(3 * 256), [256, 256, 256], last_on_full=True)
    case.block(streams, order="round")
    bound = round(2 * amplitude * PS)
    worst = max(abs(r.tie) for n, c, r in case.results if c == 1)
    assert worst <= bound, f"pll_offset: channel 1 TIE {worst / PS:.3f} ps exceeds {bound / PS:.3f} ps"
    case.log.append(f"channel 1 worst TIE {worst / PS:.3f} ps, bound {bound / PS:.3f} ps")
    case.params = [1, bound]
    group = case.group()
    case.expect_sums(group, channels=[1])

    # Close a one-record segment on a late edge after a full one, then send a ten-edge tail.
    # Channel 1 sends the lone edge on time, channel 2 after a 300-UI gap, and channel 3
    # leaves gaps of 300 and 100,000 UI inside full segments.
    held_ui = 100.0
    case.config(pll_config(held_ui, kp=7, ki=9))
    case.start()
    streams = {}
    for channel, (late, gap) in enumerate([(5.0, None), (0.0, None), (0.0, 300)]):
        source = SerialSource(rng, held_ui, 70000.0 + 19.0 * channel, jitter_uniform(0.5))
        edges = source.edges(256)
        source.jitter = jitter_choice([late])
        edges.append(source.edge(run=gap))
        source.jitter = jitter_uniform(0.5)
        edges += source.edges(10)
        streams[channel] = with_last(edges, [256, 1, 10])
    source = SerialSource(rng, held_ui, 70000.0, jitter_uniform(0.5))
    edges = source.edges(100) + [source.edge(run=300)] + source.edges(199)
    edges += [source.edge(run=100000)] + source.edges(221)
    streams[3] = with_last(edges, [256, 256, 10])
    number = case.block(streams, order="round")

    ties = {channel: [r.tie for n, c, r in case.results if n == number and c == channel] for channel in range(CHANNELS)}
    assert abs(ties[0][256] - 5 * PS) < 2 * PS, f"pll_offset: late lone edge gave TIE {ties[0][256] / PS:.2f} ps"
    assert ties[2][256] == 0 and ties[3][100] == 0 and ties[3][300] == 0, "pll_offset: no restart after a long gap"
    case.log.append(f"lone edges: TIE {ties[0][256] / PS:.2f} ps (5 ps late), {ties[1][256] / PS:.2f} ps (on time); "
                    f"tails from {ties[0][257] / PS:.2f} and {ties[1][257] / PS:.2f} ps")
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group, channels=[0, 3])
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)
    return case


# Storm one bin, clear in mid-traffic, read every bin
def case_histogram(seed):
    case = Case("histogram", seed)
    rng = case.rng
    ui = 128.0
    start = 20000.0
    case.config(ref_config(ui, ui, start, shift=16, exact=True))
    case.clear()
    case.start()
    sources = [SerialSource(rng, ui, start, jitter_choice([0]), exact=True) for _ in range(CHANNELS)]

    def traffic(offsets, lengths):
        streams = {}
        for channel, source in enumerate(sources):
            source.jitter = jitter_choice(offsets)
            count = sum(lengths)
            edges = source.edges_from_start(count) if source.position == 0 else source.edges(count)
            streams[channel] = with_last(edges, lengths, last_on_full=True)
        return case.block(streams, order="round")

    traffic([0], [256, 256])
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_HIST, channel, 64)

    traffic([0, 1, 2, 3], [256, 256])
    group = case.group()
    for channel in range(CHANNELS):
        for word in range(63, 67):
            case.expect(group, RB_HIST, channel, word)

    before = [list(row) for row in case.alofi.hist]
    traffic([5, 6, 7, 8], [256, 256, 256, 256])
    during = [[now - old for now, old in zip(row, base)] for row, base in zip(case.alofi.hist, before)]
    case.clear()
    group = case.group()
    for channel in (2, 3, 0, 1):
        case.expect(group, RB_HIST, channel, 65)

    traffic([-8, -7, -6, -5], [200])
    group = case.group()
    for channel in range(CHANNELS):
        for word in range(128):
            if word in (66, 67, 68):
                bound = (during[channel][2 * word], during[channel][2 * word + 1], 0)
                case.expect(group, RB_HIST, channel, word, CHECK_AT_MOST, bound)
            else:
                case.expect(group, RB_HIST, channel, word)

    # Spread every channel over all bins, so that no word of either SRAM is zero before the clear
    spread_start = 400000.0
    case.config(ref_config(ui, ui, spread_start, shift=12))
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui, spread_start, jitter_uniform(9.0))
        streams[channel] = with_last(source.edges_from_start(6 * model.SEGMENT_EDGES),
                                     [model.SEGMENT_EDGES] * 6, last_on_full=True)
    case.block(streams, order="round")
    empty = [(channel, word) for channel in range(CHANNELS) for word in range(128)
             if case.alofi.hist[channel][2 * word] + case.alofi.hist[channel][2 * word + 1] == 0]
    assert not empty, f"histogram: words without counts before the clear: {empty}"
    group = case.group()
    for channel in range(CHANNELS):
        for word in (3, 40, 64, 101):
            case.expect(group, RB_HIST, channel, word)

    case.clear()
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_HIST, channel, 9)
    return case


# Send short segments under random backpressure
def case_backpressure(seed):
    case = Case("backpressure", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    case.config(pll_config(ui, kp=3, ki=7))
    case.start()
    choices = [1, 1, 1, 2, 2, 3, 4, 7, 16, 33, 100, 255, 256]
    streams = {}
    for channel in range(CHANNELS):
        lengths = [1, 2] + [rng.choice(choices) for _ in range(12)] + [1]
        source = SerialSource(rng, ui * (1 + rng.uniform(-500, 500) * 1e-6), 60000.0, jitter_gauss(1.0))
        streams[channel] = with_last(source.edges(sum(lengths)), lengths, last_on_full=rng.random() < 0.5)
        time, polarity, _ = streams[channel][-1]
        streams[channel][-1] = (time, polarity, True)
    case.block(streams, order="random", gap_chance=0.3)
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
        case.expect(group, RB_LSQ, channel, 1)

    # Hold rec_tvalid high through long and short segments, uneven between channels.
    # The bench then drains results slowly, so that the short segments' backward
    # passes run while other channels' forward passes hold every credit.
    streams = {}
    for channel in range(CHANNELS):
        lengths = [256] + [rng.randint(2, 40) for _ in range(5)] + [256] + [rng.randint(2, 40) for _ in range(4)]
        source = SerialSource(rng, ui * (1 + rng.uniform(-500, 500) * 1e-6), 2.0e6, jitter_gauss(1.0))
        streams[channel] = with_last(source.edges(sum(lengths)), lengths, last_on_full=channel % 2 == 0)
    case.block(streams, order="random")
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
        case.expect(group, RB_LSQ, channel, 3)

    # Fill the result queue with one segment while res_tready is low, so that the next
    # segment's backward pass runs without credits. That segment is full, because a short
    # one would be held and have no backward pass. The one-record segment moves that pass
    # to the channel's other bank.
    for channel in range(CHANNELS):
        for flip in (0, 1):
            lengths = [1] * flip + [RESULT_QUEUE - flip, model.SEGMENT_EDGES]
            source = SerialSource(rng, ui, 3.0e6 + 2.0e5 * (2 * channel + flip), jitter_gauss(1.0))
            case.block({channel: with_last(source.edges(sum(lengths)), lengths)}, order="round")
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
        case.expect(group, RB_LSQ, channel, 1)
    return case


# Send records for disabled channels
def case_drop(seed):
    case = Case("drop", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    base = pll_config(ui)
    case.config(base)
    case.start()
    sources = [SerialSource(rng, ui, 80000.0 + 5.0 * c, jitter_gauss(0.7)) for c in range(CHANNELS)]

    def traffic(lengths):
        streams = {}
        for channel, source in enumerate(sources):
            layout = lengths[channel]
            streams[channel] = with_last(source.edges(sum(layout)), layout)
        return case.block(streams, order="random")

    traffic([[64]] * 4)
    group = case.group()
    case.expect(group, RB_STATUS, 0, 0)

    case.config(model.Config(**{**vars(base), "enable": 0b1011}))
    traffic([[100, 50], [100, 50], [120, 30], [100, 50]])
    group = case.group()
    case.expect(group, RB_STATUS, 0, 0)
    case.expect(group, RB_LSQ, 2, 0)

    case.config(model.Config(**{**vars(base), "enable": 0b1111}))
    traffic([[40]] * 4)
    group = case.group()
    case.expect(group, RB_STATUS, 0, 0)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)

    case.config(model.Config(**{**vars(base), "enable": 0b1110}))
    traffic([[60], [30], [30], [30]])
    group = case.group()
    case.expect(group, RB_STATUS, 0, 0)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
    return case


# Run traffic after the register checks
def case_ring(seed):
    case = Case("ring", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    cfg = pll_config(ui, kp=1, ki=58, shift=9)
    cfg.enable = 0b0111
    case.config(cfg)
    case.clear()
    case.start()
    streams = short_streams(rng, ui, 40)
    case.block(streams, order="round")
    group = case.group()
    case.expect(group, RB_LSQ, 0, 0)
    case.expect(group, RB_LSQ, 1, 3)
    case.expect(group, RB_DDJ, 2, 5)
    case.expect(group, RB_STATUS, 0, 0)
    for channel in range(3):
        case.expect(group, RB_HIST, channel, 64)
    for index in (5, 66, 127):
        case.expect(group, RB_LSQ, 1, index)
    for index in (2, 127):
        case.expect(group, RB_STATUS, 2, index)
    case.expect(group, RB_DDJ, 0, 8 + 5)
    case.expect(group, RB_DDJ, 1, 120 + 2)
    case.params = [0x71E00100 | CHANNELS]

    # Take CLEAR and START written on consecutive ring cycles, then run the same configuration
    case.clear()
    case.start()
    group = case.group()
    for channel in range(3):
        case.expect(group, RB_HIST, channel, 64)
        case.expect(group, RB_LSQ, channel, 0)
        case.expect(group, RB_LSQ, channel, 5)
    case.block(short_streams(rng, ui, 40, start_ps=60000.0), order="round")
    group = case.group()
    for channel in range(3):
        case.expect(group, RB_HIST, channel, 64)
    case.expect_sums(group, channels=range(3))

    # Write every configuration register with START on the next ring cycle
    second_ui = nominal_ui(rng)
    second_start = 150000.0
    second = ref_config(second_ui, second_ui, second_start, shift=11)
    second.kp = 5
    second.ki = 20
    case.config(second)
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, second_ui, second_start, jitter_gauss(0.7))
        streams[channel] = with_last(source.edges_from_start(60), [60])
    case.block(streams, order="round")
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_HIST, channel, 64)
        case.expect(group, RB_LSQ, channel, 5)
    case.expect_sums(group)
    case.expect_ddj(group, channels=[3])
    return case


# Reset the clock domain alone
def case_reset_clk(seed):
    case = Case("reset_clk", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    first = pll_config(ui)
    second = pll_config(ui, kp=3, ki=7)
    case.config(first)
    case.config(second)
    case.apply(0)
    case.start()

    long_streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui * 1.0003, 90000.0, jitter_gauss(0.8))
        long_streams[channel] = with_last(source.edges(768), [256, 256, 256], last_on_full=True)
    case.block(long_streams)

    case.start()
    case.block(short_streams(rng, ui, 24))
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)

    sweep = short_streams(rng, ui, 8)
    for index in (1, 0):
        case.apply(index)
        case.start()
        case.block(sweep)
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)

    # Read the sums as the first snapshot after a reset arrives. The bench reruns
    # the last sweep block between these readbacks.
    case.start()
    group = case.group()
    case.expect_sums(group)

    # Deliver a CLEAR written during the reset, count one block, then send a
    # snapshot without it
    case.start()
    case.clear()
    group = case.group()
    for channel in range(CHANNELS):
        for word in range(128):
            case.expect(group, RB_HIST, channel, word)
    case.block(short_streams(rng, ui, 64))
    outside = sum(sum(row[:80]) + sum(row[176:]) for row in case.alofi.hist)
    assert outside == 0, f"reset_clk: {outside} counts outside the words read back"
    group = case.group()
    for channel in range(CHANNELS):
        for word in range(40, 88):
            case.expect(group, RB_HIST, channel, word)
    case.expect_sums(group)

    # Reset with one block's results held at the port and the next block streaming in.
    # Both are lost, and the block after the reset starts from cleared state.
    case.block(short_streams(rng, ui, 24, start_ps=200000.0))
    case.block(short_streams(rng, ui, 64, start_ps=300000.0))
    case.start()
    case.block(short_streams(rng, ui, 32, start_ps=400000.0))
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
        case.expect(group, RB_LSQ, channel, 1)
        case.expect(group, RB_LSQ, channel, 5)
    return case


# Reset the ring domain alone
def case_reset_ring(seed):
    case = Case("reset_ring", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    first = pll_config(ui)
    second = pll_config(ui, kp=3, ki=7)
    case.config(first)
    case.config(second)
    case.apply(0)
    case.start()

    long_streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui * 0.9996, 70000.0, jitter_gauss(0.8))
        long_streams[channel] = with_last(source.edges(768), [256, 256, 256], last_on_full=True)
    case.block(long_streams)

    case.apply(1)
    case.start()
    case.block(short_streams(rng, ui, 24))

    sweep = short_streams(rng, ui, 48)
    for index in (0, 1):
        case.apply(index)
        case.start()
        case.block(sweep)
    group = case.group()
    case.expect(group, RB_LSQ, 0, 0)
    return case


# Reset both domains together
def case_reset_both(seed):
    case = Case("reset_both", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    case.config(pll_config(ui))
    case.config(pll_config(ui, kp=3, ki=7))
    long_streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, ui * 1.0002, 30000.0, jitter_gauss(0.8))
        long_streams[channel] = with_last(source.edges(512), [256, 256], last_on_full=True)
    short = short_streams(rng, ui, 16)
    for index in (0, 1):
        case.apply(index)
        case.start()
        case.block(long_streams)
        case.apply(1 - index)
        case.start()
        case.block(short)
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
        case.expect(group, RB_LSQ, channel, 3)
    return case


# Saturate TIE, count long gaps in full, wrap the timestamp, stretch the period
def case_saturation(seed):
    case = Case("saturation", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    start = 100000.0
    case.config(ref_config(ui, ui, start, shift=16))
    case.clear()
    case.start()
    lengths = [256, 256, 256]
    streams = {}
    for channel, origin in enumerate([start + 40000.0, start - 40000.0, start]):
        source = SerialSource(rng, ui, origin, jitter_gauss(1.0))
        streams[channel] = with_last(source.edges_from_start(sum(lengths)), lengths, last_on_full=True)

    source = SerialSource(rng, ui, 2.0**32 - 60000.0, jitter_gauss(1.0))
    edges = []
    while len(edges) < sum(lengths):
        roll = rng.random()
        if roll < 0.04:
            source.skip(rng.randint(256, 400))
        elif roll < 0.08:
            source.skip(round(rng.uniform(2**24, 2**27) / ui))
        edges.append(source.edge())
    streams[3] = with_last(edges, lengths, last_on_full=True)
    case.block(streams, order="round")
    saturated = sum(1 for n, c, r in case.results if abs(r.tie) >= (1 << 31) - 1)
    case.log.append(f"{saturated} saturated results")

    group = case.group()
    case.expect_ddj(group)
    case.expect_sums(group)
    for channel in range(CHANNELS):
        for word in (0, 64, 127):
            case.expect(group, RB_HIST, channel, word)

    long_ui = 25000.0
    case.config(pll_config(long_ui))
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, long_ui * (1 + (channel - 1.5) * 0.002), 1.0e6, jitter_gauss(5.0))
        streams[channel] = with_last(source.edges(300), [256, 44])
    case.block(streams, order="round")
    group = case.group()
    case.expect_sums(group)

    # Take long intervals with reciprocals near 2^32, so that the UI count needs all 32 bits,
    # each one unit below or at a rounding point. Counts of 255 still step the PLL and
    # counts from 256 restart it.
    for recip, kp, ki in ((model.MASK32, 1, 0), ((1 << 32) - 127, 2, 3)):
        near_ui = 2**32 / recip
        case.config(model.Config(enable=0xF, ref=0, recip=recip, kp=kp, ki=ki, phase0=0,
                                 period0=round(near_ui * 2**24), shift=16))
        case.start()
        streams = {}
        top = model.ui_count(model.MASK48, recip)
        wide = 0
        restarts = 0
        for channel in range(CHANNELS):
            stamp = rng.randint(0, model.MASK48)
            level = rng.randint(0, 1)
            edges = []
            for position in range(160):
                if (position == 100 and channel % 2 == 0) or rng.random() < 0.08:
                    count = rng.choice([255, 256, 257, 1 << 24, rng.randint(256, top), top])
                    below = rng.randint(0, 1)
                    interval = -(-((count << 48) - (1 << 47)) // recip) - below
                    assert model.ui_count(interval, recip) == count - below
                    wide += interval >> 40 != 0
                    restarts += count - below > 255
                else:
                    interval = round((rng.randint(1, 6) + rng.uniform(-0.1, 0.1)) * near_ui * PS)
                stamp = (stamp + interval) & model.MASK48
                level ^= 1
                edges.append((stamp, level))
            streams[channel] = with_last(edges, [100, 60], last_on_full=True)
        case.block(streams, order="round")
        case.log.append(f"reciprocal {recip:#x}: {restarts} counts above 255, {wide} intervals of 2^40 units or more")
        group = case.group()
        case.expect_sums(group)
        case.expect_ddj(group)
    return case


# Close open segments with STOP and START, then CLEAR
def case_commands(seed):
    case = Case("commands", seed)
    rng = case.rng
    ui = nominal_ui(rng)
    case.config(pll_config(ui, kp=4, ki=0))
    case.start()
    sources = [SerialSource(rng, ui, 45000.0 + 3.0 * c, jitter_gauss(0.7)) for c in range(CHANNELS)]

    def traffic(length, closed):
        streams = {}
        for channel, source in enumerate(sources):
            edges = source.edges(length)
            streams[channel] = [(time, polarity, closed and k == length - 1)
                                for k, (time, polarity) in enumerate(edges)]
        return case.block(streams, order="round", close=not closed)

    traffic(100, closed=False)
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)
    case.expect(group, RB_STATUS, 0, 1, values=(0, 0, 0))

    case.start()
    traffic(50, closed=True)
    group = case.group()
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 0)

    traffic(70, closed=False)
    case.start()
    group = case.group()
    case.expect_sums(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_DDJ, channel, 3)

    traffic(30, closed=True)
    group = case.group()
    case.expect_sums(group)

    # Stream in the reference mode, whose results do not depend on where a STOP cuts the segments.
    # The other channels leave a short segment open while one channel streams alone, and each
    # round flips their fill banks, so that STOP closes open segments in both banks of each.
    stop_start = 3.0e6
    case.config(ref_config(ui, ui, stop_start))
    for round_number, streaming in enumerate([3, 3, 0, 0]):
        case.start()
        counts = [12 + 3 * round_number if c != streaming else 600 for c in range(CHANNELS)]
        streams = {}
        for channel in range(CHANNELS):
            source = SerialSource(rng, ui, stop_start, jitter_gauss(0.7))
            streams[channel] = [(time, polarity, False) for time, polarity in source.edges_from_start(counts[channel])]
        before = copy.deepcopy(case.alofi)
        short = min(counts)
        number = case.block(streams, order=list(range(CHANNELS)) * short + [streaming] * (600 - short), close=True)
        for channel, stream in streams.items():
            cut = [stream[k:k + 37] for k in range(0, len(stream), 37)]
            again = [result for segment in cut
                     for result in before.replay(channel, [(t, p) for t, p, _ in segment])]
            expected = [result for n, c, result in case.results if n == number and c == channel]
            assert [(r.tie, r.period) for r in again] == [(r.tie, r.period) for r in expected], \
                f"commands: reference results of channel {channel} depend on the segments"
    case.clear()
    group = case.group()
    for channel in (2, 3, 0, 1):
        case.expect(group, RB_HIST, channel, 65)

    # Half fill a bank in acquisition A and stop it, then start B with another configuration
    first_ui = nominal_ui(rng)
    case.config(pll_config(first_ui, kp=3, ki=8))
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, first_ui, 5.0e5 + 9.0 * channel, jitter_gauss(0.7))
        streams[channel] = [(time, polarity, False) for time, polarity in source.edges(100)]
    case.block(streams, order="round", close=True)
    group = case.group()
    case.expect_sums(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)

    second_ui = nominal_ui(rng)
    second_start = 9.0e5
    case.config(ref_config(second_ui, second_ui * (1 - 80e-6), second_start, shift=14))
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, second_ui * (1 - 80e-6), second_start, jitter_gauss(0.7))
        streams[channel] = with_last(source.edges_from_start(300), [256, 44], last_on_full=True)
    number = case.block(streams, order="round")
    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
    assert worst < 4 * PS, f"commands: TIE {worst / PS:.2f} ps after the second START"
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group, channels=[0])
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)

    # Write START while all four channels stream at one record per cycle into their first
    # banks. The bench keeps the results of the records taken before intake closes, which the
    # reference mode makes independent of how the drain cuts the segments, and drops the rest.
    # The START loads the start time and period of the next configuration, whose other
    # registers are those of the streaming one.
    stream_ui = nominal_ui(rng)
    stream_start = 1.2e6
    case.config(ref_config(stream_ui, stream_ui, stream_start))
    case.start()
    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, stream_ui, stream_start, jitter_gauss(0.7))
        streams[channel] = [(time, polarity, False) for time, polarity in source.edges_from_start(400)]
    before = copy.deepcopy(case.alofi)
    number = case.block(streams, order="round", close=True)
    for channel, stream in streams.items():
        taken = rng.randint(40, 200)
        cut = [stream[:taken], stream[taken:taken + 1], stream[taken + 1:taken + 2]]
        again = [result for segment in cut
                 for result in before.replay(channel, [(t, p) for t, p, _ in segment])]
        expected = [result for n, c, result in case.results if n == number and c == channel][:taken + 2]
        assert [(r.tie, r.period) for r in again] == [(r.tie, r.period) for r in expected], \
            f"commands: streamed results of channel {channel} depend on the drain's cut"

    restart_ui = stream_ui * (1 - 150e-6)
    restart_start = 2.0e6
    restart = ref_config(stream_ui, restart_ui, restart_start)
    assert [restart.registers()[k] for k in (0, 1, 2, 7)] == [case.configs[-1].registers()[k] for k in (0, 1, 2, 7)]
    case.config(restart)
    case.start()
    group = case.group()
    case.expect_sums(group)
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)

    streams = {}
    for channel in range(CHANNELS):
        source = SerialSource(rng, restart_ui, restart_start, jitter_gauss(0.7))
        streams[channel] = with_last(source.edges_from_start(300), [256, 44], last_on_full=True)
    number = case.block(streams, order="round")
    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
    assert worst < 4 * PS, f"commands: TIE {worst / PS:.2f} ps after the START in the stream"
    case.log.append(f"block {number}: worst TIE {worst / PS:.2f} ps from the start time and period of the START")
    group = case.group()
    case.expect_sums(group)
    case.expect_ddj(group, channels=[1])
    for channel in range(CHANNELS):
        case.expect(group, RB_LSQ, channel, 5)
    return case


CASES = [case_workload, case_reference, case_pll_offset, case_histogram, case_backpressure, case_drop,
         case_ring, case_reset_clk, case_reset_ring, case_reset_both, case_saturation, case_commands]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()
    for build in CASES:
        name = build.__name__[len("case_"):]
        if args.cases and name not in args.cases:
            continue
        print(f"generating {name}")
        build(args.seed).write(args.out, args.seed)


if __name__ == "__main__":
    main()
