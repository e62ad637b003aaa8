// Processing element of the weighting grid. Each cycle it takes a charged
// operand from the south and a neutral from the west, passes both on, and
// turns the pair into the contribution y in five stages, which the
// accumulator adds up over a batch. In the cycle after a batch's last term
// we add the west neighbour's partial sum and hold the result for the east.
module puw_pe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] annulus_min,
  input  logic [14:0] annulus_max,
  input  logic        chg_valid_in,
  input  logic        chg_last_in,
  input  logic [33:0] chg_data_in,
  output logic        chg_valid_out,
  output logic        chg_last_out,
  output logic [33:0] chg_data_out,
  input  logic        neu_load,
  input  logic        neu_valid_in,
  input  logic [19:0] neu_position_in,
  output logic        neu_valid_out,
  output logic [19:0] neu_position_out,
  input  logic [27:0] west_sum,
  output logic [27:0] east_sum
);

  localparam logic [27:0] SUM_MAX = '1;

  // Operand registers
  logic        chg_valid_q;
  logic        chg_last_q;
  logic [33:0] chg_data_q;
  logic        neu_valid_q;
  logic [19:0] neu_position_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chg_valid_q <= 1'b0;
      chg_last_q <= 1'b0;
      chg_data_q <= '0;
      neu_valid_q <= 1'b0;
      neu_position_q <= '0;
    end else begin
      chg_valid_q <= chg_valid_in;
      chg_last_q <= chg_last_in;
      chg_data_q <= chg_data_in;
      if (neu_load) begin
        neu_valid_q <= neu_valid_in;
        neu_position_q <= neu_position_in;
      end
    end
  end

  assign chg_valid_out = chg_valid_q;
  assign chg_last_out = chg_last_q;
  assign chg_data_out = chg_data_q;
  assign neu_valid_out = neu_valid_q;
  assign neu_position_out = neu_position_q;

  // Stage 1: clipped distances
  logic [6:0] eta_distance;
  logic [6:0] phi_distance;

  puw_distance u_eta_distance (
    .first    (neu_position_q[9:0]),
    .second   (chg_data_q[23:14]),
    .distance (eta_distance)
  );

  puw_distance u_phi_distance (
    .first    (neu_position_q[19:10]),
    .second   (chg_data_q[33:24]),
    .distance (phi_distance)
  );

  // An empty slot on either side enters the pipeline as a zero pair. The
  // distances are cleared too, so that the stale operands of an empty slot
  // never reach the shifter.
  logic        pair_live;

  assign pair_live = chg_valid_q && neu_valid_q;

  logic [6:0]  eta_distance_q;
  logic [6:0]  phi_distance_q;
  logic [13:0] pt_s1_q;
  logic        last_s1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eta_distance_q <= '0;
      phi_distance_q <= '0;
      pt_s1_q <= '0;
      last_s1_q <= 1'b0;
    end else begin
      eta_distance_q <= pair_live ? eta_distance : 7'd0;
      phi_distance_q <= pair_live ? phi_distance : 7'd0;
      pt_s1_q <= pair_live ? chg_data_q[13:0] : 14'd0;
      last_s1_q <= chg_last_q;
    end
  end

  // Stage 2: squared distance
  logic [13:0] eta_square;
  logic [13:0] phi_square;
  logic [14:0] dr2;

  assign eta_square = eta_distance_q * eta_distance_q;
  assign phi_square = phi_distance_q * phi_distance_q;
  assign dr2 = {1'b0, eta_square} + {1'b0, phi_square};

  logic [14:0] dr2_q;
  logic [13:0] pt_s2_q;
  logic        last_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr2_q <= '0;
      pt_s2_q <= '0;
      last_s2_q <= 1'b0;
    end else begin
      dr2_q <= dr2;
      pt_s2_q <= pt_s1_q;
      last_s2_q <= last_s1_q;
    end
  end

  // Stage 3: annulus test, leading one and mantissa bits
  logic        in_annulus;
  logic [3:0]  dr2_position;
  logic [1:0]  dr2_fraction;

  assign in_annulus = (dr2_q > annulus_min) && (dr2_q <= annulus_max);

  puw_leading_one #(
    .WIDTH (15)
  ) u_dr2_leading_one (
    .value    (dr2_q),
    .position (dr2_position)
  );

  assign dr2_fraction = 2'({dr2_q, 2'b00} >> dr2_position);

  logic [13:0] pt_s3_q;
  logic [1:0]  fraction_q;
  logic [3:0]  position_s3_q;
  logic        last_s3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_s3_q <= '0;
      fraction_q <= '0;
      position_s3_q <= '0;
      last_s3_q <= 1'b0;
    end else begin
      pt_s3_q <= in_annulus ? pt_s2_q : 14'd0;
      fraction_q <= dr2_fraction;
      position_s3_q <= dr2_position;
      last_s3_q <= last_s2_q;
    end
  end

  // Stage 4: pT times mantissa
  // The mantissas 255, 204, 170 and 146 are 256-1, 256-64+16-4, 128+32+8+2
  // and 128+16+2. We add four signed multiples of pT picked by the fraction
  // bits instead of running a general multiplier, which is shorter. A
  // negative multiple is the complement, and the ones it lacks go into the
  // empty low bits of another term, so no term needs a carry chain.
  logic [21:0] pt_wide;
  logic [21:0] term0;
  logic [21:0] term1;
  logic [21:0] term2;
  logic [21:0] term3;
  logic [21:0] product;

  assign pt_wide = {8'd0, pt_s3_q};

  always_comb begin
    case (fraction_q)
      2'd0: begin
        term0 = (pt_wide << 8) | 22'd1;
        term1 = ~pt_wide;
        term2 = '0;
        term3 = '0;
      end
      2'd1: begin
        term0 = pt_wide << 8;
        term1 = ~(pt_wide << 6);
        term2 = (pt_wide << 4) | 22'd2;
        term3 = ~(pt_wide << 2);
      end
      2'd2: begin
        term0 = pt_wide << 7;
        term1 = pt_wide << 5;
        term2 = pt_wide << 3;
        term3 = pt_wide << 1;
      end
      default: begin
        term0 = pt_wide << 7;
        term1 = pt_wide << 4;
        term2 = pt_wide << 1;
        term3 = '0;
      end
    endcase
  end

  // The sum wraps at 22 bits, where the true product always fits
  assign product = term0 + term1 + term2 + term3;

  logic [21:0] product_q;
  logic [3:0]  position_s4_q;
  logic        last_s4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_q <= '0;
      position_s4_q <= '0;
      last_s4_q <= 1'b0;
    end else begin
      product_q <= product;
      position_s4_q <= position_s3_q;
      last_s4_q <= last_s3_q;
    end
  end

  // Stage 5: scale and accumulate
  logic [29:0] contribution;
  logic [27:0] base;
  logic [30:0] total;
  logic [28:0] passed;

  assign contribution = {product_q, 8'd0} >> position_s4_q;

  // close_q marks the cycle after a batch's last term. The accumulator then
  // restarts with the next batch's first term, and the finished batch sum
  // goes east together with the west partial sum.
  logic        close_q;
  logic [27:0] accumulator_q;
  logic [27:0] east_sum_q;

  assign base = close_q ? 28'd0 : accumulator_q;
  assign total = {3'b000, base} + {1'b0, contribution};
  assign passed = {1'b0, accumulator_q} + {1'b0, west_sum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_q <= 1'b0;
      accumulator_q <= '0;
      east_sum_q <= '0;
    end else begin
      close_q <= last_s4_q;
      accumulator_q <= (total[30:28] != 3'd0) ? SUM_MAX : total[27:0];
      if (close_q) begin
        east_sum_q <= passed[28] ? SUM_MAX : passed[27:0];
      end
    end
  end

  assign east_sum = east_sum_q;

endmodule
