--- a/rtl/puw_bridge_compute.sv	2026-12-25 07:05:19.311112783 +0000
+++ b/rtl/puw_bridge_compute.sv	2026-12-25 07:08:08.684945261 +0000
@@ -2,8 +2,9 @@
 // is a new access: an address above tile 11 is answered with an error at
 // once, and any other goes out on the calibration bus and sets the pending
 // flag. The answer is held in registers while the acknowledge toggle crosses
-// back. We stay in reset until the ring half's reset has crossed over, so an
-// answer still on the bus from before a ring reset finds no pending flag.
+// back, and no reset changes it there. We stay in reset until the ring half's
+// reset has crossed over, so an answer still on the bus from before a ring
+// reset finds no pending flag.
 module puw_bridge_compute (
   input  logic        clk,
   input  logic        rst_n,
@@ -80,13 +81,13 @@
   end
 
   // Answer held across the crossing
-  // A reset leaves an error with zero data, so a toggle that the reset
-  // causes can only refuse the access in flight.
+  // The held answer has no reset. It changes only on a refusal or an answer,
+  // which need an access in flight, so from the acknowledge toggle until the
+  // ring half has taken it nothing changes it, a compute reset included. A
+  // toggle that the reset causes is not taken, since the ring half counts the
+  // acknowledge only while it sees this half out of reset.
   always_ff @(posedge clk) begin
-    if (!reset_n_q) begin
-      error_q <= 1'b1;
-      rdata_q <= 32'd0;
-    end else if (refused) begin
+    if (refused) begin
       error_q <= 1'b1;
       rdata_q <= 32'd0;
     end else if (answered) begin
--- a/rtl/puw_top.sv	2026-12-25 07:05:19.329299138 +0000
+++ b/rtl/puw_top.sv	2026-12-25 07:08:08.684752410 +0000
@@ -189,9 +189,13 @@
   assign scan_out[51:48] = 4'd0;
 
   // Register ring
-  // A ring reset blocks the launch from the moment it falls, ahead of the
-  // node's own reset stage, so a frame that ends in that cycle is not run.
-  assign access_open = access_ready && ring_sync_rst_n;
+  // The launch is gated by the ring reset's registered stage, never by the
+  // synchronizer's output, whose asynchronous clear can fall at any phase of
+  // ring_clk. So the launch and the request registers that it loads see a
+  // level that changes only at an edge, and a frame is launched whole or not
+  // at all. A ring reset that falls in cycle r stops launches from the edge
+  // that ends cycle r+1 (or r+2 if it falls within the sampling window).
+  assign access_open = access_ready && ring_tree_rst_n_q;
 
   puw_ring_node u_ring_node (
     .ring_clk       (ring_clk),
