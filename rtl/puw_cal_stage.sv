// Calibration bus stage serving tiles FIRST_TILE and FIRST_TILE+1. We carry
// a request east only while its tile is at or beyond this stage, and raise
// the tile's wake_cal as the request is loaded, so it is high in the cycle the
// request reaches the tile's ports. Each wake register takes its own tile's
// lane reset. Answers are gated by their valid and
// combined by OR on the way west, since only one access is ever on the bus.
module puw_cal_stage #(
  parameter int unsigned FIRST_TILE = 0
) (
  input  logic            clk,
  input  logic [1:0]      rst_n,
  input  logic            req_in_valid,
  input  logic [3:0]      req_in_tile,
  input  logic            req_in_write,
  input  logic [11:0]     req_in_addr,
  input  logic [31:0]     req_in_wdata,
  output logic            req_out_valid,
  output logic [3:0]      req_out_tile,
  output logic            req_out_write,
  output logic [11:0]     req_out_addr,
  output logic [31:0]     req_out_wdata,
  output logic [1:0]      tile_req_valid,
  input  logic            rsp_in_valid,
  input  logic            rsp_in_error,
  input  logic [31:0]     rsp_in_rdata,
  output logic            rsp_out_valid,
  output logic            rsp_out_error,
  output logic [31:0]     rsp_out_rdata,
  input  logic [1:0]      tile_rsp_valid,
  input  logic [1:0]      tile_rsp_error,
  input  logic [1:0][31:0] tile_rsp_rdata,
  output logic [1:0]      wake_cal
);

  localparam logic [3:0] EVEN_TILE = 4'(FIRST_TILE);
  localparam logic [3:0] ODD_TILE = 4'(FIRST_TILE + 1);

  logic        load;
  logic [1:0]  arriving;
  logic        valid_q;
  logic [3:0]  tile_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  wake_q;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [31:0] rsp_rdata_q;

  // Request stage
  if (FIRST_TILE == 0) begin : g_load_all
    assign load = req_in_valid;
  end else begin : g_load_east
    assign load = req_in_valid && (req_in_tile >= EVEN_TILE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tile_q <= req_in_tile;
      write_q <= req_in_write;
      addr_q <= req_in_addr;
      wdata_q <= req_in_wdata;
    end
  end

  assign tile_req_valid[0] = valid_q && (tile_q == EVEN_TILE);
  assign tile_req_valid[1] = valid_q && (tile_q == ODD_TILE);

  // Tile wake
  assign arriving[0] = req_in_valid && (req_in_tile == EVEN_TILE);
  assign arriving[1] = req_in_valid && (req_in_tile == ODD_TILE);

  for (genvar i = 0; i < 2; i++) begin : g_wake
    always_ff @(posedge clk) begin
      if (!rst_n[i]) begin
        wake_q[i] <= 1'b0;
      end else if (arriving[i]) begin
        wake_q[i] <= 1'b1;
      end else if (tile_rsp_valid[i]) begin
        wake_q[i] <= 1'b0;
      end
    end
  end

  // Answer stage
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      rsp_valid_q <= 1'b0;
      rsp_error_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_in_valid || (tile_rsp_valid != 2'b00);
      rsp_error_q <= rsp_in_error || ((tile_rsp_valid & tile_rsp_error) != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    rsp_rdata_q <= rsp_in_rdata | ({32{tile_rsp_valid[0]}} & tile_rsp_rdata[0]) | ({32{tile_rsp_valid[1]}} & tile_rsp_rdata[1]);
  end

  assign req_out_valid = valid_q;
  assign req_out_tile = tile_q;
  assign req_out_write = write_q;
  assign req_out_addr = addr_q;
  assign req_out_wdata = wdata_q;
  assign rsp_out_valid = rsp_valid_q;
  assign rsp_out_error = rsp_error_q;
  assign rsp_out_rdata = rsp_rdata_q;
  assign wake_cal = wake_q;

endmodule
