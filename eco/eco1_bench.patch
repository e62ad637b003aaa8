diff -ruN a/tb/puw_ref_pkg.sv b/tb/puw_ref_pkg.sv
--- a/tb/puw_ref_pkg.sv	2026-12-23 05:54:14.394119429 +0000
+++ b/tb/puw_ref_pkg.sv	2026-12-23 06:49:50.991422159 +0000
@@ -12,6 +12,12 @@
 
   localparam longint SUM_MAX = (64'd1 << 28) - 1;
 
+  // Ceiling of the weight: ECO 1 raised it from 255 to 256, so that a full
+  // weight returns the neutral's pT unchanged. The vectors in tests/cases are
+  // 1.0's and are checked with WEIGHT_MAX_1_0.
+  localparam int WEIGHT_MAX     = 256;
+  localparam int WEIGHT_MAX_1_0 = 255;
+
   // Register index: 0 ANNULUS_MIN, 1 ANNULUS_MAX, 2 + 8g + i for 0x100 + 16g + i
   localparam int IDX_NONE  = -1;
   localparam int IDX_START = -2;
@@ -136,47 +142,74 @@
     return int'(magnitude >= edge0) + int'(magnitude >= edge1) + int'(magnitude >= edge2);
   endfunction
 
-  function automatic int weight(int log_code, int pt, logic [31:0] entry);
+  // W = a*(L - zL) + b*(P - zP), before the shift and the clamp
+  function automatic int weight_sum(int log_code, int pt, logic [31:0] entry);
     /* verilator no_inline_task */
-    int a, b, z_log, z_pt, gev, raw, w;
+    int a, b, z_log, z_pt, gev;
     a = int'($signed(entry[31:24]));
     b = int'($signed(entry[23:16]));
     z_log = int'(entry[15:8]);
     z_pt = int'(entry[7:0]);
     gev = pt >> 2;
     if (gev > 255) gev = 255;
-    raw = a * (log_code - z_log) + b * (gev - z_pt);
-    w = raw >>> 4;
+    return a * (log_code - z_log) + b * (gev - z_pt);
+  endfunction
+
+  // w = clamp(W >> 4, 0, ceiling), the shift arithmetic
+  function automatic int weight(int log_code, int pt, logic [31:0] entry, int ceiling = WEIGHT_MAX);
+    /* verilator no_inline_task */
+    int w;
+    w = weight_sum(log_code, pt, entry) >>> 4;
     if (w < 0) w = 0;
-    if (w > 255) w = 255;
+    if (w > ceiling) w = ceiling;
     return w;
   endfunction
 
-  // Weighted pT of one neutral with calibration group g of a tile image
-  function automatic int weighted_pt(word_t neutral, words_t charged, logic [SLOTS-1:0] charged_valid,
-                                     int group, cal_t cal);
+  // W of one neutral with calibration group g of a tile image
+  function automatic int neutral_weight_sum(word_t neutral, words_t charged, logic [SLOTS-1:0] charged_valid,
+                                            int group, cal_t cal);
     /* verilator no_inline_task */
     longint total;
-    int base, k, w, center;
+    int base, k, center;
     total = row_sum(neutral, charged, charged_valid, int'(cal[0][14:0]), int'(cal[1][14:0]));
     base = 2 + 8 * group;
     center = int'($signed(cal[base][11:0]));
     k = eta_bin(center, eta_of(neutral), int'(cal[base + 1][11:0]), int'(cal[base + 2][11:0]),
                 int'(cal[base + 3][11:0]));
-    w = weight(log2_code(total), pt_of(neutral), cal[base + 4 + k]);
-    return (pt_of(neutral) * w) >> 8;
+    return weight_sum(log2_code(total), pt_of(neutral), cal[base + 4 + k]);
   endfunction
 
-  function automatic word_t output_word(logic neutral_valid, word_t neutral, words_t charged,
-                                        logic [SLOTS-1:0] charged_valid, int group, cal_t cal);
+  // The output word of a valid neutral from its W: (pT_n * w) >> 8 in bits 13:0,
+  // which at w = 256 is pT_n itself
+  function automatic word_t word_from_sum(word_t neutral, int sum, int ceiling = WEIGHT_MAX);
     /* verilator no_inline_task */
     word_t out;
-    if (!neutral_valid) return '0;
+    int w;
+    w = sum >>> 4;
+    if (w < 0) w = 0;
+    if (w > ceiling) w = ceiling;
     out = neutral;
-    out[13:0] = 14'(weighted_pt(neutral, charged, charged_valid, group, cal));
+    out[13:0] = 14'((pt_of(neutral) * w) >> 8);
     return out;
   endfunction
 
+  // Weighted pT of one neutral with calibration group g of a tile image
+  function automatic int weighted_pt(word_t neutral, words_t charged, logic [SLOTS-1:0] charged_valid,
+                                     int group, cal_t cal, int ceiling = WEIGHT_MAX);
+    /* verilator no_inline_task */
+    word_t out;
+    out = word_from_sum(neutral, neutral_weight_sum(neutral, charged, charged_valid, group, cal), ceiling);
+    return int'(out[13:0]);
+  endfunction
+
+  function automatic word_t output_word(logic neutral_valid, word_t neutral, words_t charged,
+                                        logic [SLOTS-1:0] charged_valid, int group, cal_t cal,
+                                        int ceiling = WEIGHT_MAX);
+    /* verilator no_inline_task */
+    if (!neutral_valid) return '0;
+    return word_from_sum(neutral, neutral_weight_sum(neutral, charged, charged_valid, group, cal), ceiling);
+  endfunction
+
   // Repeatable random numbers, independent of the simulator's generator
   function automatic logic [31:0] next_random(logic [31:0] state);
     /* verilator no_inline_task */
diff -ruN a/tb/puw_tb.sv b/tb/puw_tb.sv
--- a/tb/puw_tb.sv	2026-12-23 05:54:14.394183271 +0000
+++ b/tb/puw_tb.sv	2026-12-23 06:50:26.433565508 +0000
@@ -16,6 +16,8 @@
   localparam int GEN_RANDOM = 1;
   localparam int GEN_EMPTY  = 2;
   localparam int GEN_FILE   = 3;
+  localparam int GEN_DIRECT = 4;
+  localparam int DIRECT_MAX = 8;
 
   localparam int READ_BACK [5] = '{1, 6, 13, 20, 33};
 
@@ -95,6 +97,7 @@
   int      checked_valid;
   int      checked_nonzero;
   int      checked_window;
+  int      checked_lane [LANES];
   int      frames_executed;
   int      frames_failed;
   int      reset_edges [4];
@@ -265,12 +268,17 @@
     return v;
   endfunction
 
-  function automatic bit neutral_matches(int t, int r, int s, word_t got, output word_t shown);
+  // The weight sum W of the version that an output matched, or NO_SUM when
+  // it matched none or only as a mix of two annulus bounds.
+  localparam int NO_SUM = 32'h8000_0000;
+
+  function automatic bit neutral_matches(int t, int r, int s, word_t got, output word_t shown,
+                                         output int matched_sum, output bit straddle);
     cal_t   cal;
     words_t charged;
     word_t  neutral, candidate;
-    int     low, pt, pt_min, pt_max;
-    bit     mixed_annulus;
+    int     low, pt, pt_min, pt_max, sum;
+    bit     mixed_annulus, matched, saw_full, saw_below;
 
     neutral = region_neu[t][r % REGIONS][s];
     for (int i = 0; i < SLOTS; i++) charged[i] = region_chg[t][r % REGIONS][i];
@@ -279,18 +287,33 @@
     pt_min = 1 << 14;
     pt_max = -1;
     mixed_annulus = 1'b0;
+    matched = 1'b0;
+    saw_full = 1'b0;
+    saw_below = 1'b0;
+    matched_sum = NO_SUM;
     shown = '0;
     for (int v = low; v <= version_last[t]; v++) begin
       for (int i = 0; i < CAL_REGS; i++) cal[i] = cal_version[t][v % VERSIONS][i];
-      candidate = output_word(1'b1, neutral, charged, region_cv[t][r % REGIONS],
-                              region_group[t][r % REGIONS], cal);
-      shown = candidate;
-      if (candidate === got) return 1'b1;
+      sum = neutral_weight_sum(neutral, charged, region_cv[t][r % REGIONS], region_group[t][r % REGIONS], cal);
+      candidate = word_from_sum(neutral, sum);
+      // Versions on both sides of the ceiling: one at w = 256 and one below
+      // it with another output
+      if ((sum >>> 4) >= WEIGHT_MAX) saw_full = 1'b1;
+      else if (candidate[13:0] != neutral[13:0]) saw_below = 1'b1;
+      if (!matched) begin
+        shown = candidate;
+        if (candidate === got) begin
+          matched = 1'b1;
+          matched_sum = sum;
+        end
+      end
       pt = int'(candidate[13:0]);
       if (pt < pt_min) pt_min = pt;
       if (pt > pt_max) pt_max = pt;
       if (v > low && version_annulus[t][v % VERSIONS]) mixed_annulus = 1'b1;
     end
+    straddle = saw_full && saw_below;
+    if (matched) return 1'b1;
     // A row sum may mix the old and new annulus bound pair by pair, which
     // lands between the two results.
     if (mixed_annulus && got[47:14] === neutral[47:14] && !$isunknown(got[13:0])
@@ -298,6 +321,109 @@
     return 1'b0;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // ECO 1: the weight's ceiling of 256. Every tally comes from what the bench
+  // drove and wrote and what left out_data: the W of the calibration version
+  // that each checked output matched.
+
+  localparam int RAW_POINTS [5] = '{254, 255, 256, 257, 4080};
+  localparam int SUM_POINTS [2] = '{4095, 4096};
+  localparam int PT_POINTS  [7] = '{1, 3, 4, 255, 256, 1023, 16383};
+
+  int raw_seen [5];
+  int sum_seen [2];
+  int pt_full_seen [7];
+  int pt_top_seen [7];
+  int full_seen;
+  int full_differs;
+  int top_seen;
+  int whole_full;
+  int whole_top;
+  int tally_region [LANES];
+  int tally_full_slots [LANES];
+  int tally_top_slots [LANES];
+  int cross_window;
+  int cross_old;
+  int cross_new;
+
+  function automatic void clear_ceiling_tally();
+    foreach (raw_seen[i]) raw_seen[i] = 0;
+    foreach (sum_seen[i]) sum_seen[i] = 0;
+    foreach (pt_full_seen[i]) pt_full_seen[i] = 0;
+    foreach (pt_top_seen[i]) pt_top_seen[i] = 0;
+    full_seen = 0;
+    full_differs = 0;
+    top_seen = 0;
+    whole_full = 0;
+    whole_top = 0;
+    cross_window = 0;
+    cross_old = 0;
+    cross_new = 0;
+    for (int t = 0; t < LANES; t++) begin
+      tally_region[t] = -1;
+      tally_full_slots[t] = 0;
+      tally_top_slots[t] = 0;
+    end
+  endfunction
+
+  function automatic void note_ceiling(int t, int r, int s, word_t got, int sum, bit straddle);
+    word_t neutral, old_word;
+    int    w, pt;
+    neutral = region_neu[t][r % REGIONS][s];
+    pt = pt_of(neutral);
+    if (tally_region[t] != r) begin
+      tally_region[t] = r;
+      tally_full_slots[t] = 0;
+      tally_top_slots[t] = 0;
+    end
+    if (straddle) begin
+      cross_window++;
+      if (sum != NO_SUM && (sum >>> 4) >= WEIGHT_MAX) cross_new++;
+      else if (sum != NO_SUM) cross_old++;
+    end
+    if (sum == NO_SUM) return;
+    foreach (RAW_POINTS[i]) if ((sum >>> 4) == RAW_POINTS[i]) raw_seen[i]++;
+    foreach (SUM_POINTS[i]) if (sum == SUM_POINTS[i]) sum_seen[i]++;
+    w = sum >>> 4;
+    if (w < 0) w = 0;
+    if (w > WEIGHT_MAX) w = WEIGHT_MAX;
+    old_word = word_from_sum(neutral, sum, WEIGHT_MAX_1_0);
+    if (w == WEIGHT_MAX) begin
+      full_seen++;
+      if (got !== neutral)
+        report_error($sformatf("cycle %0d lane %0d slot %0d: w = 256 changed the word %h to %h", cycle, t, s, neutral, got));
+      else tally_full_slots[t]++;
+      if (old_word !== neutral) full_differs++;
+      foreach (PT_POINTS[i]) if (pt == PT_POINTS[i]) pt_full_seen[i]++;
+    end else begin
+      // Below the ceiling the output is 1.0's
+      if (got !== old_word)
+        report_error($sformatf("cycle %0d lane %0d slot %0d: w = %0d gave %h, 1.0 gave %h", cycle, t, s, w, got, old_word));
+      if (w == WEIGHT_MAX_1_0) begin
+        top_seen++;
+        tally_top_slots[t]++;
+        foreach (PT_POINTS[i]) if (pt == PT_POINTS[i]) pt_top_seen[i]++;
+      end
+    end
+    if (s == SLOTS - 1) begin
+      if (tally_full_slots[t] == SLOTS) whole_full++;
+      if (tally_top_slots[t] == SLOTS) whole_top++;
+    end
+  endfunction
+
+  function automatic void print_ceiling();
+    $display("ceiling: W >> 4 = 254 in %0d neutrals, 255 in %0d, 256 in %0d, 257 in %0d, 4080 in %0d; W = 4095 in %0d, 4096 in %0d",
+             raw_seen[0], raw_seen[1], raw_seen[2], raw_seen[3], raw_seen[4], sum_seen[0], sum_seen[1]);
+    $display("ceiling: w = 256 in %0d neutrals, every word unchanged, %0d of them unlike 1.0's; pT 1, 3, 4, 255, 256, 1023, 16383 in %0d, %0d, %0d, %0d, %0d, %0d, %0d",
+             full_seen, full_differs, pt_full_seen[0], pt_full_seen[1], pt_full_seen[2], pt_full_seen[3],
+             pt_full_seen[4], pt_full_seen[5], pt_full_seen[6]);
+    $display("ceiling: w = 255 in %0d neutrals, each 1.0's output; pT 1, 3, 4, 255, 256, 1023, 16383 in %0d, %0d, %0d, %0d, %0d, %0d, %0d",
+             top_seen, pt_top_seen[0], pt_top_seen[1], pt_top_seen[2], pt_top_seen[3], pt_top_seen[4],
+             pt_top_seen[5], pt_top_seen[6]);
+    $display("ceiling: %0d whole regions of twelve at w = 256 left unchanged, %0d at w = 255; %0d neutrals in flight across the ceiling during a write (%0d took the value below it, %0d w = 256)",
+             whole_full, whole_top, cross_window, cross_old, cross_new);
+  endfunction
+
   // Stimulus reach, per lane: leading one and mantissa of counted pairs,
   // slot pairs counted at a short distance, and group and bin of neutrals
   // weighted with a nonzero slope
@@ -374,6 +500,8 @@
     logic        exp_start, exp_valid;
     logic        got_start, got_valid;
     word_t       got_data, shown;
+    int          matched_sum;
+    bit          straddle;
 
     got_start = out_start[t];
     got_valid = out_valid[t];
@@ -412,9 +540,11 @@
     end else if (!exp_valid && got_data !== '0) begin
       report_error($sformatf("cycle %0d lane %0d: out_data %h while out_valid is low", cycle, t, got_data));
     end else if (exp_valid) begin
-      ok = neutral_matches(t, r, s, got_data, shown);
+      ok = neutral_matches(t, r, s, got_data, shown, matched_sum, straddle);
       if (!lost) note_stimulus(t, r, s);
+      if (ok && !lost) note_ceiling(t, r, s, got_data, matched_sum, straddle);
       checked_valid++;
+      checked_lane[t]++;
       if (got_data[13:0] != 0) checked_nonzero++;
       if (!ok) report_error($sformatf("cycle %0d lane %0d region start %0d slot %0d group %0d: out_data %h, expected %h",
                                       cycle, t, region_start[t][r % REGIONS], s,
@@ -477,6 +607,15 @@
   logic [11:0] force_chg;
   logic [1:0]  force_group;
 
+  // Regions that a run lays out slot by slot, in order for each lane
+  word_t       direct_neu [LANES][DIRECT_MAX][SLOTS];
+  word_t       direct_chg [LANES][DIRECT_MAX][SLOTS];
+  logic [11:0] direct_nv [LANES][DIRECT_MAX];
+  logic [11:0] direct_cv [LANES][DIRECT_MAX];
+  int          direct_group [LANES][DIRECT_MAX];
+  int          direct_total [LANES];
+  int          direct_next [LANES];
+
   logic [63:0] file_writes [0:511];
   logic [63:0] file_regions [0:8191];
   int          file_region_total;
@@ -601,6 +740,17 @@
         end
         gen_file_next[t]++;
       end
+    end else if (gen_mode[t] == GEN_DIRECT) begin
+      if (direct_next[t] < direct_total[t]) begin
+        gen_group[t] = direct_group[t][direct_next[t]];
+        gen_nv[t] = direct_nv[t][direct_next[t]];
+        gen_cv[t] = direct_cv[t][direct_next[t]];
+        for (int s = 0; s < SLOTS; s++) begin
+          gen_neu[t][s] = direct_neu[t][direct_next[t]][s];
+          gen_chg[t][s] = direct_chg[t][direct_next[t]][s];
+        end
+        direct_next[t]++;
+      end
     end else begin
       kind = gen_dense ? KIND_FULL : rand_below(12);
       if (kind > KIND_CLUSTER) kind = kind < 9 ? KIND_CLUSTER : KIND_LIGHT;
@@ -1055,9 +1205,13 @@
     int          file_count [LANES];
     cal_t        cal;
     words_t      charged;
-    word_t       expected, got;
+    word_t       expected, got, eco;
     logic [63:0] header;
+    int          vector_valid, vector_full, vector_changed;
 
+    vector_valid = 0;
+    vector_full = 0;
+    vector_changed = 0;
     $readmemh("tests/cases/random_writes.hex", file_writes);
     $readmemh("tests/cases/random_regions.hex", file_regions);
     total = int'(file_writes[0]);
@@ -1075,13 +1229,34 @@
       for (int s = 0; s < SLOTS; s++) charged[s] = file_regions[base + 13 + s][47:0];
       for (int s = 0; s < SLOTS; s++) begin
         expected = file_regions[base + 25 + s][47:0];
+        // The vectors hold 1.0's outputs: with the 1.0 ceiling they check all
+        // the arithmetic but the ceiling, and ECO 1 changes exactly the slots
+        // at w = 256, to the neutral's own word.
         got = output_word(header[12 + s], file_regions[base + 1 + s][47:0], charged, header[11:0],
-                          int'(header[33:32]), cal);
+                          int'(header[33:32]), cal, WEIGHT_MAX_1_0);
         if (got !== expected)
           report_error($sformatf("vector region %0d slot %0d: bench reference %h, model %h", r, s, got, expected));
+        if (header[12 + s]) begin
+          vector_valid++;
+          eco = output_word(1'b1, file_regions[base + 1 + s][47:0], charged, header[11:0], int'(header[33:32]), cal);
+          if ((neutral_weight_sum(file_regions[base + 1 + s][47:0], charged, header[11:0], int'(header[33:32]), cal) >>> 4)
+              >= WEIGHT_MAX) begin
+            vector_full++;
+            if (eco !== file_regions[base + 1 + s][47:0])
+              report_error($sformatf("vector region %0d slot %0d: w = 256 gives %h", r, s, eco));
+            if (eco !== expected) vector_changed++;
+          end else if (eco !== expected) begin
+            report_error($sformatf("vector region %0d slot %0d: below the ceiling %h, 1.0 %h", r, s, eco, expected));
+          end
+        end
       end
     end
 
+    $display("vectors: %0d valid neutrals, %0d at w = 256 under ECO 1, %0d of them with a new output",
+             vector_valid, vector_full, vector_changed);
+    if (vector_valid != 1338 || vector_full != 221 || vector_changed != 216)
+      report_error("vectors: 1338 valid neutrals, 221 at w = 256 and 216 changed expected");
+
     for (int t = 0; t < LANES; t++) gen_file_next[t] = 0;
     for (int t = 0; t < LANES; t++) begin
       file_count[t] = 0;
@@ -1112,6 +1287,128 @@
     lanes(12'h010, GEN_RANDOM, 2, 20);
     lanes_drain();
     expect_count("weighted neutrals", checked_valid, 100);
+    ceiling_directed();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // ECO 1 directed cases. With the annulus bounds at reset no pair counts, so
+  // L = 0 and W = -a*zL + b*(P - zP) is set by the SET entry and the neutral's
+  // pT alone.
+
+  // W = 4096 for any pT: w = 256
+  function automatic logic [31:0] set_full();
+    return set_word(-32, 0, 128, 0);
+  endfunction
+
+  // W = 4080 for any pT: w = 255
+  function automatic logic [31:0] set_top();
+    return set_word(-16, 0, 255, 0);
+  endfunction
+
+  // An eta whose |eta| lies in bin k of the edges 100, 200 and 300
+  function automatic int eta_in_bin(int k);
+    int magnitude;
+    case (k)
+      0:       magnitude = rand_below(100);
+      1:       magnitude = 100 + rand_below(100);
+      2:       magnitude = 200 + rand_below(100);
+      default: magnitude = 300 + rand_below(212);
+    endcase
+    return rand_below(2) == 0 ? magnitude : -magnitude;
+  endfunction
+
+  function automatic void add_direct(int t, int group, logic [11:0] nv, logic [11:0] cv, words_t neu, words_t chg);
+    int n;
+    n = direct_total[t];
+    if (n >= DIRECT_MAX) begin
+      report_error("bench: too many directed regions");
+      return;
+    end
+    direct_group[t][n] = group;
+    direct_nv[t][n] = nv;
+    direct_cv[t][n] = cv;
+    for (int s = 0; s < SLOTS; s++) begin
+      direct_neu[t][n][s] = neu[s];
+      direct_chg[t][n][s] = chg[s];
+    end
+    direct_total[t]++;
+  endfunction
+
+  function automatic void random_charged(output words_t chg);
+    for (int s = 0; s < SLOTS; s++) chg[s] = random_word(KIND_EXTREME);
+  endfunction
+
+  // The directed cases on every tile, each tile asleep before them. Group 0
+  // has its bins at |eta| 100, 200 and 300, and W around the ceiling, one
+  // slot for each point:
+  //   bin 0: a -16, b 16, zL 10, zP 0       W >> 4 = 10 + P (253 to 257)
+  //   bin 1: a -1, b 16, zL 15, zP 0        W = 15 + 16P (4079, 4095)
+  //   bin 2: a -1, b 16, zL 16, zP 0        W = 16 + 16P (4080, 4096)
+  //   bin 3: a -128, b -128, zL 255, zP 255 W = 65280 at P = 0, the largest
+  // Groups 1 to 3 use bin 3 alone (edges 0): W 4096 (w 256), W 4080 (w 255)
+  // and W 4097 (w 256). One region of twelve valid neutrals, among them pT 1,
+  // 3, 4, 255, 256, 1023 and 16383, goes through groups 1, 2 and 3 back to
+  // back behind the sweep region. Then three regions, 64 cycles apart, with
+  // a single valid slot (5, 11, 0), so that the tile sleeps before each and
+  // after its one slot.
+  task automatic ceiling_directed();
+    localparam int SWEEP_BIN [SLOTS] = '{0, 0, 0, 0, 1, 2, 3, 3, 1, 2, 3, 0};
+    localparam int WHOLE_PT [11] = '{1, 3, 4, 255, 256, 1023, 16383, 0, 2, 8191, 16382};
+    words_t neu, chg;
+    int     low, pt [SLOTS], lone_before [LANES];
+
+    for (int t = 0; t < LANES; t++) begin
+      ring_write(16'(t << 12 | 'h001), 0);
+      ring_write(16'(t << 12 | 'h101), 100);
+      ring_write(16'(t << 12 | 'h102), 200);
+      ring_write(16'(t << 12 | 'h103), 300);
+      ring_write(16'(t << 12 | 'h104), set_word(-16, 16, 10, 0));
+      ring_write(16'(t << 12 | 'h105), set_word(-1, 16, 15, 0));
+      ring_write(16'(t << 12 | 'h106), set_word(-1, 16, 16, 0));
+      ring_write(16'(t << 12 | 'h107), set_word(-128, -128, 255, 255));
+      ring_write(16'(t << 12 | 'h117), set_full());
+      ring_write(16'(t << 12 | 'h127), set_top());
+      ring_write(16'(t << 12 | 'h137), set_word(-17, 0, 241, 0));
+
+      low = rand_below(4);
+      pt = '{4 * 244 + low, 4 * 245 + low, 4 * 246 + low, 4 * 247 + low, 1023, 1023, 3, 1,
+             4 * 254 + low, 4 * 254 + low, 16383, 4 * 243 + low};
+      for (int s = 0; s < SLOTS; s++) neu[s] = make_word(pt[s], eta_in_bin(SWEEP_BIN[s]), rand_below(1024) - 512);
+      random_charged(chg);
+      add_direct(t, 0, '1, '1, neu, chg);
+
+      for (int s = 0; s < SLOTS; s++)
+        neu[s] = make_word(s < 11 ? WHOLE_PT[s] : rand_below(16384), rand_below(1024) - 512, rand_below(1024) - 512);
+      random_charged(chg);
+      for (int g = 1; g < 4; g++) add_direct(t, g, '1, '1, neu, chg);
+
+      for (int s = 0; s < SLOTS; s++) neu[s] = make_word(1 + rand_below(16383), rand_below(181) - 90, rand_below(181) - 90);
+      add_direct(t, 1, 12'h020, 12'h000, neu, chg);
+      add_direct(t, 1, 12'h800, 12'h800, neu, chg);
+      add_direct(t, 1, 12'h001, 12'h000, neu, chg);
+    end
+    ring_drain();
+
+    lanes('1, GEN_DIRECT, 4, SLOTS);
+    lanes_drain();
+    for (int t = 0; t < LANES; t++) lone_before[t] = checked_lane[t];
+    lanes('1, GEN_DIRECT, 3, 64);
+    lanes_drain();
+
+    foreach (RAW_POINTS[i])
+      expect_count($sformatf("neutrals with W >> 4 = %0d", RAW_POINTS[i]), raw_seen[i], LANES);
+    foreach (SUM_POINTS[i]) expect_count($sformatf("neutrals with W = %0d", SUM_POINTS[i]), sum_seen[i], LANES);
+    foreach (PT_POINTS[i]) begin
+      expect_count($sformatf("neutrals with pT %0d at w = 256", PT_POINTS[i]), pt_full_seen[i], 2 * LANES);
+      expect_count($sformatf("neutrals with pT %0d at w = 255", PT_POINTS[i]), pt_top_seen[i], LANES);
+    end
+    expect_count("whole regions at w = 256", whole_full, 2 * LANES);
+    expect_count("whole regions at w = 255", whole_top, LANES);
+    expect_count("neutrals at w = 256 unlike 1.0's output", full_differs, 20 * LANES);
+    for (int t = 0; t < LANES; t++)
+      if (checked_lane[t] - lone_before[t] != 3)
+        report_error($sformatf("lane %0d: %0d weighted neutrals of single-slot regions, 3 expected", t,
+                               checked_lane[t] - lone_before[t]));
   endtask
 
   // Early starts at every offset inside a region, strays of each kind
@@ -1248,6 +1545,21 @@
 
     register_sweep(0, 5);
 
+    // The two tiles of each calibration bus stage answer back to back: all
+    // ones from the odd tile, then zeros and an error from the even one, so
+    // that an answer of one tile carried into the next access would show.
+    for (int j = 0; j < LANES / 2; j++) begin
+      ring_write(16'((2 * j + 1) << 12 | 'h137), 32'hFFFF_FFFF);
+      ring_write(16'((2 * j) << 12 | 'h137), 32'h0);
+      ring_read(16'((2 * j + 1) << 12 | 'h137));
+      ring_read(16'((2 * j) << 12 | 'h137));
+      ring_read(16'((2 * j + 1) << 12 | 'h137));
+      ring_read(16'((2 * j) << 12 | 'h0FF));
+      ring_read(16'((2 * j + 1) << 12 | 'h137));
+      ring_read(16'(((2 * j + 2) % LANES) << 12 | 'h000));
+    end
+    ring_drain();
+
     // One register of each other tile
     for (int tile = 6; tile < LANES; tile++) ring_write(16'(tile << 12) | 16'(reg_address(tile * 3 % CAL_REGS)), rand32());
     for (int tile = 6; tile < LANES; tile++) ring_read(16'(tile << 12) | 16'(reg_address(tile * 3 % CAL_REGS)));
