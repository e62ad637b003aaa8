`timescale 1ns/1ps

// Directed run of lane 9 for the first slot's clear of the charged valid bits
module store_clear_tb;

  import puw_ref_pkg::*;

  localparam int LANE        = 9;
  localparam int SPACING     = 64;
  localparam int WATCHDOG_NS = 40000;

  localparam logic [15:0] TILE_BASE   = 16'(LANE) << 12;
  localparam logic [31:0] ANNULUS_MAX = 32'd9000;
  localparam logic [31:0] SET_LOG     = {8'sd16, 8'sd0, 8'd0, 8'd0};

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

  int    errors;
  int    checked_slots;
  int    cycle;
  bit    checking;
  real   period_ns;
  cal_t  cal;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 40) $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5 ring_clk = ~ring_clk;
  end

  initial cycle = -1;

  always @(posedge clk) cycle = cycle + 1;

  // Expected outputs of lane 9, by cycle
  // A cycle with no entry expects out_start, out_valid and out_data low.
  bit    expect_start [int];
  bit    expect_valid [int];
  word_t expect_data [int];
  string watch_name [int];

  always @(negedge clk) begin
    word_t got, wanted;
    bit    start_wanted, valid_wanted;
    if (checking) begin
      for (int t = 0; t < LANES; t++) begin
        got = out_data[48*t +: 48];
        start_wanted = 1'b0;
        valid_wanted = 1'b0;
        wanted = '0;
        if (t == LANE) begin
          if (expect_start.exists(cycle)) start_wanted = expect_start[cycle];
          if (expect_valid.exists(cycle)) valid_wanted = expect_valid[cycle];
          if (expect_data.exists(cycle)) wanted = expect_data[cycle];
          if (watch_name.exists(cycle))
            $display("%s: out_valid %b, pT %0d (expected %b, pT %0d)", watch_name[cycle], out_valid[t],
                     got[13:0], valid_wanted, wanted[13:0]);
          if (valid_wanted) checked_slots++;
        end
        if (out_start[t] !== start_wanted || out_valid[t] !== valid_wanted || got !== wanted)
          report_error($sformatf("cycle %0d lane %0d: start %b valid %b data %h, expected %b %b %h", cycle, t,
                                 out_start[t], out_valid[t], got, start_wanted, valid_wanted, wanted));
      end
    end
  end

  // Candidates
  function automatic word_t make_word(int pt, int eta, int phi, int id = 0);
    return {14'(id), 10'(phi), 10'(eta), 14'(pt)};
  endfunction

  function automatic void clear_lane();
    cand_start[LANE] = 1'b0;
    cand_region[2*LANE +: 2] = 2'd0;
    cand_neu_valid[LANE] = 1'b0;
    cand_neu_data[48*LANE +: 48] = '0;
    cand_chg_valid[LANE] = 1'b0;
    cand_chg_data[48*LANE +: 48] = '0;
  endfunction

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      clear_lane();
    end
  endtask

  // One region on lane 9 in group 0, slot s in the s-th cycle from the next
  // falling edge. The expected outputs come from the reference model.
  task automatic send_region(string name, logic [11:0] neu_valid, words_t neu, logic [11:0] chg_valid,
                             words_t chg, int watch_slot = -1);
    int start;
    for (int s = 0; s < SLOTS; s++) begin
      @(negedge clk);
      if (s == 0) start = cycle;
      cand_start[LANE] = (s == 0);
      cand_region[2*LANE +: 2] = 2'd0;
      cand_neu_valid[LANE] = neu_valid[s];
      cand_neu_data[48*LANE +: 48] = neu[s];
      cand_chg_valid[LANE] = chg_valid[s];
      cand_chg_data[48*LANE +: 48] = chg[s];
    end

    expect_start[start + LATENCY] = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      expect_valid[start + LATENCY + s] = neu_valid[s];
      expect_data[start + LATENCY + s] = output_word(neu_valid[s], neu[s], chg, chg_valid, 0, cal);
    end
    if (watch_slot >= 0)
      watch_name[start + LATENCY + watch_slot] = $sformatf("%s, slot %0d, start in cycle %0d", name, watch_slot,
                                                           start);
  endtask

  // Register ring
  // Only this bench drives the ring, so the next frame at ring_out is the
  // node's own copy of the one sent, 16 ring cycles behind it.
  task automatic ring_access(logic [15:0] address, bit write, logic [31:0] data, output logic [31:0] answer);
    logic [7:0] sent [8];
    logic [7:0] seen [8];
    int         count;
    int         waited;

    sent[0] = NODE;
    sent[1] = {7'd0, write};
    sent[2] = address[15:8];
    sent[3] = address[7:0];
    sent[4] = data[31:24];
    sent[5] = data[23:16];
    sent[6] = data[15:8];
    sent[7] = data[7:0];
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = sent[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;

    count = 0;
    waited = 0;
    while (count < 8 && waited < 4 * RING_LAT) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_frame === 1'b1) begin
        seen[count] = ring_out_data;
        count++;
      end else if (count > 0) begin
        break;
      end
    end
    @(negedge ring_clk);
    if (count != 8 || ring_out_frame !== 1'b0) begin
      report_error($sformatf("ring access %h: %0d bytes came back", address, count));
      answer = 'x;
      return;
    end

    if (seen[0] !== sent[0] || seen[2] !== sent[2] || seen[3] !== sent[3] || seen[1] !== (sent[1] | 8'h40))
      report_error($sformatf("ring access %h: header %h %h %h %h, expected %h %h %h %h", address, seen[0],
                             seen[1], seen[2], seen[3], sent[0], sent[1] | 8'h40, sent[2], sent[3]));
    answer = {seen[4], seen[5], seen[6], seen[7]};
    if (write && answer !== data)
      report_error($sformatf("ring write %h: data came back as %h", address, answer));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] answer;
    ring_access(TILE_BASE | 16'(address), 1'b1, data, answer);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] wanted);
    logic [31:0] answer;
    ring_access(TILE_BASE | 16'(address), 1'b0, 32'hA5A5_5A5A, answer);
    if (answer !== wanted)
      report_error($sformatf("register %h of tile %0d reads %h, expected %h", address, LANE, answer, wanted));
  endtask

  // Regions of the sequence
  words_t      neutral_a, charged_a, neutral_b, charged_b, neutral_c, charged_c, neutral_e, charged_e;
  logic [11:0] neutral_valid_a, charged_valid_a, neutral_valid_b, charged_valid_b;
  logic [11:0] neutral_valid_c, charged_valid_c, neutral_valid_e, charged_valid_e;
  word_t       no_pair_out;

  function automatic void build_regions();
    foreach (neutral_a[s]) begin
      neutral_a[s] = '0;
      charged_a[s] = make_word(1000, 10 + 2 * s, 10);
      neutral_b[s] = '0;
      charged_b[s] = '0;
      neutral_c[s] = '0;
      charged_c[s] = '0;
      neutral_e[s] = '0;
      charged_e[s] = '0;
    end

    // Region A: bank 0, twelve charged and one neutral
    neutral_a[0] = make_word(16383, 0, 0, 'h0A);
    neutral_valid_a = 12'h001;
    charged_valid_a = 12'hFFF;

    // Region B: bank 1, one neutral, no charged
    neutral_b[0] = make_word(16383, 0, 0, 'h0B);
    neutral_valid_b = 12'h001;
    charged_valid_b = 12'h000;

    // Region C: bank 0, first stored slot 8, no charged
    neutral_c[8] = make_word(16383, 0, 0, 'h0C);
    neutral_valid_c = 12'h100;
    charged_valid_c = 12'h000;

    // Region E: bank 0, first stored slot 11, no charged
    neutral_e[11] = make_word(16383, 0, 0, 'h0E);
    neutral_valid_e = 12'h800;
    charged_valid_e = 12'h000;
  endfunction

  // Main sequence
  initial begin
    errors = 0;
    checked_slots = 0;
    checking = 1'b0;
    foreach (cal[i]) cal[i] = '0;
    build_regions();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cand_start = '0;
    cand_region = '0;
    cand_neu_valid = '0;
    cand_neu_data = '0;
    cand_chg_valid = '0;
    cand_chg_data = '0;

    // Resets
    // Outputs are low from the fourth cycle of the compute reset on.
    wait (cycle == 4);
    @(negedge clk);
    checking = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    #0.05;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #0.05;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // Calibration of tile 9
    write_register(12'h001, ANNULUS_MAX);
    write_register(12'h107, SET_LOG);
    cal[1] = ANNULUS_MAX;
    cal[reg_index(12'h107)] = SET_LOG;
    expect_register(12'h000, 32'd0);
    expect_register(12'h001, ANNULUS_MAX);
    expect_register(12'h107, SET_LOG);
    expect_register(12'h104, 32'd0);

    // The neutrals of regions C and E have no pair, so L = 0 and W = 16 * (0 - 0) = 0.
    // Each output is the neutral's word with pT 0.
    no_pair_out = output_word(1'b1, neutral_c[8], charged_c, charged_valid_c, 0, cal);
    if (no_pair_out !== {neutral_c[8][47:14], 14'd0})
      report_error($sformatf("reference model gives region C %h, expected %h", no_pair_out,
                             {neutral_c[8][47:14], 14'd0}));
    no_pair_out = output_word(1'b1, neutral_e[11], charged_e, charged_valid_e, 0, cal);
    if (no_pair_out !== {neutral_e[11][47:14], 14'd0})
      report_error($sformatf("reference model gives region E %h, expected %h", no_pair_out,
                             {neutral_e[11][47:14], 14'd0}));

    // Regions apart, so the tile sleeps between them
    send_region("region A, apart", neutral_valid_a, neutral_a, charged_valid_a, charged_a, 0);
    idle(SPACING - SLOTS);
    send_region("region B, apart", neutral_valid_b, neutral_b, charged_valid_b, charged_b, 0);
    idle(SPACING - SLOTS);
    send_region("region C, apart", neutral_valid_c, neutral_c, charged_valid_c, charged_c, 8);
    idle(SPACING - SLOTS);

    // Regions back to back
    // Region D takes bank 1, so that A and C land in bank 0 again.
    send_region("region D, back to back", neutral_valid_b, neutral_b, charged_valid_b, charged_b);
    send_region("region A, back to back", neutral_valid_a, neutral_a, charged_valid_a, charged_a, 0);
    send_region("region B, back to back", neutral_valid_b, neutral_b, charged_valid_b, charged_b, 0);
    send_region("region C, back to back", neutral_valid_c, neutral_c, charged_valid_c, charged_c, 8);

    // Region E's first slot is 11, so it needs the clear of slots 8 to 10 as well.
    send_region("region B, back to back", neutral_valid_b, neutral_b, charged_valid_b, charged_b);
    send_region("region A, back to back", neutral_valid_a, neutral_a, charged_valid_a, charged_a);
    send_region("region B, back to back", neutral_valid_b, neutral_b, charged_valid_b, charged_b);
    send_region("region E, back to back", neutral_valid_e, neutral_e, charged_valid_e, charged_e, 11);
    idle(LATENCY + SLOTS + 8);

    // No start ignored and no candidate dropped
    repeat (4) @(posedge ring_clk);
    expect_register(12'h002, 32'd0);
    expect_register(12'h003, 32'd0);

    if (checked_slots != 11) report_error($sformatf("%0d valid output slots checked, expected 11", checked_slots));
    $display("checked %0d valid output slots of lane %0d and every cycle of the %0d lanes", checked_slots, LANE,
             LANES);
    finish_run();
  end

  task automatic finish_run();
    checking = 1'b0;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    report_error("watchdog: the run did not finish");
    finish_run();
  end

endmodule
