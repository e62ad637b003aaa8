diff -ruN -x __pycache__ a/model/puw_model.py b/model/puw_model.py
--- a/model/puw_model.py	2026-12-24 19:00:03.444793389 +0000
+++ b/model/puw_model.py	2026-12-24 19:00:24.677334338 +0000
@@ -18,7 +18,7 @@
 SUM_MAX = (1 << 28) - 1
 PT_MASK = (1 << 14) - 1
 
-NODE_ADDRESS = 0x50
+NODE_ADDRESS = 0x52
 RING_LATENCY = 16
 
 # Register addresses within a tile
@@ -126,7 +126,11 @@
         self.count_stray = 0
 
     def access(self, write, address, data=0):
-        """Return (error, read data) and apply a write."""
+        """Return (error, read data) and apply a write.
+
+        A read of an address that holds no register gives zero and no error.
+        A write there, or to a counter, is refused and changes nothing.
+        """
         address &= 0xFFF
         if address in (ANNULUS_MIN, ANNULUS_MAX):
             if write:
@@ -155,7 +159,7 @@
             if write:
                 self.sets[group][index - 4] = data & 0xFFFFFFFF
             return False, 0 if write else self.sets[group][index - 4]
-        return True, 0
+        return bool(write), 0
 
     def weight_terms(self, neutral, charged, group):
         """(L, a, b, zL, zP) of a neutral: its log code and the SET entry of its group and bin."""
@@ -278,6 +282,12 @@
                 out[4:8] = list(value.to_bytes(4, "big"))
         return out
 
+    def leave(self, before, frame_bytes, after):
+        """Bytes of a strobe run as they leave the node, executed or passed on as they came."""
+        if self.executes(before, frame_bytes, after):
+            return self.answer(frame_bytes)
+        return list(frame_bytes)
+
     @staticmethod
     def executes(before, frame_bytes, after):
         """Whether a strobe run is executed: low before and after, our address, no flags."""
diff -ruN -x __pycache__ a/model/test_puw_model.py b/model/test_puw_model.py
--- a/model/test_puw_model.py	2026-12-24 19:00:03.445220836 +0000
+++ b/model/test_puw_model.py	2026-12-24 19:03:37.402007986 +0000
@@ -198,8 +198,8 @@
     assert regs.access(False, 0x000) == (False, 0x7FFF)
     assert regs.access(True, 0x002, 1) == (True, 0)
     assert regs.access(True, 0x108, 1) == (True, 0)
-    assert regs.access(False, 0x004) == (True, 0)
-    assert regs.access(False, 0x140) == (True, 0)
+    assert regs.access(False, 0x004) == (False, 0)
+    assert regs.access(False, 0x140) == (False, 0)
     assert regs.access(True, 0x137, 0xDEADBEEF) == (False, 0)
     assert regs.access(False, 0x137) == (False, 0xDEADBEEF)
     assert regs.access(True, 0x130, 0xFFFF) == (False, 0)
@@ -222,6 +222,100 @@
     assert not pm.Node.executes(False, flagged, False)
 
 
