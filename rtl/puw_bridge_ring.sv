// Ring half of the crossing into the compute clock. A launch holds the
// request in registers and flips the request toggle, and the access stays
// busy until the compute half's acknowledge toggle comes back equal. We stay
// in reset while the compute domain is, so both toggles restart from zero.
module puw_bridge_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        compute_rst_n,
  output logic        half_rst_n,
  input  logic        launch,
  input  logic        launch_write,
  input  logic [15:0] launch_addr,
  input  logic [31:0] launch_wdata,
  output logic        ready,
  output logic        busy,
  output logic        answer_valid,
  output logic        answer_error,
  output logic [31:0] answer_rdata,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic        compute_rst_seen_n;
  logic        reset_n_q;
  logic        acknowledge_sync;
  logic        acknowledge_seen_q;
  logic        acknowledged;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        answer_valid_q;
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;

  // Half reset
  puw_sync u_compute_reset_sync (
    .clk      (ring_clk),
    .async_in (compute_rst_n),
    .sync_out (compute_rst_seen_n)
  );

  always_ff @(posedge ring_clk) begin
    reset_n_q <= rst_n && compute_rst_seen_n;
  end

  // Toggles
  puw_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  // A compute reset clears the acknowledge toggle, which must not answer the
  // access in flight, so the toggle counts only while the compute half is
  // seen out of reset. The reset reaches our synchronizer before the toggle.
  assign acknowledged = compute_rst_seen_n && (acknowledge_sync != acknowledge_seen_q);

  always_ff @(posedge ring_clk) begin
    if (!reset_n_q) begin
      request_toggle_q <= 1'b0;
      acknowledge_seen_q <= 1'b0;
      answer_valid_q <= 1'b0;
    end else begin
      if (launch) begin
        request_toggle_q <= !request_toggle_q;
      end
      acknowledge_seen_q <= acknowledge_sync;
      answer_valid_q <= acknowledged;
    end
  end

  // Request held across the crossing
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_write_q <= launch_write;
      request_addr_q <= launch_addr;
      request_wdata_q <= launch_wdata;
    end
  end

  // Answer taken when the acknowledge arrives
  always_ff @(posedge ring_clk) begin
    if (acknowledged) begin
      answer_error_q <= response_error;
      answer_rdata_q <= response_rdata;
    end
  end

  assign half_rst_n = reset_n_q;
  assign ready = reset_n_q;
  assign busy = request_toggle_q != acknowledge_seen_q;
  assign answer_valid = answer_valid_q;
  assign answer_error = answer_error_q;
  assign answer_rdata = answer_rdata_q;
  assign request_toggle = request_toggle_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule
