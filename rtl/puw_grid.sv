// Systolic grid of four rows by COLUMNS columns of processing elements.
// Charged operands enter row 0 from the store and move one row north a
// cycle, neutrals enter column 0 and move one column east a cycle, and the
// partial sums follow the neutrals, so column c runs c cycles behind column 0.
// Row r works on neutrals r, r+4 and r+8 in three batches, and its east
// element holds each finished row sum until the next batch closes.
module puw_grid #(
  parameter int COLUMNS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [14:0]               annulus_min,
  input  logic [14:0]               annulus_max,
  input  logic                      schedule_active,
  input  logic                      schedule_bank,
  input  logic [1:0]                schedule_index,
  input  logic [1:0]                schedule_batch,
  input  logic                      schedule_last,
  output logic [COLUMNS-1:0]        column_bank,
  output logic [COLUMNS-1:0][1:0]   column_index,
  input  logic [COLUMNS-1:0]        column_valid,
  input  logic [COLUMNS-1:0][33:0]  column_data,
  output logic [3:0]                row_bank,
  output logic [3:0][1:0]           row_batch,
  input  logic [3:0]                row_valid,
  input  logic [3:0][19:0]          row_position,
  output logic [3:0][27:0]          row_sum
);

  localparam int ROWS = 4;
  localparam int SKEW = (COLUMNS > ROWS) ? COLUMNS : ROWS;

  // Schedule skew
  // Entry d is the column-0 schedule d cycles late. Column c reads the store
  // with entry c and row r loads its neutral with entry r, so the bank
  // select moves across the grid with the operands.
  typedef struct packed {
    logic       active;
    logic       bank;
    logic [1:0] index;
    logic [1:0] batch;
    logic       last;
  } schedule_t;

  schedule_t schedule [SKEW];
  schedule_t schedule_q [1:SKEW-1];

  assign schedule[0] = '{
    active: schedule_active,
    bank:   schedule_bank,
    index:  schedule_index,
    batch:  schedule_batch,
    last:   schedule_last
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 1; d < SKEW; d++) begin
        schedule_q[d] <= '0;
      end
    end else begin
      for (int d = 1; d < SKEW; d++) begin
        schedule_q[d] <= schedule[d-1];
      end
    end
  end

  for (genvar d = 1; d < SKEW; d++) begin : g_skew
    assign schedule[d] = schedule_q[d];
  end

  // Annulus bounds, one copy a row
  logic [ROWS-1:0][14:0] annulus_min_q;
  logic [ROWS-1:0][14:0] annulus_max_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      annulus_min_q <= '0;
      annulus_max_q <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        annulus_min_q[r] <= annulus_min;
        annulus_max_q[r] <= annulus_max;
      end
    end
  end

  // Operand and sum links
  // Index r of the charged links enters row r, index c of the neutral and sum
  // links enters column c. The links out of the last row and column are left
  // open.
  logic        chg_valid    [ROWS+1][COLUMNS];
  logic        chg_last     [ROWS+1][COLUMNS];
  logic [33:0] chg_data     [ROWS+1][COLUMNS];
  logic        neu_load     [ROWS][COLUMNS];
  logic        neu_valid    [ROWS][COLUMNS+1];
  logic [19:0] neu_position [ROWS][COLUMNS+1];
  logic [27:0] partial_sum  [ROWS][COLUMNS+1];

  // Store read, charged operands
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_read
    assign column_bank[c] = schedule[c].bank;
    assign column_index[c] = schedule[c].index;
    assign chg_valid[0][c] = schedule[c].active & column_valid[c];
    assign chg_last[0][c] = schedule[c].active & schedule[c].last;
    assign chg_data[0][c] = column_data[c];
  end

  // Store read, neutral operands
  for (genvar r = 0; r < ROWS; r++) begin : g_row_read
    assign row_bank[r] = schedule[r].bank;
    assign row_batch[r] = schedule[r].batch;
    assign neu_load[r][0] = schedule[r].active & (schedule[r].index == 2'd0);
    assign neu_valid[r][0] = row_valid[r];
    assign neu_position[r][0] = row_position[r];
    assign partial_sum[r][0] = '0;
    for (genvar c = 1; c < COLUMNS; c++) begin : g_east_load
      assign neu_load[r][c] = 1'b1;
    end
  end

  // Processing elements
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      puw_pe u_pe (
        .clk              (clk),
        .rst_n            (rst_n),
        .annulus_min      (annulus_min_q[r]),
        .annulus_max      (annulus_max_q[r]),
        .chg_valid_in     (chg_valid[r][c]),
        .chg_last_in      (chg_last[r][c]),
        .chg_data_in      (chg_data[r][c]),
        .chg_valid_out    (chg_valid[r+1][c]),
        .chg_last_out     (chg_last[r+1][c]),
        .chg_data_out     (chg_data[r+1][c]),
        .neu_load         (neu_load[r][c]),
        .neu_valid_in     (neu_valid[r][c]),
        .neu_position_in  (neu_position[r][c]),
        .neu_valid_out    (neu_valid[r][c+1]),
        .neu_position_out (neu_position[r][c+1]),
        .west_sum         (partial_sum[r][c]),
        .east_sum         (partial_sum[r][c+1])
      );
    end
    assign row_sum[r] = partial_sum[r][COLUMNS];
  end

endmodule
