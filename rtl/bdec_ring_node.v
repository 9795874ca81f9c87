// Register-ring node 1
//
// Flits pass from ring_in to ring_out with one cycle of delay. A head for this
// node starts a packet that we take off the ring, together with the body flits
// right behind it, and assemble into the command register. The command is
// handed to the core with a four-phase request and acknowledge, and its
// response flit goes out in the first idle slot once the handshake is idle.
module bdec_ring_node (
  input  wire         clk,
  input  wire         reset,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire [33:0]  ring_in,
  output reg  [33:0]  ring_out,
  output reg          cmd_req,
  output reg          cmd_write,
  output reg  [3:0]   cmd_table,
  output reg  [15:0]  cmd_index,
  output wire [255:0] cmd_data,
  input  wire         cmd_ack,
  input  wire [31:0]  cmd_result
);

  localparam [1:0] FLIT_IDLE     = 2'd0;
  localparam [1:0] FLIT_HEAD     = 2'd1;
  localparam [1:0] FLIT_BODY     = 2'd2;
  localparam [1:0] FLIT_RESPONSE = 2'd3;
  localparam [7:0] NODE_NUMBER   = 8'd1;
  localparam [3:0] OP_WRITE      = 4'd1;
  localparam [3:0] OP_READ       = 4'd2;

  // Acknowledge synchronizer
  wire ack_sync;

  bdec_sync2 u_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (cmd_ack),
    .sync_out (ack_sync)
  );

  // Core reset synchronizer
  wire core_in_reset;

  bdec_sync2 u_core_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  // Flit decode
  wire flit_idle;
  wire flit_head;
  wire flit_body;
  wire head_for_node;
  wire op_known;

  assign flit_idle = ring_in[33:32] == FLIT_IDLE;
  assign flit_head = ring_in[33:32] == FLIT_HEAD;
  assign flit_body = ring_in[33:32] == FLIT_BODY;
  assign head_for_node = flit_head & (ring_in[31:24] == NODE_NUMBER);
  assign op_known = (ring_in[23:20] == OP_WRITE) | (ring_in[23:20] == OP_READ);

  // Packet state
  reg       consuming;
  reg       assembling;
  reg [3:0] body_count;
  reg       response_pending;

  wire busy;
  wire accept_head;
  wire consume;
  wire take_body;
  wire packet_end;
  wire handshake_done;
  wire send_response;

  // While the core is in reset we take no head, and the command in hand is
  // dropped without a response, which the master repeats after its time-out.
  // Holding it over a long reset would answer it after that time-out, and the
  // repeat would then be taken as a new command and answered a second time.
  assign busy = assembling | cmd_req | ack_sync | response_pending;
  assign accept_head = head_for_node & ~busy & op_known & ~core_in_reset;
  assign consume = head_for_node | (consuming & flit_body);
  assign take_body = assembling & flit_body & ~body_count[3];
  assign packet_end = assembling & ~flit_body;
  assign handshake_done = cmd_req & ack_sync;
  assign send_response = response_pending & ~cmd_req & ~ack_sync & flit_idle;

  always @(posedge clk) begin
    if (reset) begin
      consuming <= 1'b0;
      assembling <= 1'b0;
      body_count <= 4'd0;
      cmd_req <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      consuming <= head_for_node | (consuming & flit_body);
      assembling <= accept_head | (assembling & flit_body);

      if (accept_head)
        body_count <= 4'd0;
      else if (take_body)
        body_count <= body_count + 4'd1;

      if (core_in_reset)
        cmd_req <= 1'b0;
      else if (packet_end)
        cmd_req <= 1'b1;
      else if (handshake_done)
        cmd_req <= 1'b0;

      if (handshake_done)
        response_pending <= 1'b1;
      else if (send_response)
        response_pending <= 1'b0;
    end
  end

  // Command header, loaded only while the handshake is idle
  wire header_clk;

  bdec_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept_head),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    cmd_write <= ring_in[23:20] == OP_WRITE;
    cmd_table <= ring_in[19:16];
    cmd_index <= ring_in[15:0];
  end

  // Command data, cleared by the head so that missing body flits read as 0
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : body_word
      wire       word_load;
      wire       word_clk;
      reg [31:0] word;

      assign word_load = accept_head | (take_body & (body_count[2:0] == k));

      bdec_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        if (accept_head)
          word <= 32'd0;
        else
          word <= ring_in[31:0];
      end

      assign cmd_data[32*k +: 32] = word;
    end
  endgenerate

  // Read value, captured while the synchronized acknowledge qualifies it
  wire       result_clk;
  reg [31:0] read_value;

  bdec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (handshake_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    read_value <= cmd_result;
  end

  // Outgoing flit
  wire [31:0] response_value;

  assign response_value = cmd_write ? {8'd0, OP_WRITE, cmd_table, cmd_index} : read_value;

  always @(posedge clk) begin
    if (reset)
      ring_out <= {FLIT_IDLE, 32'd0};
    else if (send_response)
      ring_out <= {FLIT_RESPONSE, response_value};
    else if (consume)
      ring_out <= {FLIT_IDLE, 32'd0};
    else
      ring_out <= ring_in;
  end

endmodule
