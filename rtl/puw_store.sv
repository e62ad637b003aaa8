// Ping-pong candidate stores. One bank takes the slots of the region being
// loaded while the other feeds the grid and the weight unit. The tile sleeps
// through a region's leading empty slots, so the first slot stored of a
// region clears the valid bits of the slots below it in the same cycle.
module puw_store #(
  parameter int COLUMNS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      write_enable,
  input  logic                      write_first,
  input  logic                      write_bank,
  input  logic [3:0]                write_slot,
  input  logic                      write_neu_valid,
  input  logic [47:0]               write_neu_data,
  input  logic                      write_chg_valid,
  input  logic [33:0]               write_chg_data,
  input  logic [COLUMNS-1:0]        column_bank,
  input  logic [COLUMNS-1:0][1:0]   column_index,
  output logic [COLUMNS-1:0]        column_valid,
  output logic [COLUMNS-1:0][33:0]  column_data,
  input  logic [3:0]                row_bank,
  input  logic [3:0][1:0]           row_batch,
  output logic [3:0]                row_valid,
  output logic [3:0][19:0]          row_position,
  input  logic                      word_bank,
  input  logic [3:0]                word_index,
  output logic                      word_valid,
  output logic [47:0]               word_data
);

  localparam int SLOTS = 12;
  localparam int BATCH = SLOTS / COLUMNS;

  logic [1:0][SLOTS-1:0]       neu_valid_q;
  logic [1:0][SLOTS-1:0][47:0] neu_data_q;
  logic [1:0][SLOTS-1:0]       chg_valid_q;
  logic [1:0][SLOTS-1:0][33:0] chg_data_q;

  // Write port
  // The first slot clears only the slots below it. The slots above are
  // written before anything reads them, and clearing them at once would cut
  // off the grid's last reads of the bank's previous region at COLUMNS = 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neu_valid_q <= '0;
      neu_data_q <= '0;
      chg_valid_q <= '0;
      chg_data_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (write_enable && write_bank == 1'(bank)) begin
            if (write_slot == 4'(slot)) begin
              neu_valid_q[bank][slot] <= write_neu_valid;
              neu_data_q[bank][slot] <= write_neu_data;
              chg_valid_q[bank][slot] <= write_chg_valid;
              chg_data_q[bank][slot] <= write_chg_data;
            end
            if (write_first && write_slot > 4'(slot)) begin
              neu_valid_q[bank][slot] <= 1'b0;
              chg_valid_q[bank][slot] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Charged read, one port a column
  // Column c only ever reads charged cB to cB+B-1.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_valid[c] = 1'b0;
      column_data[c] = '0;
      for (int j = 0; j < BATCH; j++) begin
        if (column_index[c] == 2'(j)) begin
          column_valid[c] = chg_valid_q[column_bank[c]][c*BATCH+j];
          column_data[c] = chg_data_q[column_bank[c]][c*BATCH+j];
        end
      end
    end
  end

  // Neutral position read, one port a row
  // Row r only ever reads neutrals r, r+4 and r+8.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_valid[r] = 1'b0;
      row_position[r] = '0;
      for (int b = 0; b < 3; b++) begin
        if (row_batch[r] == 2'(b)) begin
          row_valid[r] = neu_valid_q[row_bank[r]][r+4*b];
          row_position[r] = neu_data_q[row_bank[r]][r+4*b][33:14];
        end
      end
    end
  end

  // Neutral word read for the weight unit
  always_comb begin
    word_valid = 1'b0;
    word_data = '0;
    for (int n = 0; n < SLOTS; n++) begin
      if (word_index == 4'(n)) begin
        word_valid = neu_valid_q[word_bank][n];
        word_data = neu_data_q[word_bank][n];
      end
    end
  end

endmodule
