`timescale 1ns/1ps

// Four-state reset of puw_top, RTL or netlist, with idle inputs
module reset_top_tb;

  localparam realtime CLK_HALF = 0.4455ns;
  localparam realtime RING_HALF = 5ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;

  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  wire  [7:0]    ring_out_data;
  wire           ring_out_frame;
  wire  [11:0]   out_start;
  wire  [11:0]   out_valid;
  wire  [575:0]  out_data;
  wire  [51:0]   scan_out;

  puw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cand_start     (12'd0),
    .cand_region    (24'd0),
    .cand_neu_valid (12'd0),
    .cand_neu_data  (576'd0),
    .cand_chg_valid (12'd0),
    .cand_chg_data  (576'd0),
    .out_start      (out_start),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_in        (52'd0),
    .scan_out       (scan_out)
  );

  // The ring clock is asynchronous, so its edges fall between the compute clock's.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.37ns;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int unknown;
  int checks;

  task automatic look(string when);
    string names = "";
    if ($isunknown(out_start)) names = {names, " out_start"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_data)) names = {names, " out_data"};
    if ($isunknown(ring_out_frame)) names = {names, " ring_out_frame"};
    if ($isunknown(ring_out_data)) names = {names, " ring_out_data"};
    checks++;
    if (names != "") begin
      unknown++;
      if (unknown <= 10) $display("unknown at %0.3f ns (%s):%s", $realtime, when, names);
    end
  endtask

  initial begin
    unknown = 0;
    checks = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // End of the shortest reset, then the release after a falling edge of each clock
    #0.1ns;
    look("end of reset");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    fork
      repeat (CHECK_CYCLES) begin
        @(negedge clk);
        look("compute cycle");
      end
      repeat (CHECK_CYCLES / 10) begin
        @(negedge ring_clk);
        look("ring cycle");
      end
    join

    $display("reset puw_top checks=%0d unknown=%0d %s", checks, unknown, unknown ? "FAIL" : "PASS");
    if (unknown) $fatal(1, "outputs unknown after reset");
    $finish;
  end

endmodule
