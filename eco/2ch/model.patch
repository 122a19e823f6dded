diff -ruN -x '*.hex' -x __pycache__ a/model/alofi_model.py b/model/alofi_model.py
--- a/model/alofi_model.py
+++ b/model/alofi_model.py
@@ -14,7 +14,7 @@
 PATTERNS = 8
 
 ID_CODE = 0x71E0
-ID_VERSION = 0x02
+ID_VERSION = 0x03
 NUM_CHANNELS = 2
 NARROW_HISTOGRAM_CHANNELS = 2
 
@@ -23,6 +23,9 @@
 RB_LSQ = 2
 RB_STATUS = 3
 
+# Bits of the ring's configuration registers, in the order of Config.registers
+CONFIG_MASKS = [0x3F, MASK32, 0x3F3F, MASK32, MASK32, MASK32, 0xFF, 0x1F]
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -71,11 +74,12 @@
     phase0: int = 0
     period0: int = 0
     shift: int = 0
+    rise: int = 0
 
     def registers(self):
         """CTRL, RECIP, GAIN, START_LO, START_HI, PERIOD_LO, PERIOD_HI, HIST_SHIFT"""
         return [
-            (self.enable & 0xF) | ((self.ref & 1) << 4),
+            (self.enable & 0xF) | ((self.ref & 1) << 4) | ((self.rise & 1) << 5),
             self.recip & MASK32,
             (self.kp & 0x3F) | ((self.ki & 0x3F) << 8),
             self.phase0 & MASK32,
@@ -85,6 +89,13 @@
             self.shift & 0x1F,
         ]
 
+    @classmethod
+    def from_registers(cls, words):
+        ctrl, recip, gain, start_lo, start_hi, period_lo, period_hi, shift = words
+        return cls(enable=ctrl & 0xF, ref=(ctrl >> 4) & 1, rise=(ctrl >> 5) & 1, recip=recip,
+                   kp=gain & 0x3F, ki=(gain >> 8) & 0x3F, phase0=(start_hi << 32) | start_lo,
+                   period0=(period_hi << 32) | period_lo, shift=shift & 0x1F)
+
 
 @dataclass
 class Result:
@@ -119,6 +130,27 @@
         self.channels = [Channel() for _ in range(num_channels)]
         self.hist = [[0] * HIST_BINS for _ in range(num_channels)]
         self.drop_count = 0
+        self.ring = [0] * len(CONFIG_MASKS)
+
+    # Keep the ring's registers and send them to the clk domain in a snapshot
+    def write_register(self, index, value):
+        self.ring[index] = value & CONFIG_MASKS[index]
+
+    def read_register(self, index):
+        return self.ring[index]
+
+    def snapshot(self):
+        self.config = Config.from_registers(self.ring)
+
+    def ring_reset(self):
+        """ring_rst_n alone: the registers read 0, and the clk domain keeps what it applied."""
+        self.ring = [0] * len(CONFIG_MASKS)
+
+    def clk_reset(self):
+        """rst_n alone: the clk domain applies the ring's registers anew and clears as START does."""
+        self.drop_count = 0
+        self.snapshot()
+        self.start()
 
     # Start an acquisition, clear histograms, drop records
     def start(self):
@@ -135,6 +167,15 @@
     def drop(self):
         self.drop_count = min(self.drop_count + 1, MASK32)
 
+    # Sort one channel's records at the intake
+    def intake(self, channel, stream):
+        """stream: list of (time, polarity, last). Returns the closed segments and the records left open."""
+        if not self.accepts(channel):
+            for _ in stream:
+                self.drop()
+            return [], []
+        return split_segments(stream, rise=self.config.rise)
+
     # Step the clock model
     def _period_update(self, period, iterm, forward):
         return (period + iterm if forward else period - iterm) & MASK40
@@ -260,11 +301,18 @@
         return value & MASK32, (value >> 32) & MASK32, value >> 64
 
 
-def split_segments(stream):
+def split_segments(stream, rise=False):
     """stream: list of (time, polarity, last). Segments close at 256 records or at last."""
     segments = []
     current = []
     for time, polarity, last in stream:
+        # In rising-edge mode a falling edge is discarded uncounted, and its
+        # rec_tlast closes whatever the segment has kept, as STOP would.
+        if rise and not polarity:
+            if last and current:
+                segments.append(current)
+                current = []
+            continue
         current.append((time, polarity))
         if last or len(current) == SEGMENT_EDGES:
             segments.append(current)
