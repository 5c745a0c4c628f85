# ============================================================================
# model.patch -- suspension in the settings and the forward model
# ============================================================================

--- a/model/case_files.py
+++ b/model/case_files.py
@@ -12,10 +12,13 @@
     ext.memh       80 bits   ext_step in 79:64, ext_data in 63:0
     sectors.memh   128 bits  first extrinsic beat in 127:96, first a priori beat
                              in 95:64 (all ones without a priori), first sample
-                             beat in 63:32, settings in 31:0
+                             beat in 63:32, settings in 31:0; 160 bits with the
+                             suspension fields in 159:128
 
 Byte k of the settings belongs to engine k, with TRACK_EN in bit 6 and
-INIT_OFFSET in bits 5:0.
+INIT_OFFSET in bits 5:0. Byte k of the suspension word holds engine k's
+suspension field N in bits 2:0. A case whose sectors all have N = 0 keeps the
+128-bit lines, so the base revision's cases read the same.
 """
 
 import os
@@ -28,16 +31,19 @@
 APR_DIGITS = 20
 EXT_DIGITS = 20
 SECTOR_DIGITS = 32
+SUSPEND_SECTOR_DIGITS = 40
 COUNT_DIGITS = 8
 
 TRACK_EN_RESET = 1
 INIT_OFFSET_RESET = 28
+SUSPEND_RESET = 0
 
 
 @dataclass
 class Settings:
     track_en: tuple = (TRACK_EN_RESET,) * N_ENGINES
     init_offset: tuple = (INIT_OFFSET_RESET,) * N_ENGINES
+    suspend: tuple = (SUSPEND_RESET,) * N_ENGINES
 
     def pack(self):
         word = 0
@@ -46,11 +52,18 @@
             word |= byte << (8 * k)
         return word
 
+    def pack_suspend(self):
+        word = 0
+        for k in range(N_ENGINES):
+            word |= (self.suspend[k] & 7) << (8 * k)
+        return word
+
     @classmethod
-    def unpack(cls, word):
+    def unpack(cls, word, suspend_word=0):
         track_en = tuple((word >> (8 * k + 6)) & 1 for k in range(N_ENGINES))
         init_offset = tuple((word >> (8 * k)) & 63 for k in range(N_ENGINES))
-        return cls(track_en, init_offset)
+        suspend = tuple((suspend_word >> (8 * k)) & 7 for k in range(N_ENGINES))
+        return cls(track_en, init_offset, suspend)
 
 
 @dataclass
@@ -97,7 +110,8 @@
     ext_index = 0
     for sector, beats in zip(sectors, ext_beats):
         apr_index = len(apr_words) if sector.apr else NO_APR_INDEX
-        sector_words.append(ext_index << 96
+        sector_words.append(sector.settings.pack_suspend() << 128
+                            | ext_index << 96
                             | apr_index << 64
                             | len(smp_words) << 32
                             | sector.settings.pack())
@@ -111,7 +125,10 @@
     write_memh(os.path.join(folder, "smp.memh"), smp_words, SMP_DIGITS)
     write_memh(os.path.join(folder, "apr.memh"), apr_words, APR_DIGITS)
     write_memh(os.path.join(folder, "ext.memh"), ext_words, EXT_DIGITS)
-    write_memh(os.path.join(folder, "sectors.memh"), sector_words, SECTOR_DIGITS)
+    sector_digits = SECTOR_DIGITS
+    if any(word >> 128 for word in sector_words):
+        sector_digits = SUSPEND_SECTOR_DIGITS
+    write_memh(os.path.join(folder, "sectors.memh"), sector_words, sector_digits)
 
 
 def read_case(folder):
@@ -128,11 +145,12 @@
         starts.append((word >> 96 & 0xFFFFFFFF,
                        word >> 64 & 0xFFFFFFFF,
                        word >> 32 & 0xFFFFFFFF,
-                       word & 0xFFFFFFFF))
+                       word & 0xFFFFFFFF,
+                       word >> 128 & 0xFFFFFFFF))
 
     sectors = []
     expected = []
-    for s, (ext_start, apr_start, smp_start, settings) in enumerate(starts):
+    for s, (ext_start, apr_start, smp_start, settings, suspend) in enumerate(starts):
         later = starts[s + 1:]
         smp_end = later[0][2] if later else n_smp
         ext_end = later[0][0] if later else n_ext
@@ -140,6 +158,6 @@
         if apr_start != NO_APR_INDEX:
             apr_end = next((x[1] for x in later if x[1] != NO_APR_INDEX), n_apr)
             apr = [split_step_word(w) for w in apr_words[apr_start:apr_end]]
-        sectors.append(Sector(smp_words[smp_start:smp_end], apr, Settings.unpack(settings)))
+        sectors.append(Sector(smp_words[smp_start:smp_end], apr, Settings.unpack(settings, suspend)))
         expected.append([split_step_word(w) for w in ext_words[ext_start:ext_end]])
     return sectors, expected
--- a/model/detector_model.py
+++ b/model/detector_model.py
@@ -56,6 +56,8 @@
 KNOWN_OTHER = 832
 KNOWN_OTHER_EXACT = -192
 OFFSET_MAX = 63
+SUSPEND_STEPS = 8
+STEP_COUNT_MAX = 63
 LLR_MAX = 31
 LAMBDA_BOUND = 2048
 
@@ -70,7 +72,7 @@
 EXT_LAST_WINDOW = 14
 EXT_APR_ERROR = 15
 
-FAULTS = ("tie_high", "offset_sign")
+FAULTS = ("tie_high", "offset_sign", "stale_step")
 
 
 class BoundError(AssertionError):
@@ -295,13 +297,41 @@
 class Engine:
     """One lane: forward recursion, warm-up, backward recursion and bit LLRs."""
 
-    def __init__(self, lane, selector, offset_sign=False):
+    def __init__(self, lane, selector, offset_sign=False, stale_step=False):
         self.lane = lane
         self.selector = selector
         self.offset_sign = offset_sign
+        self.stale_step = stale_step
+        self.step_count = 0
         self.held = ForwardWord(EQUAL, EQUAL, np.full(STATES, INIT_OFFSET_RESET))
 
     # ------------------------------------------------------------------------
+    # Update suspension
+    # ------------------------------------------------------------------------
+
+    def tracked(self, steps, settings):
+        """Whether the timing error of each step reaches the offset update.
+
+        Steps 0 to 8 N - 1 of the share are suspended. The share starts at
+        beat 0 of the sector, so the step index is the beat index. The
+        stale_step fault takes the suspension from the step count alone,
+        which at a share's first step still holds the previous share's.
+        """
+        track_en = settings.track_en[self.lane]
+        suspend = settings.suspend[self.lane]
+        result = []
+        for i, step in enumerate(steps):
+            suspended = i < SUSPEND_STEPS * suspend
+            if self.stale_step and step.valid:
+                suspended = self.step_count >> 3 < suspend
+                if step.first:
+                    self.step_count = 1
+                else:
+                    self.step_count = min(self.step_count + 1, STEP_COUNT_MAX)
+            result.append(bool(track_en) and not suspended)
+        return result
+
+    # ------------------------------------------------------------------------
     # Forward recursion
     # ------------------------------------------------------------------------
 
@@ -399,8 +429,9 @@
 
     def run_sector(self, steps, settings, apr_errors, dump=None, sector_number=0):
         """Extrinsic lane word of each valid step, keyed by step."""
-        track_en = settings.track_en[self.lane]
-        metrics = [StepMetrics(step, track_en) if step.valid else None for step in steps]
+        tracked = self.tracked(steps, settings)
+        metrics = [StepMetrics(step, track) if step.valid else None
+                   for step, track in zip(steps, tracked)]
         words = self.forward(steps, metrics, settings)
         n_windows = len(steps) // WINDOW
         if dump:
@@ -527,7 +558,8 @@
             raise ValueError(f"unknown faults {sorted(unknown)}")
         self.stats = Stats()
         selector = Selector(self.stats, tie_high="tie_high" in faults)
-        self.engines = [Engine(k, selector, offset_sign="offset_sign" in faults)
+        self.engines = [Engine(k, selector, offset_sign="offset_sign" in faults,
+                               stale_step="stale_step" in faults)
                         for k in range(N_ENGINES)]
         self.dump = dump
         self.sector_number = 0
