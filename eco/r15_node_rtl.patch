--- a/rtl/puw_ring_node.sv
+++ b/rtl/puw_ring_node.sv
@@ -1,4 +1,4 @@
-// Register ring node at address 0x50. Every byte and strobe runs through a
+// Register ring node at address 0x52. Every byte and strobe runs through a
 // 16-stage line, so what enters in ring cycle k leaves in cycle k+16. When
 // the strobe falls after a run of exactly eight, the frame sits in stages 1
 // to 8 and we start the access if the frame is ours. Its byte 1 reaches the
@@ -23,7 +23,7 @@
 );
 
   localparam int unsigned DEPTH = 16;
-  localparam logic [7:0] NODE_ADDRESS = 8'h50;
+  localparam logic [7:0] NODE_ADDRESS = 8'h52;
   localparam logic [7:0] ACK_BIT = 8'h40;
   localparam logic [7:0] ERROR_BIT = 8'h80;
   localparam logic [3:0] FRAME_BYTES = 4'd8;
