diff -ruN a/model/puw_model.py b/model/puw_model.py
--- a/model/puw_model.py	2026-12-23 05:54:14.393150270 +0000
+++ b/model/puw_model.py	2026-12-23 05:54:25.554282633 +0000
@@ -8,6 +8,13 @@
 START_HOLD = 4
 
 MANT = (255, 204, 170, 146)
+
+# Ceiling of the weight. ECO 1 raised it from 255 to 256, so that a full weight
+# of 256 returns the neutral's pT unchanged; every weight from 0 to 255 gives
+# what 1.0 gave. WEIGHT_MAX_1_0 is the released rule, which the bench vectors
+# in tests/cases still hold.
+WEIGHT_MAX = 256
+WEIGHT_MAX_1_0 = 255
 SUM_MAX = (1 << 28) - 1
 PT_MASK = (1 << 14) - 1
 
@@ -88,10 +95,17 @@
     return sum(1 for edge in edges if magnitude >= edge)
 
 
-def weight(log_code, pt, a, b, z_log, z_pt):
+def weight_sum(log_code, pt, a, b, z_log, z_pt):
+    """W = a*(L - zL) + b*(P - zP), before the shift and the clamp."""
     gev = min(pt >> 2, 255)
-    raw = a * (log_code - z_log) + b * (gev - z_pt)
-    return max(0, min(255, raw >> 4))
+    return a * (log_code - z_log) + b * (gev - z_pt)
+
+
+def weight(log_code, pt, a, b, z_log, z_pt, ceiling=None):
+    """w = clamp(W >> 4, 0, ceiling), with an arithmetic shift; WEIGHT_MAX unless told."""
+    if ceiling is None:
+        ceiling = WEIGHT_MAX
+    return max(0, min(ceiling, weight_sum(log_code, pt, a, b, z_log, z_pt) >> 4))
 
 
 # Calibration registers
@@ -143,21 +157,29 @@
             return False, 0 if write else self.sets[group][index - 4]
         return True, 0
 
-    def weighted_pt(self, neutral, charged, group):
+    def weight_terms(self, neutral, charged, group):
+        """(L, a, b, zL, zP) of a neutral: its log code and the SET entry of its group and bin."""
         total = row_sum(neutral, charged, self.annulus_min, self.annulus_max)
         code = log2_code(total)
         k = eta_bin(signed(self.center[group], 12), eta_of(neutral), self.edges[group])
         entry = self.sets[group][k]
-        a = signed(entry >> 24, 8)
-        b = signed(entry >> 16, 8)
+        return code, signed(entry >> 24, 8), signed(entry >> 16, 8), (entry >> 8) & 0xFF, entry & 0xFF
+
+    def raw_weight(self, neutral, charged, group):
+        """W >> 4 of a neutral, before the clamp."""
+        code, a, b, z_log, z_pt = self.weight_terms(neutral, charged, group)
+        return weight_sum(code, pt_of(neutral), a, b, z_log, z_pt) >> 4
+
+    def weighted_pt(self, neutral, charged, group, ceiling=None):
+        code, a, b, z_log, z_pt = self.weight_terms(neutral, charged, group)
         pt = pt_of(neutral)
-        w = weight(code, pt, a, b, (entry >> 8) & 0xFF, entry & 0xFF)
+        w = weight(code, pt, a, b, z_log, z_pt, ceiling)
         return (pt * w) >> 8
 
-    def output_word(self, neutral_valid, neutral, charged, group):
+    def output_word(self, neutral_valid, neutral, charged, group, ceiling=None):
         if not neutral_valid:
             return 0
