// Wait queue: 16 requests in flight with their ordering state
//
// A request that cannot leave at S10 is written into a free entry. Each entry
// records the older entries of its function that it must follow, its age
// against every other entry, whether a trapped write of its function is still
// pending, and the youngest parked tracker entry of its function (pred). The
// oldest entry that is free to go, and whose output, or for an entry that has
// to park a tracker entry, is available, is picked from registered state one
// edge ahead and offered as the candidate if it is still ready. The payload of the request in S10 is written into the
// next free entry every cycle, and only the valid bit waits for the late
// insert decision.
module bdec_wait_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // Request in S10
  input  wire         new_valid,
  input  wire [11:0]  new_function,
  input  wire [11:0]  next_function,
  input  wire         new_ordered,
  input  wire [1:0]   new_class,
  input  wire         new_write,
  input  wire         new_needs_completion,
  input  wire         new_partial,
  input  wire [3:0]   new_banks,
  input  wire         new_tracker_blocked,
  input  wire         new_pred_valid,
  input  wire [6:0]   new_pred,
  input  wire [168:0] new_payload,
  output wire         function_hit,

  // Decisions of this cycle
  input  wire         insert,
  input  wire         leave,

  // Output state
  input  wire         credit_ok,
  input  wire         completion_room,
  input  wire         tracker_full,
  input  wire [3:0]   bank_busy,
  input  wire [6:0]   free_index,

  // Retirement of a trapped write at this edge
  input  wire         retire_write,
  input  wire [11:0]  retire_function,
  input  wire         retire_others,

  // Release of a parked entry at this edge
  input  wire         unpark_valid,
  input  wire [6:0]   unpark_index,
  input  wire         unpark_write,
  input  wire         unpark_blocked,

  // Candidate
  output wire         candidate_valid,
  output wire [1:0]   candidate_class,
  output wire         candidate_write,
  output wire         candidate_needs_completion,
  output wire         candidate_partial,
  output wire [3:0]   candidate_banks,
  output wire [11:0]  candidate_function,
  output wire         candidate_park,
  output wire         candidate_blocked,
  output wire         candidate_pred_valid,
  output wire [6:0]   candidate_pred,
  output wire [15:0]  candidate_pick,

  // Payload of the entry dispatched at the last edge, as a one-hot select
  input  wire [15:0]  read_pick,
  output wire [11:0]  read_function,
  output wire [168:0] read_payload,

  output wire [4:0]   wait_free
);

  localparam ENTRIES = 16;

  // Class codes, as the outcome
  localparam [1:0] CLASS_COMPLETION = 2'd0;
  localparam [1:0] CLASS_DOORBELL = 2'd1;
  localparam [1:0] CLASS_SHADOW = 2'd2;
  localparam [1:0] CLASS_TRAP = 2'd3;

  reg  [3:0]           insert_slot;
  reg  [ENTRIES-1:0]   valid;

  wire [ENTRIES-1:0]   insert_select;
  wire [ENTRIES-1:0]   hit;
  wire [ENTRIES-1:0]   new_row;
  wire [ENTRIES-1:0]   ready;
  wire [ENTRIES-1:0]   ready_other;
  wire [ENTRIES-1:0]   pick_ready;
  wire [ENTRIES-1:0]   pick_keep;
  wire [ENTRIES-1:0]   pick_other;
  reg  [ENTRIES-1:0]   pick;
  wire [ENTRIES-1:0]   leaving;
  wire [ENTRIES-1:0]   read_select;
  wire [ENTRIES-1:0]   parks;
  wire [ENTRIES-1:0]   blocks_after;
  wire [ENTRIES-1:0]   pred_valids;
  wire [ENTRIES*7-1:0] preds;
  wire [ENTRIES*12-1:0] functions;
  wire [ENTRIES*2-1:0]  classes;
  wire [ENTRIES-1:0]    writes;
  wire [ENTRIES-1:0]    needs;
  wire [ENTRIES-1:0]    partials;
  wire [ENTRIES*4-1:0]  banks;
  wire [ENTRIES*169-1:0] payloads;

  wire leave_trap_write;
  wire leave_park;
  wire new_follows_leaving;
  wire new_follows_unpark;
  wire new_blocked;
  wire new_pred_valid_eff;
  wire [6:0] new_pred_eff;

  // A trap that leaves for firmware as a write is pending from now on, and
  // one that parks becomes the youngest parked entry of its function
  assign function_hit = new_ordered & (|hit);

  // A request written now compares its own function with the next cycle's
  wire new_next_match;

  assign new_next_match = (new_class != CLASS_COMPLETION) & (new_function == next_function);
  assign new_row = new_ordered ? hit : {ENTRIES{1'b0}};
  assign leaving = pick & {ENTRIES{leave}};
  assign leave_park = leave & candidate_park;
  assign leave_trap_write = leave & ~candidate_park & (candidate_class == CLASS_TRAP) & candidate_write;
  assign new_follows_leaving = |(new_row & pick);
  assign new_follows_unpark = unpark_valid & new_pred_valid & (new_pred == unpark_index);
  assign new_blocked = (new_tracker_blocked | (leave_trap_write & new_follows_leaving))
                     | (new_follows_unpark & (unpark_write | unpark_blocked));
  assign new_pred_valid_eff = (leave_park & new_follows_leaving) | (new_pred_valid & ~new_follows_unpark);
  assign new_pred_eff = (leave_park & new_follows_leaving) ? free_index : new_pred;

  genvar w;
  generate
    for (w = 0; w < ENTRIES; w = w + 1) begin : entry
      wire               write_here;
      wire               clear;
      wire               follows_leaving;
      wire               follows_unpark;
      wire               must_park;
      wire               output_ok;
      wire               output_pick_ok;
      wire               order_ok;
      wire               order_other_ok;
      reg                blocked;
      reg                pred_valid;
      reg  [6:0]         pred;
      reg  [ENTRIES-1:0] depends;
      reg  [ENTRIES-1:0] older;
      reg  [11:0]        function_bits;
      reg  [1:0]         class_bits;
      reg                write_bit;
      reg                needs_bit;
      reg                partial_bit;
      reg  [3:0]         bank_bits;
      reg  [168:0]       payload_bits;

      reg                hit_match;

      assign insert_select[w] = insert_slot == w;
      assign read_select[w] = read_pick[w];
      assign write_here = new_valid & insert_select[w];

      // Ordering compare with the request in S10. new_function is the
      // lookup's S9 register, loaded every cycle from next_function, so the
      // compare is made a cycle ahead against the fields after this edge.
      always @(posedge clk) begin
        hit_match <= write_here ? new_next_match
                   : ((class_bits != CLASS_COMPLETION) & (function_bits == next_function));
      end

      always @(posedge clk) begin
        if (!reset && valid[w]) begin
          assert (hit_match == ((class_bits != CLASS_COMPLETION) & (function_bits == new_function))) else $error("wait queue function match out of step");
        end
      end

      assign hit[w] = valid[w] & hit_match;

      // A trapped write of this function has retired and no other is pending
      assign clear = retire_write & ~retire_others & (function_bits == retire_function);
      assign follows_leaving = |(depends & pick);
      assign follows_unpark = unpark_valid & pred_valid & (pred == unpark_index);

      // Readiness from registered state. A doorbell or shadow access behind a
      // pending write or a parked entry, and a trap behind a parked entry,
      // leave by parking, which needs only a free tracker entry.
      assign must_park = (class_bits != CLASS_COMPLETION)
                       & (pred_valid | (blocked & (class_bits != CLASS_TRAP)));
      assign order_ok = ~(|(depends & valid));
      assign order_other_ok = ~(|(depends & valid & ~pick));
      assign output_ok = ((class_bits == CLASS_COMPLETION) & completion_room)
                       | (must_park & ~tracker_full)
                       | ((class_bits == CLASS_DOORBELL) & ~must_park & credit_ok)
                       | ((class_bits == CLASS_SHADOW) & ~must_park
                          & (~needs_bit | completion_room)
                          & ~(partial_bit & (|(bank_bits & bank_busy))))
                       | ((class_bits == CLASS_TRAP) & ~must_park & ~tracker_full);
      // The pick leaves out a busy bank. A bank is busy for a cycle after a
      // partial write, so a pick that waited for it would halve the rate of
      // partial writes to one bank again.
      assign output_pick_ok = ((class_bits == CLASS_COMPLETION) & completion_room)
                            | (must_park & ~tracker_full)
                            | ((class_bits == CLASS_DOORBELL) & ~must_park & credit_ok)
                            | ((class_bits == CLASS_SHADOW) & ~must_park & (~needs_bit | completion_room))
                            | ((class_bits == CLASS_TRAP) & ~must_park & ~tracker_full);
      assign ready[w] = valid[w] & order_ok & output_ok;
      assign pick_ready[w] = valid[w] & order_ok & output_pick_ok;
      assign ready_other[w] = valid[w] & ~pick[w] & order_other_ok & output_pick_ok;
      assign pick_keep[w] = pick_ready[w] & ~(|(pick_ready & older));
      assign pick_other[w] = ready_other[w] & ~(|(ready_other & older));

      // Valid and ordering state
      always @(posedge clk) begin
        if (reset) begin
          valid[w] <= 1'b0;
          blocked <= 1'b0;
          pred_valid <= 1'b0;
        end else begin
          valid[w] <= (valid[w] & ~leaving[w]) | (insert & insert_select[w]);
          if (write_here) begin
            blocked <= new_blocked;
            pred_valid <= new_pred_valid_eff;
          end else begin
            blocked <= (blocked & ~clear)
                     | (leave_trap_write & follows_leaving)
                     | (follows_unpark & (unpark_write | unpark_blocked));
            pred_valid <= (pred_valid & ~follows_unpark) | (leave_park & follows_leaving);
          end
        end
      end

      // Pred has no reset and is read only with pred_valid
      always @(posedge clk) begin
        if (write_here) begin
          pred <= new_pred_eff;
        end else if (leave_park & follows_leaving) begin
          pred <= free_index;
        end
      end

      // Rows are written with the request in S10. An entry that leaves keeps
      // its column, which every reader masks with valid, and the column is
      // cleared when the slot is written again. This keeps the late leave
      // decision off the 256 matrix flops.
      always @(posedge clk) begin
        if (reset) begin
          depends <= {ENTRIES{1'b0}};
          older <= {ENTRIES{1'b0}};
        end else if (write_here) begin
          depends <= new_row;
          older <= valid;
        end else if (new_valid) begin
          depends <= depends & ~insert_select;
          older <= older & ~insert_select;
        end
      end

      // Loop fields, without reset. Every reader goes through valid (hit,
      // ready, pick) or reads the entry that left, except the retirement
      // compare, which only clears a blocked bit that was set at a write.
      wire fields_clk;

      bdec_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
      );

      always @(posedge fields_clk) begin
        function_bits <= new_function;
        class_bits <= new_class;
        write_bit <= new_write;
        needs_bit <= new_needs_completion;
        partial_bit <= new_partial;
        bank_bits <= new_banks;
      end

      // Payload, placed apart from the loop fields, without reset
      wire payload_clk;

      bdec_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      always @(posedge payload_clk) begin
        payload_bits <= new_payload;
      end

      assign functions[12*w +: 12] = function_bits;
      assign classes[2*w +: 2] = class_bits;
      assign writes[w] = write_bit;
      assign needs[w] = needs_bit;
      assign partials[w] = partial_bit;
      assign banks[4*w +: 4] = bank_bits;
      assign payloads[169*w +: 169] = payload_bits;
      assign parks[w] = must_park;
      assign blocks_after[w] = blocked & ~clear;
      assign pred_valids[w] = pred_valid;
      assign preds[7*w +: 7] = pred;
    end
  endgenerate

  // Candidate fields and read port as AND-OR trees
  reg  [3:0]   candidate_index_any;
  reg  [1:0]   candidate_class_any;
  reg          candidate_write_any;
  reg          candidate_needs_any;
  reg          candidate_partial_any;
  reg  [3:0]   candidate_banks_any;
  reg  [11:0]  candidate_function_any;
  reg          candidate_park_any;
  reg          candidate_blocked_any;
  reg          candidate_pred_valid_any;
  reg  [6:0]   candidate_pred_any;
  reg  [11:0]  read_function_any;
  reg  [168:0] read_payload_any;

  integer i;

  always @(*) begin
    candidate_index_any = 4'd0;
    candidate_class_any = 2'd0;
    candidate_write_any = 1'b0;
    candidate_needs_any = 1'b0;
    candidate_partial_any = 1'b0;
    candidate_banks_any = 4'd0;
    candidate_function_any = 12'd0;
    candidate_park_any = 1'b0;
    candidate_blocked_any = 1'b0;
    candidate_pred_valid_any = 1'b0;
    candidate_pred_any = 7'd0;
    read_function_any = 12'd0;
    read_payload_any = 169'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      candidate_index_any = candidate_index_any | (i[3:0] & {4{pick[i]}});
      candidate_class_any = candidate_class_any | (classes[2*i +: 2] & {2{pick[i]}});
      candidate_write_any = candidate_write_any | (writes[i] & pick[i]);
      candidate_needs_any = candidate_needs_any | (needs[i] & pick[i]);
      candidate_partial_any = candidate_partial_any | (partials[i] & pick[i]);
      candidate_banks_any = candidate_banks_any | (banks[4*i +: 4] & {4{pick[i]}});
      candidate_function_any = candidate_function_any | (functions[12*i +: 12] & {12{pick[i]}});
      candidate_park_any = candidate_park_any | (parks[i] & pick[i]);
      candidate_blocked_any = candidate_blocked_any | (blocks_after[i] & pick[i]);
      candidate_pred_valid_any = candidate_pred_valid_any | (pred_valids[i] & pick[i]);
      candidate_pred_any = candidate_pred_any | (preds[7*i +: 7] & {7{pick[i]}});
      read_function_any = read_function_any | (functions[12*i +: 12] & {12{read_select[i]}});
      read_payload_any = read_payload_any | (payloads[169*i +: 169] & {169{read_select[i]}});
    end
  end

  assign candidate_valid = |(pick & ready);
  assign candidate_class = candidate_class_any;
  assign candidate_write = candidate_write_any;
  assign candidate_needs_completion = candidate_needs_any;
  assign candidate_partial = candidate_partial_any;
  assign candidate_banks = candidate_banks_any;
  assign candidate_function = candidate_function_any;
  assign candidate_park = candidate_park_any;
  assign candidate_blocked = candidate_blocked_any;
  assign candidate_pred_valid = candidate_pred_valid_any;
  assign candidate_pred = candidate_pred_any;
  assign candidate_pick = pick;
  assign read_function = read_function_any;
  assign read_payload = read_payload_any;

  // Pick for the next cycle. If the candidate leaves now, its followers in
  // the queue count as free of it, so a function's waiting requests still
  // leave one per cycle. The pick is checked again against the state of the
  // next cycle, because credits, room and the parking state change at this
  // edge.
  always @(posedge clk) begin
    if (reset) begin
      pick <= {ENTRIES{1'b0}};
    end else begin
      pick <= leave ? pick_other : pick_keep;
    end
  end

  // Next insert slot: the lowest free entry other than the current one, from
  // registered state only. When none is left, the entry leaving now is used,
  // and otherwise the current slot stays.
  wire [ENTRIES-1:0] other_free;
  reg  [3:0]         lowest_free;

  assign other_free = ~valid & ~insert_select;

  always @(*) begin
    lowest_free = 4'd0;
    for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
      if (other_free[i]) begin
        lowest_free = i[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      insert_slot <= 4'd0;
    end else begin
      if (|other_free) begin
        insert_slot <= lowest_free;
      end else if (leave) begin
        insert_slot <= candidate_index_any;
      end
    end
  end

  // Free entries. The count lags by one edge and adds the last edge's insert
  // and leave from their flops, which keeps the late decisions off the adder
  // while wait_free keeps its timing.
  reg [4:0] free_settled;
  reg       inserted;
  reg       left;

  assign wait_free = free_settled - {4'd0, inserted} + {4'd0, left};

  always @(posedge clk) begin
    if (reset) begin
      free_settled <= 5'd16;
      inserted <= 1'b0;
      left <= 1'b0;
    end else begin
      free_settled <= wait_free;
      inserted <= insert;
      left <= leave;
    end
  end

  // Invariants
  reg [4:0] valid_count;

  always @(*) begin
    valid_count = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      valid_count = valid_count + {4'd0, valid[i]};
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(insert && valid[insert_slot])) else $error("wait queue overflow");
      assert (!(insert && !new_valid)) else $error("wait queue insert without a request");
      assert ((pick & (pick - 1'b1)) == {ENTRIES{1'b0}}) else $error("wait queue candidate not one-hot");
      assert (!leave || candidate_valid) else $error("wait queue leave without a candidate");
      assert (wait_free == 5'd16 - valid_count) else $error("wait queue free count differs from the valid entries");
      assert ((read_pick & (read_pick - 1'b1)) == {ENTRIES{1'b0}}) else $error("wait queue read select not one-hot");
    end
  end

endmodule
