`timescale 1ns/1ps

// The top's bench, with the activity of one tile instance dumped
module power_dump_tb;

`ifndef POWER_TILE
`define POWER_TILE 0
`endif

  puw_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) file = "tile.vcd";
    $dumpfile(file);
    $dumpvars(0, bench.dut.u_tile[`POWER_TILE].u_core);
  end

endmodule