+# Release 1.5: unmapped reads and the node address
+
+GAP_ENDS = (0x004, 0x0FF, 0x108, 0x10F, 0x118, 0x11F, 0x128, 0x12F, 0x138, 0xFFF)
+
+
+def tile_state(regs):
+    return (regs.annulus_min, regs.annulus_max, list(regs.center), [list(e) for e in regs.edges],
+            [list(s) for s in regs.sets], regs.count_start, regs.count_stray)
+
+
+def filled_node():
+    """Every register of tiles 0 and 11 holds its own nonzero value, and the counters count."""
+    node = pm.Node()
+    for tile in (0, 11):
+        for index, address in enumerate(pm.REGISTER_ADDRESSES):
+            node.answer(pm.frame(tile << 12 | address, True, 0x5A5A0000 + 0x111 * (index + 1) + tile))
+        node.tiles[tile].count_start = 0x1234 + tile
+        node.tiles[tile].count_stray = 0xBEEF - tile
+    return node
+
+
+def test_gap_ends_are_unmapped():
+    mapped = set(pm.REGISTER_ADDRESSES) | {pm.COUNT_START, pm.COUNT_STRAY}
+    for address in GAP_ENDS:
+        assert address not in mapped
+    # each listed address borders a register or the end of the window
+    for low, high in zip(GAP_ENDS[::2], GAP_ENDS[1::2]):
+        assert low - 1 in mapped
+        assert high + 1 in mapped or high == 0xFFF
+        assert not mapped & set(range(low, high + 1))
+
+
+@pytest.mark.parametrize("tile", [0, 11])
+def test_unmapped_read_gives_zero_without_error(tile):
+    node = filled_node()
+    before = tile_state(node.tiles[tile])
+    for address in GAP_ENDS:
+        sent = pm.frame(tile << 12 | address, False, 0xCAFEF00D)
+        out = node.answer(sent)
+        assert out[1] == 0x40, hex(address)
+        assert out[4:] == [0, 0, 0, 0], hex(address)
+        assert out[:4] == sent[:1] + [0x40] + sent[2:4]
+    assert tile_state(node.tiles[tile]) == before
+
+
+@pytest.mark.parametrize("tile", [0, 11])
+def test_unmapped_and_counter_writes_are_refused(tile):
+    node = filled_node()
+    before = tile_state(node.tiles[tile])
+    for address in GAP_ENDS + (pm.COUNT_START, pm.COUNT_STRAY):
+        sent = pm.frame(tile << 12 | address, True, 0xFFFFFFFF)
+        out = node.answer(sent)
+        assert out[1] == 0x81, hex(address)
+        assert out[4:] == sent[4:]
+    assert tile_state(node.tiles[tile]) == before
+    # the read-back shows nothing changed
+    for address in GAP_ENDS:
+        assert node.answer(pm.frame(tile << 12 | address, False))[4:] == [0, 0, 0, 0]
+    assert node.answer(pm.frame(tile << 12 | pm.COUNT_START, False))[6:] == [0x12, 0x34 + tile]
+    assert node.answer(pm.frame(tile << 12 | pm.COUNT_STRAY, False))[6:] == [0xBE, 0xEF - tile]
+
+
+@pytest.mark.parametrize("select", [12, 13, 14, 15])
+def test_tile_select_above_eleven_is_refused(select):
+    node = filled_node()
+    for address in (0x000, 0x001, 0x004, 0x137, 0xFFF):
+        for write in (False, True):
+            sent = pm.frame(select << 12 | address, write, 0x01020304)
+            out = node.answer(sent)
+            assert out[1] == 0x80 | int(write)
+            assert out[4:] == sent[4:]
+
+
+def test_node_address_is_0x52():
+    assert pm.NODE_ADDRESS == 0x52
+    node = filled_node()
+    sent = pm.frame(0x0001, False, 0)
+    assert sent[0] == 0x52
+    assert node.leave(False, sent, False)[1] == 0x40
+    assert node.leave(False, sent, False)[4:] != [0, 0, 0, 0]
+
+
+# 0x50, the old address, is also the flip of bit 1
+@pytest.mark.parametrize("address", [0x52 ^ (1 << bit) for bit in range(8)], ids=lambda a: f"0x{a:02X}")
+def test_other_node_addresses_pass_unchanged(address):
+    node = filled_node()
+    before = [tile_state(t) for t in node.tiles]
+    for write in (False, True):
+        sent = pm.frame(0x0001, write, 0x00001111, node=address)
+        assert not pm.Node.executes(False, sent, False)
+        assert node.leave(False, sent, False) == sent
+    assert [tile_state(t) for t in node.tiles] == before
+
+
 # Lane rules
 
 def run_lane(lane, inputs, cycles):
