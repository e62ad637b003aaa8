`timescale 1ns/1ps

// Resets at the edges of the register ring's crossing, with sampling windows in four states

// Sampling window of a register's next-state value d. A bit that changes less
// than SETUP before the edge or less than HOLD after it has moved, and a bit
// that is unknown at the edge is unknown. Both masks are ready at settled, HOLD
// after the edge, when the bench resolves or smears the registers. A change at
// the edge itself is the edge's own clock-to-output and is not counted.
module sample_window #(
  parameter int      WIDTH = 1,
  parameter realtime SETUP = 40ps,
  parameter realtime HOLD  = 20ps
) (
  input logic             clk,
  input logic [WIDTH-1:0] d
);

  realtime          changed_at [WIDTH];
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] moved;
  logic [WIDTH-1:0] unknown;
  int               hits = 0;
  event             settled;

  initial begin
    foreach (changed_at[i]) changed_at[i] = -1.0e6;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== previous[i]) changed_at[i] = $realtime;
    end
    previous = d;
  end

  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    for (int i = 0; i < WIDTH; i++) begin
      moved[i] = changed_at[i] > edge_time - SETUP && changed_at[i] < edge_time;
      unknown[i] = $isunknown(d[i]);
    end
    #(HOLD);
    for (int i = 0; i < WIDTH; i++) begin
      if (changed_at[i] > edge_time && changed_at[i] < edge_time + HOLD) moved[i] = 1'b1;
    end
    if (moved != '0) hits++;
    -> settled;
  end

endmodule

// First stage of a two-flop synchronizer: an input that moved in the window,
// or is unknown, leaves the stage at a random level.
module sync_window (
  input logic clk,
  input logic async_in
);

  logic resolved;
  int   hits = 0;

  sample_window u_sample (.clk(clk), .d(async_in));

  always @(u_sample.settled) begin
    if (u_sample.moved || u_sample.unknown || $isunknown(puw_sync.stage1)) begin
      hits++;
      resolved = reset_edge_tb.draw();
      force puw_sync.stage1 = resolved;
      release puw_sync.stage1;
    end
  end

endmodule

// First stage of a reset synchronizer. Only the release is sampled: the clear
// acts at once, so a fall in the window leaves the RTL's 0.
module reset_sync_window (
  input logic clk,
  input logic rst_n
);

  logic resolved;
  int   hits = 0;

  sample_window u_sample (.clk(clk), .d(rst_n));

  always @(u_sample.settled) begin
    if (u_sample.moved && rst_n === 1'b1) begin
      hits++;
      resolved = reset_edge_tb.draw();
      force puw_reset_sync.stage1 = resolved;
      release puw_reset_sync.stage1;
    end
  end

endmodule

bind puw_sync sync_window u_edge_window (.clk(clk), .async_in(async_in));
bind puw_reset_sync reset_sync_window u_edge_window (.clk(clk), .rst_n(rst_n));

module reset_edge_tb;

  localparam realtime CLK_HIGH = 0.445ns;
  localparam realtime CLK_LOW = 0.446ns;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime RING_HALF = 5ns;
  localparam realtime RING_PERIOD = 2 * RING_HALF;

  localparam logic [7:0] NODE = 8'h52;
  localparam logic [7:0] READ = 8'h00;
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] ACK_BIT = 8'h40;
  localparam logic [7:0] ERROR_BIT = 8'h80;

  // Case 1: A and B differ in every bit of the request, B's tile selects nothing
  localparam logic [15:0] FIRST_ADDR = 16'h0104;
  localparam logic [31:0] FIRST_DATA = 32'h3C5A_96E1;
  localparam logic [15:0] SECOND_ADDR = ~FIRST_ADDR;
  localparam logic [31:0] SECOND_DATA = ~FIRST_DATA;

  // Case 2: SET[2][1] of tile 5, and a filler that a refused read passes on
  localparam logic [15:0] READ_ADDR = 16'h5125;
  localparam logic [31:0] READ_VALUE = 32'h9C3A_65E1;
  localparam logic [31:0] FILLER = 32'h0F0F_0F0F;

  // Offsets in ps, positive before the edge
  // The last ring offset is a fall just before the edge that takes byte 7.
  localparam int RING_RESET_OFFSETS [9] = '{80, 60, 45, 30, 15, 5, -10, -30, 10010};
  localparam int COMPUTE_RESET_OFFSETS [8] = '{300, 100, 50, 30, 10, -10, -30, -100};

  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic [7:0]    ring_in_data;
  logic          ring_in_frame;
  wire  [7:0]    ring_out_data;
  wire           ring_out_frame;
  wire  [11:0]   out_start;
  wire  [11:0]   out_valid;
  wire  [575:0]  out_data;
  wire  [51:0]   scan_out;

  puw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cand_start     (12'd0),
    .cand_region    (24'd0),
    .cand_neu_valid (12'd0),
    .cand_neu_data  (576'd0),
    .cand_chg_valid (12'd0),
    .cand_chg_data  (576'd0),
    .out_start      (out_start),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_in        (52'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // The compute clock can be shifted by stretching one low phase, so that a
  // compute edge lands at a chosen distance from a ring edge.
  realtime clk_shift = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW);
      if (clk_shift > 0) begin
        #(clk_shift);
        clk_shift = 0;
      end
      clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.37ns;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  realtime ring_edge_time;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  // Random resolution
  int draw_seed;
  initial draw_seed = $urandom;

  function automatic logic draw();
    return 1'($dist_uniform(draw_seed, 0, 1));
  endfunction

  // A crossing register takes X on the bits that moved. With +crossing=random
  // they settle at random instead, as silicon would, so that the checks on
  // request fields and answer frames can be seen to act on their own.
  bit crossing_random;
  initial crossing_random = $test$plusargs("crossing=random");

  function automatic logic [63:0] unsettled(logic [63:0] value, logic [63:0] mask);
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) value[i] = crossing_random ? draw() : 1'bx;
    end
    return value;
  endfunction

  // Synchronizing points
  // Every puw_sync and puw_reset_sync has its first stage resolved to a random
  // level when its input moves in the window (the binds above). So do
  // ring_tree_rst_n_q and tree_rst_n_q: each is the first register to sample a
  // reset synchronizer's output, whose clear falls at any phase, and is placed
  // there for that purpose. Every other register keeps the X.
  logic ring_tree_resolved;
  logic tree_resolved;

  sample_window ring_tree_window (.clk(ring_clk), .d(dut.ring_sync_rst_n));
  sample_window tree_window (.clk(clk), .d(dut.sync_rst_n));

  always @(ring_tree_window.settled) begin
    if (ring_tree_window.moved || ring_tree_window.unknown || $isunknown(dut.ring_tree_rst_n_q)) begin
      ring_tree_resolved = draw();
      force dut.ring_tree_rst_n_q = ring_tree_resolved;
      release dut.ring_tree_rst_n_q;
    end
  end

  always @(tree_window.settled) begin
    if (tree_window.moved || tree_window.unknown || $isunknown(dut.tree_rst_n_q)) begin
      tree_resolved = draw();
      force dut.tree_rst_n_q = tree_resolved;
      release dut.tree_rst_n_q;
    end
  end

  // Registers loaded by the launch
  // Next states as the RTL forms them, written with ?: so that an unknown
  // enable gives X wherever the two choices differ.
  logic [50:0] request_next;
  logic [50:0] request_value;

  assign request_next = {
    !dut.u_ring_node.rst_n ? 1'b0 :
      dut.access_launch ? 1'b1 : dut.u_ring_node.decide ? 1'b0 : dut.u_ring_node.waiting_q,
    !dut.u_bridge_ring.reset_n_q ? 1'b0 :
      dut.access_launch ? !dut.u_bridge_ring.request_toggle_q : dut.u_bridge_ring.request_toggle_q,
    dut.access_launch ? {dut.access_write, dut.access_addr, dut.access_wdata} :
      {dut.u_bridge_ring.request_write_q, dut.u_bridge_ring.request_addr_q, dut.u_bridge_ring.request_wdata_q}
  };

  sample_window #(.WIDTH(51)) request_window (.clk(ring_clk), .d(request_next));

  // Answer taken from the compute half
  logic [32:0] answer_next;
  logic [32:0] answer_value;

  assign answer_next = dut.u_bridge_ring.acknowledged ?
    {dut.u_bridge_ring.response_error, dut.u_bridge_ring.response_rdata} :
    {dut.u_bridge_ring.answer_error_q, dut.u_bridge_ring.answer_rdata_q};

  sample_window #(.WIDTH(33)) answer_window (.clk(ring_clk), .d(answer_next));

  // Ring half at the edge
  logic half_ready_at_edge;
  logic answer_taken_at_edge;

  always @(posedge ring_clk) begin
    half_ready_at_edge = dut.u_bridge_ring.reset_n_q;
    answer_taken_at_edge = dut.u_bridge_ring.acknowledged;
  end

  // Trial results
  string       unknown_names;
  int          mixes;
  int          launches;
  int          unknown_answers;
  logic [48:0] expected_request;
  logic [4:0]  request_known = '0;
  logic        toggle_before;

  task automatic note_unknown(input string name, input logic now_unknown, input int index);
    if (now_unknown && request_known[index]) unknown_names = {unknown_names, " ", name};
    request_known[index] = !now_unknown;
  endtask

  // Unknowns at the launch
  // A register counts once it is known, since the held request has no reset
  // and starts unknown until the first launch.
  always @(request_window.settled) begin
    if ((request_window.moved | request_window.unknown) != '0) begin
      request_value = unsettled(
        {dut.u_ring_node.waiting_q, dut.u_bridge_ring.request_toggle_q, dut.u_bridge_ring.request_write_q,
         dut.u_bridge_ring.request_addr_q, dut.u_bridge_ring.request_wdata_q},
        request_window.moved | request_window.unknown);
      force dut.u_ring_node.waiting_q = request_value[50];
      release dut.u_ring_node.waiting_q;
      force dut.u_bridge_ring.request_toggle_q = request_value[49];
      release dut.u_bridge_ring.request_toggle_q;
      force dut.u_bridge_ring.request_write_q = request_value[48];
      release dut.u_bridge_ring.request_write_q;
      force dut.u_bridge_ring.request_addr_q = request_value[47:32];
      release dut.u_bridge_ring.request_addr_q;
      force dut.u_bridge_ring.request_wdata_q = request_value[31:0];
      release dut.u_bridge_ring.request_wdata_q;
    end

    note_unknown("waiting_q", $isunknown(dut.u_ring_node.waiting_q), 4);
    note_unknown("request_toggle_q", $isunknown(dut.u_bridge_ring.request_toggle_q), 3);
    note_unknown("request_write_q", $isunknown(dut.u_bridge_ring.request_write_q), 2);
    note_unknown("request_addr_q", $isunknown(dut.u_bridge_ring.request_addr_q), 1);
    note_unknown("request_wdata_q", $isunknown(dut.u_bridge_ring.request_wdata_q), 0);

    // A toggle flipped by a launch must come with one frame's fields
    if (dut.u_bridge_ring.request_toggle_q !== toggle_before && half_ready_at_edge === 1'b1
        && !$isunknown(dut.u_bridge_ring.request_toggle_q)) begin
      launches++;
      if ({dut.u_bridge_ring.request_write_q, dut.u_bridge_ring.request_addr_q,
           dut.u_bridge_ring.request_wdata_q} !== expected_request) begin
        mixes++;
        $display("case1 mixed request at %0.3f ns: write %b addr %h wdata %h, frame sent write %b addr %h wdata %h",
                 $realtime, dut.u_bridge_ring.request_write_q, dut.u_bridge_ring.request_addr_q,
                 dut.u_bridge_ring.request_wdata_q, expected_request[48], expected_request[47:32],
                 expected_request[31:0]);
      end
    end
    toggle_before = dut.u_bridge_ring.request_toggle_q;
  end

  // Unknowns in the answer
  always @(answer_window.settled) begin
    if ((answer_window.moved | answer_window.unknown) != '0) begin
      answer_value = unsettled({dut.u_bridge_ring.answer_error_q, dut.u_bridge_ring.answer_rdata_q},
                              answer_window.moved | answer_window.unknown);
      force dut.u_bridge_ring.answer_error_q = answer_value[32];
      release dut.u_bridge_ring.answer_error_q;
      force dut.u_bridge_ring.answer_rdata_q = answer_value[31:0];
      release dut.u_bridge_ring.answer_rdata_q;
    end
    if (answer_taken_at_edge === 1'b1
        && $isunknown({dut.u_bridge_ring.answer_error_q, dut.u_bridge_ring.answer_rdata_q})) begin
      unknown_answers++;
      $display("case2 unknown answer taken at %0.3f ns: error %b rdata %h", $realtime,
               dut.u_bridge_ring.answer_error_q, dut.u_bridge_ring.answer_rdata_q);
    end
  end

  // Window hits
  localparam int WINDOWS = 10;
  localparam string WINDOW_NAMES [WINDOWS] = '{
    "request registers", "answer registers", "ring_tree_rst_n_q", "tree_rst_n_q",
    "ring half u_acknowledge_sync", "ring half u_compute_reset_sync",
    "compute half u_request_sync", "compute half u_ring_reset_sync",
    "ring reset synchronizer release", "compute reset synchronizer release"
  };

  int hits_before [WINDOWS];

  function automatic void window_hits(output int counts [WINDOWS]);
    counts = '{request_window.hits, answer_window.hits, ring_tree_window.hits, tree_window.hits,
               dut.u_bridge_ring.u_acknowledge_sync.u_edge_window.hits,
               dut.u_bridge_ring.u_compute_reset_sync.u_edge_window.hits,
               dut.u_bridge_compute.u_request_sync.u_edge_window.hits,
               dut.u_bridge_compute.u_ring_reset_sync.u_edge_window.hits,
               dut.u_ring_reset_sync.u_edge_window.hits,
               dut.u_reset_sync.u_edge_window.hits};
  endfunction

  // Level that a synchronizing point last resolved to
  function automatic string resolution(int index);
    logic level;
    case (index)
      2: level = ring_tree_resolved;
      3: level = tree_resolved;
      4: level = dut.u_bridge_ring.u_acknowledge_sync.u_edge_window.resolved;
      5: level = dut.u_bridge_ring.u_compute_reset_sync.u_edge_window.resolved;
      6: level = dut.u_bridge_compute.u_request_sync.u_edge_window.resolved;
      7: level = dut.u_bridge_compute.u_ring_reset_sync.u_edge_window.resolved;
      8: level = dut.u_ring_reset_sync.u_edge_window.resolved;
      9: level = dut.u_reset_sync.u_edge_window.resolved;
      default: return "";
    endcase
    return $sformatf(" resolved to %b", level);
  endfunction

  function automatic string distance(int ps, string edge_name);
    return $sformatf("%0d ps %s %s", ps < 0 ? -ps : ps, ps < 0 ? "after" : "before", edge_name);
  endfunction

  function automatic string new_hits();
    int    counts [WINDOWS];
    string names = "";
    window_hits(counts);
    for (int i = 0; i < WINDOWS; i++) begin
      if (counts[i] != hits_before[i]) names = {names, names == "" ? "" : ", ", WINDOW_NAMES[i], resolution(i)};
    end
    return names == "" ? "no window hit" : {"window hit in ", names};
  endfunction

  // Ring output
  logic [63:0] received [$];
  logic [63:0] collecting;
  int          collected = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame !== 1'b0) begin
      collecting = {collecting[55:0], ring_out_data};
      collected++;
    end else if (collected != 0) begin
      if (collected == 8) received.push_back(collecting);
      collected = 0;
    end
  end

  task automatic take_frame(output logic [63:0] frame, output bit found);
    found = 1'b0;
    repeat (60) begin
      if (received.size() != 0) begin
        frame = received.pop_front();
        found = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // Ring input
  // The task returns at the falling ring edge before the launch edge.
  task automatic send_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
    logic [63:0] bytes;
    bytes = {NODE, command, address, data};
    expected_request = {command[0], address, data};
    for (int i = 7; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Both resets, held for five ring cycles and released after falling edges
  task automatic restart();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (5) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    received.delete();
    unknown_names = "";
    mixes = 0;
    launches = 0;
    unknown_answers = 0;
  endtask

  int failures = 0;

  // A complete access whose answer must carry the acknowledge
  task automatic setup_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              input logic [31:0] answer, output bit good);
    logic [63:0] frame;
    bit          found;
    send_frame(command, address, data);
    take_frame(frame, found);
    good = found && frame === {NODE, command | ACK_BIT, address, answer};
    if (!good) $display("setup access %h to %h not acknowledged: frame %h found %b", command, address, frame, found);
  endtask

  // Case 1
  // Frame A (a write) runs to its answer, so the request registers hold A.
  // Frame B differs from A in every request bit, and the ring reset falls at
  // an offset from the ring edge that launches B.
  task automatic ring_reset_case();
    foreach (RING_RESET_OFFSETS[k]) begin
      int    offset;
      bit    good;
      string outcome;
      offset = RING_RESET_OFFSETS[k];
      restart();
      setup_access(WRITE, FIRST_ADDR, FIRST_DATA, FIRST_DATA, good);
      launches = 0;

      window_hits(hits_before);
      fork
        send_frame(READ, SECOND_ADDR, SECOND_DATA);
        begin
          @(negedge ring_clk);
          #(8 * RING_PERIOD + RING_HALF - offset * 1ps);
          ring_rst_n = 1'b0;
        end
      join
      @(posedge ring_clk);
      @(posedge ring_clk);
      #(request_window.HOLD + 1ps);

      outcome = new_hits();
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (20) @(negedge ring_clk);

      outcome = {outcome, launches != 0 ? "; B launched" : "; B not launched"};
      if (unknown_names != "") outcome = {outcome, "; unknown in", unknown_names};
      if (mixes != 0) outcome = {outcome, "; request mixes A and B"};
      if (!good || unknown_names != "" || mixes != 0) begin
        failures++;
        outcome = {outcome, "; FAIL"};
      end
      $display("case1 ring reset %s: %s", distance(offset, "the launch edge"), outcome);
    end
  endtask

  // Case 2
  // A write puts READ_VALUE into the register and a first read returns it.
  // After these two accesses the second read raises the acknowledge toggle,
  // which the compute reset then clears again near R3. When the acknowledge of
  // the second read has crossed (acknowledged high after ring edge R2), the
  // ring half takes the answer at R3. The compute clock is shifted so that the
  // compute edge at which the bridge's own reset is first seen low, which is
  // the edge that resets the held answer in 1.5, falls at R3 minus the offset.
  // rst_n falls in the low phase before the edge three cycles earlier, at which
  // tree_rst_n_q takes it.
  task automatic compute_reset_case();
    localparam logic [63:0] ANSWERED = {NODE, READ | ACK_BIT, READ_ADDR, READ_VALUE};
    localparam logic [63:0] REFUSED = {NODE, READ | ERROR_BIT, READ_ADDR, FILLER};
    foreach (COMPUTE_RESET_OFFSETS[k]) begin
      int          offset;
      bit          good;
      bit          found;
      logic [63:0] frame;
      realtime     answer_edge;
      realtime     tree_edge;
      realtime     next_rise;
      realtime     held_edge;
      string       outcome;
      offset = COMPUTE_RESET_OFFSETS[k];
      restart();
      setup_access(WRITE, READ_ADDR, READ_VALUE, READ_VALUE, good);
      if (good) setup_access(READ, READ_ADDR, FILLER, READ_VALUE, good);
      unknown_answers = 0;

      // Shift the compute clock, then drop rst_n
      send_frame(READ, READ_ADDR, FILLER);
      @(posedge dut.u_bridge_ring.acknowledged);
      answer_edge = ring_edge_time + RING_PERIOD;
      tree_edge = answer_edge - offset * 1ps - 3 * CLK_PERIOD;
      @(posedge clk);
      next_rise = $realtime + CLK_PERIOD;
      clk_shift = (tree_edge - next_rise) - CLK_PERIOD * $floor((tree_edge - next_rise) / CLK_PERIOD);
      window_hits(hits_before);
      #(tree_edge - 0.4ns - $realtime);
      rst_n = 1'b0;

      // Compute edge that resets the held answer in 1.5
      @(negedge dut.u_bridge_compute.reset_n_q);
      @(posedge clk);
      held_edge = $realtime;
      if (answer_edge > $realtime) #(answer_edge - $realtime);
      #(answer_window.HOLD + 1ps);
      outcome = new_hits();

      repeat (5) @(negedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;

      take_frame(frame, found);
      if (!found) outcome = {outcome, "; no answer frame"};
      else if (frame === ANSWERED) outcome = {outcome, "; answered with its data"};
      else if (frame === REFUSED) outcome = {outcome, "; refused with the error flag"};
      else outcome = {outcome, $sformatf("; wrong answer frame %h", frame)};
      if (unknown_answers != 0) outcome = {outcome, "; unknown answer taken"};
      if (!good || unknown_answers != 0 || !found || (frame !== ANSWERED && frame !== REFUSED)) begin
        failures++;
        outcome = {outcome, "; FAIL"};
      end
      $display("case2 compute reset edge %s (%0.3f ns): %s",
               distance(int'((answer_edge - held_edge) * 1000), "the ring edge taking the answer"),
               answer_edge, outcome);
    end
  endtask

  string test_case;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    if (!$value$plusargs("case=%s", test_case)) test_case = "";
    $display("window %0d ps before the edge, %0d ps after", int'(request_window.SETUP * 1000),
             int'(request_window.HOLD * 1000));

    if (test_case == "case1") begin
      ring_reset_case();
    end else if (test_case == "case2") begin
      compute_reset_case();
    end else begin
      $fatal(1, "no case given: +case=case1 or +case=case2");
    end

    $display("reset_edge %s %s", test_case, failures == 0 ? "PASS" : "FAIL");
    if (failures != 0) $fatal(1, "%0d phases failed", failures);
    $finish;
  end

endmodule
