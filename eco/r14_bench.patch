--- a/tb/puw_tb.sv	2026-12-24 09:25:06.146512481 +0000
+++ b/tb/puw_tb.sv	2026-12-24 09:28:36.852732670 +0000
@@ -1287,6 +1287,7 @@
     lanes(12'h010, GEN_RANDOM, 2, 20);
     lanes_drain();
     expect_count("weighted neutrals", checked_valid, 100);
+    store_clear_directed();
     ceiling_directed();
   endtask
 
@@ -1411,6 +1412,58 @@
                                checked_lane[t] - lone_before[t]));
   endtask
 
+  // Store's first-slot clear, lane 9
+  task automatic store_clear_directed();
+    localparam int LANE = 9;
+    cal_t   cal;
+    words_t neu, chg, none;
+    word_t  lone;
+    int     checked_before;
+
+    ring_write(16'(LANE << 12 | 'h001), 9000);
+    ring_write(16'(LANE << 12 | 'h107), set_word(16, 0, 0, 0));
+    ring_drain();
+    for (int i = 0; i < CAL_REGS; i++) cal[i] = cal_now(LANE, i);
+
+    lone = make_word(16383, 0, 0);
+    for (int s = 0; s < SLOTS; s++) begin
+      none[s] = '0;
+      chg[s] = make_word(1000, 10 + 2 * s, 10);
+    end
+    if (weighted_pt(lone, none, '0, 0, cal) != 0)
+      report_error("bench: a neutral with no pair must give pT 0");
+    for (int c = 0; c < SLOTS - 1; c++)
+      if (weighted_pt(lone, chg, 12'(1 << c), 0, cal) == 0)
+        report_error($sformatf("bench: charged slot %0d left valid would not show", c));
+
+    neu = none;
+    neu[0] = lone;
+    add_direct(LANE, 0, 12'h001, 12'hFFF, neu, chg);
+    add_direct(LANE, 0, 12'h001, 12'h000, neu, none);
+    neu[0] = '0;
+    neu[8] = lone;
+    add_direct(LANE, 0, 12'h100, 12'h000, neu, none);
+    neu[8] = '0;
+    neu[0] = lone;
+    add_direct(LANE, 0, 12'h001, 12'h000, neu, none);
+    add_direct(LANE, 0, 12'h001, 12'hFFF, neu, chg);
+    add_direct(LANE, 0, 12'h001, 12'h000, neu, none);
+    neu[0] = '0;
+    neu[11] = lone;
+    add_direct(LANE, 0, 12'h800, 12'h000, neu, none);
+
+    checked_before = checked_lane[LANE];
+    lanes(12'(1 << LANE), GEN_DIRECT, 3, 64);
+    lanes_drain();
+    lanes(12'(1 << LANE), GEN_DIRECT, 4, SLOTS);
+    lanes_drain();
+    if (checked_lane[LANE] - checked_before != 7)
+      report_error($sformatf("lane %0d: %0d weighted neutrals of the store clear case, 7 expected", LANE,
+                             checked_lane[LANE] - checked_before));
+    direct_total[LANE] = 0;
+    direct_next[LANE] = 0;
+  endtask
+
   // Early starts at every offset inside a region, strays of each kind
   task automatic run_counters();
     int first, region_at;
