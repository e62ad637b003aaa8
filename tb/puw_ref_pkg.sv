`timescale 1ns/1ps

package puw_ref_pkg;

  localparam int LANES    = 12;
  localparam int SLOTS    = 12;
  localparam int LATENCY  = 32;
  localparam int HOLD     = 4;
  localparam int CAL_REGS = 34;
  localparam logic [7:0] NODE = 8'h50;
  localparam int RING_LAT = 16;

  localparam longint SUM_MAX = (64'd1 << 28) - 1;

  // Register index: 0 ANNULUS_MIN, 1 ANNULUS_MAX, 2 + 8g + i for 0x100 + 16g + i
  localparam int IDX_NONE  = -1;
  localparam int IDX_START = -2;
  localparam int IDX_STRAY = -3;

  typedef logic [47:0] word_t;
  typedef word_t       words_t [SLOTS];
  typedef logic [31:0] cal_t [CAL_REGS];

  function automatic int reg_index(logic [11:0] address);
    /* verilator no_inline_task */
    int offset;
    if (address == 12'h000) return 0;
    if (address == 12'h001) return 1;
    if (address == 12'h002) return IDX_START;
    if (address == 12'h003) return IDX_STRAY;
    offset = int'(address) - 'h100;
    if (offset >= 0 && offset < 64 && (offset % 16) < 8) return 2 + 8 * (offset / 16) + (offset % 16);
    return IDX_NONE;
  endfunction

  function automatic logic [11:0] reg_address(int index);
    /* verilator no_inline_task */
    if (index < 2) return 12'(index);
    return 12'('h100 + 16 * ((index - 2) / 8) + (index - 2) % 8);
  endfunction

  function automatic logic [31:0] reg_mask(int index);
    /* verilator no_inline_task */
    if (index < 2) return 32'h0000_7FFF;
    if ((index - 2) % 8 < 4) return 32'h0000_0FFF;
    return 32'hFFFF_FFFF;
  endfunction

  // Candidate fields
  function automatic int pt_of(word_t w);
    /* verilator no_inline_task */
    return int'(w[13:0]);
  endfunction

  function automatic int eta_of(word_t w);
    /* verilator no_inline_task */
    return int'($signed(w[23:14]));
  endfunction

  function automatic int phi_of(word_t w);
    /* verilator no_inline_task */
    return int'($signed(w[33:24]));
  endfunction

  // Pair arithmetic
  function automatic int clip(int value);
    /* verilator no_inline_task */
    if (value > 127) return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  function automatic int delta_r2(word_t neutral, word_t charged);
    /* verilator no_inline_task */
    int deta, dphi;
    deta = clip(eta_of(neutral) - eta_of(charged));
    dphi = clip(phi_of(neutral) - phi_of(charged));
    return deta * deta + dphi * dphi;
  endfunction

  function automatic int lead_one(longint value);
    /* verilator no_inline_task */
    int p;
    p = 0;
    while (p < 62 && (value >> (p + 1)) != 0) p++;
    return p;
  endfunction

  function automatic longint inverse_term(int pt, int dr2);
    /* verilator no_inline_task */
    int p, m;
    longint mant;
    p = lead_one(longint'(dr2));
    m = int'(((longint'(dr2) << 2) >> p) & 3);
    case (m)
      0: mant = 255;
      1: mant = 204;
      2: mant = 170;
      default: mant = 146;
    endcase
    return (longint'(pt) * mant * 256) >> p;
  endfunction

  function automatic longint row_sum(word_t neutral, words_t charged, logic [SLOTS-1:0] charged_valid,
                                     int annulus_min, int annulus_max);
    /* verilator no_inline_task */
    longint total;
    int dr2;
    total = 0;
    for (int c = 0; c < SLOTS; c++) begin
      if (charged_valid[c]) begin
        dr2 = delta_r2(neutral, charged[c]);
        if (dr2 > annulus_min && dr2 <= annulus_max) begin
          total += inverse_term(pt_of(charged[c]), dr2);
          if (total > SUM_MAX) total = SUM_MAX;
        end
      end
    end
    return total;
  endfunction

  function automatic int log2_code(longint total);
    /* verilator no_inline_task */
    int e, f;
    if (total == 0) return 0;
    e = lead_one(total);
    f = int'(((total << 3) >> e) & 7);
    return 8 * e + f;
  endfunction

  function automatic int eta_bin(int center, int eta, int edge0, int edge1, int edge2);
    /* verilator no_inline_task */
    int magnitude;
    magnitude = center + eta;
    if (magnitude < 0) magnitude = -magnitude;
    return int'(magnitude >= edge0) + int'(magnitude >= edge1) + int'(magnitude >= edge2);
  endfunction

  function automatic int weight(int log_code, int pt, logic [31:0] entry);
    /* verilator no_inline_task */
    int a, b, z_log, z_pt, gev, raw, w;
    a = int'($signed(entry[31:24]));
    b = int'($signed(entry[23:16]));
    z_log = int'(entry[15:8]);
    z_pt = int'(entry[7:0]);
    gev = pt >> 2;
    if (gev > 255) gev = 255;
    raw = a * (log_code - z_log) + b * (gev - z_pt);
    w = raw >>> 4;
    if (w < 0) w = 0;
    if (w > 255) w = 255;
    return w;
  endfunction

  // Weighted pT of one neutral with calibration group g of a tile image
  function automatic int weighted_pt(word_t neutral, words_t charged, logic [SLOTS-1:0] charged_valid,
                                     int group, cal_t cal);
    /* verilator no_inline_task */
    longint total;
    int base, k, w, center;
    total = row_sum(neutral, charged, charged_valid, int'(cal[0][14:0]), int'(cal[1][14:0]));
    base = 2 + 8 * group;
    center = int'($signed(cal[base][11:0]));
    k = eta_bin(center, eta_of(neutral), int'(cal[base + 1][11:0]), int'(cal[base + 2][11:0]),
                int'(cal[base + 3][11:0]));
    w = weight(log2_code(total), pt_of(neutral), cal[base + 4 + k]);
    return (pt_of(neutral) * w) >> 8;
  endfunction

  function automatic word_t output_word(logic neutral_valid, word_t neutral, words_t charged,
                                        logic [SLOTS-1:0] charged_valid, int group, cal_t cal);
    /* verilator no_inline_task */
    word_t out;
    if (!neutral_valid) return '0;
    out = neutral;
    out[13:0] = 14'(weighted_pt(neutral, charged, charged_valid, group, cal));
    return out;
  endfunction

  // Repeatable random numbers, independent of the simulator's generator
  function automatic logic [31:0] next_random(logic [31:0] state);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

endpackage