diff -ruN -x '*.hex' -x __pycache__ a/model/test_rising_edges.py b/model/test_rising_edges.py
--- a/model/test_rising_edges.py
+++ b/model/test_rising_edges.py
@@ -0,0 +1,182 @@
+# Rising-edge mode tests
+
+import unittest
+
+import alofi_model as model
+
+PS = 1 << 16
+
+
+def alternating(count, first_polarity=1, start=1000 * PS, step=100 * PS):
+    """Records of alternating polarity, none with rec_tlast."""
+    return [(start + position * step, (first_polarity + position) & 1, False) for position in range(count)]
+
+
+def with_last_at(stream, position):
+    time, polarity, _ = stream[position]
+    stream[position] = (time, polarity, True)
+    return stream
+
+
+def clock_records(period_ps, count, distortion_ps=0.0, start_ps=5000.0):
+    """A clock's edges, rising on the grid and falling late by the distortion."""
+    records = []
+    for position in range(count):
+        when = start_ps + position * period_ps / 2
+        if position % 2:
+            when += distortion_ps
+        records.append((round(when * PS), 1 - position % 2, False))
+    return records
+
+
+class Registers(unittest.TestCase):
+    def test_id_word(self):
+        word = (model.ID_CODE << 16) | (model.ID_VERSION << 8) | model.NUM_CHANNELS
+        self.assertEqual(word, 0x71E00302)
+
+    def test_ctrl_bits(self):
+        self.assertEqual(model.Config(enable=0x3, ref=1, rise=1).registers()[0], 0x33)
+        self.assertEqual(model.Config(enable=0xC, rise=1).registers()[0], 0x2C)
+        self.assertEqual(model.Config(enable=0xF).registers()[0], 0x0F)
+
+    def test_ctrl_register_stores_rise(self):
+        alofi = model.AlofiModel()
+        alofi.write_register(0, 0xFFFF_FFFF)
+        self.assertEqual(alofi.read_register(0), 0x3F)
+        alofi.write_register(0, 0x20)
+        self.assertEqual(alofi.read_register(0), 0x20)
+        alofi.write_register(0, 0x40)
+        self.assertEqual(alofi.read_register(0), 0)
+
+    def test_snapshot_carries_rise(self):
+        config = model.Config(enable=0x9, ref=1, rise=1, recip=0x1234_5678, kp=3, ki=33,
+                              phase0=0x0123_4567_89AB_CDEF, period0=0x12_3456_789A, shift=17)
+        self.assertEqual(model.Config.from_registers(config.registers()), config)
+        alofi = model.AlofiModel()
+        for index, value in enumerate(config.registers()):
+            alofi.write_register(index, value)
+        self.assertEqual(alofi.config.rise, 0)
+        alofi.snapshot()
+        self.assertEqual(alofi.config, config)
+
+    def test_ring_reset_clears_rise_alone(self):
+        alofi = model.AlofiModel()
+        alofi.write_register(0, 0x23)
+        alofi.snapshot()
+        alofi.ring_reset()
+        self.assertEqual(alofi.read_register(0), 0)
+        self.assertEqual((alofi.config.rise, alofi.config.enable), (1, 0x3))
+
+        # The next write sends the registers as they stand
+        alofi.write_register(7, 5)
+        alofi.snapshot()
+        self.assertEqual((alofi.config.rise, alofi.config.enable, alofi.config.shift), (0, 0, 5))
+
+    def test_clk_reset_takes_rise_from_registers(self):
+        alofi = model.AlofiModel()
+        alofi.write_register(0, 0x23)
+        alofi.snapshot()
+        alofi.start()
+        alofi.drop()
+        alofi.replay(0, [(1000 * PS, 1), (1100 * PS, 1)])
+
+        # Clear RISE while the clk domain is in reset
+        alofi.write_register(0, 0x03)
+        alofi.clk_reset()
+        self.assertEqual((alofi.config.rise, alofi.config.enable), (0, 0x3))
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 0), (0, 0, 0))
+        self.assertEqual(alofi.readback(model.RB_LSQ, 0, 0), (0, 0, 0))
+
+
+class Intake(unittest.TestCase):
+    def setUp(self):
+        self.alofi = model.AlofiModel()
+        self.alofi.config = model.Config(enable=0x3, rise=1)
+
+    def test_falling_edges_discarded_uncounted(self):
+        stream = with_last_at(alternating(40), 38)
+        segments, rest = self.alofi.intake(0, stream)
+        self.assertEqual([len(segment) for segment in segments], [20])
+        self.assertEqual({polarity for segment in segments for _, polarity in segment}, {1})
+        self.assertEqual([time for time, _ in segments[0]], [time for time, polarity, _ in stream[:39] if polarity])
+        self.assertEqual(rest, [])
+        self.assertEqual(self.alofi.drop_count, 0)
+
+    def test_rise_zero_keeps_falling_edges(self):
+        self.alofi.config.rise = 0
+        stream = with_last_at(alternating(40), 39)
+        segments, rest = self.alofi.intake(1, stream)
+        self.assertEqual([len(segment) for segment in segments], [40])
+        self.assertEqual(rest, [])
+        self.assertEqual(self.alofi.drop_count, 0)
+
+    def test_discarded_last_closes_segment(self):
+        stream = with_last_at(alternating(1000), 999)
+        self.assertEqual(stream[-1][1:], (0, True))
+        segments, rest = self.alofi.intake(0, stream)
+        self.assertEqual([len(segment) for segment in segments], [256, 244])
+        self.assertEqual(rest, [])
+
+        # Every kept edge gives a result and enters the sums
+        self.alofi.config.recip = round(2**32 / 200)
+        self.alofi.start()
+        results = [result for segment in segments for result in self.alofi.replay(0, segment)]
+        self.assertEqual(len(results), 500)
+        self.assertEqual([result.last for result in results].count(True), 2)
+        self.assertEqual(self.alofi.readback(model.RB_LSQ, 0, 0), (500, 0, 0))
+        self.assertEqual(sum(self.alofi.hist[0]), 500)
+
+    def test_discarded_last_without_kept_records(self):
+        stream = alternating(512)
+        stream.append((stream[-1][0] + 100 * PS, 0, True))
+        stream += with_last_at(alternating(4, start=stream[-1][0] + 100 * PS), 3)
+        self.assertEqual(stream[512][1:], (0, True))
+        segments, rest = self.alofi.intake(0, stream)
+        self.assertEqual([len(segment) for segment in segments], [256, 2])
+        self.assertEqual(rest, [])
+
+        # A falling first record with rec_tlast opens nothing
+        segments, rest = self.alofi.intake(1, with_last_at(alternating(3, first_polarity=0), 0))
+        self.assertEqual(([len(segment) for segment in segments], len(rest)), ([], 1))
+
+    def test_disabled_and_absent_channels_unchanged(self):
+        self.alofi.config.enable = 0b1101
+        stream = with_last_at(with_last_at(alternating(10), 3), 4)
+        for channel in (1, 2, 3):
+            self.assertEqual(self.alofi.intake(channel, stream), ([], []))
+        self.assertEqual(self.alofi.readback(model.RB_STATUS, 0, 0), (30, 0, 0))
+        self.alofi.config.rise = 0
+        self.assertEqual(self.alofi.intake(1, stream), ([], []))
+        self.assertEqual(self.alofi.drop_count, 40)
+
+
+class ClockTie(unittest.TestCase):
+    def test_rising_edges_hide_duty_cycle_distortion(self):
+        period = 200.0
+        records = with_last_at(clock_records(period, 201, distortion_ps=7.0), 200)
+        start = records[0][0] << 16
+
+        # Measure the rising edges against the clock period
+        alofi = model.AlofiModel()
+        alofi.config = model.Config(enable=0x3, ref=1, rise=1, recip=round(2**32 / period),
+                                    phase0=start, period0=round(period * 2**24))
+        alofi.start()
+        segments, _ = alofi.intake(0, records)
+        results = [result for segment in segments for result in alofi.replay(0, segment)]
+        self.assertEqual(len(results), 101)
+        self.assertEqual({result.tie for result in results}, {0})
+        self.assertEqual(alofi.channels[0].index, 100)
+
+        # Measure every edge against the half period
+        alofi.config = model.Config(enable=0x3, ref=1, rise=0, recip=round(2**32 / (period / 2)),
+                                    phase0=start, period0=round(period / 2 * 2**24))
+        alofi.start()
+        segments, _ = alofi.intake(0, records)
+        results = [result for segment in segments for result in alofi.replay(0, segment)]
+        self.assertEqual(len(results), 201)
+        self.assertEqual({result.tie for result in results}, {0, 7 * PS})
+        self.assertEqual(alofi.channels[0].index, 200)
+
+
+if __name__ == "__main__":
+    unittest.main(verbosity=2)
