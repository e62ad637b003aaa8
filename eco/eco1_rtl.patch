--- a/rtl/puw_weight.sv
+++ b/rtl/puw_weight.sv
@@ -182,13 +182,19 @@
   end
 
   // Stage 4: sum, scale and clamp
+  // A weight of 256 is held as weight_full_q beside an 8-bit weight of 255, so
+  // that the change from a ceiling of 255 adds one register and an output select
+  // to the routed tile.
   logic signed [17:0] weight_sum;
   logic signed [13:0] weight_scaled;
   logic [7:0]         weight;
+  logic               weight_full;
 
   assign weight_sum = product_log_q + product_pt_q;
   assign weight_scaled = 14'(weight_sum >>> 4);
 
+  assign weight_full = weight_scaled > 14'sd255;
+
   always_comb begin
     if (weight_scaled < 0) begin
       weight = 8'd0;
@@ -202,23 +208,27 @@
   logic        weight_live_q;
   logic [47:0] weight_word_q;
   logic [7:0]  weight_q;
+  logic        weight_full_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       weight_live_q <= 1'b0;
       weight_word_q <= '0;
       weight_q <= '0;
+      weight_full_q <= 1'b0;
     end else begin
       weight_live_q <= product_live_q;
       weight_word_q <= product_word_q;
       weight_q <= weight;
+      weight_full_q <= weight_full;
     end
   end
 
   // Stage 5: weighted pT into the output register
   logic [13:0] weighted_pt;
 
-  assign weighted_pt = 14'(({8'd0, weight_word_q[13:0]} * {14'd0, weight_q}) >> 8);
+  // A full weight passes the pT unchanged
+  assign weighted_pt = weight_full_q ? weight_word_q[13:0] : 14'(({8'd0, weight_word_q[13:0]} * {14'd0, weight_q}) >> 8);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
