// Tracker of trapped requests
//
// Each entry holds the loop state that the S10 check reads (pending write and
// function) beside the response check fields (pending, kind, generation), and
// separately the completion fields of a read. Free entries sit in a FIFO of
// indices, so they are reused longest-free first. An allocation decided at S10
// is written one edge later, and until then the check matches it from the
// allocation inputs, which keeps the decision off the 96 entry write enables.
module bdec_tracker #(
  parameter DEPTH = 96
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // S10 check of the request's function
  input  wire [11:0] check_function,
  output wire        write_hit,
  output wire        write_hit_after,

  // Free list
  input  wire        take,
  output wire [6:0]  free_index,
  output reg         full,

  // Allocation decided at the last edge, written at this one
  input  wire        alloc_valid,
  input  wire [6:0]  alloc_index,
  input  wire        alloc_write,
  input  wire [11:0] alloc_function,
  input  wire [15:0] alloc_requester,
  input  wire [7:0]  alloc_tag,
  input  wire [6:0]  alloc_lower_address,
  input  wire        alloc_two_dw,
  output wire [7:0]  alloc_generation,

  // Retirement at this edge
  input  wire        retire_valid,
  input  wire        retire_write,
  input  wire [6:0]  retire_index,
  input  wire [11:0] retire_function,
  output wire        retire_others,

  // Response check
  input  wire [6:0]  read_index,
  output wire        read_pending,
  output wire        read_write,
  output wire [7:0]  read_generation,
  output wire [11:0] read_function,
  output wire [15:0] read_requester,
  output wire [7:0]  read_tag,
  output wire [6:0]  read_lower_address,
  output wire        read_two_dw
);

  wire [DEPTH-1:0]    pending;
  wire [DEPTH-1:0]    check_hit;
  wire [DEPTH-1:0]    other_hit;
  wire [DEPTH-1:0]    retiring_write;
  wire [DEPTH-1:0]    alloc_select;
  wire [DEPTH-1:0]    read_select;
  wire [DEPTH*12-1:0] functions;
  wire [DEPTH*8-1:0]  generations;
  wire [DEPTH-1:0]    kinds;
  wire [DEPTH*32-1:0] completions;

  genvar t;
  generate
    for (t = 0; t < DEPTH; t = t + 1) begin : entry
      wire        allocate;
      wire        retire;
      reg         pending_bit;
      reg         pending_write_bit;
      reg  [11:0] function_bits;
      reg         kind_bit;
      reg  [7:0]  generation_bits;
      reg  [31:0] completion_bits;

      assign alloc_select[t] = alloc_index == t;
      assign read_select[t] = read_index == t;
      assign allocate = alloc_valid & alloc_select[t];
      assign retire = retire_valid & (retire_index == t);

      // Status
      always @(posedge clk) begin
        if (reset) begin
          pending_bit <= 1'b0;
          pending_write_bit <= 1'b0;
        end else if (allocate) begin
          pending_bit <= 1'b1;
          pending_write_bit <= alloc_write;
        end else if (retire) begin
          pending_bit <= 1'b0;
          pending_write_bit <= 1'b0;
        end
      end

      // Loop state and check fields
      wire state_clk;

      bdec_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (allocate | reset),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      // Every generation restarts at 0 after a core reset
      always @(posedge state_clk) begin
        if (reset) begin
          generation_bits <= 8'd0;
        end else begin
          generation_bits <= alloc_generation;
        end
      end

      // Function and kind have no reset. The loop reads them only through
      // pending_write_bit, and the response check only through pending_bit.
      always @(posedge state_clk) begin
        function_bits <= alloc_function;
        kind_bit <= alloc_write;
      end

      // Completion fields, placed apart from the loop state, without reset
      wire completion_clk;

      bdec_clock_gate u_completion_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (completion_clk)
      );

      always @(posedge completion_clk) begin
        completion_bits <= {alloc_requester, alloc_tag, alloc_lower_address, alloc_two_dw};
      end

      assign pending[t] = pending_bit;
      assign functions[12*t +: 12] = function_bits;
      assign kinds[t] = kind_bit;
      assign generations[8*t +: 8] = generation_bits;
      assign completions[32*t +: 32] = completion_bits;

      // One compare per entry for each of the two functions
      assign check_hit[t] = pending_write_bit & (function_bits == check_function);
      assign other_hit[t] = pending_write_bit & (function_bits == retire_function) & ~(retire_index == t);
      assign retiring_write[t] = retire_valid & retire_write & (retire_index == t);
    end
  endgenerate

  // S10 check: the allocation in flight counts as pending
  wire in_flight_hit;

  assign in_flight_hit = alloc_valid & alloc_write & (alloc_function == check_function);
  assign write_hit = (|check_hit) | in_flight_hit;
  assign write_hit_after = (|(check_hit & ~retiring_write)) | in_flight_hit;

  // Is the retiring write the last one of its function
  assign retire_others = (|other_hit) | (alloc_valid & alloc_write & (alloc_function == retire_function));

  // Read ports as AND-OR trees over decoded indices
  reg [7:0]  alloc_generation_old;
  reg        read_pending_any;
  reg        read_kind_any;
  reg [7:0]  read_generation_any;
  reg [11:0] read_function_any;
  reg [31:0] read_completion_any;

  integer i;

  always @(*) begin
    alloc_generation_old = 8'd0;
    read_pending_any = 1'b0;
    read_kind_any = 1'b0;
    read_generation_any = 8'd0;
    read_function_any = 12'd0;
    read_completion_any = 32'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      alloc_generation_old = alloc_generation_old | (generations[8*i +: 8] & {8{alloc_select[i]}});
      read_pending_any = read_pending_any | (pending[i] & read_select[i]);
      read_kind_any = read_kind_any | (kinds[i] & read_select[i]);
      read_generation_any = read_generation_any | (generations[8*i +: 8] & {8{read_select[i]}});
      read_function_any = read_function_any | (functions[12*i +: 12] & {12{read_select[i]}});
      read_completion_any = read_completion_any | (completions[32*i +: 32] & {32{read_select[i]}});
    end
  end

  assign alloc_generation = alloc_generation_old + 8'd1;
  assign read_pending = read_pending_any;
  assign read_write = read_kind_any;
  assign read_generation = read_generation_any;
  assign read_function = read_function_any;
  assign read_requester = read_completion_any[31:16];
  assign read_tag = read_completion_any[15:8];
  assign read_lower_address = read_completion_any[7:1];
  assign read_two_dw = read_completion_any[0];

  // Free list of entry indices, all entries free after reset
  localparam [7:0] ALL_FREE = DEPTH;

  reg [6:0] head;
  reg [6:0] tail;
  reg [7:0] free_count;

  wire [DEPTH*7-1:0] free_slots;
  wire [DEPTH-1:0]   head_select;

  generate
    for (t = 0; t < DEPTH; t = t + 1) begin : slot
      localparam [6:0] INDEX = t;

      reg [6:0] index_bits;

      assign head_select[t] = head == t;

      always @(posedge clk) begin
        if (reset) begin
          index_bits <= INDEX;
        end else if (retire_valid & (tail == t)) begin
          index_bits <= retire_index;
        end
      end

      assign free_slots[7*t +: 7] = index_bits;
    end
  endgenerate

  reg [6:0] free_index_any;

  always @(*) begin
    free_index_any = 7'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      free_index_any = free_index_any | (free_slots[7*i +: 7] & {7{head_select[i]}});
    end
  end

  assign free_index = free_index_any;

  wire [6:0] head_next;
  wire [6:0] tail_next;

  assign head_next = (head == DEPTH - 1) ? 7'd0 : head + 7'd1;
  assign tail_next = (tail == DEPTH - 1) ? 7'd0 : tail + 7'd1;

  // The take decision arrives late. The count leaves it out and takes the
  // allocation one edge later from alloc_valid, and only the full flag
  // depends on it, through a final select.
  wire [7:0] count_next;
  wire       full_if_taken;
  wire       full_if_kept;

  assign count_next = free_count + {7'd0, retire_valid} - {7'd0, alloc_valid};
  assign full_if_taken = count_next == 8'd1;
  assign full_if_kept = count_next == 8'd0;

  always @(posedge clk) begin
    if (reset) begin
      head <= 7'd0;
      tail <= 7'd0;
      free_count <= ALL_FREE;
      full <= 1'b0;
    end else begin
      if (take) begin
        head <= head_next;
      end
      if (retire_valid) begin
        tail <= tail_next;
      end
      free_count <= count_next;
      full <= take ? full_if_taken : full_if_kept;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!take || !full) else $error("tracker entry taken while full");
      assert (!take || free_count != {7'd0, alloc_valid}) else $error("tracker free list underflow");
      assert (!retire_valid || free_count != ALL_FREE) else $error("tracker free list overflow");
      assert (!alloc_valid || !pending[alloc_index]) else $error("tracker allocates a pending entry");
      assert (!retire_valid || pending[retire_index]) else $error("tracker retires an idle entry");
    end
  end

endmodule