@@ -1306,7 +1618,12 @@
     lanes_drain();
   endtask
 
-  // Writes during traffic, group registers on lane 0 and annulus bounds on lane 1
+  // Writes during traffic, group registers on lane 0 and annulus bounds on
+  // lane 1. Lanes 2 and 3 cross the weight's ceiling of 256 (ECO 1) with L = 0
+  // on tile 2: SET[0][3] from w 255 to w 256 and back, then EDGE2 of group 0
+  // moves the neutrals below |eta| 200 into bin 2 at w 256. Tile 3 has
+  // a -32, zL 128 (w = 256 - 2L): opening its annulus takes the weights from
+  // 256 to below it, and closing it takes them back.
   task automatic run_live_calibration();
     ring_write(16'h0001, 5000);
     ring_write(16'h0106, set_word(14, 6, 110, 4));
@@ -1314,26 +1631,39 @@
     ring_write(16'h0101, 60);
     ring_write(16'h1001, 4000);
     ring_write(16'h1107, set_word(20, 4, 100, 0));
+    ring_write(16'h2107, set_top());
+    ring_write(16'h2106, set_full());
+    ring_write(16'h3107, set_full());
     ring_drain();
 
-    lanes(12'h003, GEN_RANDOM, -1, SLOTS);
+    lanes(12'h00F, GEN_RANDOM, -1, SLOTS);
     wait_cycles(60);
     ring_write(16'h0106, set_word(30, -4, 90, 10));
     ring_write(16'h1001, 1200);
+    ring_write(16'h2107, set_full());
     repeat (30 + rand_below(8)) @(posedge ring_clk);
     ring_write(16'h0101, 20);
     ring_write(16'h1000, 600);
+    ring_write(16'h3001, 32767);
     repeat (30 + rand_below(8)) @(posedge ring_clk);
     ring_write(16'h0100, 32'h0000_0FB0);
     ring_write(16'h1001, 9000);
+    ring_write(16'h2107, set_top());
     repeat (30 + rand_below(8)) @(posedge ring_clk);
     ring_write(16'h0107, set_word(-20, 40, 0, 30));
     ring_write(16'h1000, 0);
+    ring_write(16'h2103, 200);
+    ring_write(16'h3001, 0);
     ring_drain();
     wait_cycles(100);
     stop_lanes();
     lanes_drain();
     expect_count("neutrals checked inside a write's window", checked_window, 20);
+    expect_count("neutrals in flight across the ceiling during a write", cross_window, 20);
+    expect_count("neutrals in flight across the ceiling weighted with the value below it", cross_old, 1);
+    expect_count("neutrals in flight across the ceiling weighted with w = 256", cross_new, 1);
+    expect_count("neutrals at w = 256", full_seen, 100);
+    expect_count("neutrals at w = 255", top_seen, 100);
   endtask
 
   task automatic run_compute_reset();
@@ -1703,6 +2033,7 @@
     checked_valid = 0;
     checked_nonzero = 0;
     checked_window = 0;
+    foreach (checked_lane[t]) checked_lane[t] = 0;
     frames_executed = 0;
     frames_failed = 0;
     for (int i = 0; i < 4; i++) reset_edges[i] = 0;
@@ -1780,7 +2111,10 @@
       gen_file_next[t] = 0;
       gen_nv[t] = '0;
       gen_cv[t] = '0;
+      direct_total[t] = 0;
+      direct_next[t] = 0;
     end
+    clear_ceiling_tally();
     for (int i = 0; i < DEPTH; i++) begin
       ring_hist_frame[i] = 1'b0;
       ring_hist_data[i] = '0;
@@ -1825,6 +2159,7 @@
     lanes_drain();
 
     expect_count("regions out", max_latency, 1);
+    print_ceiling();
     finished = 1'b1;
     $display("checked %0d weighted neutrals (%0d nonzero, %0d inside write windows), %0d ring frames executed (%0d answered with error)",
              checked_valid, checked_nonzero, checked_window, frames_executed, frames_failed);
