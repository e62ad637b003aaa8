// Magnitude of the difference of two signed coordinates, clipped to 127.
module puw_distance (
  input  logic [9:0] first,
  input  logic [9:0] second,
  output logic [6:0] distance
);

  logic signed [10:0] forward;
  logic signed [10:0] backward;
  logic [10:0]        magnitude;

  // Both differences in parallel, so no negation follows the subtraction
  assign forward = $signed({first[9], first}) - $signed({second[9], second});
  assign backward = $signed({second[9], second}) - $signed({first[9], first});
  assign magnitude = forward[10] ? backward : forward;
  assign distance = (magnitude > 11'd127) ? 7'd127 : magnitude[6:0];

endmodule