-        return (neutral & ~PT_MASK) | self.weighted_pt(neutral, charged, group)
+        return (neutral & ~PT_MASK) | self.weighted_pt(neutral, charged, group, ceiling)
 
 
 REGISTER_ADDRESSES = (
diff -ruN a/model/test_puw_model.py b/model/test_puw_model.py
--- a/model/test_puw_model.py	2026-12-23 05:54:14.393607483 +0000
+++ b/model/test_puw_model.py	2026-12-23 05:55:07.385633840 +0000
@@ -90,14 +90,108 @@
 
 
 def test_weight_clamp_and_floor_shift():
-    assert pm.weight(223, 0, 127, 0, 0, 0) == 255
+    assert pm.weight(223, 0, 127, 0, 0, 0) == 256
+    assert pm.weight(223, 0, 127, 0, 0, 0, pm.WEIGHT_MAX_1_0) == 255
     assert pm.weight(0, 0, 127, 0, 255, 0) == 0
-    assert pm.weight(0, 0, 0, -128, 0, 255) == 255
+    assert pm.weight(0, 0, 0, -128, 0, 255) == 256
     assert pm.weight(1, 0, -1, 0, 0, 0) == 0
     assert pm.weight(0, 4 * 300, 0, 1, 0, 0) == 255 >> 4
     assert pm.weight(17, 0, 1, 0, 0, 0) == 1
 
 
+# ECO 1: the ceiling of 256
+
+def sweep_weight(w_raw):
+    """Slopes a -16, b 16, zL 10, zP 0 and L = 0 give W = 16 * (10 + P), so W >> 4 = 10 + P."""
+    pt = 4 * (w_raw - 10) + 3
+    return pm.weight(0, pt, -16, 16, 10, 0), pm.weight_sum(0, pt, -16, 16, 10, 0) >> 4
+
+
+def test_weight_at_the_ceiling():
+    assert [sweep_weight(x) for x in (253, 254, 255, 256, 257)] == \
+        [(253, 253), (254, 254), (255, 255), (256, 256), (256, 257)]
+    # The floor of the shift at the ceiling: W = 4095 and 4096
+    assert pm.weight_sum(0, 4 * 255, -1, 16, 15, 0) == 4095
+    assert pm.weight(0, 4 * 255, -1, 16, 15, 0) == 255
+    assert pm.weight_sum(0, 4 * 255, -1, 16, 16, 0) == 4096
+    assert pm.weight(0, 4 * 255, -1, 16, 16, 0) == 256
+    # The largest positive W, 65280, is 4080 after the shift
+    assert pm.weight_sum(0, 3, -128, -128, 255, 255) == 65280
+    assert pm.weight_sum(0, 3, -128, -128, 255, 255) >> 4 == 4080
+    assert pm.weight(0, 3, -128, -128, 255, 255) == 256
+    assert pm.weight(0, 3, -128, -128, 255, 255, pm.WEIGHT_MAX_1_0) == 255
+    # and the most negative, -65025, which the floor takes to -4065
+    assert pm.weight_sum(0, 4 * 255, 127, -128, 255, 0) == -65025
+    assert pm.weight_sum(0, 4 * 255, 127, -128, 255, 0) >> 4 == -4065
+    assert pm.weight(0, 4 * 255, 127, -128, 255, 0) == 0
+
+
+def test_weight_below_the_ceiling_is_unchanged():
+    rng = random.Random(11)
+    for _ in range(20000):
+        args = (rng.randrange(224), rng.randrange(1 << 14), rng.randrange(-128, 128), rng.randrange(-128, 128),
+                rng.randrange(256), rng.randrange(256))
+        new, old = pm.weight(*args), pm.weight(*args, ceiling=pm.WEIGHT_MAX_1_0)
+        raw = pm.weight_sum(*args) >> 4
+        assert new == (256 if raw >= 256 else old)
+        assert old == min(new, 255)
+
+
+FULL_SET = (((-32) & 0xFF) << 24) | (0 << 16) | (128 << 8) | 0   # W = 4096 at L = 0: w = 256
+TOP_SET = (((-16) & 0xFF) << 24) | (0 << 16) | (255 << 8) | 0    # W = 4080 at L = 0: w = 255
+PTS = (0, 1, 3, 4, 255, 256, 1023, 16383)
+
+
+def ceiling_registers(entry):
+    """Annulus at reset (no pair counts, L = 0), every bin of group 0 with the same SET."""
+    regs = pm.TileRegisters()
+    for k in range(4):
+        assert regs.access(True, 0x104 + k, entry) == (False, 0)
+    return regs
+
+
+def test_weighted_pt_at_full_weight():
+    regs = ceiling_registers(FULL_SET)
+    charged = [(True, pm.make_word(16383, 1, 1))] * 12
+    for pt in PTS:
+        neutral = pm.make_word(pt, -3, 7, 0x1555)
+        assert regs.raw_weight(neutral, charged, 0) == 256
+        assert regs.weighted_pt(neutral, charged, 0) == pt
+        assert regs.output_word(True, neutral, charged, 0) == neutral
+        assert regs.weighted_pt(neutral, charged, 0, pm.WEIGHT_MAX_1_0) == (pt * 255) >> 8
+
+
+def test_weighted_pt_at_255_is_1_0():
+    regs = ceiling_registers(TOP_SET)
+    for pt in PTS:
+        neutral = pm.make_word(pt, 5, -9, 0x2AAA)
+        assert regs.raw_weight(neutral, [], 0) == 255
+        assert regs.weighted_pt(neutral, [], 0) == (pt * 255) >> 8
+        assert regs.output_word(True, neutral, [], 0) == regs.output_word(True, neutral, [], 0, pm.WEIGHT_MAX_1_0)
+    assert [(pt * 255) >> 8 for pt in PTS] == [0, 0, 2, 3, 254, 255, 1019, 16319]
+
+
+def test_region_at_full_weight_leaves_every_word_unchanged():
+    rng = random.Random(5)
+    lane = pm.Lane()
+    lane.release()
+    for k in range(4):
+        lane.registers.access(True, 0x104 + k, FULL_SET)
+    for _ in range(4):
+        lane.step()
+    base = lane.cycle
+    neutrals = [pm.make_word(pt, rng.randrange(-512, 512), rng.randrange(-512, 512), rng.randrange(1 << 14))
+                for pt in PTS + (2, 8191, 16382, rng.randrange(1 << 14))]
+    for s in range(12):
+        lane.step(start=int(s == 0), neu_valid=1, neu_data=neutrals[s], chg_valid=1,
+                  chg_data=pm.make_word(rng.randrange(1 << 14), rng.randrange(-512, 512), rng.randrange(-512, 512)))
+    outs = {}
+    while lane.cycle < base + 32 + 12:
+        c = lane.cycle
+        outs[c] = lane.step()
+    assert [outs[base + 32 + s] for s in range(12)] == [(int(s == 0), 1, neutrals[s]) for s in range(12)]
+
+
 def test_registers_map():
     regs = pm.TileRegisters()
     assert regs.access(True, 0x000, 0xFFFFFFFF) == (False, 0)
@@ -201,10 +295,14 @@
 
 # Bench vectors
 
-def test_vectors_are_current(tmp_path):
+def test_vectors_are_current(tmp_path, monkeypatch):
+    # The vectors are 1.0's and stay frozen: they are what the generator writes
+    # with the released ceiling of 255.
+    monkeypatch.setattr(pm, "WEIGHT_MAX", pm.WEIGHT_MAX_1_0)
     spec = importlib.util.spec_from_file_location("make_vectors", os.path.join(CASES, "make_vectors.py"))
     generator = importlib.util.module_from_spec(spec)
     spec.loader.exec_module(generator)
+    assert generator.pm is pm
     generator.main(str(tmp_path))
     for name in ("random_writes.hex", "random_regions.hex"):
         assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name
@@ -232,6 +330,32 @@
         yield (header >> 40, (header >> 32) & 3, (header >> 12) & 0xFFF, words[base + 1:base + 13], charged)
 
 
+def test_vectors_differ_from_eco1_only_at_full_weight():
+    # Under ECO 1 an expected word of the vectors changes only where W >> 4
+    # reaches 256, and there to the neutral's own word. The bench checks the
+    # vectors with the 1.0 ceiling and the design with the new one.
+    words = read_hex("random_regions.hex")
+    node = vector_node()
+    valid_slots, full, changed = 0, 0, 0
+    for r, (lane, group, valid, neutrals, charged) in enumerate(vector_regions()):
+        regs = node.tiles[lane]
+        for s, word in enumerate(neutrals):
+            expected = words[1 + 37 * r + 25 + s]
+            assert regs.output_word(bool(valid >> s & 1), word, charged, group, pm.WEIGHT_MAX_1_0) == expected
+            new = regs.output_word(bool(valid >> s & 1), word, charged, group)
+            if not valid >> s & 1:
+                assert new == expected == 0
+                continue
+            valid_slots += 1
+            if regs.raw_weight(word, charged, group) >= 256:
+                full += 1
+                assert new == word
+                changed += new != expected
+            else:
+                assert new == expected
+    assert (valid_slots, full, changed) == (1338, 221, 216)
+
+
 def test_vectors_calibrate_every_register_of_every_tile():
     writes = read_hex("random_writes.hex")
     written = {word >> 32 for word in writes[1:1 + writes[0]]}
