`timescale 1ns/1ps

// The top's bench, with the whole design dumped over the test's window
module power_dump_top_tb;

  puw_tb bench ();

  realtime period_ns;
  realtime start_ns;
  int      skip;
  int      cycles;

  // The dump opens when the bench marks the window, or +power_skip clock periods later, and
  // the window proper starts at the first whole nanosecond one period after that, once every
  // signal has its first value. A positive +power_cycles ends the window after that many
  // periods, which must come before the bench's own end.
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) file = "top.vcd";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    if (!$value$plusargs("power_skip=%d", skip)) skip = 0;
    if (!$value$plusargs("power_cycles=%d", cycles)) cycles = 0;
    wait (bench.window_start_ns > 0);
    #(skip * period_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    start_ns = $ceil($realtime + period_ns);
    $display("FIGURE power_start_ns %0d", $rtoi(start_ns));
    if (cycles > 0) begin
      #(start_ns + cycles * period_ns - $realtime);
      $display("FIGURE power_end_ns %0d", $rtoi($floor($realtime)));
      if (bench.window_end_ns > 0) $error("the power window ends after the bench's window");
    end else begin
      wait (bench.window_end_ns > 0);
      $display("FIGURE power_end_ns %0d", $rtoi(bench.window_end_ns));
    end
    #2;
    $dumpoff;
    $dumpflush;
  end

endmodule
