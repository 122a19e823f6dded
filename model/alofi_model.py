# Alofi-TIE reference model

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK80 = (1 << 80) - 1

SEGMENT_EDGES = 256
MAX_STEP_COUNT = 255
HIST_BINS = 256
PATTERNS = 8

ID_CODE = 0x71E0
ID_VERSION = 0x01

RB_HIST = 0
RB_DDJ = 1
RB_LSQ = 2
RB_STATUS = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def ui_count(delta, recip):
    return ((delta & MASK48) * (recip & MASK32) + (1 << 47)) >> 48


def hist_bin(tie, shift):
    return max(0, min(255, (tie >> shift) + 128))


def update_history(history, gap, polarity):
    level = 0 if polarity else 1
    if gap >= 3:
        return 0b111 * level
    if gap == 2:
        return ((history & 1) << 2) | (level << 1) | level
    if gap == 1:
        return ((history << 1) & 0b110) | level
    return history


def selector(kind, channel, index):
    return (kind << 12) | (channel << 8) | index


def absolute_start(time0, intercept):
    """START_HI:START_LO from the read-back t0 and a fitted intercept in phase units."""
    return ((time0 << 16) + intercept) & MASK64


@dataclass
class Config:
    enable: int = 0xF
    ref: int = 0
    recip: int = 0
    kp: int = 0
    ki: int = 0
    phase0: int = 0
    period0: int = 0
    shift: int = 0

    def registers(self):
        """CTRL, RECIP, GAIN, START_LO, START_HI, PERIOD_LO, PERIOD_HI, HIST_SHIFT"""
        return [
            (self.enable & 0xF) | ((self.ref & 1) << 4),
            self.recip & MASK32,
            (self.kp & 0x3F) | ((self.ki & 0x3F) << 8),
            self.phase0 & MASK32,
            (self.phase0 >> 32) & MASK32,
            self.period0 & MASK32,
            (self.period0 >> 32) & 0xFF,
            self.shift & 0x1F,
        ]


@dataclass
class Result:
    tie: int
    period: int
    last: bool

    def word(self):
        return ((self.period & MASK32) << 32) | (self.tie & MASK32)


@dataclass
class Channel:
    phase: int = 0
    period: int = 0
    last_time: int = 0
    has_last: bool = False
    index: int = 0
    history: int = 0
    time0: int = 0
    has_time0: bool = False
    lsq: list = field(default_factory=lambda: [0] * 5)
    ddj_sum: list = field(default_factory=lambda: [0] * PATTERNS)
    ddj_count: list = field(default_factory=lambda: [0] * PATTERNS)


