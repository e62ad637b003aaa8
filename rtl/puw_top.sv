// Ergene-PUW top level. Twelve region tiles sit between the south input strip
// and the north output strip, the register ring node and its crossing sit in
// the west block, and the calibration bus runs east along the north strip.
// The compute reset is synchronized once and fanned out through one tree
// register and one register for each lane.
module puw_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic [11:0]  cand_start,
  input  logic [23:0]  cand_region,
  input  logic [11:0]  cand_neu_valid,
  input  logic [575:0] cand_neu_data,
  input  logic [11:0]  cand_chg_valid,
  // Bits 47:34 of a charged word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [575:0] cand_chg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  out_start,
  output logic [11:0]  out_valid,
  output logic [575:0] out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [51:0]  scan_out
);

  localparam int unsigned TILES = 12;

  logic                   sync_rst_n;
  logic                   tree_rst_n_q;
  logic [TILES-1:0]       lane_rst_n_q;
  logic                   bridge_rst_n_q;
  logic                   ring_sync_rst_n;
  logic                   ring_tree_rst_n_q;

  logic [TILES-1:0]       lane_start;
  logic [TILES-1:0]       wake_lane;
  logic [TILES-1:0]       in_framed;
  logic [TILES-1:0][3:0]  in_slot;
  logic [TILES-1:0][1:0]  in_region;
  logic [TILES-1:0]       in_neu_valid;
  logic [TILES-1:0][47:0] in_neu_data;
  logic [TILES-1:0]       in_chg_valid;
  logic [TILES-1:0][33:0] in_chg_data;
  logic [TILES-1:0]       in_error_start;
  logic [TILES-1:0][1:0]  in_error_stray;
  logic [TILES-1:0]       tile_out_valid;
  logic [TILES-1:0][47:0] tile_out_data;

  logic [TILES-1:0]       wake_cal;
  logic [TILES-1:0]       cal_req_valid;
  logic [TILES-1:0]       cal_req_write;
  logic [TILES-1:0][11:0] cal_req_addr;
  logic [TILES-1:0][31:0] cal_req_wdata;
  logic [TILES-1:0]       cal_rsp_valid;
  logic [TILES-1:0]       cal_rsp_error;
  logic [TILES-1:0][31:0] cal_rsp_rdata;

  logic                   access_ready;
  logic                   access_open;
  logic                   access_busy;
  logic                   access_launch;
  logic                   access_write;
  logic [15:0]            access_addr;
  logic [31:0]            access_wdata;
  logic                   answer_valid;
  logic                   answer_error;
  logic [31:0]            answer_rdata;
  logic                   ring_half_rst_n;
  logic                   request_toggle;
  logic                   request_write;
  logic [15:0]            request_addr;
  logic [31:0]            request_wdata;
  logic                   acknowledge_toggle;
  logic                   response_error;
  logic [31:0]            response_rdata;
  logic                   bus_launch;
  logic [3:0]             bus_tile;
  logic                   bus_write;
  logic [11:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic                   bus_answer_valid;
  logic                   bus_answer_error;
  logic [31:0]            bus_answer_rdata;

  // Compute reset tree
  puw_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    tree_rst_n_q <= sync_rst_n;
  end

  always_ff @(posedge clk) begin
    lane_rst_n_q <= {TILES{tree_rst_n_q}};
    bridge_rst_n_q <= tree_rst_n_q;
  end

  // Ring reset
  puw_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_tree_rst_n_q <= ring_sync_rst_n;
  end

  // Lanes
  for (genvar t = 0; t < TILES; t++) begin : u_lane
    puw_strip u_strip (
      .clk            (clk),
      .rst_n          (lane_rst_n_q[t]),
      .scan_en        (scan_en),
      .cand_start     (cand_start[t]),
      .cand_region    (cand_region[2*t +: 2]),
      .cand_neu_valid (cand_neu_valid[t]),
      .cand_neu_data  (cand_neu_data[48*t +: 48]),
      .cand_chg_valid (cand_chg_valid[t]),
      .cand_chg_data  (cand_chg_data[48*t +: 34]),
      .start          (lane_start[t]),
      .wake_lane      (wake_lane[t]),
      .in_framed      (in_framed[t]),
      .in_slot        (in_slot[t]),
      .in_region      (in_region[t]),
      .in_neu_valid   (in_neu_valid[t]),
      .in_neu_data    (in_neu_data[t]),
      .in_chg_valid   (in_chg_valid[t]),
      .in_chg_data    (in_chg_data[t]),
      .in_error_start (in_error_start[t]),
      .in_error_stray (in_error_stray[t])
    );

    puw_collector u_collector (
      .clk            (clk),
      .rst_n          (lane_rst_n_q[t]),
      .start          (lane_start[t]),
      .tile_out_valid (tile_out_valid[t]),
      .tile_out_data  (tile_out_data[t]),
      .out_start      (out_start[t]),
      .out_valid      (out_valid[t]),
      .out_data       (out_data[48*t +: 48])
    );
  end

  // Tiles
  for (genvar t = 0; t < TILES; t++) begin : u_tile
    puw_tile u_core (
      .clk            (clk),
      .rst_n          (lane_rst_n_q[t]),
      .wake_lane      (wake_lane[t]),
      .wake_cal       (wake_cal[t]),
      .in_framed      (in_framed[t]),
      .in_slot        (in_slot[t]),
      .in_region      (in_region[t]),
      .in_neu_valid   (in_neu_valid[t]),
      .in_neu_data    (in_neu_data[t]),
      .in_chg_valid   (in_chg_valid[t]),
      .in_chg_data    (in_chg_data[t]),
      .in_error_start (in_error_start[t]),
      .in_error_stray (in_error_stray[t]),
      .cal_req_valid  (cal_req_valid[t]),
      .cal_req_write  (cal_req_write[t]),
      .cal_req_addr   (cal_req_addr[t]),
      .cal_req_wdata  (cal_req_wdata[t]),
      .cal_rsp_valid  (cal_rsp_valid[t]),
      .cal_rsp_error  (cal_rsp_error[t]),
      .cal_rsp_rdata  (cal_rsp_rdata[t]),
      .out_valid      (tile_out_valid[t]),
      .out_data       (tile_out_data[t]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*t +: 4]),
      .scan_out       (scan_out[4*t +: 4])
    );
  end

  // Scan chains 48 to 51 are stitched after synthesis.
  assign scan_out[51:48] = 4'd0;

  // Register ring
  // A ring reset blocks the launch from the moment it falls, ahead of the
  // node's own reset stage, so a frame that ends in that cycle is not run.
  assign access_open = access_ready && ring_sync_rst_n;

  puw_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_tree_rst_n_q),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .access_ready   (access_open),
    .access_busy    (access_busy),
    .access_launch  (access_launch),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .answer_valid   (answer_valid),
    .answer_error   (answer_error),
    .answer_rdata   (answer_rdata)
  );

  // Crossing
  puw_bridge_ring u_bridge_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_tree_rst_n_q),
    .compute_rst_n      (bridge_rst_n_q),
    .half_rst_n         (ring_half_rst_n),
    .launch             (access_launch),
    .launch_write       (access_write),
    .launch_addr        (access_addr),
    .launch_wdata       (access_wdata),
    .ready              (access_ready),
    .busy               (access_busy),
    .answer_valid       (answer_valid),
    .answer_error       (answer_error),
    .answer_rdata       (answer_rdata),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  puw_bridge_compute u_bridge_compute (
    .clk                (clk),
    .rst_n              (bridge_rst_n_q),
    .ring_rst_n         (ring_half_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .bus_launch         (bus_launch),
    .bus_tile           (bus_tile),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_answer_valid   (bus_answer_valid),
    .bus_answer_error   (bus_answer_error),
    .bus_answer_rdata   (bus_answer_rdata)
  );

  // Calibration bus
  puw_cal_bus u_cal_bus (
    .clk           (clk),
    .lane_rst_n    (lane_rst_n_q),
    .launch        (bus_launch),
    .launch_tile   (bus_tile),
    .launch_write  (bus_write),
    .launch_addr   (bus_addr),
    .launch_wdata  (bus_wdata),
    .answer_valid  (bus_answer_valid),
    .answer_error  (bus_answer_error),
    .answer_rdata  (bus_answer_rdata),
    .cal_req_valid (cal_req_valid),
    .cal_req_write (cal_req_write),
    .cal_req_addr  (cal_req_addr),
    .cal_req_wdata (cal_req_wdata),
    .cal_rsp_valid (cal_rsp_valid),
    .cal_rsp_error (cal_rsp_error),
    .cal_rsp_rdata (cal_rsp_rdata),
    .wake_cal      (wake_cal)
  );

endmodule
