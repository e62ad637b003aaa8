// Weight unit. It takes one neutral a cycle in neutral order, with the word
// read from the store two cycles before its row sum is taken from the grid,
// and forms the weighted word in five stages: the log of the row sum and the
// |eta| bin, the differences, the two slope products, the clamped weight,
// and the weighted pT. The last stage register is the tile's output register.
module puw_weight (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read_valid,
  input  logic [1:0]            read_row,
  input  logic [1:0]            read_group,
  input  logic                  word_valid,
  input  logic [47:0]           word_data,
  input  logic [3:0][27:0]      row_sum,
  input  logic [3:0][11:0]      center_eta,
  input  logic [3:0][11:0]      edge0,
  input  logic [3:0][11:0]      edge1,
  input  logic [3:0][11:0]      edge2,
  input  logic [3:0][3:0][31:0] slope_set,
  output logic                  out_valid,
  output logic [47:0]           out_data
);

  // Fetch register
  logic        fetch_live_q;
  logic [1:0]  fetch_row_q;
  logic [1:0]  fetch_group_q;
  logic [47:0] fetch_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_live_q <= 1'b0;
      fetch_row_q <= '0;
      fetch_group_q <= '0;
      fetch_word_q <= '0;
    end else begin
      fetch_live_q <= read_valid & word_valid;
      fetch_row_q <= read_row;
      fetch_group_q <= read_group;
      fetch_word_q <= word_data;
    end
  end

  // Absolute eta of the neutral
  logic signed [12:0] center_sum;

  assign center_sum = $signed({{1{center_eta[fetch_group_q][11]}}, center_eta[fetch_group_q]}) + $signed({{3{fetch_word_q[23]}}, fetch_word_q[23:14]});

  logic               center_live_q;
  logic [1:0]         center_row_q;
  logic [1:0]         center_group_q;
  logic [47:0]        center_word_q;
  logic signed [12:0] center_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_live_q <= 1'b0;
      center_row_q <= '0;
      center_group_q <= '0;
      center_word_q <= '0;
      center_sum_q <= '0;
    end else begin
      center_live_q <= fetch_live_q;
      center_row_q <= fetch_row_q;
      center_group_q <= fetch_group_q;
      center_word_q <= fetch_word_q;
      center_sum_q <= center_sum;
    end
  end

  // Stage 1: log of the row sum, |eta| bin and pT in GeV
  logic [27:0] sum;
  logic [4:0]  sum_position;
  logic [2:0]  sum_fraction;
  logic [7:0]  log_sum;
  logic [12:0] abs_eta;
  logic [1:0]  eta_bin;
  logic [11:0] pt_gev;
  logic [7:0]  pt_level;

  assign sum = row_sum[center_row_q];

  puw_leading_one #(
    .WIDTH (28)
  ) u_sum_leading_one (
    .value    (sum),
    .position (sum_position)
  );

  assign sum_fraction = 3'({sum, 3'b000} >> sum_position);
  assign log_sum = {sum_position, sum_fraction};

  assign abs_eta = center_sum_q[12] ? 13'(-center_sum_q) : 13'(center_sum_q);
  assign eta_bin = 2'(abs_eta >= {1'b0, edge0[center_group_q]}) + 2'(abs_eta >= {1'b0, edge1[center_group_q]}) + 2'(abs_eta >= {1'b0, edge2[center_group_q]});

  assign pt_gev = center_word_q[13:2];
  assign pt_level = (pt_gev > 12'd255) ? 8'd255 : pt_gev[7:0];

  logic        log_live_q;
  logic [1:0]  log_group_q;
  logic [47:0] log_word_q;
  logic [7:0]  log_sum_q;
  logic [1:0]  eta_bin_q;
  logic [7:0]  pt_level_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_live_q <= 1'b0;
      log_group_q <= '0;
      log_word_q <= '0;
      log_sum_q <= '0;
      eta_bin_q <= '0;
      pt_level_q <= '0;
    end else begin
      log_live_q <= center_live_q;
      log_group_q <= center_group_q;
      log_word_q <= center_word_q;
      log_sum_q <= log_sum;
      eta_bin_q <= eta_bin;
      pt_level_q <= pt_level;
    end
  end

  // Stage 2: slope set and differences
  logic [31:0]       slope;
  logic signed [8:0] diff_log;
  logic signed [8:0] diff_pt;

  assign slope = slope_set[log_group_q][eta_bin_q];
  assign diff_log = $signed({1'b0, log_sum_q}) - $signed({1'b0, slope[15:8]});
  assign diff_pt = $signed({1'b0, pt_level_q}) - $signed({1'b0, slope[7:0]});

  logic              diff_live_q;
  logic [47:0]       diff_word_q;
  logic signed [7:0] slope_log_q;
  logic signed [7:0] slope_pt_q;
  logic signed [8:0] diff_log_q;
  logic signed [8:0] diff_pt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_live_q <= 1'b0;
      diff_word_q <= '0;
      slope_log_q <= '0;
      slope_pt_q <= '0;
      diff_log_q <= '0;
      diff_pt_q <= '0;
    end else begin
      diff_live_q <= log_live_q;
      diff_word_q <= log_word_q;
      slope_log_q <= slope[31:24];
      slope_pt_q <= slope[23:16];
      diff_log_q <= diff_log;
      diff_pt_q <= diff_pt;
    end
  end

  // Stage 3: slope products
  logic signed [16:0] product_log;
  logic signed [16:0] product_pt;

  assign product_log = slope_log_q * diff_log_q;
  assign product_pt = slope_pt_q * diff_pt_q;

  logic               product_live_q;
  logic [47:0]        product_word_q;
  logic signed [16:0] product_log_q;
  logic signed [16:0] product_pt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_live_q <= 1'b0;
      product_word_q <= '0;
      product_log_q <= '0;
      product_pt_q <= '0;
    end else begin
      product_live_q <= diff_live_q;
      product_word_q <= diff_word_q;
      product_log_q <= product_log;
      product_pt_q <= product_pt;
    end
  end

  // Stage 4: sum, scale and clamp
  logic signed [17:0] weight_sum;
  logic signed [13:0] weight_scaled;
  logic [7:0]         weight;

  assign weight_sum = product_log_q + product_pt_q;
  assign weight_scaled = 14'(weight_sum >>> 4);

  always_comb begin
    if (weight_scaled < 0) begin
      weight = 8'd0;
    end else if (weight_scaled > 14'sd255) begin
      weight = 8'd255;
    end else begin
      weight = weight_scaled[7:0];
    end
  end

  logic        weight_live_q;
  logic [47:0] weight_word_q;
  logic [7:0]  weight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_live_q <= 1'b0;
      weight_word_q <= '0;
      weight_q <= '0;
    end else begin
      weight_live_q <= product_live_q;
      weight_word_q <= product_word_q;
      weight_q <= weight;
    end
  end

  // Stage 5: weighted pT into the output register
  logic [13:0] weighted_pt;

  assign weighted_pt = 14'(({8'd0, weight_word_q[13:0]} * {14'd0, weight_q}) >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= weight_live_q;
      out_data <= weight_live_q ? {weight_word_q[47:14], weighted_pt} : 48'd0;
    end
  end

endmodule