class AlofiModel:
    def __init__(self, num_channels=4):
        self.num_channels = num_channels
        self.config = Config()
        self.channels = [Channel() for _ in range(num_channels)]
        self.hist = [[0] * HIST_BINS for _ in range(num_channels)]
        self.drop_count = 0

    # Start an acquisition, clear histograms, drop records
    def start(self):
        for channel in range(self.num_channels):
            self.channels[channel] = Channel(phase=self.config.phase0 & MASK64,
                                             period=self.config.period0 & MASK40)

    def clear_histograms(self):
        self.hist = [[0] * HIST_BINS for _ in range(self.num_channels)]

    def accepts(self, channel):
        return channel < self.num_channels and (self.config.enable >> channel) & 1

    def drop(self):
        self.drop_count = min(self.drop_count + 1, MASK32)

    # Step the clock model
    def _period_update(self, period, iterm, forward):
        return (period + iterm if forward else period - iterm) & MASK40

    def clock_step(self, state, time, count, forward, first):
        cfg = self.config
        time64 = (time << 16) & MASK64
        period_out = (state.period >> 8) & MASK32

        # Restart the phase at the edge when the count does not fit the PLL's 9-bit signed step
        if not cfg.ref and count > MAX_STEP_COUNT:
            state.phase = time64
            return 0, period_out

        if not cfg.ref and not forward and first:
            state.phase = time64
        step = (count * state.period) << 8
        predicted = (state.phase + step if forward else state.phase - step) & MASK64
        error = signed(time64 - predicted, 64)
        tie = sat32(error >> 16)
        if cfg.ref:
            if forward:
                state.phase = predicted
        else:
            pterm = error >> cfg.kp if cfg.kp else 0
            iterm = error >> (cfg.ki + 8) if cfg.ki else 0
            state.phase = (predicted + pterm) & MASK64
            state.period = self._period_update(state.period, iterm, forward)
        return tie, period_out

    # Account a forward edge
    def account(self, channel, time, polarity, gap, tie):
        state = self.channels[channel]
        state.index = (state.index + gap) & MASK32
        state.history = update_history(state.history, gap, polarity)
        state.last_time = time
        state.has_last = True
        if not state.has_time0:
            state.time0 = time
            state.has_time0 = True
        tau = (time - state.time0) & MASK48
        n = state.index
        sums = state.lsq
        sums[0] = (sums[0] + 1) & MASK32
        sums[1] = (sums[1] + n) & MASK80
        sums[2] = (sums[2] + n * n) & MASK80
        sums[3] = (sums[3] + tau) & MASK80
        sums[4] = (sums[4] + n * tau) & MASK80
        pattern = state.history
        if state.ddj_count[pattern] != MASK32:
            state.ddj_sum[pattern] = (state.ddj_sum[pattern] + tie) & MASK64
            state.ddj_count[pattern] += 1
        row = self.hist[channel]
        slot = hist_bin(tie, self.config.shift)
        row[slot] = min(row[slot] + 1, MASK32)

    # Replay a segment backward, then forward
    def replay(self, channel, records):
        """records: list of (time, polarity). Returns the forward results."""
        assert 1 <= len(records) <= SEGMENT_EDGES
        cfg = self.config
        state = self.channels[channel]

        # Hold the PLL through a short segment of a channel that is already under way, and
        # predict its first forward edge across the gap, because a few edges cannot settle it.
        held = len(records) < SEGMENT_EDGES and state.has_last
        keep_state = cfg.ref or held

        if not keep_state:
            previous = None
            for position, (time, _) in enumerate(reversed(records)):
                count = 0 if position == 0 else ui_count(previous - time, cfg.recip)
                self.clock_step(state, time, count, forward=False, first=position == 0)
                previous = time

        results = []
        previous = None
        for position, (time, polarity) in enumerate(records):
            if position == 0:
                gap = ui_count(time - state.last_time, cfg.recip) if state.has_last else 0
                count = gap if keep_state else 0
            else:
                gap = ui_count(time - previous, cfg.recip)
                count = gap
            tie, period = self.clock_step(state, time, count, forward=True, first=position == 0)
            self.account(channel, time, polarity, gap, tie)
            results.append(Result(tie, period, position == len(records) - 1))
            previous = time
        return results

    # Read back a sum, count or histogram word
    def readback(self, kind, channel, index):
        if kind == RB_STATUS:
            if index == 0:
                return self.drop_count, 0, 0
            if index == 1:
                raise ValueError("state word depends on timing")
            return 0, 0, 0
        if channel >= self.num_channels:
            if kind == RB_HIST:
                raise ValueError("no channel updates that word")
            return 0, 0, 0
        if kind == RB_HIST:
            row = self.hist[channel]
            return row[2 * index], row[2 * index + 1], 0
        state = self.channels[channel]
        if kind == RB_DDJ:
            pattern = index & 0b111
            total = state.ddj_sum[pattern]
            return total & MASK32, total >> 32, state.ddj_count[pattern]
        if index == 5:
            return state.time0 & MASK32, (state.time0 >> 32) & 0xFFFF, int(state.has_time0)
        if index > 5:
            return 0, 0, 0
        value = state.lsq[index]
        return value & MASK32, (value >> 32) & MASK32, value >> 64


def split_segments(stream):
    """stream: list of (time, polarity, last). Segments close at 256 records or at last."""
    segments = []
    current = []
    for time, polarity, last in stream:
        current.append((time, polarity))
        if last or len(current) == SEGMENT_EDGES:
            segments.append(current)
            current = []
    return segments, current
