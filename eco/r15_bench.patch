diff -ruN a/tb/puw_ref_pkg.sv b/tb/puw_ref_pkg.sv
--- a/tb/puw_ref_pkg.sv	2026-12-24 19:00:03.447468181 +0000
+++ b/tb/puw_ref_pkg.sv	2026-12-24 19:04:38.266975758 +0000
@@ -7,7 +7,7 @@
   localparam int LATENCY  = 32;
   localparam int HOLD     = 4;
   localparam int CAL_REGS = 34;
-  localparam logic [7:0] NODE = 8'h50;
+  localparam logic [7:0] NODE = 8'h52;
   localparam int RING_LAT = 16;
 
   localparam longint SUM_MAX = (64'd1 << 28) - 1;
diff -ruN a/tb/puw_tb.sv b/tb/puw_tb.sv
--- a/tb/puw_tb.sv	2026-12-24 19:00:03.445482164 +0000
+++ b/tb/puw_tb.sv	2026-12-24 19:09:40.545745346 +0000
@@ -116,6 +116,25 @@
     if (errors <= MAX_REPORTS) $display("MISMATCH at %0.3f ns: %s", $realtime, text);
   endfunction
 
+  // Named cases
+  // A mismatch in a frame queued under a case name is counted under that
+  // name, and every name with mismatches is listed ahead of the verdict, so
+  // that a failing run shows which cases failed even past MAX_REPORTS.
+  int    case_errors [string];
+  int    named_errors;
+  string case_name;
+
+  function automatic void report_case(string name, string text);
+    if (name == "") begin
+      report_error(text);
+      return;
+    end
+    report_error({text, " [case ", name, "]"});
+    if (case_errors.exists(name)) case_errors[name] = case_errors[name] + 1;
+    else case_errors[name] = 1;
+    named_errors++;
+  endfunction
+
   // Clocks
   initial begin
     clk = 1'b0;
@@ -899,6 +918,10 @@
   logic       ring_exp_frame [DEPTH];
   logic [7:0] ring_exp_data [DEPTH];
   logic [8:0] ring_queue [$];
+  string      ring_label_queue [$];
+  string      ring_hist_label [DEPTH];
+  string      ring_exp_label [DEPTH];
+  logic [7:0] traffic_node;
   int         ring_forward_from;
   int         ring_execute_from;
   int         ring_release_cycle;
@@ -946,6 +969,8 @@
       end else if (!write && index == IDX_STRAY) begin
         error = 1'b0;
         rdata = {16'd0, count_stray[tile]};
+      end else if (!write) begin
+        error = 1'b0;
       end
     end
 
@@ -965,8 +990,22 @@
     end
   endfunction
 
+  // The node cases are judged by the node's own address, NODE. Every other
+  // frame goes to traffic_node, which is NODE unless the node cases after
+  // start-up found the node executing at 0x50 instead. The run has then failed
+  // in those cases, and its other cases still show what they would on their
+  // own.
+  function automatic bit node_case(string name);
+    return name.len() >= 5 && name.substr(0, 4) == "node ";
+  endfunction
+
+  function automatic logic [7:0] node_of(string name);
+    return node_case(name) ? NODE : traffic_node;
+  endfunction
+
   always @(negedge ring_clk) begin
     logic [8:0] item;
+    string      label;
     int         j;
     bit         run_of_eight;
     j = ring_cycle;
@@ -975,36 +1014,58 @@
         if (ring_exp_open[j % DEPTH] && j - probe_cycle <= 16) probe_seen[j - probe_cycle] = ring_out_data;
         if (ring_out_frame !== ring_exp_frame[j % DEPTH]
             || (!ring_exp_open[j % DEPTH] && ring_out_data !== ring_exp_data[j % DEPTH]))
-          report_error($sformatf("ring cycle %0d: ring_out frame %b data %h, expected %b %h", j,
-                                 ring_out_frame, ring_out_data, ring_exp_frame[j % DEPTH],
-                                 ring_exp_data[j % DEPTH]));
+          report_case(ring_exp_label[j % DEPTH],
+                      $sformatf("ring cycle %0d: ring_out frame %b data %h, expected %b %h", j,
+                                ring_out_frame, ring_out_data, ring_exp_frame[j % DEPTH],
+                                ring_exp_data[j % DEPTH]));
       end
       ring_exp_frame[j % DEPTH] = 1'b0;
       ring_exp_data[j % DEPTH] = '0;
       ring_exp_open[j % DEPTH] = 1'b0;
+      ring_exp_label[j % DEPTH] = "";
 
-      item = ring_queue.size() > 0 ? ring_queue.pop_front() : 9'd0;
+      item = 9'd0;
+      label = "";
+      if (ring_queue.size() > 0) begin
+        item = ring_queue.pop_front();
+        label = ring_label_queue.pop_front();
+      end
       ring_in_frame = item[8];
       ring_in_data = item[7:0];
       ring_hist_frame[j % DEPTH] = item[8];
       ring_hist_data[j % DEPTH] = item[7:0];
+      ring_hist_label[j % DEPTH] = label;
       if (!ring_in_reset && j >= ring_forward_from) begin
         ring_exp_frame[(j + RING_LAT) % DEPTH] = item[8];
         ring_exp_data[(j + RING_LAT) % DEPTH] = item[7:0];
+        ring_exp_label[(j + RING_LAT) % DEPTH] = label;
       end
 
       run_of_eight = j >= 9 && !item[8] && !ring_hist_frame[(j - 9) % DEPTH];
       for (int i = 1; i <= 8; i++) if (!ring_hist_frame[(j - i) % DEPTH]) run_of_eight = 1'b0;
       if (run_of_eight && !ring_in_reset && j - 8 >= ring_execute_from
-          && ring_hist_data[(j - 8) % DEPTH] == NODE && ring_hist_data[(j - 7) % DEPTH][7:6] == 2'b00)
+          && ring_hist_data[(j - 8) % DEPTH] == node_of(ring_hist_label[(j - 8) % DEPTH])
+          && ring_hist_data[(j - 7) % DEPTH][7:6] == 2'b00)
         ring_execute(j - 1);
     end
   end
 
+  // Every byte goes into the queue with the case name in force, and a node
+  // below zero stands for traffic_node.
+  task automatic ring_push(logic [8:0] item);
+    ring_queue.push_back(item);
+    ring_label_queue.push_back(case_name);
+  endtask
+
+  function automatic void ring_flush();
+    ring_queue.delete();
+    ring_label_queue.delete();
+  endfunction
+
   task automatic ring_frame(logic [15:0] address, bit write, logic [31:0] data, int gap = 1,
-                            logic [7:0] node = NODE, logic [7:0] command = 8'h00);
+                            int node = -1, logic [7:0] command = 8'h00);
     logic [7:0] b [8];
-    b[0] = node;
+    b[0] = node < 0 ? traffic_node : 8'(node);
     b[1] = command | 8'(write);
     b[2] = address[15:8];
     b[3] = address[7:0];
@@ -1012,8 +1073,8 @@
     b[5] = data[23:16];
     b[6] = data[15:8];
     b[7] = data[7:0];
-    for (int i = 0; i < 8; i++) ring_queue.push_back({1'b1, b[i]});
-    for (int i = 0; i < gap; i++) ring_queue.push_back(9'd0);
+    for (int i = 0; i < 8; i++) ring_push({1'b1, b[i]});
+    for (int i = 0; i < gap; i++) ring_push(9'd0);
   endtask
 
   task automatic ring_write(logic [15:0] address, logic [31:0] data);
@@ -1069,6 +1130,7 @@
       ring_exp_frame[(ring_cycle + i) % DEPTH] = 1'b0;
       ring_exp_data[(ring_cycle + i) % DEPTH] = '0;
       ring_exp_open[(ring_cycle + i) % DEPTH] = 1'b0;
+      ring_exp_label[(ring_cycle + i) % DEPTH] = "";
     end
   endtask
 
@@ -1142,6 +1204,141 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Release 1.5 cases
+  // Reads of unmapped addresses are answered with zero data and no error,
+  // writes there and to the counters are refused and change nothing, tile
+  // selects 12 to 15 are refused, and the node executes frames to 0x52 alone.
+  // Each case name begins with its kind (unmapped, counter, select or node),
+  // so that a failing run reads as one change or the other.
+
+  localparam int GAP_ENDS [10] = '{'h004, 'h0FF, 'h108, 'h10F, 'h118, 'h11F, 'h128, 'h12F, 'h138, 'hFFF};
+  localparam int CASE_UNITS = 35;
+  localparam int NODE_UNITS = 26;
+
+  // One case, as unit 0 to CASE_UNITS - 1, queued and not drained:
+  //   0 to 19   unmapped read of a gap end, tile 0 then tile 11
+  //   20, 21    unmapped write, with a read-back there and one address bit away
+  //   22, 23    counter write, with a read-back
+  //   24, 25    read of tile select 12 and 15
+  //   26        read through the node at NODE
+  //   27 to 34  read sent to NODE with bit 0 to 7 flipped, passed on unchanged
+  task automatic queue_case(int unit, string after);
+    logic [15:0] address;
+    logic [7:0]  node;
+    if (unit < 20) begin
+      address = 16'((unit < 10 ? 0 : 11) << 12 | GAP_ENDS[unit % 10]);
+      case_name = $sformatf("unmapped read 0x%04h %s", address, after);
+      ring_read(address);
+    end else if (unit < 22) begin
+      address = unit == 20 ? 16'h0108 : 16'hB138;
+      case_name = $sformatf("unmapped write 0x%04h %s", address, after);
+      ring_write(address, rand32() | 32'h0000_0101);
+      ring_read(address);
+      ring_read(address & ~16'h0008);
+    end else if (unit < 24) begin
+      address = unit == 22 ? 16'h0002 : 16'hB003;
+      case_name = $sformatf("counter write 0x%04h %s", address, after);
+      ring_write(address, rand32() | 32'h0000_0101);
+      ring_read(address);
+    end else if (unit < 26) begin
+      address = unit == 24 ? 16'hC001 : 16'hF001;
+      case_name = $sformatf("select read 0x%04h %s", address, after);
+      ring_read(address);
+    end else if (unit == NODE_UNITS) begin
+      case_name = $sformatf("node 0x%02h read %s", NODE, after);
+      ring_frame(16'h0001, 1'b0, rand32(), 1, NODE);
+    end else begin
+      node = NODE ^ 8'(1 << (unit - NODE_UNITS - 1));
+      case_name = $sformatf("node 0x%02h read forwarded %s", node, after);
+      ring_frame(16'h0001, 1'b0, rand32(), 1, node);
+    end
+    case_name = "";
+  endtask
+
+  // The node's cases, and a write through it that is read back and undone.
+  // The write goes to tile 11, whose lane is idle wherever this runs, so a
+  // node at a wrong address fails here and nowhere else.
+  task automatic node_cases(string after);
+    logic [31:0] old_value, new_value;
+    for (int unit = NODE_UNITS; unit < CASE_UNITS; unit++) queue_case(unit, after);
+    case_name = $sformatf("node 0x50 write forwarded %s", after);
+    ring_frame(16'h0002, 1'b1, rand32(), 1, 8'h50);
+    old_value = cal_now(11, reg_index(12'h137));
+    do new_value = rand32(); while (new_value == old_value);
+    case_name = $sformatf("node 0x%02h write and read-back %s", NODE, after);
+    ring_frame(16'hB137, 1'b1, new_value, 1, NODE);
+    ring_frame(16'hB137, 1'b0, rand32(), 1, NODE);
+    ring_frame(16'hB137, 1'b1, old_value, 1, NODE);
+    case_name = "";
+    ring_drain();
+  endtask
+
+  // The tile's cases: writes to every gap end and both counters of tile 11,
+  // reads of every gap end of tiles 0 and 11, every register of tile 11 read
+  // back, and tile selects 12 and 15
+  task automatic tile_cases(string after);
+    logic [15:0] address;
+    foreach (GAP_ENDS[i]) begin
+      address = 16'hB000 | 16'(GAP_ENDS[i]);
+      case_name = $sformatf("unmapped write 0x%04h %s", address, after);
+      ring_write(address, rand32() | 32'h0000_0101);
+    end
+    for (int i = 2; i < 4; i++) begin
+      case_name = $sformatf("counter write 0x%04h %s", 16'hB000 | 16'(i), after);
+      ring_write(16'hB000 | 16'(i), rand32() | 32'h0000_0101);
+    end
+    for (int unit = 0; unit < 20; unit++) queue_case(unit, after);
+    case_name = $sformatf("unmapped and counter writes, read-back of tile 11 %s", after);
+    for (int i = 0; i < CAL_REGS; i++) ring_read(16'hB000 | 16'(reg_address(i)));
+    ring_read(16'hB002);
+    ring_read(16'hB003);
+    for (int unit = 24; unit < 26; unit++) queue_case(unit, after);
+    case_name = "";
+    ring_drain();
+  endtask
+
+  task automatic reset_cases(string after);
+    node_cases(after);
+    tile_cases(after);
+  endtask
+
+  // Every case once as the very first access after a reset of one domain,
+  // with both lanes and the ring idle
+  task automatic first_after_resets(bit ring);
+    string after;
+    after = ring ? "first after a ring reset" : "first after a compute reset";
+    for (int unit = 0; unit < CASE_UNITS; unit++) begin
+      if (ring) begin
+        @(posedge ring_clk);
+        #2;
+        assert_ring_reset();
+      end else begin
+        @(posedge clk);
+        #0.3;
+        assert_compute_reset();
+      end
+      repeat (5) @(posedge ring_clk);
+      if (ring) release_ring_reset();
+      else release_compute_reset();
+      repeat (14) @(posedge ring_clk);
+      queue_case(unit, after);
+      ring_drain();
+    end
+  endtask
+
+  // The node's cases after start-up come first in every run. If the node
+  // executed at 0x50 and not at NODE, the rest of the run sends its frames
+  // to 0x50.
+  task automatic start_up_cases();
+    node_cases("after start-up");
+    if (case_errors.exists($sformatf("node 0x%02h read after start-up", NODE))
+        && case_errors.exists("node 0x50 read forwarded after start-up")) begin
+      traffic_node = 8'h50;
+      $display("node: executes frames to 0x50 and not to 0x%02h; the run's other frames go to 0x50", NODE);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
 
   // Slopes steep enough that one step of L moves the weight, with the
@@ -1596,18 +1793,24 @@
     int failed_before;
     int executed_before;
 
+    tile_cases("after start-up");
     register_sweep(0, 5);
 
     // The two tiles of each calibration bus stage answer back to back: all
-    // ones from the odd tile, then zeros and an error from the even one, so
-    // that an answer of one tile carried into the next access would show.
+    // ones from the odd tile, then zeros from the even one, first from an
+    // unmapped read and then with an error for a write there, so that an
+    // answer of one tile carried into the next access would show.
     for (int j = 0; j < LANES / 2; j++) begin
       ring_write(16'((2 * j + 1) << 12 | 'h137), 32'hFFFF_FFFF);
       ring_write(16'((2 * j) << 12 | 'h137), 32'h0);
       ring_read(16'((2 * j + 1) << 12 | 'h137));
       ring_read(16'((2 * j) << 12 | 'h137));
       ring_read(16'((2 * j + 1) << 12 | 'h137));
+      case_name = $sformatf("unmapped read 0x%04h between answers of one bus stage", 16'((2 * j) << 12 | 'h0FF));
       ring_read(16'((2 * j) << 12 | 'h0FF));
+      case_name = $sformatf("unmapped write 0x%04h between answers of one bus stage", 16'((2 * j) << 12 | 'h0FF));
+      ring_write(16'((2 * j) << 12 | 'h0FF), 32'hFFFF_FFFF);
+      case_name = "";
       ring_read(16'((2 * j + 1) << 12 | 'h137));
       ring_read(16'(((2 * j + 2) % LANES) << 12 | 'h000));
     end
@@ -1618,49 +1821,56 @@
     for (int tile = 6; tile < LANES; tile++) ring_read(16'(tile << 12) | 16'(reg_address(tile * 3 % CAL_REGS)));
     ring_drain();
 
-    // Errors, each followed by a good access
+    // Errors, each followed by a good access, with three reads of unmapped
+    // addresses among them that are answered with zero data and no error
     failed_before = frames_failed;
     ring_write(16'hC000, 32'h1);
     ring_read(16'hD001);
     ring_write(16'hE104, 32'h5);
     ring_read(16'hF003);
     ring_read(16'h0001);
+    case_name = "unmapped read 0x0004 in the error list";
     ring_read(16'h0004);
+    case_name = "";
     ring_write(16'h00FF, 32'h7);
+    case_name = "unmapped read 0xB108 in the error list";
     ring_read(16'hB108);
+    case_name = "";
     ring_write(16'hB140, 32'h3);
+    case_name = "unmapped read 0x0FFF in the error list";
     ring_read(16'h0FFF);
+    case_name = "";
     ring_write(16'h0002, 32'h9);
     ring_write(16'hB003, 32'h9);
     ring_read(16'hB002);
     ring_read(16'h0003);
     ring_read(16'hB001);
     ring_drain();
-    if (frames_failed - failed_before != 11)
-      report_error($sformatf("bench: %0d error answers predicted, 11 intended", frames_failed - failed_before));
+    if (frames_failed - failed_before != 8)
+      report_error($sformatf("bench: %0d error answers predicted, 8 intended", frames_failed - failed_before));
 
     // Frames that no node executes
     executed_before = frames_executed;
-    for (int i = 0; i < 5; i++) ring_queue.push_back({1'b1, i == 0 ? 8'(NODE) : 8'h01});
-    ring_queue.push_back(9'd0);
+    for (int i = 0; i < 5; i++) ring_push({1'b1, i == 0 ? traffic_node : 8'h01});
+    ring_push(9'd0);
     ring_frame(16'h0000, 1'b1, 32'h1111, 0);
-    ring_queue.push_back(9'h1AA);
-    ring_queue.push_back(9'd0);
+    ring_push(9'h1AA);
+    ring_push(9'd0);
     ring_frame(16'h0001, 1'b1, 32'h2222, 0);
     ring_frame(16'hB001, 1'b1, 32'h3333, 1);
     ring_frame(16'h0001, 1'b1, 32'h4444, 1, 8'h51);
-    ring_frame(16'h0001, 1'b1, 32'h5555, 1, NODE, 8'h40);
-    ring_frame(16'h0001, 1'b1, 32'h6666, 1, NODE, 8'h80);
+    ring_frame(16'h0001, 1'b1, 32'h5555, 1, -1, 8'h40);
+    ring_frame(16'h0001, 1'b1, 32'h6666, 1, -1, 8'h80);
     ring_drain();
     if (frames_executed != executed_before)
       report_error("bench: a frame meant to be passed through was taken as executed");
 
     // Reserved command bits pass through, and reads after writes
-    ring_frame(16'h0000, 1'b1, 32'h0000_0003, 1, NODE, 8'h3E);
+    ring_frame(16'h0000, 1'b1, 32'h0000_0003, 1, -1, 8'h3E);
     ring_read(16'h0000);
     ring_read(16'h0001);
     ring_read(16'hB001);
-    ring_frame(16'hB000, 1'b0, 32'h0, 3, NODE, 8'h2A);
+    ring_frame(16'hB000, 1'b0, 32'h0, 3, -1, 8'h2A);
     ring_drain();
 
     // The random calibration in use
@@ -1760,6 +1970,7 @@
     force_start = 12'h004;
     lanes_drain();
 
+    reset_cases("after a compute reset in traffic");
     for (int t = 0; t < 3; t++) begin
       ring_read(16'(t << 12 | 'h001));
       ring_read(16'(t << 12 | 'h107));
@@ -1789,7 +2000,7 @@
     // A read, then a strobe run too long to execute, with nonzero bytes
     // leaving the node when the reset falls
     ring_read(16'h0001);
-    for (int i = 0; i < 40; i++) ring_queue.push_back({1'b1, 8'(1 + rand_below(255))});
+    for (int i = 0; i < 40; i++) ring_push({1'b1, 8'(1 + rand_below(255))});
     while (ring_queue.size() > 24) @(posedge ring_clk);
     repeat (3) @(posedge ring_clk);
     #2;
@@ -1797,9 +2008,10 @@
     if (!ring_cut_in_traffic) report_error("bench: no traffic leaving the node when the ring reset fell");
     ring_frame(16'h1000, 1'b1, 32'h77, 1);
     repeat (5) @(posedge ring_clk);
-    ring_queue.delete();
+    ring_flush();
     release_ring_reset();
     ring_frame(16'h1000, 1'b1, 32'h66, 12);
+    reset_cases("after a ring reset in traffic");
     ring_read(16'h1107);
     ring_read(16'h0001);
     ring_read(16'h1000);
@@ -1833,6 +2045,7 @@
     repeat (5) @(posedge ring_clk);
     release_compute_reset();
     repeat (14) @(posedge ring_clk);
+    reset_cases("after a compute reset while idle");
     ring_read(16'h3001);
     ring_read(16'h3107);
     for (int t = 0; t < LANES; t++) ring_write(16'(t << 12 | 'h001), 3000 + 97 * t);
@@ -1850,6 +2063,7 @@
     if (count_stray[7] != 2) report_error("bench counter model: stray on an idle tile");
 
     register_sweep(6, LANES - 1);
+    first_after_resets(1'b0);
   endtask
 
   function automatic string signed_ns(realtime value);
@@ -1860,8 +2074,8 @@
   // crossing's toggles at 1 (three earlier accesses) or at 0 (four). The
   // access just before the probe is a read of FIRST answered without error,
   // so an answer taken over from it shows as an acknowledge or as its data.
-  // The write of a read-only register and the read of an unmapped one can
-  // only ever be answered with the error flag.
+  // The writes of a read-only register and of an unmapped address can only
+  // ever be answered with the error flag.
   task automatic run_compute_reset_access();
     localparam int PHASES = 8;
     localparam logic [15:0] FIRST = 16'hB104;
@@ -1878,7 +2092,7 @@
     int          stale [2];
     int          trials [2];
 
-    kind_name = '{"write of read-only 0xB002", "read of unmapped 0xB0FF", "read of 0xB105", "write of 0xB105"};
+    kind_name = '{"write of read-only 0xB002", "write of unmapped 0xB0FF", "read of 0xB105", "write of 0xB105"};
     point_name = '{"before the start", "after the start", "mid-wait", "late in the wait"};
     allowance_ns = HOLD * period_ns;
     wrong = '{0, 0};
@@ -1900,7 +2114,7 @@
 
             case (kind)
               0:       begin probe_address = 16'hB002; probe_write = 1'b1; end
-              1:       begin probe_address = 16'hB0FF; probe_write = 1'b0; end
+              1:       begin probe_address = 16'hB0FF; probe_write = 1'b1; end
               2:       begin probe_address = SECOND;   probe_write = 1'b0; end
               default: begin probe_address = SECOND;   probe_write = 1'b1; end
             endcase
@@ -1996,7 +2210,7 @@
       fall_cycle = ring_cycle;
       assert_ring_reset();
       repeat (6) @(posedge ring_clk);
-      ring_queue.delete();
+      ring_flush();
       release_ring_reset();
       repeat (14) @(posedge ring_clk);
 
@@ -2177,6 +2391,13 @@
     end
     probe_armed = 1'b0;
     probe_cycle = -100;
+    named_errors = 0;
+    case_name = "";
+    traffic_node = NODE;
+    for (int i = 0; i < DEPTH; i++) begin
+      ring_hist_label[i] = "";
+      ring_exp_label[i] = "";
+    end
     framing_check = 1'b0;
     for (int t = 0; t < LANES; t++) begin
       frame_slot[t] = -1;
@@ -2184,6 +2405,7 @@
     end
 
     start_up();
+    start_up_cases();
 
     case (test_name)
       "workload":             run_workload();
@@ -2200,6 +2422,7 @@
       "ring_reset": begin
         run_ring_reset();
         run_ring_reset_frame_end();
+        first_after_resets(1'b1);
       end
       "idle":                 run_idle();
       "idle_reset":           run_idle_reset();
@@ -2222,6 +2445,8 @@
   end
 
   task automatic finish_run();
+    foreach (case_errors[name]) $display("CASE FAIL %s: %0d mismatches", name, case_errors[name]);
+    if (errors > named_errors) $display("CASE FAIL unnamed: %0d mismatches outside the named cases", errors - named_errors);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
