// Position of the leading one of a vector, zero for a zero vector.
module puw_leading_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] position
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // Each node reports whether its half holds a one and where the highest one
  // sits, so the depth grows with the log of the width.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    // The root's found flag is left open
    /* verilator lint_off UNUSEDSIGNAL */
    logic [(PADDED >> level)-1:0]             found;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [(PADDED >> level)-1:0][LEVELS-1:0] place;

    if (level == 0) begin : g_leaf
      assign found = PADDED'(value);
      assign place = '0;
    end else begin : g_node
      for (genvar node = 0; node < (PADDED >> level); node++) begin : g_pair
        logic high_found;
        assign high_found = g_level[level-1].found[2*node+1];
        assign found[node] = high_found | g_level[level-1].found[2*node];
        assign place[node] = high_found ? (g_level[level-1].place[2*node+1] | LEVELS'(1 << (level-1))) : g_level[level-1].place[2*node];
      end
    end
  end

  assign position = g_level[LEVELS].place[0];

endmodule
