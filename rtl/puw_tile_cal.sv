// Calibration registers and error counters of the tile, with the request
// and answer handshake of the calibration bus. A request is registered,
// decoded and executed in the next cycle, and the answer leaves from the
// answer register two cycles after the request reached the ports.
module puw_tile_cal (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cal_req_valid,
  input  logic                  cal_req_write,
  input  logic [11:0]           cal_req_addr,
  input  logic [31:0]           cal_req_wdata,
  output logic                  cal_rsp_valid,
  output logic                  cal_rsp_error,
  output logic [31:0]           cal_rsp_rdata,
  input  logic                  error_start,
  input  logic [1:0]            error_stray,
  output logic                  busy,
  output logic [14:0]           annulus_min,
  output logic [14:0]           annulus_max,
  output logic [3:0][11:0]      center_eta,
  output logic [3:0][11:0]      edge0,
  output logic [3:0][11:0]      edge1,
  output logic [3:0][11:0]      edge2,
  output logic [3:0][3:0][31:0] slope_set
);

  // Request register
  logic        request_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      request_q <= cal_req_valid;
      write_q <= cal_req_write;
      addr_q <= cal_req_addr;
      wdata_q <= cal_req_wdata;
    end
  end

  // Address decode
  logic       hit_annulus_min;
  logic       hit_annulus_max;
  logic       hit_count_start;
  logic       hit_count_stray;
  logic       hit_group;
  logic [1:0] group;
  logic [2:0] field;
  logic       failed;

  assign hit_annulus_min = addr_q == 12'h000;
  assign hit_annulus_max = addr_q == 12'h001;
  assign hit_count_start = addr_q == 12'h002;
  assign hit_count_stray = addr_q == 12'h003;
  assign hit_group = (addr_q[11:6] == 6'b0001_00) && !addr_q[3];
  assign group = addr_q[5:4];
  assign field = addr_q[2:0];
  assign failed = !(hit_annulus_min || hit_annulus_max || hit_count_start || hit_count_stray || hit_group) || (write_q && (hit_count_start || hit_count_stray));

  logic store;

  assign store = request_q && write_q && !failed;

  // Registers
  logic [15:0] count_start_q;
  logic [15:0] count_stray_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      annulus_min <= '0;
      annulus_max <= '0;
      center_eta <= '0;
      edge0 <= '0;
      edge1 <= '0;
      edge2 <= '0;
      slope_set <= '0;
    end else if (store) begin
      if (hit_annulus_min) begin
        annulus_min <= wdata_q[14:0];
      end
      if (hit_annulus_max) begin
        annulus_max <= wdata_q[14:0];
      end
      if (hit_group) begin
        case (field)
          3'd0:    center_eta[group] <= wdata_q[11:0];
          3'd1:    edge0[group] <= wdata_q[11:0];
          3'd2:    edge1[group] <= wdata_q[11:0];
          3'd3:    edge2[group] <= wdata_q[11:0];
          default: slope_set[group][field[1:0]] <= wdata_q;
        endcase
      end
    end
  end

  // Error counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_start_q <= '0;
      count_stray_q <= '0;
    end else begin
      count_start_q <= count_start_q + 16'(error_start);
      count_stray_q <= count_stray_q + 16'(error_stray[0]) + 16'(error_stray[1]);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_annulus_min) begin
      read_value = 32'(annulus_min);
    end
    if (hit_annulus_max) begin
      read_value = 32'(annulus_max);
    end
    if (hit_count_start) begin
      read_value = 32'(count_start_q);
    end
    if (hit_count_stray) begin
      read_value = 32'(count_stray_q);
    end
    if (hit_group) begin
      case (field)
        3'd0:    read_value = 32'(center_eta[group]);
        3'd1:    read_value = 32'(edge0[group]);
        3'd2:    read_value = 32'(edge1[group]);
        3'd3:    read_value = 32'(edge2[group]);
        default: read_value = slope_set[group][field[1:0]];
      endcase
    end
  end

  // Answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_rsp_valid <= 1'b0;
      cal_rsp_error <= 1'b0;
      cal_rsp_rdata <= '0;
    end else begin
      cal_rsp_valid <= request_q;
      cal_rsp_error <= request_q && failed;
      cal_rsp_rdata <= (request_q && !write_q && !failed) ? read_value : 32'd0;
    end
  end

  assign busy = request_q | cal_rsp_valid;

endmodule
