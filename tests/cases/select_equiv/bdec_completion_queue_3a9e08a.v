// Completion queue of commit 3a9e08a, the reference for the equivalence run
// in this folder. Written by: git show 3a9e08a:rtl/bdec_completion_queue.v
// Completion queue: eight records in flops ahead of the completion port
//
// Shadow reads, unsupported requests and firmware read responses each reserve
// an entry before they start, so a record that arrives is always stored. Up to
// two records arrive per cycle (one from dispatch, one from the response
// port). Records are written unconditionally, and cpl_ready only moves the
// read pointer and loads the output register, which keeps the port off the
// storage write path.
//
// Record layout: data 63:0, kind 65:64 (0 data, 1 unsupported request,
// 2 handle release, 3 handle release and then an unsupported request), two
// DWs 66, function 78:67, requester 94:79, tag 102:95, lower address 109:103,
// handle 119:110, byte count 131:120, traffic class 134:132, attributes
// 137:135.
module bdec_completion_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         reserve_dispatch,
  input  wire         reserve_response,
  output reg          dispatch_room,
  output reg          response_room,

  input  wire         dispatch_valid,
  input  wire [137:0] dispatch_record,
  input  wire         response_valid,
  input  wire [137:0] response_record,

  output reg          cpl_valid,
  input  wire         cpl_ready,
  output reg  [95:0]  cpl_hdr,
  output reg  [63:0]  cpl_data
);

  localparam ENTRIES = 8;
  localparam CAPACITY = ENTRIES + 1;

  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [3:0]   count;
  reg  [3:0]   used;

  wire         push_first;
  wire         push_second;
  wire [137:0] first_record;
  wire [2:0]   second_pointer;
  wire         available;
  wire         load;
  wire         advance;
  wire         out_load;
  reg          side_valid;
  wire [137:0] stored_head;
  wire [137:0] head;

  assign push_first = dispatch_valid | response_valid;
  assign push_second = dispatch_valid & response_valid;
  assign first_record = dispatch_valid ? dispatch_record : response_record;
  assign second_pointer = write_pointer + 3'd1;
  assign available = (count != 4'd0) | push_first;
  assign load = ~cpl_valid | cpl_ready;
  assign advance = load & available & ~side_valid;
  assign out_load = load & (available | side_valid);

  // Storage
  wire [ENTRIES*138-1:0] records;

  genvar k;
  generate
    for (k = 0; k < ENTRIES; k = k + 1) begin : entry
      wire         take_first;
      wire         take_second;
      wire         entry_clk;
      reg  [137:0] record;

      assign take_first = push_first & (write_pointer == k);
      assign take_second = push_second & (second_pointer == k);

      bdec_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_first | take_second),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Records have no reset; count and the pointers say which are held
      always @(posedge entry_clk) begin
        if (take_first) begin
          record <= first_record;
        end else begin
          record <= response_record;
        end
      end

      assign records[138*k +: 138] = record;
    end
  endgenerate

  // Head as an AND-OR over the decoded read pointer
  reg [137:0] stored_any;

  integer i;

  always @(*) begin
    stored_any = 138'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      stored_any = stored_any | (records[138*i +: 138] & {138{read_pointer == i[2:0]}});
    end
  end

  assign stored_head = stored_any;
  assign head = (count != 4'd0) ? stored_head : first_record;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_first} + {2'd0, push_second};
      if (advance) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push_first} + {3'd0, push_second} - {3'd0, advance};
    end
  end

  // A record of kind 3 leaves as its handle release, and its completion waits
  // in the side register for the next load
  reg  [137:0] side_record;
  wire         split;
  wire         side_clk;

  assign split = advance & (head[65:64] == 2'd3);

  bdec_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (split),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always @(posedge side_clk) begin
    side_record <= head;
  end

  always @(posedge clk) begin
    if (reset) begin
      side_valid <= 1'b0;
    end else if (load) begin
      side_valid <= split;
    end
  end

  // Header format
  wire [137:0] source;
  wire [1:0]   source_kind;
  wire         source_data;
  wire [9:0]   source_length;
  wire [95:0]  head_header;
  wire [63:0]  head_data;
  wire [95:0]  completion_header;
  wire [95:0]  release_header;

  assign source = side_valid ? side_record : head;
  assign source_kind = source[65:64];
  assign source_data = source_kind == 2'd0;
  assign source_length = source_data ? (source[66] ? 10'd2 : 10'd1) : 10'd0;

  assign completion_header = {
    source_data ? 8'h4A : 8'h0A,
    1'b0,
    source[134:132],
    1'b0,
    source[137],
    4'd0,
    source[136:135],
    2'd0,
    source_length,
    4'd0,
    source[78:67],
    source_data ? 3'd0 : 3'd1,
    1'b0,
    source[131:120],
    source[94:79],
    source[102:95],
    1'b0,
    source[109:103]
  };
  assign release_header = {8'hFF, 78'd0, head[119:110]};
  assign head_header = (~side_valid & head[65]) ? release_header : completion_header;
  assign head_data = (~side_valid & (head[65:64] == 2'd0)) ? head[63:0] : 64'd0;

  // Output register
  wire out_clk;

  bdec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Header and data have no reset and are unknown until the first record
  // loads, while cpl_valid is low
  always @(posedge out_clk) begin
    cpl_hdr <= head_header;
    cpl_data <= head_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
    end else if (load) begin
      cpl_valid <= available | side_valid;
    end
  end

  // Reservations: output register, stored records and records on their way.
  // The dispatch reservation and cpl_ready both arrive late, so each outcome
  // is prepared and they only select.
  wire [3:0] used_base;
  wire [3:0] used_up;
  wire [3:0] used_down;
  wire       taken;
  wire       change;

  // The release beat of a split record frees nothing: its completion follows
  assign taken = cpl_valid & cpl_ready & ~side_valid;
  assign used_base = used + {3'd0, reserve_response};
  assign used_up = used_base + 4'd1;
  assign used_down = used_base - 4'd1;
  assign change = reserve_dispatch ^ taken;

  always @(posedge clk) begin
    if (reset) begin
      used <= 4'd0;
      dispatch_room <= 1'b1;
      response_room <= 1'b1;
    end else if (change & reserve_dispatch) begin
      used <= used_up;
      dispatch_room <= used_base < CAPACITY - 2;
      response_room <= used_base < CAPACITY - 1;
    end else if (change) begin
      used <= used_down;
      dispatch_room <= used_base < CAPACITY;
      response_room <= used_base < CAPACITY + 1;
    end else begin
      used <= used_base;
      dispatch_room <= used_base < CAPACITY - 1;
      response_room <= used_base < CAPACITY;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (count + {3'd0, push_first} + {3'd0, push_second} <= ENTRIES) else $error("completion queue overflow");
      assert (!reserve_dispatch || dispatch_room) else $error("completion reserved without room");
      assert (!reserve_response || response_room) else $error("response completion reserved without room");
      assert (used <= CAPACITY) else $error("completion reservations above capacity");
    end
  end

endmodule
