// Tracker of trapped and parked requests
//
// Each entry is free, parked or pending. The loop state that the S10 check
// reads (pending write, parked, last, function) sits beside the response check
// fields and the parking state (pred, blocked), and separately from the
// completion fields of a read. Free entries sit in a FIFO of indices, so they
// are reused longest-free first. An allocation decided at S10 is written one
// edge later, and until then the check matches it from the allocation inputs
// and the free list skips its entry.
// Parked entries leave one per edge at most, in order within their function,
// and every entry whose pred names the one leaving follows it at that edge.
// A parked access may be read out while its pred, an access too, is still in
// the release path, so a chain of accesses leaves at one per cycle.
module bdec_tracker #(
  parameter DEPTH = 96
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // S10 check of the request's function, and the function that it takes at
  // the next edge
  input  wire [11:0] check_function,
  input  wire [11:0] next_check_function,
  output wire        write_hit_after,
  output wire        park_hit_after,
  output wire        tail_valid,
  output wire [6:0]  tail_index,

  // Free list
  output wire [6:0]  free_index,
  output wire        full,

  // Allocation decided at the last edge, written at this one
  input  wire        alloc_valid,
  input  wire [6:0]  alloc_index,
  input  wire [DEPTH-1:0] alloc_onehot,
  input  wire        alloc_write,
  input  wire [11:0] alloc_function,
  input  wire        alloc_parked,
  input  wire        alloc_trap,
  input  wire        alloc_doorbell,
  input  wire        alloc_blocked,
  input  wire        alloc_pred_valid,
  input  wire [6:0]  alloc_pred,
  input  wire [15:0] alloc_requester,
  input  wire [7:0]  alloc_tag,
  input  wire [6:0]  alloc_lower_address,
  input  wire        alloc_two_dw,
  input  wire [1:0]  alloc_last_byte,
  input  wire [2:0]  alloc_traffic_class,
  input  wire [2:0]  alloc_attributes,
  output wire [7:0]  alloc_generation,

  // Retirement at this edge
  input  wire        retire_valid,
  input  wire        retire_write,
  input  wire [6:0]  retire_index,
  input  wire [DEPTH-1:0] retire_onehot,
  input  wire [11:0] retire_function,
  output wire        retire_others,

  // Descriptor taken by firmware at the last edge
  input  wire        taken_valid,
  input  wire [6:0]  taken_index,

  // Parked doorbell or shadow access that is ready to be read out, and the
  // read decided now
  output wire        access_ready,
  output wire [6:0]  access_index,
  input  wire        fetch,
  output wire        trap_waiting_any,
  input  wire        doorbell_room,
  input  wire        completion_room,

  // Parked access that left at S10 at the last edge, freed at this one
  input  wire        access_done,
  input  wire [6:0]  access_done_index,

  // Release at this edge
  output wire        unpark_valid,
  output wire [6:0]  unpark_index,
  output wire        unpark_write,
  output wire        unpark_blocked,
  output wire        trap_release,

  // Response check
  input  wire [6:0]  read_index,
  input  wire [DEPTH-1:0] read_onehot,
  output wire        read_pending,
  output wire        read_write,
  output wire [7:0]  read_generation,
  output wire [11:0] read_function,
  output wire [15:0] read_requester,
  output wire [7:0]  read_tag,
  output wire [6:0]  read_lower_address,
  output wire        read_two_dw,
  output wire [1:0]  read_last_byte,
  output wire [2:0]  read_traffic_class,
  output wire [2:0]  read_attributes
);

  wire [DEPTH-1:0]    pending;
  wire [DEPTH-1:0]    sent;
  wire [DEPTH-1:0]    parked;
  wire [DEPTH-1:0]    blocked_after;
  wire [DEPTH-1:0]    check_hit;
  wire [DEPTH-1:0]    park_match;
  wire [DEPTH-1:0]    tail_match;
  wire [DEPTH-1:0]    other_hit;
  wire [DEPTH-1:0]    retiring_write;
  wire [DEPTH-1:0]    unparking;
  wire [DEPTH-1:0]    unparking_write;
  wire [DEPTH-1:0]    alloc_select;
  wire [DEPTH-1:0]    read_select;
  wire [DEPTH-1:0]    unpark_select;
  wire [DEPTH-1:0]    trap_pick_select;
  wire [DEPTH-1:0]    trap_waiting;
  wire [DEPTH-1:0]    access_waiting;
  wire [DEPTH-1:0]    pred_valids;
  wire [DEPTH*7-1:0]  preds;
  wire [DEPTH-1:0]    heads;
  wire [DEPTH-1:0]    pending_writes;
  wire [DEPTH*12-1:0] functions;
  wire [DEPTH*8-1:0]  generations;
  wire [DEPTH-1:0]    kinds;
  wire [DEPTH*40-1:0] completions;

  // Release of the last edge, for an allocation that was decided before it
  // and is written only now
  reg        prior_unpark_valid;
  reg  [6:0] prior_unpark_index;
  reg        prior_unpark_inherit;

  // Parked trap picked at the last edge
  reg        trap_pick_valid;
  reg  [6:0] trap_pick;

  wire       alloc_follows_prior;
  wire       alloc_follows_now;
  wire       alloc_clear;

  assign alloc_follows_prior = prior_unpark_valid & alloc_pred_valid & (prior_unpark_index == alloc_pred);
  assign alloc_follows_now = unpark_valid & alloc_pred_valid & (unpark_index == alloc_pred);
  assign alloc_clear = retire_valid & retire_write & ~retire_others & (alloc_function == retire_function);

  // An entry written at this edge compares the function that it takes
  wire alloc_read_match;

  assign alloc_read_match = alloc_function == read_function;

  // An entry written at this edge compares the function that it takes with
  // the S10 check's function of the next cycle
  wire alloc_check_match;

  assign alloc_check_match = alloc_function == next_check_function;

  // The pred of an allocation is in the release path already, or enters it
  // at this edge
  wire [DEPTH-1:0] fetched;
  wire             alloc_pred_fetched;

  assign alloc_pred_fetched = fetched[alloc_pred] | (fetch & (access_index == alloc_pred));

  genvar t;
  generate
    for (t = 0; t < DEPTH; t = t + 1) begin : entry
      wire        allocate;
      wire        retire;
      wire        freed;
      wire        unpark;
      wire        follows;
      wire        clear;
      reg         valid_bit;
      reg         pending_write_bit;
      reg         parked_bit;
      reg         sent_bit;
      reg         last_bit;
      reg         blocked_bit;
      reg         pred_valid_bit;
      reg         pred_fetched_bit;
      reg         fetched_bit;
      reg  [6:0]  pred_bits;
      reg  [11:0] function_bits;
      reg         kind_bit;
      reg         doorbell_bit;
      reg         trap_bit;
      reg  [7:0]  generation_bits;
      reg  [39:0] completion_bits;
      reg         retire_match;
      reg         check_match_bit;

      assign alloc_select[t] = alloc_onehot[t];
      assign read_select[t] = read_onehot[t];
      assign unpark_select[t] = unpark_index == t;
      assign trap_pick_select[t] = trap_pick == t;
      assign allocate = alloc_valid & alloc_select[t];
      assign retire = retire_valid & retire_onehot[t];
      assign unpark = unpark_valid & unpark_select[t];
      assign freed = retire | (access_done & (access_done_index == t));
      assign follows = unpark_valid & pred_valid_bit & (pred_bits == unpark_index);
      assign clear = retire_valid & retire_write & ~retire_others & retire_match;

      // Status
      always @(posedge clk) begin
        if (reset) begin
          valid_bit <= 1'b0;
          pending_write_bit <= 1'b0;
          parked_bit <= 1'b0;
          sent_bit <= 1'b0;
        end else if (allocate) begin
          valid_bit <= 1'b1;
          pending_write_bit <= alloc_write & ~alloc_parked;
          parked_bit <= alloc_parked;
          sent_bit <= 1'b0;
        end else begin
          if (freed) begin
            valid_bit <= 1'b0;
            pending_write_bit <= 1'b0;
          end else if (unpark & unpark_write) begin
            pending_write_bit <= 1'b1;
          end
          if (unpark) begin
            parked_bit <= 1'b0;
          end
          if (taken_valid & (taken_index == t)) begin
            sent_bit <= 1'b1;
          end
        end
      end

      // Parking state. An entry written now also applies the release of the
      // last edge, which its S10 decision could not see. A retirement at this
      // edge clears what it takes over from that release too, or the entry
      // would wait for a write that is gone.
      always @(posedge clk) begin
        if (reset) begin
          last_bit <= 1'b0;
          blocked_bit <= 1'b0;
          pred_valid_bit <= 1'b0;
        end else if (allocate) begin
          last_bit <= alloc_parked;
          blocked_bit <= ((alloc_blocked | (alloc_follows_prior & prior_unpark_inherit)) & ~alloc_clear)
                       | (alloc_follows_now & (unpark_write | unpark_blocked));
          pred_valid_bit <= alloc_pred_valid & ~alloc_follows_prior & ~alloc_follows_now;
        end else begin
          if (alloc_valid & alloc_pred_valid & (alloc_pred == t)) begin
            last_bit <= 1'b0;
          end
          blocked_bit <= (blocked_bit & ~clear) | (follows & (unpark_write | unpark_blocked));
          if (follows) begin
            pred_valid_bit <= 1'b0;
          end
        end
      end

      // Release path. An entry is marked when it is read out, and so are its
      // followers' pred_fetched bits, so they can be read out right behind
      // it. The release path keeps the order in which entries were read.
      always @(posedge clk) begin
        if (reset) begin
          fetched_bit <= 1'b0;
          pred_fetched_bit <= 1'b0;
        end else if (allocate) begin
          fetched_bit <= 1'b0;
          pred_fetched_bit <= alloc_pred_fetched;
        end else begin
          if (freed) begin
            fetched_bit <= 1'b0;
          end else if (fetch & (access_index == t)) begin
            fetched_bit <= 1'b1;
          end
          if (fetch & (access_index == pred_bits)) begin
            pred_fetched_bit <= 1'b1;
          end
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

      // Every generation restarts at 0 after a core reset. A parked access
      // never reaches firmware and keeps the generation as it was.
      always @(posedge state_clk) begin
        if (reset) begin
          generation_bits <= 8'd0;
        end else if (alloc_trap) begin
          generation_bits <= alloc_generation;
        end
      end

      // Function, kind, class and pred have no reset. The loop reads them only
      // through pending_write_bit and parked_bit, the response check only
      // through valid_bit, and pred only with pred_valid_bit.
      always @(posedge state_clk) begin
        function_bits <= alloc_function;
        kind_bit <= alloc_write;
        trap_bit <= alloc_trap;
        doorbell_bit <= alloc_doorbell;
        pred_bits <= alloc_pred;
      end

      // Does this entry's function equal retire_function at the next edge.
      // The response port registers the function that the tracker reads out
      // now as retire_function, and the entry's function loads with its state
      // gate, so the compare is made a cycle ahead of its use in the
      // retirement's clear.
      always @(posedge clk) begin
        retire_match <= (allocate | reset) ? alloc_read_match : (function_bits == read_function);
      end

      always @(posedge clk) begin
        if (!reset && retire_valid && valid_bit) begin
          assert (retire_match == (function_bits == retire_function)) else $error("retirement function match out of step");
        end
      end

      // Does this entry's function equal check_function at the next edge.
      // check_function is the lookup's S9 register, loaded every cycle from
      // next_check_function, so the S10 check's compare is made a cycle
      // ahead, as retire_match is.
      always @(posedge clk) begin
        check_match_bit <= (allocate | reset) ? alloc_check_match : (function_bits == next_check_function);
      end

      always @(posedge clk) begin
        if (!reset && (pending_write_bit || parked_bit)) begin
          assert (check_match_bit == (function_bits == check_function)) else $error("check function match out of step");
        end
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
        completion_bits <= {alloc_attributes, alloc_traffic_class, alloc_last_byte,
                            alloc_requester, alloc_tag, alloc_lower_address, alloc_two_dw};
      end

      assign pending[t] = valid_bit;
      assign sent[t] = sent_bit;
      assign parked[t] = parked_bit;
      assign blocked_after[t] = blocked_bit & ~clear;
      assign functions[12*t +: 12] = function_bits;
      assign kinds[t] = kind_bit;
      assign generations[8*t +: 8] = generation_bits;
      assign completions[40*t +: 40] = completion_bits;

      // One compare per entry for each of the two functions
      wire check_match;

      assign check_match = check_match_bit;
      assign check_hit[t] = pending_write_bit & check_match;
      assign pending_writes[t] = pending_write_bit;
      assign park_match[t] = parked_bit & check_match;
      assign tail_match[t] = parked_bit & last_bit & check_match;
      assign other_hit[t] = pending_write_bit & retire_match & ~retire_onehot[t];
      assign retiring_write[t] = retire_valid & retire_write & retire_onehot[t];
      assign unparking[t] = unpark_valid & unpark_select[t];
      assign unparking_write[t] = trap_release & trap_pick_select[t] & kind_bit;

      // Release candidates
      assign trap_waiting[t] = parked_bit & trap_bit & ~pred_valid_bit;
      // An access is read out only while its output can take it, so one that
      // waits for its output rarely holds the release slots of others
      assign access_waiting[t] = parked_bit & ~trap_bit & ~fetched_bit & ~blocked_bit
                               & (~pred_valid_bit | pred_fetched_bit)
                               & (doorbell_bit ? doorbell_room : (kind_bit | completion_room));
      assign fetched[t] = fetched_bit;
      assign pred_valids[t] = pred_valid_bit;
      assign preds[7*t +: 7] = pred_bits;
      assign heads[t] = parked_bit & ~pred_valid_bit;
    end
  endgenerate

  // S10 check of the state after this edge: the allocation in flight counts
  // as pending or parked, a retiring write and an entry released now do not,
  // and a parked trapped write released now is pending
  wire in_flight_match;
  wire in_flight_park;

  assign in_flight_match = alloc_valid & (alloc_function == check_function);
  assign in_flight_park = in_flight_match & alloc_parked;
  assign write_hit_after = (|(check_hit & ~retiring_write)) | (|(park_match & unparking_write))
                         | (in_flight_match & alloc_write & ~alloc_parked);
  assign park_hit_after = (|(park_match & ~unparking)) | in_flight_park;

  // Youngest parked entry of the function, the pred of a request that parks
  reg [6:0] tail_any;

  integer i;

  always @(*) begin
    tail_any = 7'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      tail_any = tail_any | (i[6:0] & {7{tail_match[i]}});
    end
  end

  assign tail_valid = (|tail_match) | in_flight_park;
  assign tail_index = in_flight_park ? alloc_index : tail_any;

  // Is the retiring write the last pending one of its function
  assign retire_others = (|other_hit) | (alloc_valid & alloc_write & ~alloc_parked & (alloc_function == retire_function));

  // Release picks as binary trees, lowest index first. The trap pick is
  // registered one edge ahead of its release and leaves out the trap released
  // at that edge. A picked trap stays ready until it is released, because only
  // its own release clears parked and only an allocation sets pred.
  localparam PICK_LEAVES = 128;

  wire [2*PICK_LEAVES-1:0] trap_node_valid;
  wire [14*PICK_LEAVES-1:0] trap_node_index;
  wire [2*PICK_LEAVES-1:0] access_node_valid;
  wire [14*PICK_LEAVES-1:0] access_node_index;
  wire [DEPTH-1:0] trap_candidates;

  generate
    for (t = 0; t < PICK_LEAVES; t = t + 1) begin : pick_leaf
      localparam [6:0] LEAF = t;

      if (t < DEPTH) begin : used
        assign trap_node_valid[PICK_LEAVES + t] = trap_candidates[t];
        assign access_node_valid[PICK_LEAVES + t] = access_waiting[t];
      end else begin : unused
        assign trap_node_valid[PICK_LEAVES + t] = 1'b0;
        assign access_node_valid[PICK_LEAVES + t] = 1'b0;
      end
      assign trap_node_index[7*(PICK_LEAVES + t) +: 7] = LEAF;
      assign access_node_index[7*(PICK_LEAVES + t) +: 7] = LEAF;
    end

    for (t = 1; t < PICK_LEAVES; t = t + 1) begin : pick_node
      assign trap_node_valid[t] = trap_node_valid[2*t] | trap_node_valid[2*t + 1];
      assign trap_node_index[7*t +: 7] = trap_node_valid[2*t] ? trap_node_index[14*t +: 7] : trap_node_index[14*t + 7 +: 7];
      assign access_node_valid[t] = access_node_valid[2*t] | access_node_valid[2*t + 1];
      assign access_node_index[7*t +: 7] = access_node_valid[2*t] ? access_node_index[14*t +: 7] : access_node_index[14*t + 7 +: 7];
    end
  endgenerate

  assign trap_node_valid[0] = 1'b0;
  assign trap_node_index[6:0] = 7'd0;
  assign access_node_valid[0] = 1'b0;
  assign access_node_index[6:0] = 7'd0;

  assign trap_candidates = trap_waiting & ~({DEPTH{trap_release}} & trap_pick_select);

  always @(posedge clk) begin
    if (reset) begin
      trap_pick_valid <= 1'b0;
    end else begin
      trap_pick_valid <= trap_node_valid[1];
    end
  end

  always @(posedge clk) begin
    trap_pick <= trap_node_index[13:7];
  end

  // Release: a parked access that has left at S10 first, otherwise the
  // picked trap
  assign access_ready = access_node_valid[1];
  assign trap_waiting_any = trap_pick_valid;
  assign access_index = access_node_index[13:7];
  assign trap_release = ~access_done & trap_pick_valid;
  assign unpark_valid = access_done | trap_release;
  assign unpark_index = access_done ? access_done_index : trap_pick;

  // Read ports as AND-OR trees over decoded indices
  reg [7:0]  alloc_generation_old;
  reg        read_pending_any;
  reg        read_kind_any;
  reg [7:0]  read_generation_any;
  reg [11:0] read_function_any;
  reg [39:0] read_completion_any;
  reg        unpark_kind_any;
  reg        unpark_blocked_any;

  always @(*) begin
    alloc_generation_old = 8'd0;
    read_pending_any = 1'b0;
    read_kind_any = 1'b0;
    read_generation_any = 8'd0;
    read_function_any = 12'd0;
    read_completion_any = 40'd0;
    unpark_kind_any = 1'b0;
    unpark_blocked_any = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      alloc_generation_old = alloc_generation_old | (generations[8*i +: 8] & {8{alloc_select[i]}});
      read_pending_any = read_pending_any | (pending[i] & sent[i] & read_select[i]);
      read_kind_any = read_kind_any | (kinds[i] & read_select[i]);
      read_generation_any = read_generation_any | (generations[8*i +: 8] & {8{read_select[i]}});
      read_function_any = read_function_any | (functions[12*i +: 12] & {12{read_select[i]}});
      read_completion_any = read_completion_any | (completions[40*i +: 40] & {40{read_select[i]}});
      unpark_kind_any = unpark_kind_any | (kinds[i] & unpark_select[i]);
      unpark_blocked_any = unpark_blocked_any | (blocked_after[i] & unpark_select[i]);
    end
  end

  assign read_pending = read_pending_any;
  assign read_write = read_kind_any;
  assign read_generation = read_generation_any;
  assign read_function = read_function_any;
  assign read_requester = read_completion_any[31:16];
  assign read_tag = read_completion_any[15:8];
  assign read_lower_address = read_completion_any[7:1];
  assign read_two_dw = read_completion_any[0];
  assign read_last_byte = read_completion_any[33:32];
  assign read_traffic_class = read_completion_any[36:34];
  assign read_attributes = read_completion_any[39:37];

  // A released trap that is a write becomes pending, and its followers wait
  // for it. Every follower also takes over the released entry's blocked bit.
  assign unpark_write = trap_release & unpark_kind_any;
  assign unpark_blocked = unpark_blocked_any;

  always @(posedge clk) begin
    if (reset) begin
      prior_unpark_valid <= 1'b0;
    end else begin
      prior_unpark_valid <= unpark_valid;
    end
  end

  always @(posedge clk) begin
    prior_unpark_index <= unpark_index;
    prior_unpark_inherit <= unpark_write | unpark_blocked;
  end

  // Free list of entry indices, all entries free after reset. A retirement and
  // a parked access that left can both free an entry at one edge.
  //
  // The S10 decision arrives too late to cross the free list, so head, count
  // and full flags follow the allocation one edge later, from alloc_valid. The
  // free index and the full flag seen at S10 skip the allocation still in
  // flight with a final select on alloc_valid.
  localparam [7:0] ALL_FREE = DEPTH;

  reg [6:0] head;
  reg [6:0] tail;
  reg [7:0] free_count;
  reg       free_none;
  reg       free_one;

  wire       access_free;
  wire [6:0] tail_second;
  wire [6:0] head_next;
  wire [6:0] tail_next;
  wire [6:0] tail_after;

  assign access_free = access_done;
  assign head_next = (head == DEPTH - 1) ? 7'd0 : head + 7'd1;
  assign tail_next = (tail == DEPTH - 1) ? 7'd0 : tail + 7'd1;
  assign tail_after = (tail_next == DEPTH - 1) ? 7'd0 : tail_next + 7'd1;
  assign tail_second = retire_valid ? tail_next : tail;

  wire [DEPTH*7-1:0] free_slots;
  wire [DEPTH-1:0]   head_select;
  wire [DEPTH-1:0]   head_next_select;

  generate
    for (t = 0; t < DEPTH; t = t + 1) begin : slot
      localparam [6:0] INDEX = t;
      localparam       BEFORE = (t == 0) ? DEPTH - 1 : t - 1;

      reg [6:0] index_bits;

      assign head_select[t] = head == t;
      assign head_next_select[t] = head_select[BEFORE];

      always @(posedge clk) begin
        if (reset) begin
          index_bits <= INDEX;
        end else if (retire_valid & (tail == t)) begin
          index_bits <= retire_index;
        end else if (access_free & (tail_second == t)) begin
          index_bits <= access_done_index;
        end
      end

      assign free_slots[7*t +: 7] = index_bits;
    end
  endgenerate

  // Slot at the head and the next one, both from registered selects
  reg [6:0] head_index;
  reg [6:0] head_next_index;

  always @(*) begin
    head_index = 7'd0;
    head_next_index = 7'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_index = head_index | (free_slots[7*i +: 7] & {7{head_select[i]}});
      head_next_index = head_next_index | (free_slots[7*i +: 7] & {7{head_next_select[i]}});
    end
  end

  assign free_index = alloc_valid ? head_next_index : head_index;

  // Generation of the next use, read at S10 from the free-list head and
  // registered with the allocation, so that the descriptor written at S11
  // does not wait for a 68-way read. A free entry keeps its generation until
  // it is allocated again.
  reg [7:0] free_generation;
  reg [7:0] next_generation;

  always @(*) begin
    free_generation = 8'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      free_generation = free_generation | (generations[8*i +: 8] & {8{free_index == i}});
    end
  end

  always @(posedge clk) begin
    next_generation <= free_generation + 8'd1;
  end

  assign alloc_generation = next_generation;

  // Head, count and flags
  wire [7:0] count_next;

  assign count_next = free_count + {7'd0, retire_valid} + {7'd0, access_free} - {7'd0, alloc_valid};

  always @(posedge clk) begin
    if (reset) begin
      head <= 7'd0;
      tail <= 7'd0;
      free_count <= ALL_FREE;
      free_none <= 1'b0;
      free_one <= 1'b0;
    end else begin
      if (alloc_valid) begin
        head <= head_next;
      end
      if (retire_valid & access_free) begin
        tail <= tail_after;
      end else if (retire_valid | access_free) begin
        tail <= tail_next;
      end
      free_count <= count_next;
      free_none <= count_next == 8'd0;
      free_one <= count_next == 8'd1;
    end
  end

  assign full = alloc_valid ? free_one : free_none;

  // Chain checks. An allocation that heads its function's chain finds no
  // other head, one with a pred finds no other follower of that entry, and an
  // access leaves with no trapped write of its function pending.
  wire        alloc_pred_kept;
  reg         alloc_head_other;
  reg         alloc_pred_other;
  reg  [11:0] done_function;
  reg         done_write_pending;

  assign alloc_pred_kept = alloc_pred_valid & ~alloc_follows_prior & ~alloc_follows_now;

  always @(*) begin
    alloc_head_other = 1'b0;
    alloc_pred_other = 1'b0;
    done_function = 12'd0;
    done_write_pending = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      alloc_head_other = alloc_head_other
                       | (heads[i] & (functions[12*i +: 12] == alloc_function) & ~(unpark_valid & (unpark_index == i)));
      alloc_pred_other = alloc_pred_other | (parked[i] & pred_valids[i] & (preds[7*i +: 7] == alloc_pred));
      done_function = done_function | (functions[12*i +: 12] & {12{access_done_index == i}});
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      done_write_pending = done_write_pending | (pending_writes[i] & (functions[12*i +: 12] == done_function));
    end
  end

  // Invariants. The head lags by the allocation in flight, as the count
  // does, so the slots from head to tail hold exactly the counted entries.
  wire [7:0] free_distance;

  assign free_distance = (tail >= head) ? {1'b0, tail} - {1'b0, head} : {1'b0, tail} + ALL_FREE - {1'b0, head};

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(alloc_valid && alloc_parked && !alloc_pred_kept && alloc_head_other)) else $error("two parked heads of one function");
      assert (!(alloc_valid && alloc_parked && alloc_pred_kept && alloc_pred_other)) else $error("two parked entries follow one entry");
      assert (!(access_done && done_write_pending)) else $error("parked access leaves with a trapped write of its function pending");
      assert (!(fetch && !access_ready)) else $error("parked access read out while none is ready");
      assert (full == (free_count == {7'd0, alloc_valid})) else $error("tracker full flag differs from the free count");
      assert (!alloc_valid || alloc_index == head_index) else $error("tracker allocation is not the free-list head");
      assert (free_distance == ((free_count == ALL_FREE) ? 8'd0 : free_count)) else $error("tracker free-list head and tail differ from the free count");
      assert (!(retire_valid && access_free) || free_count <= ALL_FREE - 8'd2) else $error("tracker free list overflow");
      assert (!(retire_valid || access_free) || free_count != ALL_FREE) else $error("tracker free list overflow");
      assert (!alloc_valid || !pending[alloc_index]) else $error("tracker allocates an entry in use");
      assert (!retire_valid || (pending[retire_index] && !parked[retire_index])) else $error("tracker retires an idle or parked entry");
      assert (!access_done || parked[access_done_index]) else $error("tracker frees an access that is not parked");
      assert (!(retire_valid && access_done && retire_index == access_done_index)) else $error("tracker frees one entry twice");
      assert ((tail_match & (tail_match - 1'b1)) == {DEPTH{1'b0}}) else $error("two parked tails of one function");
      assert (!trap_pick_valid || trap_waiting[trap_pick]) else $error("picked parked trap no longer ready");
      assert (!(alloc_valid && alloc_trap) || alloc_generation == alloc_generation_old + 8'd1) else $error("tracker generation read at S10 differs from its entry");
    end
  end

  // The one-hot selects are registered beside their indices
  integer k;

  always @(posedge clk) begin
    if (!reset) begin
      for (k = 0; k < DEPTH; k = k + 1) begin
        assert (read_onehot[k] == ({25'd0, read_index} == k)) else $error("tracker read select differs from its index");
        assert (!alloc_valid || alloc_onehot[k] == ({25'd0, alloc_index} == k)) else $error("tracker allocation select differs from its index");
        assert (!retire_valid || retire_onehot[k] == ({25'd0, retire_index} == k)) else $error("tracker retirement select differs from its index");
      end
    end
  end

endmodule
