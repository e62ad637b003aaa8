// Region tile of the pileup weighting block. It loads each region into a
// ping-pong store, forms the row sum of every neutral in a systolic grid and
// weights the neutrals in neutral order, so slot s leaves out_* exactly
// TILE_LATENCY cycles after it reached the lane ports. All of it sits behind
// one root clock gate that runs only while the tile has work or is woken.
module puw_tile #(
  parameter int COLUMNS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wake_lane,
  input  logic        wake_cal,
  input  logic        in_framed,
  input  logic [3:0]  in_slot,
  input  logic [1:0]  in_region,
  input  logic        in_neu_valid,
  input  logic [47:0] in_neu_data,
  input  logic        in_chg_valid,
  input  logic [33:0] in_chg_data,
  input  logic        in_error_start,
  input  logic [1:0]  in_error_stray,
  input  logic        cal_req_valid,
  input  logic        cal_req_write,
  input  logic [11:0] cal_req_addr,
  input  logic [31:0] cal_req_wdata,
  output logic        cal_rsp_valid,
  output logic        cal_rsp_error,
  output logic [31:0] cal_rsp_rdata,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Slot 11 at the ports in cycle k is stored in cycle k+1, starts the grid
  // in k+2 and leaves in k+30. The neutrals leave in order behind it.
  localparam int TILE_LATENCY = 30;

  // Root clock gate
  logic clock_enable;
  logic gated_clk;

  puw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Registered reset
  logic reset_n_q;

  always_ff @(posedge gated_clk) begin
    reset_n_q <= rst_n;
  end

  // Lane register
  logic        lane_live_q;
  logic        lane_slot_live_q;
  logic        lane_framed_q;
  logic [3:0]  lane_slot_q;
  logic [1:0]  lane_region_q;
  logic        lane_neu_valid_q;
  logic [47:0] lane_neu_data_q;
  logic        lane_chg_valid_q;
  logic [33:0] lane_chg_data_q;
  logic        lane_error_start_q;
  logic [1:0]  lane_error_stray_q;
  logic        slot_live;

  assign slot_live = in_framed & (in_neu_valid | in_chg_valid);

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      lane_live_q <= 1'b0;
      lane_slot_live_q <= 1'b0;
      lane_framed_q <= 1'b0;
      lane_slot_q <= '0;
      lane_region_q <= '0;
      lane_neu_valid_q <= 1'b0;
      lane_neu_data_q <= '0;
      lane_chg_valid_q <= 1'b0;
      lane_chg_data_q <= '0;
      lane_error_start_q <= 1'b0;
      lane_error_stray_q <= '0;
    end else begin
      lane_live_q <= slot_live | in_error_start | (|in_error_stray);
      lane_slot_live_q <= slot_live;
      lane_framed_q <= in_framed;
      lane_slot_q <= in_slot;
      lane_region_q <= in_region;
      lane_neu_valid_q <= in_neu_valid;
      lane_neu_data_q <= in_neu_data;
      lane_chg_valid_q <= in_chg_valid;
      lane_chg_data_q <= in_chg_data;
      lane_error_start_q <= in_error_start;
      lane_error_stray_q <= in_error_stray;
    end
  end

  // Control
  logic       cal_busy;
  logic       store_write;
  logic       store_first;
  logic       store_bank;
  logic       schedule_active;
  logic       schedule_bank;
  logic [1:0] schedule_index;
  logic [1:0] schedule_batch;
  logic       schedule_last;
  logic       word_read;
  logic       word_bank;
  logic [3:0] word_index;
  logic [1:0] word_group;

  puw_tile_ctrl #(
    .COLUMNS      (COLUMNS),
    .DRAIN_CYCLES (TILE_LATENCY - 1)
  ) u_ctrl (
    .clk             (gated_clk),
    .rst_n           (reset_n_q),
    .reset_pin_n     (rst_n),
    .wake_lane       (wake_lane),
    .wake_cal        (wake_cal),
    .cal_busy        (cal_busy),
    .lane_live       (lane_live_q),
    .lane_slot_live  (lane_slot_live_q),
    .lane_framed     (lane_framed_q),
    .lane_slot       (lane_slot_q),
    .lane_region     (lane_region_q),
    .store_write     (store_write),
    .store_first     (store_first),
    .store_bank      (store_bank),
    .schedule_active (schedule_active),
    .schedule_bank   (schedule_bank),
    .schedule_index  (schedule_index),
    .schedule_batch  (schedule_batch),
    .schedule_last   (schedule_last),
    .word_read       (word_read),
    .word_bank       (word_bank),
    .word_index      (word_index),
    .word_group      (word_group),
    .clock_enable    (clock_enable)
  );

  // Candidate store
  logic [COLUMNS-1:0]       column_bank;
  logic [COLUMNS-1:0][1:0]  column_index;
  logic [COLUMNS-1:0]       column_valid;
  logic [COLUMNS-1:0][33:0] column_data;
  logic [3:0]               row_bank;
  logic [3:0][1:0]          row_batch;
  logic [3:0]               row_valid;
  logic [3:0][19:0]         row_position;
  logic                     word_valid;
  logic [47:0]              word_data;

  puw_store #(
    .COLUMNS (COLUMNS)
  ) u_store (
    .clk             (gated_clk),
    .rst_n           (reset_n_q),
    .write_enable    (store_write),
    .write_first     (store_first),
    .write_bank      (store_bank),
    .write_slot      (lane_slot_q),
    .write_neu_valid (lane_neu_valid_q),
    .write_neu_data  (lane_neu_data_q),
    .write_chg_valid (lane_chg_valid_q),
    .write_chg_data  (lane_chg_data_q),
    .column_bank     (column_bank),
    .column_index    (column_index),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .row_bank        (row_bank),
    .row_batch       (row_batch),
    .row_valid       (row_valid),
    .row_position    (row_position),
    .word_bank       (word_bank),
    .word_index      (word_index),
    .word_valid      (word_valid),
    .word_data       (word_data)
  );

  // Calibration
  logic [14:0]           annulus_min;
  logic [14:0]           annulus_max;
  logic [3:0][11:0]      center_eta;
  logic [3:0][11:0]      edge0;
  logic [3:0][11:0]      edge1;
  logic [3:0][11:0]      edge2;
  logic [3:0][3:0][31:0] slope_set;

  puw_tile_cal u_cal (
    .clk           (gated_clk),
    .rst_n         (reset_n_q),
    .cal_req_valid (cal_req_valid),
    .cal_req_write (cal_req_write),
    .cal_req_addr  (cal_req_addr),
    .cal_req_wdata (cal_req_wdata),
    .cal_rsp_valid (cal_rsp_valid),
    .cal_rsp_error (cal_rsp_error),
    .cal_rsp_rdata (cal_rsp_rdata),
    .error_start   (lane_error_start_q),
    .error_stray   (lane_error_stray_q),
    .busy          (cal_busy),
    .annulus_min   (annulus_min),
    .annulus_max   (annulus_max),
    .center_eta    (center_eta),
    .edge0         (edge0),
    .edge1         (edge1),
    .edge2         (edge2),
    .slope_set     (slope_set)
  );

  // Grid
  logic [3:0][27:0] row_sum;

  puw_grid #(
    .COLUMNS (COLUMNS)
  ) u_grid (
    .clk             (gated_clk),
    .rst_n           (reset_n_q),
    .annulus_min     (annulus_min),
    .annulus_max     (annulus_max),
    .schedule_active (schedule_active),
    .schedule_bank   (schedule_bank),
    .schedule_index  (schedule_index),
    .schedule_batch  (schedule_batch),
    .schedule_last   (schedule_last),
    .column_bank     (column_bank),
    .column_index    (column_index),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .row_bank        (row_bank),
    .row_batch       (row_batch),
    .row_valid       (row_valid),
    .row_position    (row_position),
    .row_sum         (row_sum)
  );

  // Weight unit and output register
  puw_weight u_weight (
    .clk        (gated_clk),
    .rst_n      (reset_n_q),
    .read_valid (word_read),
    .read_row   (word_index[1:0]),
    .read_group (word_group),
    .word_valid (word_valid),
    .word_data  (word_data),
    .row_sum    (row_sum),
    .center_eta (center_eta),
    .edge0      (edge0),
    .edge1      (edge1),
    .edge2      (edge2),
    .slope_set  (slope_set),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  assign scan_out = 4'b0000;

endmodule
