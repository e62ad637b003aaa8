// One lane of the south input strip, the only register stage between the
// lane's pins and its tile. We frame regions on the way in: a start is
// accepted when no region of the lane still owns the cycle, and the slot
// counter then runs from 0 to 11. The data words sit behind clock gates
// opened by the valid pins, so empty slots cost no data clock.
module puw_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cand_start,
  input  logic [1:0]  cand_region,
  input  logic        cand_neu_valid,
  input  logic [47:0] cand_neu_data,
  input  logic        cand_chg_valid,
  input  logic [33:0] cand_chg_data,
  output logic        start,
  output logic        wake_lane,
  output logic        in_framed,
  output logic [3:0]  in_slot,
  output logic [1:0]  in_region,
  output logic        in_neu_valid,
  output logic [47:0] in_neu_data,
  output logic        in_chg_valid,
  output logic [33:0] in_chg_data,
  output logic        in_error_start,
  output logic [1:0]  in_error_stray
);

  localparam logic [3:0] LAST_SLOT = 4'd11;

  logic        reset_n_q;
  logic        continuing;
  logic        accepted;
  logic        framed;
  logic        ignored;
  logic        start_q;
  logic        wake_q;
  logic        framed_q;
  logic [3:0]  slot_q;
  logic [1:0]  region_q;
  logic        neu_valid_q;
  logic        chg_valid_q;
  logic        error_start_q;
  logic [1:0]  error_stray_q;
  logic        neu_clk;
  logic        chg_clk;
  logic [47:0] neu_data_q;
  logic [33:0] chg_data_q;

  // Strip reset stage
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Region framing
  assign continuing = framed_q && (slot_q != LAST_SLOT);
  assign accepted = cand_start && !continuing;
  assign framed = accepted || continuing;
  assign ignored = cand_start && continuing;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      start_q <= 1'b0;
      framed_q <= 1'b0;
      slot_q <= 4'd0;
      region_q <= 2'd0;
    end else begin
      start_q <= accepted;
      framed_q <= framed;
      if (accepted) begin
        slot_q <= 4'd0;
        region_q <= cand_region;
      end else if (continuing) begin
        slot_q <= slot_q + 4'd1;
      end
    end
  end

  // Valids, events and wake
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      neu_valid_q <= 1'b0;
      chg_valid_q <= 1'b0;
      error_start_q <= 1'b0;
      error_stray_q <= 2'b00;
      wake_q <= 1'b0;
    end else begin
      neu_valid_q <= cand_neu_valid && framed;
      chg_valid_q <= cand_chg_valid && framed;
      error_start_q <= ignored;
      error_stray_q[0] <= cand_neu_valid && !framed;
      error_stray_q[1] <= cand_chg_valid && !framed;
      wake_q <= cand_neu_valid || cand_chg_valid || ignored;
    end
  end

  // Candidate words
  puw_clock_gate u_neu_gate (
    .clk         (clk),
    .enable      (cand_neu_valid),
    .test_enable (scan_en),
    .gated_clk   (neu_clk)
  );

  puw_clock_gate u_chg_gate (
    .clk         (clk),
    .enable      (cand_chg_valid),
    .test_enable (scan_en),
    .gated_clk   (chg_clk)
  );

  always_ff @(posedge neu_clk) begin
    neu_data_q <= cand_neu_data;
  end

  always_ff @(posedge chg_clk) begin
    chg_data_q <= cand_chg_data;
  end

  assign start = start_q;
  assign wake_lane = wake_q;
  assign in_framed = framed_q;
  assign in_slot = slot_q;
  assign in_region = region_q;
  assign in_neu_valid = neu_valid_q;
  assign in_neu_data = neu_data_q;
  assign in_chg_valid = chg_valid_q;
  assign in_chg_data = chg_data_q;
  assign in_error_start = error_start_q;
  assign in_error_stray = error_stray_q;

endmodule
