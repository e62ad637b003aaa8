`timescale 1ns/1ps

module puw_tb;

  import puw_ref_pkg::*;

  localparam int DEPTH       = 64;
  localparam int REGIONS     = 8;
  localparam int VERSIONS    = 16;
  localparam int START_CUT   = 4;
  localparam int SLOT_CUT    = 4;
  localparam int MAX_REPORTS = 40;
  localparam int WATCHDOG_NS = 300000;

  localparam int GEN_IDLE   = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_EMPTY  = 2;
  localparam int GEN_FILE   = 3;

  localparam int READ_BACK [5] = '{1, 6, 13, 20, 33};

  localparam int KIND_EMPTY      = 0;
  localparam int KIND_FULL       = 1;
  localparam int KIND_SATURATING = 2;
  localparam int KIND_EXTREME    = 3;
  localparam int KIND_TYPICAL    = 4;
  localparam int KIND_CLUSTER    = 5;
  localparam int KIND_LIGHT      = 6;

  // Ports
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic [7:0]    ring_in_data;
  logic          ring_in_frame;
  wire  [7:0]    ring_out_data;
  wire           ring_out_frame;
  logic [11:0]   cand_start;
  logic [23:0]   cand_region;
  logic [11:0]   cand_neu_valid;
  logic [575:0]  cand_neu_data;
  logic [11:0]   cand_chg_valid;
  logic [575:0]  cand_chg_data;
  wire  [11:0]   out_start;
  wire  [11:0]   out_valid;
  wire  [575:0]  out_data;
  logic          scan_en;
  logic [51:0]   scan_in;
  wire  [51:0]   scan_out;

  puw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cand_start     (cand_start),
    .cand_region    (cand_region),
    .cand_neu_valid (cand_neu_valid),
    .cand_neu_data  (cand_neu_data),
    .cand_chg_valid (cand_chg_valid),
    .cand_chg_data  (cand_chg_data),
    .out_start      (out_start),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string       test_name;
  int          seed;
  logic [31:0] rng_state;
  real         period_ns;
  realtime     half_high;
  realtime     half_low;
  int          errors;
  int          cycle;
  int          ring_cycle;
  realtime     clk_edge_ns;
  realtime     ring_edge_ns;
  bit          finished;

  // Figures and statistics
  int      max_latency;
  int      max_interval;
  int      intervals_seen;
  realtime window_start_ns;
  realtime window_end_ns;
  int      checked_valid;
  int      checked_nonzero;
  int      checked_window;
  int      frames_executed;
  int      frames_failed;
  int      reset_edges [4];

  function automatic logic [31:0] rand32();
    rng_state = next_random(rng_state);
    return rng_state;
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    half_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    cycle = -1;
    ring_cycle = -1;
    clk_edge_ns = 0;
    ring_edge_ns = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_ns = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Calibration versions and counters of each tile

  logic [31:0] cal_version [LANES][VERSIONS][CAL_REGS];
  realtime     version_out_ns [LANES][VERSIONS];
  bit          version_annulus [LANES][VERSIONS];
  int          version_last [LANES];
  logic [15:0] count_start [LANES];
  logic [15:0] count_stray [LANES];

  function automatic logic [31:0] cal_now(int tile, int index);
    return cal_version[tile][version_last[tile] % VERSIONS][index];
  endfunction

  // Regions whose slot 0 comes after out_ns see the new value, and regions
  // in flight before that may see either.
  function automatic void add_version(int tile, int index, logic [31:0] value, realtime out_ns);
    int from, to;
    from = version_last[tile] % VERSIONS;
    to = (version_last[tile] + 1) % VERSIONS;
    for (int i = 0; i < CAL_REGS; i++) cal_version[tile][to][i] = cal_version[tile][from][i];
    cal_version[tile][to][index] = value & reg_mask(index);
    version_out_ns[tile][to] = out_ns;
    version_annulus[tile][to] = (index < 2);
    version_last[tile]++;
  endfunction

  function automatic void clear_calibration();
    for (int t = 0; t < LANES; t++) begin
      version_last[t]++;
      for (int i = 0; i < CAL_REGS; i++) cal_version[t][version_last[t] % VERSIONS][i] = '0;
      version_out_ns[t][version_last[t] % VERSIONS] = $realtime;
      version_annulus[t][version_last[t] % VERSIONS] = 1'b0;
      count_start[t] = '0;
      count_stray[t] = '0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane model

  int      epoch;
  int      reset_fall_cycle;
  int      enable_cycle;
  int      check_from_cycle;
  realtime cpu_release_ns;
  bit      cpu_in_reset;

  bit          lane_started [LANES];
  int          lane_last_start [LANES];
  int          lane_region_count [LANES];
  int          owner_cycle [LANES][DEPTH];
  int          owner_region [LANES][DEPTH];
  int          region_start [LANES][REGIONS];
  int          region_epoch [LANES][REGIONS];
  int          region_group [LANES][REGIONS];
  realtime     region_start_ns [LANES][REGIONS];
  bit          region_back_to_back [LANES][REGIONS];
  word_t       region_neu [LANES][REGIONS][SLOTS];
  word_t       region_chg [LANES][REGIONS][SLOTS];
  logic [11:0] region_nv [LANES][REGIONS];
  logic [11:0] region_cv [LANES][REGIONS];
  int          start_fifo [LANES][16];
  int          start_head [LANES];
  int          start_tail [LANES];
  int          last_out_start [LANES];
  int          last_out_region [LANES];

  function automatic void model_lane(int t, logic start, logic [1:0] group, logic nv, word_t nd,
                                     logic cv, word_t cd);
    int r, s, slot_index;
    slot_index = cycle % DEPTH;
    owner_cycle[t][slot_index] = cycle;
    owner_region[t][slot_index] = -1;
    if (!rst_n || cycle < enable_cycle) return;

    if (start) begin
      if (!lane_started[t] || cycle - lane_last_start[t] >= SLOTS) begin
        r = ++lane_region_count[t];
        region_back_to_back[t][r % REGIONS] = lane_started[t] && (cycle - lane_last_start[t] == SLOTS);
        lane_started[t] = 1'b1;
        lane_last_start[t] = cycle;
        region_start[t][r % REGIONS] = cycle;
        region_epoch[t][r % REGIONS] = epoch;
        region_group[t][r % REGIONS] = int'(group);
        region_start_ns[t][r % REGIONS] = clk_edge_ns;
        region_nv[t][r % REGIONS] = '0;
        region_cv[t][r % REGIONS] = '0;
        start_fifo[t][start_tail[t] % 16] = cycle;
        start_tail[t]++;
      end else begin
        count_start[t]++;
      end
    end

    if (lane_started[t] && cycle - lane_last_start[t] < SLOTS) begin
      r = lane_region_count[t];
      s = cycle - lane_last_start[t];
      owner_region[t][slot_index] = r;
      region_neu[t][r % REGIONS][s] = nd;
      region_chg[t][r % REGIONS][s] = cd;
      region_nv[t][r % REGIONS][s] = nv;
      region_cv[t][r % REGIONS][s] = cv;
    end else begin
      count_stray[t] += 16'(nv) + 16'(cv);
    end
  endfunction

  // A region uses for certain every version whose write had left the node
  // before its slot 0, and may use any later one that exists by now.
  function automatic int first_version(int t, realtime start_ns);
    int v;
    v = version_last[t];
    while (v > 0 && version_last[t] - v < VERSIONS - 1 && version_out_ns[t][v % VERSIONS] > start_ns) v--;
    return v;
  endfunction

  function automatic bit neutral_matches(int t, int r, int s, word_t got, output word_t shown);
    cal_t   cal;
    words_t charged;
    word_t  neutral, candidate;
    int     low, pt, pt_min, pt_max;
    bit     mixed_annulus;

    neutral = region_neu[t][r % REGIONS][s];
    for (int i = 0; i < SLOTS; i++) charged[i] = region_chg[t][r % REGIONS][i];
    low = first_version(t, region_start_ns[t][r % REGIONS]);
    if (low != version_last[t]) checked_window++;
    pt_min = 1 << 14;
    pt_max = -1;
    mixed_annulus = 1'b0;
    shown = '0;
    for (int v = low; v <= version_last[t]; v++) begin
      for (int i = 0; i < CAL_REGS; i++) cal[i] = cal_version[t][v % VERSIONS][i];
      candidate = output_word(1'b1, neutral, charged, region_cv[t][r % REGIONS],
                              region_group[t][r % REGIONS], cal);
      shown = candidate;
      if (candidate === got) return 1'b1;
      pt = int'(candidate[13:0]);
      if (pt < pt_min) pt_min = pt;
      if (pt > pt_max) pt_max = pt;
      if (v > low && version_annulus[t][v % VERSIONS]) mixed_annulus = 1'b1;
    end
    // A row sum may mix the old and new annulus bound pair by pair, which
    // lands between the two results.
    if (mixed_annulus && got[47:14] === neutral[47:14] && !$isunknown(got[13:0])
        && int'(got[13:0]) >= pt_min && int'(got[13:0]) <= pt_max) return 1'b1;
    return 1'b0;
  endfunction

  // Stimulus reach, per lane: leading one and mantissa of counted pairs,
  // slot pairs counted at a short distance, and group and bin of neutrals
  // weighted with a nonzero slope
  bit seen_scale [LANES][15][4];
  bit seen_pair  [LANES][SLOTS][SLOTS];
  bit seen_bin   [LANES][4][4];

  function automatic void note_stimulus(int t, int r, int s);
    word_t neutral, charged;
    int    dr2, p, g, base, k;
    neutral = region_neu[t][r % REGIONS][s];
    for (int c = 0; c < SLOTS; c++) begin
      if (region_cv[t][r % REGIONS][c]) begin
        charged = region_chg[t][r % REGIONS][c];
        dr2 = delta_r2(neutral, charged);
        if (dr2 > int'(cal_now(t, 0)) && dr2 <= int'(cal_now(t, 1)) && pt_of(charged) != 0) begin
          p = lead_one(longint'(dr2));
          seen_scale[t][p][((dr2 << 2) >> p) & 3] = 1'b1;
          if (p < 9) seen_pair[t][s][c] = 1'b1;
        end
      end
    end
    g = region_group[t][r % REGIONS];
    base = 2 + 8 * g;
    k = eta_bin(int'($signed(cal_now(t, base)[11:0])), eta_of(neutral), int'(cal_now(t, base + 1)),
                int'(cal_now(t, base + 2)), int'(cal_now(t, base + 3)));
    if (cal_now(t, base + 4 + k)[31:24] != 0) seen_bin[t][g][k] = 1'b1;
  endfunction

  // Whether some pair inside the lane's annulus has leading one p and mantissa m
  function automatic bit scale_reachable(int t, int p, int m);
    int dr2;
    for (int de = 0; de < 128; de++)
      for (int dp = de; dp < 128; dp++) begin
        dr2 = de * de + dp * dp;
        if (dr2 > int'(cal_now(t, 0)) && dr2 <= int'(cal_now(t, 1)) && lead_one(longint'(dr2)) == p
            && (((dr2 << 2) >> p) & 3) == m)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void expect_reach();
    int scales, scale_goal, pairs, bin_total;
    scales = 0;
    scale_goal = 0;
    pairs = 0;
    bin_total = 0;
    for (int t = 0; t < LANES; t++) begin
      for (int p = 0; p < 15; p++)
        for (int m = 0; m < 4; m++)
          if (scale_reachable(t, p, m)) begin
            scale_goal++;
            scales += seen_scale[t][p][m];
            if (!seen_scale[t][p][m]) $display("reach: lane %0d, no pair with p %0d m %0d", t, p, m);
          end
      for (int n = 0; n < SLOTS; n++) for (int c = 0; c < SLOTS; c++) pairs += seen_pair[t][n][c];
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < 4; k++) begin
          bin_total += seen_bin[t][g][k];
          if (!seen_bin[t][g][k]) $display("reach: lane %0d, no neutral in group %0d bin %0d", t, g, k);
        end
    end
    $display("reach: %0d of %0d dR2 scales, %0d of %0d close slot pairs, %0d of %0d groups and bins",
             scales, scale_goal, pairs, LANES * SLOTS * SLOTS, bin_total, LANES * 16);
    expect_count("dR2 scales", scales, scale_goal);
    expect_count("close slot pairs", pairs, LANES * SLOTS * SLOTS);
    expect_count("groups and bins", bin_total, LANES * 16);
  endfunction

  function automatic void check_lane(int t);
    int          source, index, r, s, latency;
    bit          owned, lost, ok;
    logic        exp_start, exp_valid;
    logic        got_start, got_valid;
    word_t       got_data, shown;

    got_start = out_start[t];
    got_valid = out_valid[t];
    got_data = out_data[48*t +: 48];

    source = cycle - LATENCY;
    owned = 1'b0;
    r = 0;
    s = 0;
    if (source >= 0) begin
      index = source % DEPTH;
      if (owner_cycle[t][index] == source && owner_region[t][index] >= 0) begin
        owned = 1'b1;
        r = owner_region[t][index];
        s = source - region_start[t][r % REGIONS];
      end
    end
    lost = owned && region_epoch[t][r % REGIONS] != epoch;
    exp_start = owned && s == 0;
    exp_valid = owned && region_nv[t][r % REGIONS][s];

    // A region lost in a reset still shows its start and its slots up to
    // cycle R+3, and nothing after that.
    if (lost) begin
      if (exp_start && cycle - reset_fall_cycle == START_CUT - 1) reset_edges[0]++;
      if (exp_start && cycle - reset_fall_cycle == START_CUT) reset_edges[1]++;
      if (exp_valid && cycle - reset_fall_cycle == SLOT_CUT - 1) reset_edges[2]++;
      if (exp_valid && cycle - reset_fall_cycle == SLOT_CUT) reset_edges[3]++;
      exp_start = exp_start && cycle < reset_fall_cycle + START_CUT;
      exp_valid = exp_valid && cycle < reset_fall_cycle + SLOT_CUT;
    end

    if (got_start !== exp_start || got_valid !== exp_valid) begin
      report_error($sformatf("cycle %0d lane %0d: out_start %b out_valid %b, expected %b %b",
                             cycle, t, got_start, got_valid, exp_start, exp_valid));
    end else if (!exp_valid && got_data !== '0) begin
      report_error($sformatf("cycle %0d lane %0d: out_data %h while out_valid is low", cycle, t, got_data));
    end else if (exp_valid) begin
      ok = neutral_matches(t, r, s, got_data, shown);
      if (!lost) note_stimulus(t, r, s);
      checked_valid++;
      if (got_data[13:0] != 0) checked_nonzero++;
      if (!ok) report_error($sformatf("cycle %0d lane %0d region start %0d slot %0d group %0d: out_data %h, expected %h",
                                      cycle, t, region_start[t][r % REGIONS], s,
                                      region_group[t][r % REGIONS], got_data, shown));
    end

    if (got_start === 1'b1 && !lost) begin
      if (start_head[t] == start_tail[t]) begin
        report_error($sformatf("cycle %0d lane %0d: out_start with no accepted region", cycle, t));
      end else begin
        latency = cycle - start_fifo[t][start_head[t] % 16];
        start_head[t]++;
        if (latency > max_latency) max_latency = latency;
        if (owned && region_back_to_back[t][r % REGIONS] && last_out_region[t] == r - 1) begin
          intervals_seen++;
          if (cycle - last_out_start[t] > max_interval) max_interval = cycle - last_out_start[t];
        end
        last_out_start[t] = cycle;
        last_out_region[t] = owned ? r : -1;
      end
    end
  endfunction

  // A downstream finder's view of a lane: out_start opens a region of twelve
  // output slots, and a valid slot outside every open region is unframed.
  bit framing_check;
  int frame_slot [LANES];
  int unframed_seen [LANES];

  function automatic void check_framing(int t);
    if (out_start[t] === 1'b1) frame_slot[t] = 0;
    else if (frame_slot[t] >= 0 && frame_slot[t] < SLOTS - 1) frame_slot[t]++;
    else frame_slot[t] = -1;
    if (out_valid[t] !== 1'b0 && frame_slot[t] < 0) begin
      unframed_seen[t]++;
      report_error($sformatf("cycle %0d lane %0d: out_valid high with no region framed by out_start (rst_n fell in cycle %0d, %0d cycles before)",
                             cycle, t, reset_fall_cycle, cycle - reset_fall_cycle));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Candidate generators, one per lane

  int          gen_mode [LANES];
  int          gen_gap [LANES];
  int          gen_left [LANES];
  int          gen_phase [LANES];
  int          gen_length [LANES];
  int          gen_from_cycle [LANES];
  int          gen_group_mask [LANES];
  bit          gen_dense;
  int          gen_group [LANES];
  int          gen_file_next [LANES];
  word_t       gen_neu [LANES][SLOTS];
  word_t       gen_chg [LANES][SLOTS];
  logic [11:0] gen_nv [LANES];
  logic [11:0] gen_cv [LANES];
  logic [11:0] force_start;
  logic [11:0] force_neu;
  logic [11:0] force_chg;
  logic [1:0]  force_group;

  logic [63:0] file_writes [0:511];
  logic [63:0] file_regions [0:8191];
  int          file_region_total;

  function automatic word_t make_word(int pt, int eta, int phi);
    logic [13:0] ident;
    ident = 14'(rand32());
    return {ident, 10'(phi), 10'(eta), 14'(pt)};
  endfunction

  function automatic int pick(int a, int b, int c, int d);
    case (rand_below(5))
      0: return a;
      1: return b;
      2: return c;
      3: return d;
      default: return -1000;
    endcase
  endfunction

  function automatic word_t random_word(int kind);
    int pt, eta, phi;
    if (kind == KIND_EXTREME) begin
      pt = pick(0, 1, 16383, 8191);
      eta = pick(-512, 511, -1, 0);
      phi = pick(-512, 511, 0, 1);
      if (pt == -1000) pt = rand_below(16384);
      if (eta == -1000) eta = rand_below(1024) - 512;
      if (phi == -1000) phi = rand_below(1024) - 512;
    end else begin
      pt = rand_below(5) == 0 ? rand_below(16384) : rand_below(800);
      eta = rand_below(181) - 90;
      phi = rand_below(181) - 90;
    end
    return make_word(pt, eta, phi);
  endfunction

  // Candidates gathered around a few centres, so that pair distances reach
  // every scale of dR2 instead of clipping at 127 on both axes.
  int cluster_count;
  int cluster_eta [3];
  int cluster_phi [3];

  function automatic int neutral_pt();
    case (rand_below(8))
      0:       return rand_below(64);
      1, 2:    return rand_below(1024);
      3:       return rand_below(2) == 0 ? 16383 : rand_below(16384);
      default: return 1024 + rand_below(15360);
    endcase
  endfunction

  function automatic int charged_pt();
    case (rand_below(4))
      0:       return rand_below(32);
      3:       return rand_below(16384);
      default: return rand_below(800);
    endcase
  endfunction

  function automatic int near(int centre, int spread);
    int value;
    value = centre + rand_below(2 * spread + 1) - spread;
    if (value < -512) value = -512;
    if (value > 511) value = 511;
    return value;
  endfunction

  function automatic word_t cluster_word(int pt);
    int c, spread, eta, phi;
    c = rand_below(cluster_count);
    case (rand_below(16))
      0, 1:             spread = 1;
      2, 3:             spread = 3;
      4, 5:             spread = 6;
      6, 7:             spread = 12;
      8, 9, 10, 11, 12: spread = 40;
      13, 14:           spread = 127;
      default:          spread = -1;
    endcase
    if (spread < 0) begin
      eta = pick(-512, 511, -1, 0);
      phi = pick(-512, 511, 0, 1);
      if (eta == -1000) eta = rand_below(1024) - 512;
      if (phi == -1000) phi = rand_below(1024) - 512;
    end else begin
      eta = near(cluster_eta[c], spread);
      phi = near(cluster_phi[c], spread);
    end
    return make_word(pt, eta, phi);
  endfunction

  function automatic void new_region(int t);
    int kind, fill, step, eta, phi, base, g, centre;
    logic [63:0] header;
    gen_nv[t] = '0;
    gen_cv[t] = '0;
    for (int s = 0; s < SLOTS; s++) begin
      gen_neu[t][s] = 48'({rand32(), rand32()});
      gen_chg[t][s] = 48'({rand32(), rand32()});
    end
    do g = rand_below(4); while (!gen_group_mask[t][g]);
    gen_group[t] = g;

    if (gen_mode[t] == GEN_EMPTY) begin
      for (int s = 0; s < SLOTS; s++) begin
        gen_neu[t][s] = '0;
        gen_chg[t][s] = '0;
      end
    end else if (gen_mode[t] == GEN_FILE) begin
      while (gen_file_next[t] < file_region_total && file_regions[1 + 37 * gen_file_next[t]][47:40] != 8'(t))
        gen_file_next[t]++;
      if (gen_file_next[t] < file_region_total) begin
        base = 1 + 37 * gen_file_next[t];
        header = file_regions[base];
        gen_group[t] = int'(header[33:32]);
        gen_nv[t] = header[23:12];
        gen_cv[t] = header[11:0];
        for (int s = 0; s < SLOTS; s++) begin
          gen_neu[t][s] = file_regions[base + 1 + s][47:0];
          gen_chg[t][s] = file_regions[base + 13 + s][47:0];
        end
        gen_file_next[t]++;
      end
    end else begin
      kind = gen_dense ? KIND_FULL : rand_below(12);
      if (kind > KIND_CLUSTER) kind = kind < 9 ? KIND_CLUSTER : KIND_LIGHT;
      case (kind)
        KIND_EMPTY: ;
        KIND_CLUSTER: begin
          cluster_count = 1 + rand_below(3);
          for (int c = 0; c < cluster_count; c++) begin
            cluster_eta[c] = rand_below(2) == 0 ? rand_below(201) - 100 : rand_below(601) - 300;
            cluster_phi[c] = rand_below(601) - 300;
          end
          for (int s = 0; s < SLOTS; s++) begin
            gen_nv[t][s] = rand_below(100) < 85;
            gen_cv[t][s] = rand_below(100) < 80;
            if (gen_nv[t][s]) gen_neu[t][s] = cluster_word(neutral_pt());
            if (gen_cv[t][s]) gen_chg[t][s] = cluster_word(charged_pt());
          end
        end
        // Few soft charged at centres far apart, each neutral close to one
        // of them, so that a single pair sets the row sum and a small error
        // in its contribution moves L
        KIND_LIGHT: begin
          eta = rand_below(201) - 100;
          for (int c = 0; c < 3; c++) begin
            cluster_eta[c] = eta + 130 * (c - 1);
            cluster_phi[c] = rand_below(601) - 300;
          end
          for (int s = 0; s < SLOTS; s++) begin
            centre = rand_below(3);
            gen_nv[t][s] = rand_below(100) < 85;
            gen_neu[t][s] = make_word(neutral_pt(), near(cluster_eta[centre], 12), near(cluster_phi[centre], 12));
            centre = rand_below(3);
            gen_cv[t][s] = rand_below(100) < 25;
            gen_chg[t][s] = make_word(rand_below(5) == 0 ? rand_below(32) : 1 + rand_below(4),
                                      near(cluster_eta[centre], 2), near(cluster_phi[centre], 2));
          end
        end
        KIND_SATURATING: begin
          step = 1;
          while (step * step <= int'(cal_now(t, 0))) step++;
          eta = rand_below(600) - 300;
          phi = rand_below(600) - 300;
          gen_nv[t] = '1;
          gen_cv[t] = '1;
          for (int s = 0; s < SLOTS; s++) begin
            gen_neu[t][s] = make_word(rand_below(16384), eta, phi);
            gen_chg[t][s] = make_word(16383 - s, eta + step, phi);
          end
        end
        default: begin
          fill = kind == KIND_TYPICAL ? 30 + 30 * rand_below(3) : 100;
          for (int s = 0; s < SLOTS; s++) begin
            gen_nv[t][s] = rand_below(100) < fill;
            gen_cv[t][s] = rand_below(100) < fill;
            if (gen_nv[t][s]) gen_neu[t][s] = random_word(kind);
            if (gen_cv[t][s]) gen_chg[t][s] = random_word(kind);
          end
        end
      endcase
    end
  endfunction

  function automatic void generate_lane(int t, output logic start, output logic [1:0] group,
                                        output logic nv, output word_t nd, output logic cv,
                                        output word_t cd);
    int s;
    bit quiet;
    quiet = gen_mode[t] == GEN_IDLE || gen_mode[t] == GEN_EMPTY;
    start = 1'b0;
    group = quiet ? 2'd0 : 2'(rand32());
    nv = 1'b0;
    cv = 1'b0;
    nd = quiet ? '0 : 48'({rand32(), rand32()});
    cd = quiet ? '0 : 48'({rand32(), rand32()});

    if (gen_phase[t] >= 0) gen_phase[t]++;
    if (gen_mode[t] != GEN_IDLE && gen_left[t] != 0 && cycle >= gen_from_cycle[t]
        && (gen_phase[t] < 0 || gen_phase[t] >= gen_length[t])) begin
      new_region(t);
      gen_phase[t] = 0;
      gen_length[t] = gen_gap[t] > 0 ? gen_gap[t] : SLOTS + rand_below(5);
      if (gen_left[t] > 0) gen_left[t]--;
    end
    if (gen_phase[t] >= 0 && gen_phase[t] < SLOTS) begin
      s = gen_phase[t];
      start = s == 0;
      if (s == 0) group = 2'(gen_group[t]);
      nv = gen_nv[t][s];
      cv = gen_cv[t][s];
      nd = gen_neu[t][s];
      cd = gen_chg[t][s];
    end
  endfunction

  function automatic bit generators_done();
    for (int t = 0; t < LANES; t++)
      if (gen_mode[t] != GEN_IDLE && (gen_left[t] != 0 || (gen_phase[t] >= 0 && gen_phase[t] < SLOTS)))
        return 1'b0;
    return 1'b1;
  endfunction

  // Compute cycle
  always @(negedge clk) begin
    logic       start;
    logic [1:0] group;
    logic       nv, cv;
    word_t      nd, cd;
    if (cycle >= 0 && !finished) begin
      if (cycle >= check_from_cycle)
        for (int t = 0; t < LANES; t++) check_lane(t);
      if (framing_check)
        for (int t = 0; t < LANES; t++) check_framing(t);
      for (int t = 0; t < LANES; t++) begin
        generate_lane(t, start, group, nv, nd, cv, cd);
        if (force_start[t]) begin
          start = 1'b1;
          group = force_group;
        end
        if (force_neu[t]) begin
          nv = 1'b1;
          nd = random_word(KIND_TYPICAL);
        end
        if (force_chg[t]) begin
          cv = 1'b1;
          cd = random_word(KIND_TYPICAL);
        end
        cand_start[t] = start;
        cand_region[2*t +: 2] = group;
        cand_neu_valid[t] = nv;
        cand_neu_data[48*t +: 48] = nd;
        cand_chg_valid[t] = cv;
        cand_chg_data[48*t +: 48] = cd;
        model_lane(t, start, group, nv, nd, cv, cd);
      end
      force_start = '0;
      force_neu = '0;
      force_chg = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring

  logic       ring_hist_frame [DEPTH];
  logic [7:0] ring_hist_data [DEPTH];
  logic       ring_exp_frame [DEPTH];
  logic [7:0] ring_exp_data [DEPTH];
  logic [8:0] ring_queue [$];
  int         ring_forward_from;
  int         ring_execute_from;
  int         ring_release_cycle;
  bit         ring_in_reset;
  int         ring_check_from;
  realtime    ring_release_ns;
  bit         ring_cut_in_traffic;

  // Probed frame: its byte 1 and bytes 4 to 7 are judged by the run itself
  bit         probe_armed;
  int         probe_cycle;
  logic [7:0] probe_sent [8];
  logic [7:0] probe_seen [17];
  bit         ring_exp_open [DEPTH];

  function automatic void ring_execute(int a);
    logic [7:0]  b [8];
    logic [15:0] address;
    logic [31:0] data, rdata;
    int          tile, index;
    bit          write, error;
    realtime     out_ns;

    for (int i = 0; i < 8; i++) b[i] = ring_hist_data[(a - 7 + i) % DEPTH];
    write = b[1][0];
    address = {b[2], b[3]};
    data = {b[4], b[5], b[6], b[7]};
    tile = int'(address[15:12]);
    error = 1'b1;
    rdata = '0;
    out_ns = ring_edge_ns + 100.0;

    if ($realtime - cpu_release_ns < 120.0 || $realtime - ring_release_ns < 120.0)
      report_error($sformatf("ring cycle %0d: the bench placed an access inside a reset's settling time", a));

    if (!cpu_in_reset && tile < LANES) begin
      index = reg_index(address[11:0]);
      if (index >= 0) begin
        error = 1'b0;
        if (write) add_version(tile, index, data, out_ns);
        else rdata = cal_now(tile, index);
      end else if (!write && index == IDX_START) begin
        error = 1'b0;
        rdata = {16'd0, count_start[tile]};
      end else if (!write && index == IDX_STRAY) begin
        error = 1'b0;
        rdata = {16'd0, count_stray[tile]};
      end
    end

    frames_executed++;
    if (error) frames_failed++;
    ring_exp_data[(a + 10) % DEPTH] = error ? (b[1] | 8'h80) : (b[1] | 8'h40);
    if (!error && !write)
      for (int i = 0; i < 4; i++) ring_exp_data[(a + 13 + i) % DEPTH] = rdata[31 - 8*i -: 8];

    if (probe_armed) begin
      probe_armed = 1'b0;
      probe_cycle = a;
      for (int i = 0; i < 8; i++) probe_sent[i] = b[i];
      for (int i = 0; i < 17; i++) probe_seen[i] = 'x;
      ring_exp_open[(a + 10) % DEPTH] = 1'b1;
      for (int i = 13; i <= 16; i++) ring_exp_open[(a + i) % DEPTH] = 1'b1;
    end
  endfunction

  always @(negedge ring_clk) begin
    logic [8:0] item;
    int         j;
    bit         run_of_eight;
    j = ring_cycle;
    if (j >= 0 && !finished) begin
      if (j >= ring_check_from) begin
        if (ring_exp_open[j % DEPTH] && j - probe_cycle <= 16) probe_seen[j - probe_cycle] = ring_out_data;
        if (ring_out_frame !== ring_exp_frame[j % DEPTH]
            || (!ring_exp_open[j % DEPTH] && ring_out_data !== ring_exp_data[j % DEPTH]))
          report_error($sformatf("ring cycle %0d: ring_out frame %b data %h, expected %b %h", j,
                                 ring_out_frame, ring_out_data, ring_exp_frame[j % DEPTH],
                                 ring_exp_data[j % DEPTH]));
      end
      ring_exp_frame[j % DEPTH] = 1'b0;
      ring_exp_data[j % DEPTH] = '0;
      ring_exp_open[j % DEPTH] = 1'b0;

      item = ring_queue.size() > 0 ? ring_queue.pop_front() : 9'd0;
      ring_in_frame = item[8];
      ring_in_data = item[7:0];
      ring_hist_frame[j % DEPTH] = item[8];
      ring_hist_data[j % DEPTH] = item[7:0];
      if (!ring_in_reset && j >= ring_forward_from) begin
        ring_exp_frame[(j + RING_LAT) % DEPTH] = item[8];
        ring_exp_data[(j + RING_LAT) % DEPTH] = item[7:0];
      end

      run_of_eight = j >= 9 && !item[8] && !ring_hist_frame[(j - 9) % DEPTH];
      for (int i = 1; i <= 8; i++) if (!ring_hist_frame[(j - i) % DEPTH]) run_of_eight = 1'b0;
      if (run_of_eight && !ring_in_reset && j - 8 >= ring_execute_from
          && ring_hist_data[(j - 8) % DEPTH] == NODE && ring_hist_data[(j - 7) % DEPTH][7:6] == 2'b00)
        ring_execute(j - 1);
    end
  end

  task automatic ring_frame(logic [15:0] address, bit write, logic [31:0] data, int gap = 1,
                            logic [7:0] node = NODE, logic [7:0] command = 8'h00);
    logic [7:0] b [8];
    b[0] = node;
    b[1] = command | 8'(write);
    b[2] = address[15:8];
    b[3] = address[7:0];
    b[4] = data[31:24];
    b[5] = data[23:16];
    b[6] = data[15:8];
    b[7] = data[7:0];
    for (int i = 0; i < 8; i++) ring_queue.push_back({1'b1, b[i]});
    for (int i = 0; i < gap; i++) ring_queue.push_back(9'd0);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    ring_frame(address, 1'b1, data);
  endtask

  task automatic ring_read(logic [15:0] address);
    ring_frame(address, 1'b0, rand32());
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (RING_LAT + 4) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_compute_reset();
    rst_n = 1'b0;
    cpu_in_reset = 1'b1;
    epoch++;
    reset_fall_cycle = cycle;
    enable_cycle = 32'h7fff_ffff;
    for (int t = 0; t < LANES; t++) begin
      lane_started[t] = 1'b0;
      start_head[t] = start_tail[t];
      last_out_region[t] = -1;
    end
    clear_calibration();
  endtask

  // Release just after a falling edge, so that the next rising edge is E.
  task automatic release_compute_reset();
    @(negedge clk);
    #0.05;
    rst_n = 1'b1;
    enable_cycle = cycle + 1 + HOLD;
    cpu_in_reset = 1'b0;
    cpu_release_ns = $realtime;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_forward_from = 32'h7fff_ffff;
    ring_execute_from = 32'h7fff_ffff;
    ring_cut_in_traffic = ring_exp_frame[(ring_cycle + 1) % DEPTH] && ring_exp_data[(ring_cycle + 1) % DEPTH] != 0
                          && ring_exp_frame[(ring_cycle + 2) % DEPTH] && ring_exp_data[(ring_cycle + 2) % DEPTH] != 0;

    // The reset falls in ring cycle r: ring_out still carries cycles r and r+1.
    for (int i = 2; i < DEPTH; i++) begin
      ring_exp_frame[(ring_cycle + i) % DEPTH] = 1'b0;
      ring_exp_data[(ring_cycle + i) % DEPTH] = '0;
      ring_exp_open[(ring_cycle + i) % DEPTH] = 1'b0;
    end
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    #0.05;
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_release_cycle = ring_cycle + 1;
    ring_forward_from = ring_release_cycle + 2;
    ring_execute_from = ring_release_cycle + 3;
    ring_release_ns = $realtime;
  endtask

  task automatic start_up();
    assert_compute_reset();
    assert_ring_reset();
    check_from_cycle = 10;
    ring_check_from = 3;
    repeat (6) @(posedge ring_clk);
    release_ring_reset();
    release_compute_reset();
    repeat (14) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Hold until the given compute cycle has begun, well before its falling edge.
  task automatic at_cycle(int n);
    while (cycle < n) begin
      @(posedge clk);
      #0.1;
    end
    if (cycle > n) report_error($sformatf("bench scheduling: cycle %0d already passed", n));
  endtask

  task automatic lanes(logic [11:0] mask, int mode, int count, int gap, int group_mask = 1,
                       int from_cycle = 0);
    for (int t = 0; t < LANES; t++) begin
      if (mask[t]) begin
        gen_mode[t] = mode;
        gen_left[t] = count;
        gen_gap[t] = gap;
        gen_group_mask[t] = group_mask;
        gen_from_cycle[t] = from_cycle;
        if (gen_phase[t] >= SLOTS || gen_phase[t] < 0) gen_phase[t] = -1;
      end
    end
  endtask

  task automatic lanes_drain();
    while (!generators_done()) @(posedge clk);
    wait_cycles(LATENCY + SLOTS + 4);
  endtask

  task automatic stop_lanes();
    for (int t = 0; t < LANES; t++) gen_left[t] = 0;
  endtask

  function automatic void expect_count(string what, int got, int minimum);
    if (got < minimum) report_error($sformatf("%s: %0d seen, at least %0d expected", what, got, minimum));
  endfunction

  function automatic logic [31:0] set_word(int a, int b, int z_log, int z_pt);
    return {8'(a), 8'(b), 8'(z_log), 8'(z_pt)};
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Slopes steep enough that one step of L moves the weight, with the
  // weight mostly inside 0 to 255
  function automatic logic [31:0] sensitive_set();
    int a, z_log;
    case (rand_below(5))
      0, 1: begin a = 16 + rand_below(8);   z_log = rand_below(24);       end
      2:    begin a = 32 + rand_below(16);  z_log = 60 + rand_below(60);  end
      3:    begin a = 64 + rand_below(48);  z_log = 100 + rand_below(80); end
      default: begin a = -16 - rand_below(8); z_log = 225 + rand_below(30); end
    endcase
    return set_word(a, rand_below(9) - 4, z_log, rand_below(256));
  endfunction

  // Every calibration register of every tile, tiles interleaved
  task automatic write_calibration();
    int edges [3];
    int swap, base;
    for (int t = 0; t < LANES; t++) ring_write(16'(t << 12 | 'h000), t % 2 == 0 ? 0 : t / 2 % 4);
    for (int t = 0; t < LANES; t++) ring_write(16'(t << 12 | 'h001), 32767 - 400 * t);
    for (int g = 0; g < 4; g++) begin
      for (int t = 0; t < LANES; t++) begin
        base = 'h100 + 16 * g;
        edges[0] = 10 + rand_below(40);
        edges[1] = 70 + rand_below(50);
        edges[2] = 150 + rand_below(100);
        swap = rand_below(3);
        {edges[swap], edges[2 - swap]} = {edges[2 - swap], edges[swap]};
        ring_write(16'(t << 12 | base), 32'(rand_below(161) - 80));
        for (int i = 0; i < 3; i++) ring_write(16'(t << 12 | base + 1 + i), edges[i]);
        for (int k = 0; k < 4; k++) ring_write(16'(t << 12 | base + 4 + k), sensitive_set());
      end
    end
  endtask

  task automatic run_workload();
    write_calibration();
    foreach (READ_BACK[i])
      for (int t = 0; t < LANES; t++) ring_read(16'(t << 12) | 16'(reg_address(READ_BACK[i])));
    ring_drain();

    window_start_ns = $realtime;
    lanes('1, GEN_RANDOM, 80, SLOTS, 'hF);
    lanes_drain();
    window_end_ns = $realtime;
    expect_reach();

    if (max_interval != SLOTS) report_error($sformatf("region interval %0d cycles, expected %0d", max_interval, SLOTS));
    expect_count("back-to-back output intervals", intervals_seen, 12 * 30);
    expect_count("weighted neutrals with nonzero pT", checked_nonzero, 200);
    $display("FIGURE region_interval_cycles %0d", max_interval);
    $display("FIGURE workload_start_ns %0d", $rtoi(window_start_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(window_end_ns));
  endtask

  // The Python vectors go through the bench's arithmetic first, then through
  // the design.
  task automatic run_random();
    int          total, base, tile;
    int          file_count [LANES];
    cal_t        cal;
    words_t      charged;
    word_t       expected, got;
    logic [63:0] header;

    $readmemh("tests/cases/random_writes.hex", file_writes);
    $readmemh("tests/cases/random_regions.hex", file_regions);
    total = int'(file_writes[0]);
    file_region_total = int'(file_regions[0]);
    if (total < 1 || total > 511 || file_region_total < 1 || file_region_total > 220)
      report_error("vector files missing or malformed");
    for (int i = 1; i <= total; i++) ring_write(file_writes[i][47:32], file_writes[i][31:0]);
    ring_drain();

    for (int r = 0; r < file_region_total; r++) begin
      base = 1 + 37 * r;
      header = file_regions[base];
      tile = int'(header[47:40]);
      for (int i = 0; i < CAL_REGS; i++) cal[i] = cal_now(tile, i);
      for (int s = 0; s < SLOTS; s++) charged[s] = file_regions[base + 13 + s][47:0];
      for (int s = 0; s < SLOTS; s++) begin
        expected = file_regions[base + 25 + s][47:0];
        got = output_word(header[12 + s], file_regions[base + 1 + s][47:0], charged, header[11:0],
                          int'(header[33:32]), cal);
        if (got !== expected)
          report_error($sformatf("vector region %0d slot %0d: bench reference %h, model %h", r, s, got, expected));
      end
    end

    for (int t = 0; t < LANES; t++) gen_file_next[t] = 0;
    for (int t = 0; t < LANES; t++) begin
      file_count[t] = 0;
      for (int r = 0; r < file_region_total; r++) file_count[t] += file_regions[1 + 37 * r][47:40] == 8'(t);
      lanes(12'(1 << t), GEN_FILE, file_count[t], t < 4 ? SLOTS : t < 8 ? 0 : 13);
    end
    lanes_drain();
    lanes('1, GEN_RANDOM, 64, 0, 'hF);
    lanes_drain();
    expect_count("weighted neutrals with nonzero pT", checked_nonzero, 1000);
    expect_reach();
  endtask

  task automatic run_gaps();
    for (int t = 0; t < 5; t++) begin
      ring_write(16'(t << 12 | 'h001), 9000);
      ring_write(16'(t << 12 | 'h107), set_word(16, 4, 100, 0));
    end
    ring_drain();
    lanes(12'h001, GEN_RANDOM, 6, 13);
    lanes(12'h002, GEN_RANDOM, 5, 20);
    lanes(12'h004, GEN_RANDOM, 1, SLOTS);
    lanes(12'h008, GEN_RANDOM, 8, 0);
    lanes(12'h010, GEN_RANDOM, 4, SLOTS);
    lanes(12'h020, GEN_RANDOM, 1, SLOTS, 1, cycle + 90);
    lanes_drain();
    wait_cycles(40);
    lanes(12'h010, GEN_RANDOM, 2, 20);
    lanes_drain();
    expect_count("weighted neutrals", checked_valid, 100);
  endtask

  // Early starts at every offset inside a region, strays of each kind
  task automatic run_counters();
    int first, region_at;
    logic [15:0] starts_before [LANES];
    logic [15:0] strays_before [LANES];
    lanes('1, GEN_RANDOM, 12, SLOTS);
    while (!lane_started[11]) @(posedge clk);
    first = lane_last_start[11];
    for (int k = 1; k <= 11; k++) begin
      at_cycle(first + 12 * k + k);
      force_start = 12'(1 << (k % LANES)) | 12'h800;
      force_group = 2'(k);
    end
    lanes_drain();

    at_cycle(cycle + 3);
    force_neu = 12'h003;
    at_cycle(cycle + 1);
    force_chg = 12'h006;
    at_cycle(cycle + 1);
    force_neu = 12'h0F0;
    force_chg = 12'h030;
    region_at = cycle + 5;
    at_cycle(region_at);
    force_start = 12'h100;
    at_cycle(region_at + 1);
    force_neu = 12'h100;
    at_cycle(region_at + 11);
    force_start = 12'h100;
    force_chg = 12'h100;
    at_cycle(region_at + 12);
    force_start = 12'h100;
    force_chg = 12'h200;
    at_cycle(region_at + 24);
    force_neu = 12'h100;
    wait_cycles(60);

    for (int t = 0; t < LANES; t++) begin
      ring_read(16'(t << 12 | 'h002));
      ring_read(16'(t << 12 | 'h003));
    end
    ring_drain();
    if (count_start[11] != 11 || count_start[8] != 2 || count_stray[2] != 1 || count_stray[5] != 2
        || count_stray[8] != 1 || count_stray[9] != 1)
      report_error("bench counter model disagrees with the intended events");

    // Events on sleeping tiles, every lane: a neutral, a charged, both at
    // once, and ignored starts inside regions with no candidate
    for (int t = 0; t < LANES; t++) begin
      starts_before[t] = count_start[t];
      strays_before[t] = count_stray[t];
    end
    wait_cycles(100);
    force_neu = '1;
    wait_cycles(80);
    force_chg = '1;
    wait_cycles(80);
    force_neu = '1;
    force_chg = '1;
    wait_cycles(80);

    region_at = cycle + 2;
    at_cycle(region_at);
    force_start = '1;
    for (int k = 1; k < SLOTS; k++) begin
      at_cycle(region_at + k);
      for (int t = 0; t < LANES; t++) force_start[t] = 1 + t % (SLOTS - 1) == k;
    end
    wait_cycles(80);
    region_at = cycle + 2;
    at_cycle(region_at);
    force_start = '1;
    at_cycle(region_at + SLOTS - 1);
    force_start = '1;
    wait_cycles(80);

    // Events in consecutive cycles on sleeping tiles
    region_at = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      at_cycle(region_at + k);
      force_neu = k != 2 ? '1 : '0;
      force_chg = k >= 2 ? '1 : '0;
    end
    wait_cycles(80);
    region_at = cycle + 2;
    at_cycle(region_at);
    force_start = '1;
    for (int k = 1; k <= 2; k++) begin
      at_cycle(region_at + k);
      force_start = '1;
    end
    at_cycle(region_at + SLOTS - 1);
    force_start = '1;
    at_cycle(region_at + SLOTS);
    force_neu = '1;
    wait_cycles(80);

    for (int t = 0; t < LANES; t++) begin
      ring_read(16'(t << 12 | 'h002));
      ring_read(16'(t << 12 | 'h003));
    end
    ring_drain();
    for (int t = 0; t < LANES; t++)
      if (count_start[t] - starts_before[t] != 5 || count_stray[t] - strays_before[t] != 10)
        report_error($sformatf("bench counter model on idle lane %0d disagrees with the intended events", t));
  endtask

  // Every register of a range of tiles written and read back with random
  // values and then with their complements, frames back to back and tiles
  // interleaved
  task automatic register_sweep(int first, int last);
    logic [31:0] value [LANES][CAL_REGS];
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < CAL_REGS; i++)
        for (int tile = first; tile <= last; tile++) begin
          value[tile][i] = pass == 0 ? rand32() : ~value[tile][i];
          ring_write(16'(tile << 12) | 16'(reg_address(i)), value[tile][i]);
        end
      for (int i = 0; i < CAL_REGS; i++)
        for (int tile = first; tile <= last; tile++) ring_read(16'(tile << 12) | 16'(reg_address(i)));
    end
    for (int tile = first; tile <= last; tile++) begin
      ring_read(16'(tile << 12 | 'h002));
      ring_read(16'(tile << 12 | 'h003));
    end
    ring_drain();
  endtask

  task automatic run_ring();
    int failed_before;
    int executed_before;

    register_sweep(0, 5);

    // One register of each other tile
    for (int tile = 6; tile < LANES; tile++) ring_write(16'(tile << 12) | 16'(reg_address(tile * 3 % CAL_REGS)), rand32());
    for (int tile = 6; tile < LANES; tile++) ring_read(16'(tile << 12) | 16'(reg_address(tile * 3 % CAL_REGS)));
    ring_drain();

    // Errors, each followed by a good access
    failed_before = frames_failed;
    ring_write(16'hC000, 32'h1);
    ring_read(16'hD001);
    ring_write(16'hE104, 32'h5);
    ring_read(16'hF003);
    ring_read(16'h0001);
    ring_read(16'h0004);
    ring_write(16'h00FF, 32'h7);
    ring_read(16'hB108);
    ring_write(16'hB140, 32'h3);
    ring_read(16'h0FFF);
    ring_write(16'h0002, 32'h9);
    ring_write(16'hB003, 32'h9);
    ring_read(16'hB002);
    ring_read(16'h0003);
    ring_read(16'hB001);
    ring_drain();
    if (frames_failed - failed_before != 11)
      report_error($sformatf("bench: %0d error answers predicted, 11 intended", frames_failed - failed_before));

    // Frames that no node executes
    executed_before = frames_executed;
    for (int i = 0; i < 5; i++) ring_queue.push_back({1'b1, i == 0 ? 8'(NODE) : 8'h01});
    ring_queue.push_back(9'd0);
    ring_frame(16'h0000, 1'b1, 32'h1111, 0);
    ring_queue.push_back(9'h1AA);
    ring_queue.push_back(9'd0);
    ring_frame(16'h0001, 1'b1, 32'h2222, 0);
    ring_frame(16'hB001, 1'b1, 32'h3333, 1);
    ring_frame(16'h0001, 1'b1, 32'h4444, 1, 8'h51);
    ring_frame(16'h0001, 1'b1, 32'h5555, 1, NODE, 8'h40);
    ring_frame(16'h0001, 1'b1, 32'h6666, 1, NODE, 8'h80);
    ring_drain();
    if (frames_executed != executed_before)
      report_error("bench: a frame meant to be passed through was taken as executed");

    // Reserved command bits pass through, and reads after writes
    ring_frame(16'h0000, 1'b1, 32'h0000_0003, 1, NODE, 8'h3E);
    ring_read(16'h0000);
    ring_read(16'h0001);
    ring_read(16'hB001);
    ring_frame(16'hB000, 1'b0, 32'h0, 3, NODE, 8'h2A);
    ring_drain();

    // The random calibration in use
    ring_write(16'h0001, 32'h7FFF);
    ring_write(16'hB001, 32'h7FFF);
    ring_drain();
    lanes(12'h801, GEN_RANDOM, 6, SLOTS, 'hF);
    lanes_drain();
  endtask

  // Writes during traffic, group registers on lane 0 and annulus bounds on lane 1
  task automatic run_live_calibration();
    ring_write(16'h0001, 5000);
    ring_write(16'h0106, set_word(14, 6, 110, 4));
    ring_write(16'h0107, set_word(14, 6, 110, 4));
    ring_write(16'h0101, 60);
    ring_write(16'h1001, 4000);
    ring_write(16'h1107, set_word(20, 4, 100, 0));
    ring_drain();

    lanes(12'h003, GEN_RANDOM, -1, SLOTS);
    wait_cycles(60);
    ring_write(16'h0106, set_word(30, -4, 90, 10));
    ring_write(16'h1001, 1200);
    repeat (30 + rand_below(8)) @(posedge ring_clk);
    ring_write(16'h0101, 20);
    ring_write(16'h1000, 600);
    repeat (30 + rand_below(8)) @(posedge ring_clk);
    ring_write(16'h0100, 32'h0000_0FB0);
    ring_write(16'h1001, 9000);
    repeat (30 + rand_below(8)) @(posedge ring_clk);
    ring_write(16'h0107, set_word(-20, 40, 0, 30));
    ring_write(16'h1000, 0);
    ring_drain();
    wait_cycles(100);
    stop_lanes();
    lanes_drain();
    expect_count("neutrals checked inside a write's window", checked_window, 20);
  endtask

  task automatic run_compute_reset();
    int e;
    for (int t = 0; t < 3; t++) begin
      ring_write(16'(t << 12 | 'h001), 7000);
      ring_write(16'(t << 12 | 'h107), set_word(16, 8, 100, 2));
    end
    ring_drain();

    // Full regions on every lane, lane t starting t cycles after lane 0, so
    // that some output slot 0 and some valid slot fall in every cycle
    gen_dense = 1'b1;
    e = cycle + 4;
    for (int t = 0; t < LANES; t++) lanes(12'(1 << t), GEN_RANDOM, -1, SLOTS, 1, e + t);
    wait_cycles(150);

    @(posedge clk);
    #0.3;
    assert_compute_reset();
    gen_dense = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_read(16'h0001);
    ring_write(16'h1001, 32'h1234);
    ring_drain();

    stop_lanes();
    for (int t = 0; t < LANES; t++) gen_phase[t] = -1;
    release_compute_reset();
    e = enable_cycle - HOLD;
    lanes(12'hFFA, GEN_RANDOM, 3, SLOTS, 1, e + HOLD);
    at_cycle(e + 2);
    force_neu = 12'h002;
    force_chg = 12'h004;
    at_cycle(e + 3);
    force_start = 12'h005;
    force_neu = 12'h004;
    at_cycle(e + 4);
    force_start = 12'h001;
    at_cycle(e + 5);
    force_start = 12'h004;
    lanes_drain();

    for (int t = 0; t < 3; t++) begin
      ring_read(16'(t << 12 | 'h001));
      ring_read(16'(t << 12 | 'h107));
    end
    ring_read(16'h0002);
    ring_read(16'h1003);
    ring_read(16'h2002);
    ring_read(16'h2003);
    ring_drain();
    if (count_start[0] != 0 || count_stray[2] != 0 || count_start[2] != 0)
      report_error("bench counter model after compute reset");
    for (int i = 0; i < 4; i++)
      expect_count("lost output starts and slots next to the reset's cut", reset_edges[i], 1);
  endtask

  task automatic run_ring_reset();
    int release_at;
    ring_write(16'h0001, 8000);
    ring_write(16'h0107, set_word(18, 5, 100, 3));
    ring_write(16'h1001, 6000);
    ring_write(16'h1107, set_word(-10, 30, 0, 10));
    ring_write(16'h1000, 25);
    ring_drain();
    lanes(12'h003, GEN_RANDOM, -1, SLOTS);
    wait_cycles(30);

    // A read, then a strobe run too long to execute, with nonzero bytes
    // leaving the node when the reset falls
    ring_read(16'h0001);
    for (int i = 0; i < 40; i++) ring_queue.push_back({1'b1, 8'(1 + rand_below(255))});
    while (ring_queue.size() > 24) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #2;
    assert_ring_reset();
    if (!ring_cut_in_traffic) report_error("bench: no traffic leaving the node when the ring reset fell");
    ring_frame(16'h1000, 1'b1, 32'h77, 1);
    repeat (5) @(posedge ring_clk);
    ring_queue.delete();
    release_ring_reset();
    ring_frame(16'h1000, 1'b1, 32'h66, 12);
    ring_read(16'h1107);
    ring_read(16'h0001);
    ring_read(16'h1000);
    ring_drain();
    wait_cycles(150);
    stop_lanes();
    lanes_drain();
  endtask

  task automatic run_idle();
    lanes('1, GEN_EMPTY, 1, SLOTS);
    lanes_drain();
    window_start_ns = $realtime;
    lanes('1, GEN_EMPTY, 25, SLOTS);
    while (!generators_done()) @(posedge clk);
    wait_cycles(320);
    window_end_ns = $realtime;
    expect_count("empty regions out", intervals_seen, 12 * 20);
    $display("FIGURE idle_start_ns %0d", $rtoi(window_start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi(window_end_ns));
  endtask

  task automatic run_idle_reset();
    ring_write(16'h3001, 4321);
    ring_write(16'h3107, set_word(5, 5, 5, 5));
    ring_read(16'h3001);
    ring_drain();
    wait_cycles(20);
    #0.3;
    assert_compute_reset();
    repeat (5) @(posedge ring_clk);
    release_compute_reset();
    repeat (14) @(posedge ring_clk);
    ring_read(16'h3001);
    ring_read(16'h3107);
    for (int t = 0; t < LANES; t++) ring_write(16'(t << 12 | 'h001), 3000 + 97 * t);
    for (int t = 0; t < LANES; t++) ring_write(16'(t << 12 | 'h107), set_word(10 + t, 10, 100, 0));
    for (int t = 0; t < LANES; t++) ring_read(16'(t << 12 | 'h001));
    ring_drain();
    force_neu = 12'h080;
    force_chg = 12'h080;
    at_cycle(cycle + 2);
    ring_read(16'h7003);
    ring_read(16'h6003);
    ring_drain();
    lanes('1, GEN_RANDOM, 3, SLOTS);
    lanes_drain();
    if (count_stray[7] != 2) report_error("bench counter model: stray on an idle tile");

    register_sweep(6, LANES - 1);
  endtask

  function automatic string signed_ns(realtime value);
    return value < 0 ? $sformatf("%0.2f", value) : $sformatf("+%0.2f", value);
  endfunction

  // Compute reset alone while an access of tile 11 is in flight, with the
  // crossing's toggles at 1 (three earlier accesses) or at 0 (four). The
  // access just before the probe is a read of FIRST answered without error,
  // so an answer taken over from it shows as an acknowledge or as its data.
  // The write of a read-only register and the read of an unmapped one can
  // only ever be answered with the error flag.
  task automatic run_compute_reset_access();
    localparam int PHASES = 8;
    localparam logic [15:0] FIRST = 16'hB104;
    localparam logic [15:0] SECOND = 16'hB105;
    string       kind_name [4];
    string       point_name [4];
    string       outcome, expected;
    logic [31:0] first_value, second_value, data_seen, data_sent;
    logic [15:0] probe_address;
    bit          probe_write, acknowledged, refused, must_refuse, ok;
    realtime     start_ns, offset_ns, allowance_ns;
    int          first_cycle, last_byte_cycle;
    int          wrong [2];
    int          stale [2];
    int          trials [2];

    kind_name = '{"write of read-only 0xB002", "read of unmapped 0xB0FF", "read of 0xB105", "write of 0xB105"};
    point_name = '{"before the start", "after the start", "mid-wait", "late in the wait"};
    allowance_ns = HOLD * period_ns;
    wrong = '{0, 0};
    stale = '{0, 0};
    trials = '{0, 0};

    for (int parity = 0; parity < 2; parity++)
      for (int point = 0; point < 4; point++)
        for (int phase = 0; phase < PHASES; phase++)
          for (int kind = 0; kind < 4; kind++) begin
            // Both toggles are at 0 after the last release.
            do first_value = rand32(); while (first_value == '0);
            do second_value = rand32(); while (second_value == first_value);
            ring_write(FIRST, first_value);
            ring_write(SECOND, second_value);
            if (parity == 1) ring_read(SECOND);
            ring_read(FIRST);
            while (ring_queue.size() > 0) @(posedge ring_clk);

            case (kind)
              0:       begin probe_address = 16'hB002; probe_write = 1'b1; end
              1:       begin probe_address = 16'hB0FF; probe_write = 1'b0; end
              2:       begin probe_address = SECOND;   probe_write = 1'b0; end
              default: begin probe_address = SECOND;   probe_write = 1'b1; end
            endcase

            // Byte 0 goes out in this ring cycle, so the access starts at
            // the rising edge nine cycles on.
            @(posedge ring_clk);
            #0.1;
            first_cycle = ring_cycle;
            last_byte_cycle = first_cycle + 7;
            start_ns = $realtime - 0.1 + 90.0;
            probe_armed = 1'b1;
            ring_frame(probe_address, probe_write, rand32());
            offset_ns = 10.0 * (point - 1) + 0.3 + 10.0 * phase / PHASES;
            #(start_ns + offset_ns - $realtime);
            assert_compute_reset();
            while (ring_cycle < last_byte_cycle + 18) @(posedge ring_clk);
            release_compute_reset();
            repeat (6) @(posedge ring_clk);

            if (probe_cycle != last_byte_cycle)
              report_error($sformatf("bench: probe frame executed with byte 7 in ring cycle %0d, planned %0d",
                                     probe_cycle, last_byte_cycle));
            data_seen = {probe_seen[13], probe_seen[14], probe_seen[15], probe_seen[16]};
            data_sent = {probe_sent[4], probe_sent[5], probe_sent[6], probe_sent[7]};
            acknowledged = probe_seen[10] === (probe_sent[1] | 8'h40);
            refused = probe_seen[10] === (probe_sent[1] | 8'h80);

            // Refused for certain when the access starts a few compute cycles
            // after the fall. Otherwise it was in flight, and an acknowledge
            // is right only if it carries this access's own answer.
            must_refuse = kind < 2 || -offset_ns > allowance_ns;
            if (must_refuse) expected = $sformatf("error flag, data %h unchanged", data_sent);
            else if (probe_write) expected = $sformatf("error flag or acknowledge, data %h unchanged", data_sent);
            else expected = $sformatf("error flag with data %h unchanged, or acknowledge with %h", data_sent, second_value);
            if (refused) ok = data_seen === data_sent;
            else if (acknowledged) ok = !must_refuse && (probe_write ? data_seen === data_sent : data_seen === second_value);
            else ok = 1'b0;
            outcome = refused ? "error flag" : acknowledged ? "acknowledge" : $sformatf("byte 1 %h", probe_seen[10]);
            if (acknowledged && !probe_write && data_seen === first_value) begin
              outcome = {outcome, " with the previous read's data"};
              stale[parity]++;
            end

            trials[parity]++;
            $display("%s probe: toggle %0d, %s, rst_n fell %s ns from the access start (%s, ring cycle %0d, byte 7 in %0d): %s, data %h; expected %s",
                     ok ? "pass" : "FAIL", 1 - parity, kind_name[kind], signed_ns(offset_ns), point_name[point],
                     last_byte_cycle + 2 + int'($floor(offset_ns / 10.0)), last_byte_cycle, outcome, data_seen, expected);
            if (!ok) begin
              wrong[parity]++;
              report_error($sformatf("access with byte 7 in ring cycle %0d answered wrongly during a compute reset: toggle %0d, %s, rst_n at %s ns from the start, %s",
                                     last_byte_cycle, 1 - parity, kind_name[kind], signed_ns(offset_ns), outcome));
            end
          end

    $display("compute_reset_access: toggle 1, %0d of %0d probes answered wrongly (%0d with stale read data); toggle 0, %0d of %0d",
             wrong[0], trials[0], stale[0], wrong[1], trials[1]);
    lanes(12'h001, GEN_RANDOM, 2, SLOTS);
    lanes_drain();
  endtask

  // Ring reset alone around the edge that takes byte 7 of a write. Nothing is
  // executed from cycle r+2 on, and the access would start in cycle a+2, so
  // the write must not reach the register when the reset fell in cycle a or
  // earlier. One that fell in cycle a+1 may let it through.
  task automatic run_ring_reset_frame_end();
    localparam logic [15:0] TARGET = 16'h5137;
    localparam int PHASES = 24;
    logic [31:0] old_value, new_value, seen;
    realtime     edge_ns, offset_ns;
    int          first_cycle, last_byte_cycle, fall_cycle, slot;
    int          written [3];
    int          trials [3];
    bit          allowed, acknowledged, ok;
    string       answer, expected, relative;

    written = '{0, 0, 0};
    trials = '{0, 0, 0};
    for (int phase = 0; phase < PHASES; phase++) begin
      old_value = rand32();
      do new_value = rand32(); while (new_value == old_value);
      ring_write(TARGET, old_value);
      ring_drain();

      @(posedge ring_clk);
      #0.1;
      first_cycle = ring_cycle;
      last_byte_cycle = first_cycle + 7;
      edge_ns = $realtime - 0.1 + 80.0;
      ring_write(TARGET, new_value);
      offset_ns = -19.7 + 1.25 * phase;
      #(edge_ns + offset_ns - $realtime);
      fall_cycle = ring_cycle;
      assert_ring_reset();
      repeat (6) @(posedge ring_clk);
      ring_queue.delete();
      release_ring_reset();
      repeat (14) @(posedge ring_clk);

      probe_armed = 1'b1;
      ring_read(TARGET);
      ring_drain();
      seen = {probe_seen[13], probe_seen[14], probe_seen[15], probe_seen[16]};
      acknowledged = probe_seen[10] === (probe_sent[1] | 8'h40);
      allowed = fall_cycle > last_byte_cycle;
      ok = acknowledged && (seen === old_value || (allowed && seen === new_value));
      slot = fall_cycle - last_byte_cycle + 1;
      if (slot >= 0 && slot < 3) begin
        trials[slot]++;
        if (seen === new_value) written[slot]++;
      end else begin
        report_error($sformatf("bench: ring reset placed in cycle %0d, byte 7 in %0d", fall_cycle, last_byte_cycle));
      end

      answer = acknowledged ? "acknowledge" : "no acknowledge";
      expected = allowed ? "old or new" : "old";
      relative = fall_cycle == last_byte_cycle ? "a" : fall_cycle > last_byte_cycle ? "a+1" : "a-1";
      $display("%s ring reset %s ns from the edge taking byte 7 (fell in cycle %s, a = %0d): read back %s %h, old %h, new %h; expected %s",
               ok ? "pass" : "FAIL", signed_ns(offset_ns), relative, last_byte_cycle, answer, seen, old_value,
               new_value, expected);
      if (!ok && seen === new_value)
        report_error($sformatf("write with byte 7 in ring cycle %0d was executed although ring_rst_n fell in cycle %0d",
                               last_byte_cycle, fall_cycle));
      else if (!ok)
        report_error($sformatf("read-back after the ring reset of cycle %0d: %s %h, expected %h",
                               fall_cycle, answer, seen, old_value));
    end

    $display("ring_reset_frame_end: written in %0d of %0d trials with the reset in cycle a-1, %0d of %0d in cycle a, %0d of %0d in cycle a+1",
             written[0], trials[0], written[1], trials[1], written[2], trials[2]);
    ring_write(TARGET, rand32());
    ring_drain();
    lanes(12'h001, GEN_RANDOM, 2, SLOTS);
    lanes_drain();
  endtask

  // Compute reset in dense traffic with lane t t cycles behind lane 0, swept
  // over twelve cycles of a region's output, so that out_start is cut just as
  // a region's slot 0 is due once on each lane. Back-to-back regions first,
  // then gaps of three cycles.
  task automatic run_compute_reset_output();
    int e, gap, due, fall, errors_before;
    framing_check = 1'b1;
    for (int trial = 0; trial < 2 * SLOTS; trial++) begin
      gap = trial < SLOTS ? SLOTS : SLOTS + 3;
      gen_dense = 1'b1;
      e = cycle + 4;
      for (int t = 0; t < LANES; t++) lanes(12'(1 << t), GEN_RANDOM, -1, gap, 1, e + t);
      due = e + 7 * gap + LATENCY;
      fall = due - START_CUT - 6 + trial % SLOTS;
      errors_before = errors;
      at_cycle(fall);
      #0.3;
      assert_compute_reset();
      gen_dense = 1'b0;
      stop_lanes();
      for (int t = 0; t < LANES; t++) gen_phase[t] = -1;
      repeat (5) @(posedge ring_clk);
      release_compute_reset();
      wait_cycles(LATENCY + SLOTS + 8);
      $display("%s reset trial %0d: regions every %0d cycles, rst_n fell in cycle %0d, lane 0 out_start due in cycle %0d",
               errors == errors_before ? "pass" : "FAIL", trial, gap, fall, due);
    end
    framing_check = 1'b0;
    for (int t = 0; t < LANES; t++)
      $display("compute_reset_output: lane %0d, %0d unframed valid slots", t, unframed_seen[t]);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < test_name.len(); i++) rng_state = next_random(rng_state ^ 32'(test_name[i]));

    errors = 0;
    finished = 1'b0;
    max_latency = 0;
    max_interval = 0;
    intervals_seen = 0;
    checked_valid = 0;
    checked_nonzero = 0;
    checked_window = 0;
    frames_executed = 0;
    frames_failed = 0;
    for (int i = 0; i < 4; i++) reset_edges[i] = 0;
    window_start_ns = 0;
    window_end_ns = 0;
    epoch = 0;
    cpu_release_ns = -1000.0;
    ring_release_ns = -1000.0;
    reset_fall_cycle = -100;
    enable_cycle = 32'h7fff_ffff;
    check_from_cycle = 32'h7fff_ffff;
    ring_check_from = 32'h7fff_ffff;
    ring_forward_from = 32'h7fff_ffff;
    ring_execute_from = 32'h7fff_ffff;
    ring_release_cycle = 0;
    ring_in_reset = 1'b1;
    cpu_in_reset = 1'b1;
    file_region_total = 0;
    gen_dense = 1'b0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    cand_start = '0;
    cand_region = '0;
    cand_neu_valid = '0;
    cand_neu_data = '0;
    cand_chg_valid = '0;
    cand_chg_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    force_start = '0;
    force_neu = '0;
    force_chg = '0;
    force_group = '0;

    for (int t = 0; t < LANES; t++) begin
      version_last[t] = 0;
      for (int v = 0; v < VERSIONS; v++) begin
        version_out_ns[t][v] = -1.0;
        version_annulus[t][v] = 1'b0;
        for (int i = 0; i < CAL_REGS; i++) cal_version[t][v][i] = '0;
      end
      count_start[t] = '0;
      count_stray[t] = '0;
      lane_started[t] = 1'b0;
      lane_last_start[t] = 0;
      lane_region_count[t] = 0;
      start_head[t] = 0;
      start_tail[t] = 0;
      last_out_start[t] = 0;
      last_out_region[t] = -1;
      for (int i = 0; i < DEPTH; i++) begin
        owner_cycle[t][i] = -1;
        owner_region[t][i] = -1;
      end
      for (int r = 0; r < REGIONS; r++) begin
        region_start[t][r] = 0;
        region_epoch[t][r] = -1;
        region_group[t][r] = 0;
        region_start_ns[t][r] = 0;
        region_back_to_back[t][r] = 1'b0;
        region_nv[t][r] = '0;
        region_cv[t][r] = '0;
      end
      gen_mode[t] = GEN_IDLE;
      gen_gap[t] = SLOTS;
      gen_left[t] = 0;
      gen_phase[t] = -1;
      gen_length[t] = SLOTS;
      gen_from_cycle[t] = 0;
      gen_group_mask[t] = 1;
      gen_group[t] = 0;
      gen_file_next[t] = 0;
      gen_nv[t] = '0;
      gen_cv[t] = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      ring_hist_frame[i] = 1'b0;
      ring_hist_data[i] = '0;
      ring_exp_frame[i] = 1'b0;
      ring_exp_data[i] = '0;
      ring_exp_open[i] = 1'b0;
    end
    probe_armed = 1'b0;
    probe_cycle = -100;
    framing_check = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      frame_slot[t] = -1;
      unframed_seen[t] = 0;
    end

    start_up();

    case (test_name)
      "workload":             run_workload();
      "random":               run_random();
      "gaps":                 run_gaps();
      "counters":             run_counters();
      "ring":                 run_ring();
      "live_calibration":     run_live_calibration();
      "compute_reset": begin
        run_compute_reset();
        run_compute_reset_output();
        run_compute_reset_access();
      end
      "ring_reset": begin
        run_ring_reset();
        run_ring_reset_frame_end();
      end
      "idle":                 run_idle();
      "idle_reset":           run_idle_reset();
      "compute_reset_access": run_compute_reset_access();
      "ring_reset_frame_end": run_ring_reset_frame_end();
      "compute_reset_output": run_compute_reset_output();
      default:                report_error($sformatf("unknown test %s", test_name));
    endcase
    ring_drain();
    lanes_drain();

    expect_count("regions out", max_latency, 1);
    finished = 1'b1;
    $display("checked %0d weighted neutrals (%0d nonzero, %0d inside write windows), %0d ring frames executed (%0d answered with error)",
             checked_valid, checked_nonzero, checked_window, frames_executed, frames_failed);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency != LATENCY) report_error($sformatf("latency %0d cycles, expected %0d", max_latency, LATENCY));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    report_error("watchdog: the run did not finish");
    finish_run();
  end

endmodule
