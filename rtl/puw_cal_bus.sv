// Calibration bus along the north strip, one stage for every two tiles.
module puw_cal_bus (
  input  logic             clk,
  input  logic [11:0]      lane_rst_n,
  input  logic             launch,
  input  logic [3:0]       launch_tile,
  input  logic             launch_write,
  input  logic [11:0]      launch_addr,
  input  logic [31:0]      launch_wdata,
  output logic             answer_valid,
  output logic             answer_error,
  output logic [31:0]      answer_rdata,
  output logic [11:0]      cal_req_valid,
  output logic [11:0]      cal_req_write,
  output logic [11:0][11:0] cal_req_addr,
  output logic [11:0][31:0] cal_req_wdata,
  input  logic [11:0]      cal_rsp_valid,
  input  logic [11:0]      cal_rsp_error,
  input  logic [11:0][31:0] cal_rsp_rdata,
  output logic [11:0]      wake_cal
);

  localparam int unsigned STAGES = 6;

  // Stage j receives on index j and drives index j+1 eastward. Answers run
  // the other way, and the east end receives nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:0]            req_valid;
  logic [STAGES:0][3:0]       req_tile;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STAGES:0]            req_write;
  logic [STAGES:0][11:0]      req_addr;
  logic [STAGES:0][31:0]      req_wdata;
  logic [STAGES:0]            rsp_valid;
  logic [STAGES:0]            rsp_error;
  logic [STAGES:0][31:0]      rsp_rdata;

  assign req_valid[0] = launch;
  assign req_tile[0] = launch_tile;
  assign req_write[0] = launch_write;
  assign req_addr[0] = launch_addr;
  assign req_wdata[0] = launch_wdata;

  assign rsp_valid[STAGES] = 1'b0;
  assign rsp_error[STAGES] = 1'b0;
  assign rsp_rdata[STAGES] = 32'd0;

  for (genvar j = 0; j < STAGES; j++) begin : u_stage
    puw_cal_stage #(
      .FIRST_TILE (2 * j)
    ) u_core (
      .clk            (clk),
      .rst_n          (lane_rst_n[2*j+1:2*j]),
      .req_in_valid   (req_valid[j]),
      .req_in_tile    (req_tile[j]),
      .req_in_write   (req_write[j]),
      .req_in_addr    (req_addr[j]),
      .req_in_wdata   (req_wdata[j]),
      .req_out_valid  (req_valid[j+1]),
      .req_out_tile   (req_tile[j+1]),
      .req_out_write  (req_write[j+1]),
      .req_out_addr   (req_addr[j+1]),
      .req_out_wdata  (req_wdata[j+1]),
      .tile_req_valid (cal_req_valid[2*j+1:2*j]),
      .rsp_in_valid   (rsp_valid[j+1]),
      .rsp_in_error   (rsp_error[j+1]),
      .rsp_in_rdata   (rsp_rdata[j+1]),
      .rsp_out_valid  (rsp_valid[j]),
      .rsp_out_error  (rsp_error[j]),
      .rsp_out_rdata  (rsp_rdata[j]),
      .tile_rsp_valid (cal_rsp_valid[2*j+1:2*j]),
      .tile_rsp_error (cal_rsp_error[2*j+1:2*j]),
      .tile_rsp_rdata (cal_rsp_rdata[2*j+1:2*j]),
      .wake_cal       (wake_cal[2*j+1:2*j])
    );

    for (genvar i = 0; i < 2; i++) begin : u_port
      assign cal_req_write[2*j+i] = req_write[j+1];
      assign cal_req_addr[2*j+i] = req_addr[j+1];
      assign cal_req_wdata[2*j+i] = req_wdata[j+1];
    end
  end

  assign answer_valid = rsp_valid[0];
  assign answer_error = rsp_error[0];
  assign answer_rdata = rsp_rdata[0];

endmodule
