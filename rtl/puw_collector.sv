// One lane of the north output strip: the output register and the out_start
// delay line.
module puw_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        tile_out_valid,
  input  logic [47:0] tile_out_data,
  output logic        out_start,
  output logic        out_valid,
  output logic [47:0] out_data
);

  // The strip's start is one cycle behind the pins and out_start leaves 32
  // cycles after them, so the line is 31 registers long.
  localparam int unsigned START_DELAY = 31;

  logic                   reset_n_q;
  logic [START_DELAY-1:0] start_line_q;
  logic                   valid_q;
  logic [47:0]            data_q;

  // Collector reset stage
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Start delay line
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      start_line_q <= '0;
    end else begin
      start_line_q <= {start_line_q[START_DELAY-2:0], start};
    end
  end

  // Output register
  // It clears with the start line, so no slot leaves without the out_start
  // of its region.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= 1'b0;
      data_q <= '0;
    end else begin
      valid_q <= tile_out_valid;
      data_q <= tile_out_data;
    end
  end

  assign out_start = start_line_q[START_DELAY-1];
  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
