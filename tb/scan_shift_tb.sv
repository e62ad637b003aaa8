`timescale 1ns/1ps

// Scan shift through every chain of a netlist, as traced into scan_dut.svh
module scan_shift_tb;

  localparam realtime HALF_PERIOD = 5ns;
  localparam int ALTERNATING = 64;
  localparam int WALKING = 256;
  localparam int MARGIN = 8;

  logic clk;
  logic scan_en;

  `include "scan_dut.svh"

  localparam int STREAM = LONGEST + ALTERNATING + WALKING;
  localparam int CYCLES = STREAM + LONGEST + MARGIN + 2;

  logic stream [CHAINS][STREAM];
  logic received [CHAINS][CYCLES];

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Alternating, then walking ones, then pseudo-random bits
  function automatic logic pattern(int chain, int n, ref logic [31:0] state);
    int position;
    if (n < ALTERNATING) return logic'((n + chain) % 2);
    position = n - ALTERNATING;
    if (position < WALKING) return logic'(position % 16 == (position / 16 + chain) % 16);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int n = 0; n < STREAM; n++) begin
      if (n + delay >= CYCLES) break;
      if (received[chain][n + delay] !== (stream[chain][n] ^ INVERTS[chain])) count++;
    end
    return count;
  endfunction

  initial begin
    logic [31:0] state;
    string lengths;
    string inverting;
    int failed;

    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h1234_5678 + 32'(k) * 32'h9E37_79B9;
      for (int n = 0; n < STREAM; n++) stream[k][n] = pattern(k, n, state);
    end

    // Shift
    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++) scan_in[k] = stream[k][0];
    for (int c = 1; c < CYCLES; c++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        received[k][c] = scan_out[k];
        scan_in[k] = c < STREAM ? stream[k][c] : 1'b0;
      end
    end

    // Compare
    failed = 0;
    lengths = "";
    inverting = "";
    for (int k = 0; k < CHAINS; k++) begin
      automatic int errors = mismatches(k, LENGTH[k]);
      automatic int matched = -1;
      for (int delay = LENGTH[k] - MARGIN; delay <= LENGTH[k] + MARGIN; delay++) begin
        if (delay > 0 && mismatches(k, delay) == 0) matched = delay;
      end
      if (errors != 0) begin
        failed++;
        if (matched >= 0)
          $display("chain %0d: %0d bits wrong at length %0d, the stream comes out after %0d cycles",
                   k, errors, LENGTH[k], matched);
        else
          $display("chain %0d: %0d of %0d bits wrong at length %0d (inverting %0d)",
                   k, errors, STREAM, LENGTH[k], INVERTS[k]);
      end
      lengths = {lengths, k ? "," : "", $sformatf("%0d", LENGTH[k])};
      inverting = {inverting, k ? "," : "", $sformatf("%0d", INVERTS[k])};
    end

    $display("scan_shift %s chains=%0d length=%s inverting=%s %s",
             LEVEL, CHAINS, lengths, inverting, failed ? "FAIL" : "PASS");
    if (failed) $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
