// Compute half of the crossing. A change of the synchronized request toggle
// is a new access: an address above tile 11 is answered with an error at
// once, and any other goes out on the calibration bus and sets the pending
// flag. The answer is held in registers while the acknowledge toggle crosses
// back. We stay in reset until the ring half's reset has crossed over, so an
// answer still on the bus from before a ring reset finds no pending flag.
module puw_bridge_compute (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        bus_launch,
  output logic [3:0]  bus_tile,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_answer_valid,
  input  logic        bus_answer_error,
  input  logic [31:0] bus_answer_rdata
);

  logic        ring_rst_seen_n;
  logic        reset_n_q;
  logic        request_sync;
  logic        request_seen_q;
  logic        new_request;
  logic        mapped;
  logic        refused;
  logic        answered;
  logic        pending_q;
  logic        acknowledge_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // Half reset
  puw_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_seen_n)
  );

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n && ring_rst_seen_n;
  end

  // Request toggle
  puw_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign new_request = reset_n_q && (request_sync != request_seen_q);
  assign mapped = request_addr[15:14] != 2'b11;
  assign refused = new_request && !mapped;
  assign answered = pending_q && bus_answer_valid;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      request_seen_q <= 1'b0;
      pending_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      if (bus_launch) begin
        pending_q <= 1'b1;
      end else if (answered) begin
        pending_q <= 1'b0;
      end
      if (refused || answered) begin
        acknowledge_q <= !acknowledge_q;
      end
    end
  end

  // Answer held across the crossing
  // A reset leaves an error with zero data, so a toggle that the reset
  // causes can only refuse the access in flight.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      error_q <= 1'b1;
      rdata_q <= 32'd0;
    end else if (refused) begin
      error_q <= 1'b1;
      rdata_q <= 32'd0;
    end else if (answered) begin
      error_q <= bus_answer_error;
      rdata_q <= bus_answer_rdata;
    end
  end

  // Bus request
  // The request fields come straight from the ring half's holding registers,
  // which stay stable until this access is acknowledged.
  assign bus_launch = new_request && mapped;
  assign bus_tile = request_addr[15:12];
  assign bus_write = request_write;
  assign bus_addr = request_addr[11:0];
  assign bus_wdata = request_wdata;

  assign acknowledge_toggle = acknowledge_q;
  assign response_error = error_q;
  assign response_rdata = rdata_q;

endmodule
