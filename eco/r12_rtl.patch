--- a/rtl/puw_cal_bus.sv
+++ b/rtl/puw_cal_bus.sv
@@ -2,6 +2,7 @@
 module puw_cal_bus (
   input  logic             clk,
   input  logic [11:0]      lane_rst_n,
+  input  logic             scan_en,
   input  logic             launch,
   input  logic [3:0]       launch_tile,
   input  logic             launch_write,
@@ -51,6 +52,7 @@
     ) u_core (
       .clk            (clk),
       .rst_n          (lane_rst_n[2*j+1:2*j]),
+      .scan_en        (scan_en),
       .req_in_valid   (req_valid[j]),
       .req_in_tile    (req_tile[j]),
       .req_in_write   (req_write[j]),
--- a/rtl/puw_cal_stage.sv
+++ b/rtl/puw_cal_stage.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic            clk,
   input  logic [1:0]      rst_n,
+  input  logic            scan_en,
   input  logic            req_in_valid,
   input  logic [3:0]      req_in_tile,
   input  logic            req_in_write,
@@ -38,6 +39,7 @@
   logic        load;
   logic [1:0]  arriving;
   logic        valid_q;
+  logic        request_clk;
   logic [3:0]  tile_q;
   logic        write_q;
   logic [11:0] addr_q;
@@ -62,13 +64,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load) begin
-      tile_q <= req_in_tile;
-      write_q <= req_in_write;
-      addr_q <= req_in_addr;
-      wdata_q <= req_in_wdata;
-    end
+  // The request word has no reset, so its gate opens on a load alone
+  puw_clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (load),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    tile_q <= req_in_tile;
+    write_q <= req_in_write;
+    addr_q <= req_in_addr;
+    wdata_q <= req_in_wdata;
   end
 
   assign tile_req_valid[0] = valid_q && (tile_q == EVEN_TILE);
--- a/rtl/puw_grid.sv
+++ b/rtl/puw_grid.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
   input  logic [14:0]               annulus_min,
   input  logic [14:0]               annulus_max,
   input  logic                      schedule_active,
@@ -122,9 +123,12 @@
   // Processing elements
   for (genvar r = 0; r < ROWS; r++) begin : g_row
     for (genvar c = 0; c < COLUMNS; c++) begin : g_column
