diff -ruN a/model/alofi_model.py b/model/alofi_model.py
--- a/model/alofi_model.py
+++ b/model/alofi_model.py
@@ -14,7 +14,7 @@
 PATTERNS = 8
 
 ID_CODE = 0x71E0
-ID_VERSION = 0x01
+ID_VERSION = 0x02
 
 RB_HIST = 0
 RB_DDJ = 1
@@ -107,6 +107,7 @@
     lsq: list = field(default_factory=lambda: [0] * 5)
     ddj_sum: list = field(default_factory=lambda: [0] * PATTERNS)
     ddj_count: list = field(default_factory=lambda: [0] * PATTERNS)
+    saturated: bool = False
 
 
 class AlofiModel:
@@ -152,6 +153,8 @@
         predicted = (state.phase + step if forward else state.phase - step) & MASK64
         error = signed(time64 - predicted, 64)
         tie = sat32(error >> 16)
+        if forward and tie != error >> 16:
+            state.saturated = True
         if cfg.ref:
             if forward:
                 state.phase = predicted
@@ -229,6 +232,9 @@
                 return self.drop_count, 0, 0
             if index == 1:
                 raise ValueError("state word depends on timing")
+            if index == 2:
+                flags = sum(1 << c for c, state in enumerate(self.channels) if state.saturated)
+                return flags, 0, 0
             return 0, 0, 0
         if channel >= self.num_channels:
             if kind == RB_HIST:
diff -ruN a/model/test_alofi_model.py b/model/test_alofi_model.py
--- a/model/test_alofi_model.py
+++ b/model/test_alofi_model.py
@@ -153,6 +153,39 @@
         self.assertEqual(alofi.readback(model.RB_LSQ, 2, 5), (0, 0, 0))
         self.assertEqual(alofi.readback(model.RB_STATUS, 3, 2), (0, 0, 0))
 
+    def test_saturation_flags(self):
+        alofi = model.AlofiModel()
+        alofi.config = model.Config(ref=1, recip=1 << 25, period0=128 << 24, phase0=1000 << 32)
+        alofi.start()
+
+        # Saturate channel 2 only, 49 ns after the start phase
+        results = alofi.replay(2, [(50000 * PS, 1), (50256 * PS, 0)])
+        self.assertEqual([r.tie for r in results], [(1 << 31) - 1] * 2)
+        alofi.replay(0, [(1000 * PS, 1), (1256 * PS, 0)])
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 2), (0b0100, 0, 0))
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 3), (0, 0, 0))
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 127), (0, 0, 0))
+
+        # Clear the flag with START
+        alofi.start()
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 2), (0, 0, 0))
+
+    def test_backward_pass_sets_no_flag(self):
+        alofi = model.AlofiModel()
+        alofi.config = model.Config(ref=1)
+        state = alofi.channels[1]
+        alofi.clock_step(state, 50000 * PS, 0, False, False)
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 2), (0, 0, 0))
+        alofi.clock_step(state, 50000 * PS, 0, True, False)
+        self.assertEqual(alofi.readback(model.RB_STATUS, 0, 2), (0b0010, 0, 0))
+
+    def test_flags_of_two_channels(self):
+        alofi = model.AlofiModel(num_channels=2)
+        alofi.config = model.Config(ref=1)
+        for state in alofi.channels:
+            alofi.clock_step(state, 50000 * PS, 0, True, False)
+        self.assertEqual(alofi.readback(model.RB_STATUS, 3, 2), (0b0011, 0, 0))
+
     def test_ddj_count_saturates(self):
         alofi = model.AlofiModel()
         alofi.config = model.Config(ref=1, recip=1 << 25, period0=128 << 24, phase0=1000 << 32)
