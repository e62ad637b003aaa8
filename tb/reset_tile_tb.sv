`timescale 1ns/1ps

// Four-state reset of puw_tile, RTL or netlist, with idle lane and bus
module reset_tile_tb;

  localparam realtime CLK_HALF = 0.4455ns;
  // Four ring cycles
  localparam realtime RESET_TIME = 40ns;
  localparam int CHECK_CYCLES = 200;

  logic        clk;
  logic        rst_n;
  wire         cal_rsp_valid;
  wire         cal_rsp_error;
  wire  [31:0] cal_rsp_rdata;
  wire         out_valid;
  wire  [47:0] out_data;
  wire  [3:0]  scan_out;

  puw_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wake_lane      (1'b0),
    .wake_cal       (1'b0),
    .in_framed      (1'b0),
    .in_slot        (4'd0),
    .in_region      (2'd0),
    .in_neu_valid   (1'b0),
    .in_neu_data    (48'd0),
    .in_chg_valid   (1'b0),
    .in_chg_data    (34'd0),
    .in_error_start (1'b0),
    .in_error_stray (2'd0),
    .cal_req_valid  (1'b0),
    .cal_req_write  (1'b0),
    .cal_req_addr   (12'd0),
    .cal_req_wdata  (32'd0),
    .cal_rsp_valid  (cal_rsp_valid),
    .cal_rsp_error  (cal_rsp_error),
    .cal_rsp_rdata  (cal_rsp_rdata),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  int unknown;
  int checks;

  task automatic look(string when);
    string names = "";
    if ($isunknown(cal_rsp_valid)) names = {names, " cal_rsp_valid"};
    if ($isunknown(cal_rsp_error)) names = {names, " cal_rsp_error"};
    if ($isunknown(cal_rsp_rdata)) names = {names, " cal_rsp_rdata"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_data)) names = {names, " out_data"};
    checks++;
    if (names != "") begin
      unknown++;
      if (unknown <= 10) $display("unknown at %0.3f ns (%s):%s", $realtime, when, names);
    end
  endtask

  // The tile's reset comes from a register of the top, so it is released after a falling edge.
  initial begin
    unknown = 0;
    checks = 0;
    rst_n = 1'b0;
    #(RESET_TIME);
    @(negedge clk);
    look("end of reset");
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      look("compute cycle");
    end

    $display("reset puw_tile checks=%0d unknown=%0d %s", checks, unknown, unknown ? "FAIL" : "PASS");
    if (unknown) $fatal(1, "outputs unknown after reset");
    $finish;
  end

endmodule
