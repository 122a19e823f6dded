# Alofi-TIE reference model tests

import unittest
from fractions import Fraction

import alofi_model as model

PS = 1 << 16


def edge_train(start_ps, ui_ps, bits):
    """Edges of an NRZ bit sequence on an exact grid, as (time, polarity)."""
    edges = []
    level = 0
    for position, bit in enumerate(bits):
        if bit != level:
            edges.append((round((start_ps + position * ui_ps) * PS), bit))
            level = bit
    return edges


class WrongBackwardSign(model.AlofiModel):
    def _period_update(self, period, iterm, forward):
        return (period + iterm) & model.MASK40


class UiCount(unittest.TestCase):
    def test_round_half_up(self):
        recip = 1 << 25
        self.assertEqual(recip, round(2**32 / 128))
        self.assertEqual(model.ui_count(320 * PS, recip), 3)
        self.assertEqual(model.ui_count(192 * PS, recip), 2)
        self.assertEqual(model.ui_count(64 * PS, recip), 1)
        self.assertEqual(model.ui_count(64 * PS - 1, recip), 0)

    def test_inexact_reciprocal(self):
        recip = round(2**32 / 160)
        self.assertEqual(recip, 26843546)
        self.assertEqual(model.ui_count(320 * PS, recip), 2)
        self.assertEqual(model.ui_count(400 * PS, recip), 3)

    def test_full_count(self):
        recip = 1 << 25
        self.assertEqual(model.ui_count(300 * 128 * PS, recip), 300)
        self.assertEqual(model.ui_count(256 * 128 * PS, recip), 256)
        self.assertEqual(model.ui_count((1 << 40) - 1, 1), 0)
        self.assertEqual(model.ui_count(1 << 47, 1), 1)
        self.assertEqual(model.ui_count(-PS, recip), 1 << 25)
        self.assertEqual(model.ui_count(model.MASK48, model.MASK32), model.MASK32)


class ClockStep(unittest.TestCase):
    def setUp(self):
        self.alofi = model.AlofiModel()
        self.state = model.Channel(phase=1000 << 32, period=100 << 24)

    def test_reference_prediction(self):
        self.alofi.config = model.Config(ref=1)
        tie, period = self.alofi.clock_step(self.state, round(1300.5 * PS), 3, True, False)
        self.assertEqual(tie, PS // 2)
        self.assertEqual(period, 100 << 16)
        self.assertEqual(self.state.phase, 1300 << 32)
        self.assertEqual(self.state.period, 100 << 24)

    def test_reference_backward_holds_state(self):
        self.alofi.config = model.Config(ref=1)
        self.alofi.clock_step(self.state, 700 * PS, 3, False, True)
        self.assertEqual(self.state.phase, 1000 << 32)

    def test_tie_rounds_toward_minus_infinity(self):
        self.alofi.config = model.Config(ref=1)
        time = (1000 << 16) - 1
        tie, _ = self.alofi.clock_step(self.state, time, 0, True, False)
        self.assertEqual(tie, -1)
        self.state.phase = (1000 << 32) + 65537
        tie, _ = self.alofi.clock_step(self.state, 1000 * PS, 0, True, False)
        self.assertEqual(tie, -2)

    def test_tie_saturates(self):
        self.alofi.config = model.Config(ref=1)
        tie, _ = self.alofi.clock_step(self.state, 50000 * PS, 0, True, False)
        self.assertEqual(tie, (1 << 31) - 1)
        self.state.phase = 40000 << 32
        tie, _ = self.alofi.clock_step(self.state, 0, 0, True, False)
        self.assertEqual(tie, -(1 << 31))

    def test_pll_gains(self):
        self.alofi.config = model.Config(kp=2, ki=6)
        tie, _ = self.alofi.clock_step(self.state, 1104 * PS, 1, True, False)
        self.assertEqual(tie, 4 * PS)
        self.assertEqual(self.state.phase, 1101 << 32)
        self.assertEqual(self.state.period, (100 << 24) + (1 << 20))

    def test_pll_backward_gains(self):
        self.alofi.config = model.Config(kp=2, ki=6)
        self.alofi.clock_step(self.state, 904 * PS, 1, False, False)
        self.assertEqual(self.state.phase, 901 << 32)
        self.assertEqual(self.state.period, (100 << 24) - (1 << 20))

    def test_backward_first_edge_takes_phase(self):
        self.alofi.config = model.Config(kp=2, ki=6)
        tie, _ = self.alofi.clock_step(self.state, 5000 * PS + 7, 0, False, True)
        self.assertEqual(tie, 0)
        self.assertEqual(self.state.phase, (5000 * PS + 7) << 16)
        self.assertEqual(self.state.period, 100 << 24)

    def test_zero_gain_codes(self):
        self.alofi.config = model.Config(kp=0, ki=0)
        self.alofi.clock_step(self.state, 1104 * PS, 1, True, False)
        self.assertEqual(self.state.phase, 1100 << 32)
        self.assertEqual(self.state.period, 100 << 24)


class Bookkeeping(unittest.TestCase):
    def test_history(self):
        self.assertEqual(model.update_history(0b000, 3, 1), 0b000)
        self.assertEqual(model.update_history(0b000, 5, 0), 0b111)
        self.assertEqual(model.update_history(0b101, 2, 1), 0b100)
        self.assertEqual(model.update_history(0b011, 1, 0), 0b111)
        self.assertEqual(model.update_history(0b011, 1, 1), 0b110)
        self.assertEqual(model.update_history(0b010, 0, 1), 0b010)

    def test_histogram_bin(self):
        self.assertEqual(model.hist_bin(0, 16), 128)
        self.assertEqual(model.hist_bin(-1, 16), 127)
        self.assertEqual(model.hist_bin(3 * PS, 16), 131)
        self.assertEqual(model.hist_bin(1 << 30, 16), 255)
        self.assertEqual(model.hist_bin(-(1 << 31), 0), 0)

    def test_sums_of_three_edges(self):
        alofi = model.AlofiModel()
        alofi.config = model.Config(ref=1, recip=1 << 25, period0=128 << 24, phase0=1000 << 32)
        alofi.start()
        edges = [(1000 * PS, 1), (1256 * PS, 0), (1640 * PS, 1)]
        results = alofi.replay(0, edges)
        self.assertEqual([r.tie for r in results], [0, 0, 0])
        self.assertEqual([r.last for r in results], [False, False, True])
        # N = 0, 2, 5 and tau = 0, 256, 640 ps
        self.assertEqual(alofi.channels[0].lsq, [3, 7, 29, 896 * PS, (2 * 256 + 5 * 640) * PS])
        self.assertEqual(alofi.channels[0].history, 0b000)
        self.assertEqual(alofi.readback(model.RB_LSQ, 0, 4), ((3712 * PS) & model.MASK32, 3712 * PS >> 32, 0))

    def test_readback_indices(self):
        alofi = model.AlofiModel()
        alofi.config = model.Config(ref=1, recip=1 << 25, period0=128 << 24, phase0=1000 << 32)
        alofi.start()
        alofi.replay(1, [(1000 * PS, 1), (1256 * PS, 0)])
        self.assertEqual(alofi.readback(model.RB_DDJ, 1, 8 + 0b100), alofi.readback(model.RB_DDJ, 1, 0b100))
        self.assertEqual(alofi.readback(model.RB_LSQ, 1, 0), (2, 0, 0))
        self.assertEqual(alofi.readback(model.RB_LSQ, 1, 5), ((1000 * PS) & model.MASK32, 1000 * PS >> 32, 1))
        self.assertEqual(alofi.readback(model.RB_LSQ, 1, 6), (0, 0, 0))
        self.assertEqual(alofi.readback(model.RB_LSQ, 1, 127), (0, 0, 0))
        self.assertEqual(alofi.readback(model.RB_LSQ, 2, 5), (0, 0, 0))
        self.assertEqual(alofi.readback(model.RB_STATUS, 3, 2), (0, 0, 0))

    def test_ddj_count_saturates(self):
        alofi = model.AlofiModel()
        alofi.config = model.Config(ref=1, recip=1 << 25, period0=128 << 24, phase0=1000 << 32)
        alofi.start()
        alofi.channels[0].ddj_count[0] = model.MASK32
        alofi.replay(0, [(1001 * PS, 1)])
        self.assertEqual(alofi.readback(model.RB_DDJ, 0, 0), (0, 0, model.MASK32))
        alofi.replay(0, [(1129 * PS, 0)])
        self.assertEqual(alofi.readback(model.RB_DDJ, 0, 1), (PS, 0, 1))

    def test_segments(self):
        stream = [(i, i & 1, i == 3) for i in range(300)]
        segments, rest = model.split_segments(stream)
        self.assertEqual([len(s) for s in segments], [4, 256])
        self.assertEqual(len(rest), 40)


class ReviewFindings(unittest.TestCase):
    def backward_period(self, cls):
        alofi = cls()
        alofi.config = model.Config(recip=round(2**32 / 100), kp=2, ki=6, period0=round(100.5 * 2**24))
        alofi.start()
        state = alofi.channels[0]
        edges = [(1000000 * PS + position * 100 * PS, position & 1) for position in range(256)]
        trace = []
        previous = None
        for position, (time, _) in enumerate(reversed(edges)):
            count = 0 if position == 0 else model.ui_count(previous - time, alofi.config.recip)
            alofi.clock_step(state, time, count, False, position == 0)
            trace.append(state.period / 2**24)
            previous = time
        return trace

    def test_backward_pass_converges(self):
        trace = self.backward_period(model.AlofiModel)
        self.assertLess(abs(trace[63] - 100), 0.01)
        self.assertLess(abs(trace[-1] - 100), 1e-5)

    def test_backward_pass_diverges_with_wrong_sign(self):
        trace = self.backward_period(WrongBackwardSign)
        self.assertGreater(trace[63], 112)
        self.assertGreater(trace[-1], 1000)

    def test_reference_gap_across_segments(self):
        bits = [0] + [1, 1, 0, 1, 0, 0, 0, 1, 1, 1, 0, 1] * 60
        edges = edge_train(2000, 100, bits)
        alofi = model.AlofiModel()
        alofi.config = model.Config(ref=1, recip=round(2**32 / 100), period0=100 << 24,
                                    phase0=edges[0][0] << 16)
        alofi.start()
        segments = [edges[:256], edges[256:]]
        ties = []
        for segment in segments:
            ties += [r.tie for r in alofi.replay(0, segment)]
        self.assertEqual(len(ties), len(edges))
        self.assertEqual(set(ties), {0})
        span = round((edges[-1][0] - edges[0][0]) / (100 * PS))
        self.assertEqual(alofi.channels[0].index, span)
        self.assertEqual(alofi.channels[0].lsq[0], len(edges))

    def test_pll_forward_follows_offset(self):
        bits = [0] + [1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1] * 40
        edges = edge_train(3000, 100.5, bits)
        alofi = model.AlofiModel()
        alofi.config = model.Config(recip=round(2**32 / 100), kp=2, ki=6, period0=100 << 24)
        alofi.start()
        results = alofi.replay(0, edges[:256])
        self.assertLess(max(abs(r.tie) for r in results), PS // 8)
        self.assertLess(abs(alofi.channels[0].period / 2**24 - 100.5), 1e-3)



def grid_edges(start_ps, ui_ps, positions, offset_ps=0.0):
    """Alternating edges at the given UI positions of an exact clock."""
    return [(round((start_ps + position * ui_ps + offset_ps) * PS), position & 1) for position in positions]


def fit_start(sums, time0):
    """START and PERIOD of the least-squares line tau = a + b x N, as firmware loads them."""
    count, total_n, total_nn, total_tau, total_ntau = (Fraction(value) for value in sums)
    slope = (count * total_ntau - total_n * total_tau) / (count * total_nn - total_n ** 2)
    intercept = (total_tau - slope * total_n) / count
    return model.absolute_start(time0, round(intercept * 2**16)), round(slope * 2**8)


class SecondReviewFindings(unittest.TestCase):
    recip = round(2**32 / 100)

    def test_reference_gap_over_255(self):
        positions = list(range(100)) + list(range(399, 499))
        edges = grid_edges(5000, 100, positions) + grid_edges(5000, 100, range(798, 848))
        alofi = model.AlofiModel()
        alofi.config = model.Config(ref=1, recip=self.recip, period0=100 << 24, phase0=edges[0][0] << 16)
        alofi.start()
        ties = [r.tie for r in alofi.replay(0, edges[:200]) + alofi.replay(0, edges[200:])]
        self.assertEqual(set(ties), {0})
        self.assertEqual(alofi.channels[0].index, 847)

        # Show the TIE that a count saturated at 255 gives after the gap
        state = model.Channel(phase=edges[99][0] << 16, period=100 << 24)
        tie, _ = alofi.clock_step(state, edges[100][0], 255, True, False)
        self.assertEqual(tie, 4500 * PS)

    def test_pll_gap_over_255_restarts(self):
        edges = grid_edges(9000, 100, range(60)) + grid_edges(9000, 100, range(360, 420), offset_ps=3.0)
        alofi = model.AlofiModel()
        alofi.config = model.Config(recip=self.recip, kp=2, ki=6, period0=100 << 24)
        alofi.start()
        results = alofi.replay(0, edges)
        self.assertEqual([r.tie for r in results], [0] * len(edges))
        self.assertEqual({r.period for r in results}, {100 << 16})
        state = alofi.channels[0]
        self.assertEqual(state.period, 100 << 24)
        self.assertEqual(state.phase, edges[-1][0] << 16)
        self.assertEqual(state.index, 419)

        # Restart on the first edge of a held segment after a longer gap
        late = grid_edges(9000, 100, [800], offset_ps=-7.0)
        result = alofi.replay(0, late)[0]
        self.assertEqual((result.tie, result.period), (0, 100 << 16))
        self.assertEqual(state.phase, late[0][0] << 16)
        self.assertEqual(state.index, 800)

    def test_held_last_segment(self):
        bits = [0] + [1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1] * 40
        edges = edge_train(4000, 100, bits)[:257]
        time, polarity = edges[-1]
        edges[-1] = (time + 5 * PS, polarity)
        alofi = model.AlofiModel()
        alofi.config = model.Config(recip=self.recip, kp=2, ki=6, period0=round(100.3 * 2**24))
        alofi.start()
        alofi.replay(0, edges[:256])
        period = alofi.channels[0].period
        last = alofi.replay(0, edges[256:])[0]
        self.assertLess(abs(last.tie - 5 * PS), PS // 20)
        self.assertEqual(last.period, period >> 8)

    def test_fitted_start_from_time_origin(self):
        edges = grid_edges(7340000.25, 125, [k + (k // 7) for k in range(600)])
        fitting = model.AlofiModel()
        fitting.config = model.Config(recip=round(2**32 / 125), kp=2, ki=6, period0=125 << 24)
        fitting.start()
        for first in range(0, len(edges), 256):
            fitting.replay(0, edges[first:first + 256])
        words = [fitting.readback(model.RB_LSQ, 0, index) for index in range(6)]
        sums = [low | (middle << 32) | (high << 64) for low, middle, high in words[:5]]
        low, high, valid = words[5]
        self.assertEqual(valid, 1)
        time0 = low | (high << 32)
        self.assertEqual(time0, edges[0][0])

        phase0, period0 = fit_start(sums, time0)
        checking = model.AlofiModel()
        checking.config = model.Config(ref=1, recip=round(2**32 / 125), phase0=phase0, period0=period0)
        checking.start()
        ties = [r.tie for first in range(0, len(edges), 256) for r in checking.replay(0, edges[first:first + 256])]
        self.assertEqual(set(ties), {0})

        # Show that the intercept without the origin saturates every TIE
        checking.config.phase0 = fit_start(sums, 0)[0]
        checking.start()
        ties = [r.tie for r in checking.replay(0, edges[:256])]
        self.assertEqual(set(ties), {(1 << 31) - 1})


if __name__ == "__main__":
    unittest.main(verbosity=2)