-      puw_pe u_pe (
+      puw_pe #(
+        .NEUTRAL_GATE (c == 0)
+      ) u_pe (
         .clk              (clk),
         .rst_n            (rst_n),
+        .scan_en          (scan_en),
         .annulus_min      (annulus_min_q[r]),
         .annulus_max      (annulus_max_q[r]),
         .chg_valid_in     (chg_valid[r][c]),
--- a/rtl/puw_pe.sv
+++ b/rtl/puw_pe.sv
@@ -3,9 +3,12 @@
 // turns the pair into the contribution y in five stages, which the
 // accumulator adds up over a batch. In the cycle after a batch's last term
 // we add the west neighbour's partial sum and hold the result for the east.
-module puw_pe (
+module puw_pe #(
+  parameter bit NEUTRAL_GATE = 1'b0
+) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [14:0] annulus_min,
   input  logic [14:0] annulus_max,
   input  logic        chg_valid_in,
@@ -37,13 +40,45 @@
       chg_valid_q <= 1'b0;
       chg_last_q <= 1'b0;
       chg_data_q <= '0;
-      neu_valid_q <= 1'b0;
-      neu_position_q <= '0;
     end else begin
       chg_valid_q <= chg_valid_in;
       chg_last_q <= chg_last_in;
       chg_data_q <= chg_data_in;
-      if (neu_load) begin
+    end
+  end
+
+  // Neutral operand
+  // Only the west column loads its neutral on a schedule, so only there does
+  // a clock gate replace the hold. The gate enables of this element include
+  // the reset, because a gated register sees it only on a gated edge.
+  if (NEUTRAL_GATE) begin : g_neutral_gate
+    logic neu_enable;
+    logic neu_clk;
+
+    assign neu_enable = !rst_n || neu_load;
+
+    puw_clock_gate u_neutral_gate (
+      .clk         (clk),
+      .enable      (neu_enable),
+      .test_enable (scan_en),
+      .gated_clk   (neu_clk)
+    );
+
+    always_ff @(posedge neu_clk) begin
+      if (!rst_n) begin
+        neu_valid_q <= 1'b0;
+        neu_position_q <= '0;
+      end else begin
+        neu_valid_q <= neu_valid_in;
+        neu_position_q <= neu_position_in;
+      end
+    end
+  end else begin : g_neutral_clock
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        neu_valid_q <= 1'b0;
+        neu_position_q <= '0;
+      end else if (neu_load) begin
         neu_valid_q <= neu_valid_in;
         neu_position_q <= neu_position_in;
       end
@@ -244,13 +279,30 @@
     if (!rst_n) begin
       close_q <= 1'b0;
       accumulator_q <= '0;
-      east_sum_q <= '0;
     end else begin
       close_q <= last_s4_q;
       accumulator_q <= (total[30:28] != 3'd0) ? SUM_MAX : total[27:0];
-      if (close_q) begin
-        east_sum_q <= passed[28] ? SUM_MAX : passed[27:0];
-      end
+    end
+  end
+
+  // East sum, clocked only on a close or a reset
+  logic east_enable;
+  logic east_clk;
+
+  assign east_enable = !rst_n || close_q;
+
+  puw_clock_gate u_east_gate (
+    .clk         (clk),
+    .enable      (east_enable),
+    .test_enable (scan_en),
+    .gated_clk   (east_clk)
+  );
+
+  always_ff @(posedge east_clk) begin
+    if (!rst_n) begin
+      east_sum_q <= '0;
+    end else begin
+      east_sum_q <= passed[28] ? SUM_MAX : passed[27:0];
     end
   end
 
--- a/rtl/puw_store.sv
+++ b/rtl/puw_store.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
   input  logic                      write_enable,
   input  logic                      write_first,
   input  logic                      write_bank,
@@ -32,39 +33,87 @@
   localparam int SLOTS = 12;
   localparam int BATCH = SLOTS / COLUMNS;
 
-  logic [1:0][SLOTS-1:0]       neu_valid_q;
-  logic [1:0][SLOTS-1:0][47:0] neu_data_q;
-  logic [1:0][SLOTS-1:0]       chg_valid_q;
-  logic [1:0][SLOTS-1:0][33:0] chg_data_q;
+  logic [1:0][SLOTS-1:0]       neu_valid;
+  logic [1:0][SLOTS-1:0][47:0] neu_data;
+  logic [1:0][SLOTS-1:0]       chg_valid;
+  logic [1:0][SLOTS-1:0][33:0] chg_data;
 
   // Write port
   // The first slot clears only the slots below it. The slots above are
   // written before anything reads them, and clearing them at once would cut
   // off the grid's last reads of the bank's previous region at COLUMNS = 3.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      neu_valid_q <= '0;
-      neu_data_q <= '0;
-      chg_valid_q <= '0;
-      chg_data_q <= '0;
-    end else begin
-      for (int bank = 0; bank < 2; bank++) begin
+  // Every gate enable includes the reset, because a gated register sees the
+  // synchronous reset only on an edge that its gate lets through.
+  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
+    logic             bank_write;
+    logic             valid_enable;
+    logic             valid_clk;
+    logic [SLOTS-1:0] neu_valid_q;
+    logic [SLOTS-1:0] chg_valid_q;
+
+    assign bank_write = write_enable && write_bank == 1'(bank);
+
+    // Valid bits
+    // One gate a bank, because a gate a slot would cover only two flops.
+    assign valid_enable = !rst_n || bank_write;
+
+    puw_clock_gate u_valid_gate (
+      .clk         (clk),
+      .enable      (valid_enable),
+      .test_enable (scan_en),
+      .gated_clk   (valid_clk)
+    );
+
+    always_ff @(posedge valid_clk) begin
+      if (!rst_n) begin
+        neu_valid_q <= '0;
+        chg_valid_q <= '0;
+      end else begin
         for (int slot = 0; slot < SLOTS; slot++) begin
-          if (write_enable && write_bank == 1'(bank)) begin
-            if (write_slot == 4'(slot)) begin
-              neu_valid_q[bank][slot] <= write_neu_valid;
-              neu_data_q[bank][slot] <= write_neu_data;
-              chg_valid_q[bank][slot] <= write_chg_valid;
-              chg_data_q[bank][slot] <= write_chg_data;
-            end
-            if (write_first && write_slot > 4'(slot)) begin
-              neu_valid_q[bank][slot] <= 1'b0;
-              chg_valid_q[bank][slot] <= 1'b0;
-            end
+          if (write_slot == 4'(slot)) begin
+            neu_valid_q[slot] <= write_neu_valid;
+            chg_valid_q[slot] <= write_chg_valid;
+          end
+          if (write_first && write_slot > 4'(slot)) begin
+            neu_valid_q[slot] <= 1'b0;
+            chg_valid_q[slot] <= 1'b0;
           end
         end
       end
     end
+
+    assign neu_valid[bank] = neu_valid_q;
+    assign chg_valid[bank] = chg_valid_q;
+
+    // Slot data
+    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
+      logic        data_enable;
+      logic        data_clk;
+      logic [47:0] neu_data_q;
+      logic [33:0] chg_data_q;
+
+      assign data_enable = !rst_n || (bank_write && write_slot == 4'(slot));
+
+      puw_clock_gate u_data_gate (
+        .clk         (clk),
+        .enable      (data_enable),
+        .test_enable (scan_en),
+        .gated_clk   (data_clk)
+      );
+
+      always_ff @(posedge data_clk) begin
+        if (!rst_n) begin
+          neu_data_q <= '0;
+          chg_data_q <= '0;
+        end else begin
+          neu_data_q <= write_neu_data;
+          chg_data_q <= write_chg_data;
+        end
+      end
+
+      assign neu_data[bank][slot] = neu_data_q;
+      assign chg_data[bank][slot] = chg_data_q;
+    end
   end
 
   // Charged read, one port a column
@@ -75,8 +124,8 @@
       column_data[c] = '0;
       for (int j = 0; j < BATCH; j++) begin
         if (column_index[c] == 2'(j)) begin
-          column_valid[c] = chg_valid_q[column_bank[c]][c*BATCH+j];
-          column_data[c] = chg_data_q[column_bank[c]][c*BATCH+j];
+          column_valid[c] = chg_valid[column_bank[c]][c*BATCH+j];
+          column_data[c] = chg_data[column_bank[c]][c*BATCH+j];
         end
       end
     end
@@ -90,8 +139,8 @@
       row_position[r] = '0;
       for (int b = 0; b < 3; b++) begin
         if (row_batch[r] == 2'(b)) begin
-          row_valid[r] = neu_valid_q[row_bank[r]][r+4*b];
-          row_position[r] = neu_data_q[row_bank[r]][r+4*b][33:14];
+          row_valid[r] = neu_valid[row_bank[r]][r+4*b];
+          row_position[r] = neu_data[row_bank[r]][r+4*b][33:14];
         end
       end
     end
@@ -103,8 +152,8 @@
     word_data = '0;
     for (int n = 0; n < SLOTS; n++) begin
       if (word_index == 4'(n)) begin
-        word_valid = neu_valid_q[word_bank][n];
-        word_data = neu_data_q[word_bank][n];
+        word_valid = neu_valid[word_bank][n];
+        word_data = neu_data[word_bank][n];
       end
     end
   end
--- a/rtl/puw_tile.sv
+++ b/rtl/puw_tile.sv
@@ -2,7 +2,8 @@
 // ping-pong store, forms the row sum of every neutral in a systolic grid and
 // weights the neutrals in neutral order, so slot s leaves out_* exactly
 // TILE_LATENCY cycles after it reached the lane ports. All of it sits behind
-// one root clock gate that runs only while the tile has work or is woken.
+// one root clock gate that runs only while the tile has work or is woken, and
+// the registers that hold a value between loads have unit gates below it.
 module puw_tile #(
   parameter int COLUMNS = 3
 ) (
@@ -163,6 +164,7 @@
   ) u_store (
     .clk             (gated_clk),
     .rst_n           (reset_n_q),
+    .scan_en         (scan_en),
     .write_enable    (store_write),
     .write_first     (store_first),
     .write_bank      (store_bank),
@@ -197,6 +199,7 @@
   puw_tile_cal u_cal (
     .clk           (gated_clk),
     .rst_n         (reset_n_q),
+    .scan_en       (scan_en),
     .cal_req_valid (cal_req_valid),
     .cal_req_write (cal_req_write),
     .cal_req_addr  (cal_req_addr),
@@ -224,6 +227,7 @@
   ) u_grid (
     .clk             (gated_clk),
     .rst_n           (reset_n_q),
+    .scan_en         (scan_en),
     .annulus_min     (annulus_min),
     .annulus_max     (annulus_max),
     .schedule_active (schedule_active),
--- a/rtl/puw_tile_cal.sv
+++ b/rtl/puw_tile_cal.sv
@@ -5,6 +5,7 @@
 module puw_tile_cal (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
   input  logic                  cal_req_valid,
   input  logic                  cal_req_write,
   input  logic [11:0]           cal_req_addr,
@@ -63,49 +64,157 @@
   assign field = addr_q[2:0];
   assign failed = !(hit_annulus_min || hit_annulus_max || hit_count_start || hit_count_stray || hit_group) || (write_q && (hit_count_start || hit_count_stray));
 
-  logic store;
-
-  assign store = request_q && write_q && !failed;
-
   // Registers
-  logic [15:0] count_start_q;
-  logic [15:0] count_stray_q;
+  // Every register and counter below has its own clock gate in place of a
+  // hold mux. The enables include the reset, because a gated register sees
+  // the synchronous reset only on an edge that its gate lets through.
+  // A write that hits a register never fails, so the enables leave out the
+  // failed term and stay a short decode of the request register.
+  logic write_request;
+
+  assign write_request = request_q && write_q;
+
+  // Annulus bounds
+  logic annulus_min_enable;
+  logic annulus_min_clk;
+  logic annulus_max_enable;
+  logic annulus_max_clk;
+
+  assign annulus_min_enable = !rst_n || (write_request && hit_annulus_min);
+  assign annulus_max_enable = !rst_n || (write_request && hit_annulus_max);
+
+  puw_clock_gate u_annulus_min_gate (
+    .clk         (clk),
+    .enable      (annulus_min_enable),
+    .test_enable (scan_en),
+    .gated_clk   (annulus_min_clk)
+  );
+
+  puw_clock_gate u_annulus_max_gate (
+    .clk         (clk),
+    .enable      (annulus_max_enable),
+    .test_enable (scan_en),
+    .gated_clk   (annulus_max_clk)
+  );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge annulus_min_clk) begin
     if (!rst_n) begin
       annulus_min <= '0;
+    end else begin
+      annulus_min <= wdata_q[14:0];
+    end
+  end
+
+  always_ff @(posedge annulus_max_clk) begin
+    if (!rst_n) begin
       annulus_max <= '0;
-      center_eta <= '0;
-      edge0 <= '0;
-      edge1 <= '0;
-      edge2 <= '0;
-      slope_set <= '0;
-    end else if (store) begin
-      if (hit_annulus_min) begin
-        annulus_min <= wdata_q[14:0];
-      end
-      if (hit_annulus_max) begin
-        annulus_max <= wdata_q[14:0];
+    end else begin
+      annulus_max <= wdata_q[14:0];
+    end
+  end
+
+  // Group registers
+  for (genvar g = 0; g < 4; g++) begin : g_group
+    logic             group_write;
+    logic [3:0][11:0] eta;
+
+    assign group_write = write_request && hit_group && group == 2'(g);
+
+    // Eta centre and bin edges, fields 0 to 3
+    for (genvar f = 0; f < 4; f++) begin : g_eta
+      logic        eta_enable;
+      logic        eta_clk;
+      logic [11:0] eta_q;
+
+      assign eta_enable = !rst_n || (group_write && field == 3'(f));
+
+      puw_clock_gate u_eta_gate (
+        .clk         (clk),
+        .enable      (eta_enable),
+        .test_enable (scan_en),
+        .gated_clk   (eta_clk)
+      );
+
+      always_ff @(posedge eta_clk) begin
+        if (!rst_n) begin
+          eta_q <= '0;
+        end else begin
+          eta_q <= wdata_q[11:0];
+        end
       end
-      if (hit_group) begin
-        case (field)
-          3'd0:    center_eta[group] <= wdata_q[11:0];
-          3'd1:    edge0[group] <= wdata_q[11:0];
-          3'd2:    edge1[group] <= wdata_q[11:0];
-          3'd3:    edge2[group] <= wdata_q[11:0];
-          default: slope_set[group][field[1:0]] <= wdata_q;
-        endcase
+
+      assign eta[f] = eta_q;
+    end
+
+    assign center_eta[g] = eta[0];
+    assign edge0[g] = eta[1];
+    assign edge1[g] = eta[2];
+    assign edge2[g] = eta[3];
+
+    // Slope sets, fields 4 to 7
+    for (genvar k = 0; k < 4; k++) begin : g_slope
+      logic        slope_enable;
+      logic        slope_clk;
+      logic [31:0] slope_q;
+
+      assign slope_enable = !rst_n || (group_write && field == 3'(4 + k));
+
+      puw_clock_gate u_slope_gate (
+        .clk         (clk),
+        .enable      (slope_enable),
+        .test_enable (scan_en),
+        .gated_clk   (slope_clk)
+      );
+
+      always_ff @(posedge slope_clk) begin
+        if (!rst_n) begin
+          slope_q <= '0;
+        end else begin
+          slope_q <= wdata_q;
+        end
       end
+
+      assign slope_set[g][k] = slope_q;
     end
   end
 
   // Error counters
-  always_ff @(posedge clk) begin
+  logic [15:0] count_start_q;
+  logic [15:0] count_stray_q;
+  logic        start_enable;
+  logic        start_clk;
+  logic        stray_enable;
+  logic        stray_clk;
+
+  assign start_enable = !rst_n || error_start;
+  assign stray_enable = !rst_n || (error_stray != 2'b00);
+
+  puw_clock_gate u_start_gate (
+    .clk         (clk),
+    .enable      (start_enable),
+    .test_enable (scan_en),
+    .gated_clk   (start_clk)
+  );
+
+  puw_clock_gate u_stray_gate (
+    .clk         (clk),
+    .enable      (stray_enable),
+    .test_enable (scan_en),
+    .gated_clk   (stray_clk)
+  );
+
+  always_ff @(posedge start_clk) begin
     if (!rst_n) begin
       count_start_q <= '0;
-      count_stray_q <= '0;
     end else begin
       count_start_q <= count_start_q + 16'(error_start);
+    end
+  end
+
+  always_ff @(posedge stray_clk) begin
+    if (!rst_n) begin
+      count_stray_q <= '0;
+    end else begin
       count_stray_q <= count_stray_q + 16'(error_stray[0]) + 16'(error_stray[1]);
     end
   end
--- a/rtl/puw_top.sv
+++ b/rtl/puw_top.sv
@@ -260,6 +260,7 @@
   puw_cal_bus u_cal_bus (
     .clk           (clk),
     .lane_rst_n    (lane_rst_n_q),
+    .scan_en       (scan_en),
     .launch        (bus_launch),
     .launch_tile   (bus_tile),
     .launch_write  (bus_write),
