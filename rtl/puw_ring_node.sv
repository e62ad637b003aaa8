// Register ring node at address 0x50. Every byte and strobe runs through a
// 16-stage line, so what enters in ring cycle k leaves in cycle k+16. When
// the strobe falls after a run of exactly eight, the frame sits in stages 1
// to 8 and we start the access if the frame is ours. Its byte 1 reaches the
// last stage eight cycles later, where we set the acknowledge or error bit
// and then put the read data into bytes 4 to 7.
module puw_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        access_ready,
  input  logic        access_busy,
  output logic        access_launch,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  localparam int unsigned DEPTH = 16;
  localparam logic [7:0] NODE_ADDRESS = 8'h50;
  localparam logic [7:0] ACK_BIT = 8'h40;
  localparam logic [7:0] ERROR_BIT = 8'h80;
  localparam logic [3:0] FRAME_BYTES = 4'd8;
  localparam logic [3:0] LONG_RUN = 4'd9;
  localparam logic [3:0] UNKNOWN_RUN = 4'd15;
  localparam logic [2:0] INSERT_START = 3'd6;
  localparam logic [2:0] INSERT_FIRST = 3'd4;

  logic [DEPTH:1][7:0] data_q;
  logic [DEPTH:1]      frame_q;
  logic [3:0]          run_q;
  logic                frame_end;
  logic [15:8]         tag_q;
  logic                waiting_q;
  logic                answered_q;
  logic                answered;
  logic                granted;
  logic                decide;
  logic [2:0]          insert_count_q;
  logic                insert;
  logic [31:0]         read_data_q;
  logic [7:0]          out_byte;

  // The run starts unknown after reset, so we execute a frame only when its
  // leading low strobe was seen out of reset.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      run_q <= UNKNOWN_RUN;
    end else if (!ring_in_frame) begin
      run_q <= 4'd0;
    end else if (run_q < LONG_RUN) begin
      run_q <= run_q + 4'd1;
    end
  end

  // Frame end and access start
  assign frame_end = !ring_in_frame && (run_q == FRAME_BYTES) && (data_q[8] == NODE_ADDRESS) && (data_q[7][7:6] == 2'b00);
  assign access_launch = frame_end && access_ready && !access_busy;
  assign access_write = data_q[7][0];
  assign access_addr = {data_q[6], data_q[5]};
  assign access_wdata = {data_q[4], data_q[3], data_q[2], data_q[1]};

  // Byte 1 tag and answer tracking
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      tag_q <= '0;
      waiting_q <= 1'b0;
      answered_q <= 1'b0;
    end else begin
      tag_q <= {tag_q[14:8], frame_end};
      if (access_launch) begin
        waiting_q <= 1'b1;
      end else if (decide) begin
        waiting_q <= 1'b0;
      end
      if (decide) begin
        answered_q <= 1'b0;
      end else if (waiting_q && answer_valid) begin
        answered_q <= 1'b1;
      end
    end
  end

  assign decide = tag_q[15];
  assign answered = waiting_q && (answered_q || answer_valid);
  assign granted = answered && !answer_error;

  // Read data into bytes 4 to 7
  // The count is 6 when byte 2 sits before the last stage, so counts 4 down
  // to 1 are bytes 4 to 7.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      insert_count_q <= 3'd0;
    end else if (decide) begin
      insert_count_q <= (granted && !data_q[DEPTH-1][0]) ? INSERT_START : 3'd0;
    end else if (insert_count_q != 3'd0) begin
      insert_count_q <= insert_count_q - 3'd1;
    end
  end

  assign insert = (insert_count_q != 3'd0) && (insert_count_q <= INSERT_FIRST);

  always_ff @(posedge ring_clk) begin
    if (decide) begin
      read_data_q <= answer_rdata;
    end else if (insert) begin
      read_data_q <= {read_data_q[23:0], 8'h00};
    end
  end

  // Last stage
  always_comb begin
    out_byte = data_q[DEPTH-1];
    if (decide) begin
      out_byte = data_q[DEPTH-1] | (granted ? ACK_BIT : ERROR_BIT);
    end else if (insert) begin
      out_byte = read_data_q[31:24];
    end
  end

  // Forwarding line
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      data_q <= '0;
      frame_q <= '0;
    end else begin
      data_q[1] <= ring_in_data;
      frame_q[1] <= ring_in_frame;
      data_q[DEPTH-1:2] <= data_q[DEPTH-2:1];
      frame_q[DEPTH:2] <= frame_q[DEPTH-1:1];
      data_q[DEPTH] <= out_byte;
    end
  end

  assign ring_out_data = data_q[DEPTH];
  assign ring_out_frame = frame_q[DEPTH];

endmodule
