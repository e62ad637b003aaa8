// Slot bookkeeping, bank select and sequencing of the tile. A region is
// loaded from its first valid slot to slot 11, and storing slot 11 starts
// the grid on that bank and flips the load bank. The grid schedule, the
// weight unit's reads and the drain count all run from that moment, and the
// root clock gate stays enabled while any of them, the lane register or the
// calibration port still has work.
module puw_tile_ctrl #(
  parameter int COLUMNS = 3,
  parameter int DRAIN_CYCLES = 29
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_pin_n,
  input  logic       wake_lane,
  input  logic       wake_cal,
  input  logic       cal_busy,
  input  logic       lane_live,
  input  logic       lane_slot_live,
  input  logic       lane_framed,
  input  logic [3:0] lane_slot,
  input  logic [1:0] lane_region,
  output logic       store_write,
  output logic       store_first,
  output logic       store_bank,
  output logic       schedule_active,
  output logic       schedule_bank,
  output logic [1:0] schedule_index,
  output logic [1:0] schedule_batch,
  output logic       schedule_last,
  output logic       word_read,
  output logic       word_bank,
  output logic [3:0] word_index,
  output logic [1:0] word_group,
  output logic       clock_enable
);

  localparam int BATCH = 12 / COLUMNS;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  // The weight unit reads neutral n from the store in grid phase 10+n, two
  // cycles before the grid's east column offers its row sum.
  localparam int WORD_START_PHASE = 9;

  // Slot bookkeeping
  logic loading_q;
  logic load_bank_q;
  logic region_done;

  assign store_write = lane_framed & (lane_slot_live | loading_q);
  assign store_first = store_write & !loading_q;
  assign store_bank = load_bank_q;
  assign region_done = store_write & (lane_slot == 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      load_bank_q <= 1'b0;
    end else begin
      loading_q <= store_write & (lane_slot != 4'd11);
      if (region_done) begin
        load_bank_q <= !load_bank_q;
      end
    end
  end

  // Grid schedule
  logic       grid_active_q;
  logic       grid_bank_q;
  logic [1:0] grid_group_q;
  logic [1:0] grid_index_q;
  logic [1:0] grid_batch_q;
  logic [3:0] phase_q;
  logic       phase_run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_active_q <= 1'b0;
      grid_bank_q <= 1'b0;
      grid_group_q <= '0;
      grid_index_q <= '0;
      grid_batch_q <= '0;
      phase_q <= '0;
      phase_run_q <= 1'b0;
    end else if (region_done) begin
      grid_active_q <= 1'b1;
      grid_bank_q <= load_bank_q;
      grid_group_q <= lane_region;
      grid_index_q <= '0;
      grid_batch_q <= '0;
      phase_q <= '0;
      phase_run_q <= 1'b1;
    end else begin
      if (grid_active_q) begin
        if (grid_index_q == 2'(BATCH - 1)) begin
          grid_index_q <= '0;
          grid_batch_q <= grid_batch_q + 2'd1;
          if (grid_batch_q == 2'd2) begin
            grid_active_q <= 1'b0;
          end
        end else begin
          grid_index_q <= grid_index_q + 2'd1;
        end
      end
      if (phase_run_q) begin
        phase_q <= phase_q + 4'd1;
        if (phase_q == 4'(WORD_START_PHASE)) begin
          phase_run_q <= 1'b0;
        end
      end
    end
  end

  assign schedule_active = grid_active_q;
  assign schedule_bank = grid_bank_q;
  assign schedule_index = grid_index_q;
  assign schedule_batch = grid_batch_q;
  assign schedule_last = grid_index_q == 2'(BATCH - 1);

  // Weight unit reads
  // We read the neutral words from the bank late instead of carrying them
  // through the grid. The next region loaded into this bank writes slot n at
  // the end of grid phase 12+n at the earliest, after our read in phase 10+n.
  logic       word_read_q;
  logic       word_bank_q;
  logic [1:0] word_group_q;
  logic [3:0] word_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_q <= 1'b0;
      word_bank_q <= 1'b0;
      word_group_q <= '0;
      word_index_q <= '0;
    end else if (phase_run_q && phase_q == 4'(WORD_START_PHASE)) begin
      word_read_q <= 1'b1;
      word_bank_q <= grid_bank_q;
      word_group_q <= grid_group_q;
      word_index_q <= '0;
    end else if (word_read_q) begin
      word_index_q <= word_index_q + 4'd1;
      if (word_index_q == 4'd11) begin
        word_read_q <= 1'b0;
      end
    end
  end

  assign word_read = word_read_q;
  assign word_bank = word_bank_q;
  assign word_group = word_group_q;
  assign word_index = word_index_q;

  // Drain count
  // Loaded when slot 11 is stored, it runs out in the cycle after the
  // region's last output slot has left the output register.
  logic [DRAIN_WIDTH-1:0] drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (region_done) begin
      drain_q <= DRAIN_WIDTH'(DRAIN_CYCLES);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 1'b1;
    end
  end

  // Root clock gate enable
  // Every busy term is a flop or the OR of a few, because the enable has to
  // settle within the period less the tile's clock insertion delay.
  logic busy;

  assign busy = !rst_n | lane_live | loading_q | (drain_q != '0) | cal_busy;
  assign clock_enable = busy | wake_lane | wake_cal | !reset_pin_n;

endmodule
