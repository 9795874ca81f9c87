// Ordering and dispatch, S10 onwards
//
// At S10 the request from the lookup takes its output, parks in a tracker
// entry behind a pending trapped write or a parked request of its function, or
// waits in the wait queue behind a waiting request of its function, for a free
// tracker entry, or for its output. In the same cycle the oldest waiting
// request that is free to go, and a released parked request, leave if the new
// request does not take their output. Decisions are registered at edge 10 as
// one flag per output and source, and in S11 each output takes its fields from
// the S10 register, the wait-queue entry that left, or the release register.
module bdec_dispatch #(
  parameter TRACKER_DEPTH = 96
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [11:0]  s8_function,
  input  wire         s9_valid,
  input  wire         s9_slot,
  input  wire [1:0]   s9_outcome,
  input  wire         s9_write,
  input  wire [11:0]  s9_function,
  input  wire [2:0]   s9_bar,
  input  wire [29:0]  s9_offset,
  input  wire [9:0]   s9_length,
  input  wire [7:0]   s9_byte_enables,
  input  wire [15:0]  s9_requester,
  input  wire [7:0]   s9_tag,
  input  wire [63:0]  s9_data,
  input  wire [9:0]   s9_handle,
  input  wire [9:0]   s9_shadow_word,
  input  wire         s9_posted,
  input  wire [2:0]   s9_traffic_class,
  input  wire [2:0]   s9_attributes,
  input  wire [1:0]   s9_count_rule,

  output wire [4:0]   wait_free,
  output reg          bubble_request,

  output reg          count_unsupported,
  output reg          count_dropped,
  output wire         count_bad_response,

  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [95:0]  cpl_hdr,
  output wire [63:0]  cpl_data,

  output wire         db_valid,
  output wire [63:0]  db_data,
  input  wire         db_credit,

  output wire         trap_valid,
  input  wire         trap_ready,
  output wire [191:0] trap_desc,

  input  wire         fwr_valid,
  output wire         fwr_ready,
  input  wire [95:0]  fwr_data
);

  localparam [1:0] OUTCOME_UNSUPPORTED = 2'd0;
  localparam [1:0] OUTCOME_DOORBELL = 2'd1;
  localparam [1:0] OUTCOME_SHADOW = 2'd2;
  localparam [1:0] OUTCOME_TRAP = 2'd3;

  localparam [1:0] KIND_DATA = 2'd0;
  localparam [1:0] KIND_UNSUPPORTED = 2'd1;
  localparam [1:0] KIND_RELEASE = 2'd2;
  localparam [1:0] KIND_RELEASE_UNSUPPORTED = 2'd3;

  // Byte count rules of a completion (set in the lookup)
  localparam [1:0] COUNT_READ    = 2'd0;
  localparam [1:0] COUNT_FOUR    = 2'd1;
  localparam [1:0] COUNT_PAYLOAD = 2'd2;
  localparam [1:0] COUNT_HALF    = 2'd3;

  // Output state, all registered
  wire       credit_ok;
  wire       completion_room;
  wire       response_room;
  wire       tracker_full;
  reg  [3:0] bank_busy;

  // Request in S10
  wire        new_unsupported;
  wire        new_doorbell;
  wire        new_shadow;
  wire        new_trap;
  wire        new_long;
  wire        new_completion;
  wire        new_needs_completion;
  wire        new_ordered;
  wire        new_two_dw;
  wire        new_straddle;
  wire        new_full;
  wire        new_partial;
  wire [1:0]  new_upper_bank;
  wire [3:0]  new_banks;

  assign new_unsupported = s9_valid & (s9_outcome == OUTCOME_UNSUPPORTED);
  assign new_doorbell = s9_valid & (s9_outcome == OUTCOME_DOORBELL);
  assign new_shadow = s9_valid & (s9_outcome == OUTCOME_SHADOW);
  assign new_trap = s9_valid & (s9_outcome == OUTCOME_TRAP);
  assign new_long = (s9_length == 10'd0) | (s9_length > 10'd2);
  assign new_completion = new_unsupported & (~s9_posted | (s9_write & new_long));
  assign new_needs_completion = new_completion | (new_shadow & ~s9_write);
  assign new_ordered = new_doorbell | new_shadow | new_trap;
  assign new_two_dw = s9_length == 10'd2;
  assign new_straddle = new_two_dw & s9_offset[2];
  assign new_full = new_two_dw & ~s9_offset[2] & (s9_byte_enables == 8'hFF);
  assign new_partial = new_shadow & s9_write & ~new_full;
  assign new_upper_bank = s9_shadow_word[1:0] + 2'd1;
  assign new_banks = (4'd1 << s9_shadow_word[1:0]) | ((new_shadow & new_straddle) ? (4'd1 << new_upper_bank) : 4'd0);

  // Ordering check. A request held by a pending trapped write or a parked
  // request of its function parks, unless an earlier one of its function
  // waits, and the wait queue takes what can neither go nor park.
  wire       write_hit_after;
  wire       park_hit_after;
  wire       tail_valid;
  wire [6:0] tail_index;
  wire       function_hit;
  wire       new_access;
  wire       new_held;
  wire       new_park;
  wire       new_busy;
  wire       new_output_ok;
  wire       new_go;
  wire       new_wait;

  assign new_access = new_doorbell | new_shadow;
  assign new_held = (new_access & (write_hit_after | park_hit_after)) | (new_trap & park_hit_after);
  assign new_park = new_held & ~function_hit & ~tracker_full;
  assign new_busy = new_partial & (|(new_banks & bank_busy));
  assign new_output_ok = (new_doorbell & credit_ok)
                       | (new_shadow & ~new_busy & (s9_write | completion_room))
                       | (new_trap & ~tracker_full)
                       | (new_completion & completion_room);
  assign new_go = (new_ordered | new_completion) & ~function_hit & ~new_held & new_output_ok;
  assign new_wait = (new_ordered | new_completion) & ~new_go & ~new_park;

  // Waiting request that may leave
  wire        candidate_valid;
  wire [1:0]  candidate_class;
  wire        candidate_write;
  wire        candidate_needs_completion;
  wire        candidate_partial;
  wire [3:0]  candidate_banks;
  wire [11:0] candidate_function;
  wire        candidate_park;
  wire        candidate_blocked;
  wire        candidate_pred_valid;
  wire [6:0]  candidate_pred;
  wire [15:0] candidate_pick;
  wire        candidate_allocates;
  wire        candidate_reserves;

  assign candidate_allocates = candidate_park | (candidate_class == OUTCOME_TRAP);
  assign candidate_reserves = candidate_needs_completion & ~candidate_park;

  // Resources used by the new request: one request per output, one
  // allocation and one completion reservation per cycle
  wire new_doorbell_go;
  wire new_shadow_go;
  wire new_trap_go;
  wire new_completion_go;
  wire new_allocates;
  wire new_reserves;

  assign new_doorbell_go = new_doorbell & new_go;
  assign new_shadow_go = (new_shadow & new_go) | s9_slot;
  assign new_trap_go = new_trap & new_go;
  assign new_completion_go = new_completion & new_go;
  // Same as a trap that goes or any request that parks, written so that the
  // hit flags pass one AND-OR on their way to the allocation select
  assign new_allocates = ~function_hit & ~tracker_full & (new_trap | (new_access & (write_hit_after | park_hit_after)));
  assign new_reserves = new_go & new_needs_completion;

  wire collision;
  wire wait_go;

  assign collision = (candidate_allocates & new_allocates)
                   | (~candidate_park & (candidate_class == OUTCOME_DOORBELL) & new_doorbell_go)
                   | (~candidate_park & (candidate_class == OUTCOME_SHADOW) & new_shadow_go)
                   | (candidate_reserves & new_reserves);
  assign wait_go = candidate_valid & ~collision;

  // Resources used by the waiting request
  wire       wait_doorbell_go;
  wire       wait_shadow_go;
  wire       wait_alloc_go;
  wire       wait_completion_go;
  wire       wait_reserves;
  wire       allocate;
  wire [6:0] free_index;

  assign wait_doorbell_go = wait_go & ~candidate_park & (candidate_class == OUTCOME_DOORBELL);
  assign wait_shadow_go = wait_go & ~candidate_park & (candidate_class == OUTCOME_SHADOW);
  assign wait_alloc_go = wait_go & candidate_allocates;
  assign wait_completion_go = wait_go & (candidate_class == OUTCOME_UNSUPPORTED);
  assign wait_reserves = wait_go & candidate_reserves;
  assign allocate = new_allocates | wait_alloc_go;

  // Released parked access at the head of the release slots. It takes what
  // the new request and the waiting one leave, and its fields were registered
  // when it was read out. It yields to the waiting candidate whether or not
  // that one leaves, which keeps wait_go off its path.
  wire        release_valid;
  wire [1:0]  release_class;
  wire        release_needs_completion;
  wire        release_partial;
  wire [3:0]  release_banks;
  wire        trap_waiting_any;
  reg         s10_release_done;
  wire        release_output_ok;
  wire        release_collision;
  wire        release_go;
  wire        release_doorbell_go;
  wire        release_shadow_go;

  assign release_output_ok = ((release_class == OUTCOME_DOORBELL) & credit_ok)
                           | ((release_class == OUTCOME_SHADOW)
                              & (~release_needs_completion | completion_room)
                              & ~(release_partial & (|(release_banks & bank_busy))));
  wire candidate_doorbell;
  wire candidate_shadow;

  assign candidate_doorbell = candidate_valid & ~candidate_park & (candidate_class == OUTCOME_DOORBELL);
  assign candidate_shadow = candidate_valid & ~candidate_park & (candidate_class == OUTCOME_SHADOW);
  assign release_collision = ((release_class == OUTCOME_DOORBELL) & (new_doorbell_go | candidate_doorbell))
                           | ((release_class == OUTCOME_SHADOW) & (new_shadow_go | candidate_shadow))
                           | (release_needs_completion & (new_reserves | (candidate_valid & candidate_reserves)));
  // After an access has left, a parked trap that waits gets the next release
  // edge, so a stream of accesses cannot hold traps back.
  wire trap_turn;

  assign trap_turn = s10_release_done & trap_waiting_any;
  assign release_go = release_valid & release_output_ok & ~release_collision & ~trap_turn;
  assign release_doorbell_go = release_go & (release_class == OUTCOME_DOORBELL);
  assign release_shadow_go = release_go & (release_class == OUTCOME_SHADOW);

  // Banks that cannot take a partial write in the next cycle: the access
  // dispatched now uses them, and it is a partial write itself or they will
  // merge or hold a buffered word then
  wire [3:0] shadow_hold_next;
  wire [3:0] bank_busy_next;

  assign bank_busy_next = ({4{new_shadow_go}} & new_banks & ({4{new_partial}} | shadow_hold_next))
                        | ({4{wait_shadow_go}} & candidate_banks & ({4{candidate_partial}} | shadow_hold_next))
                        | ({4{release_shadow_go}} & release_banks & ({4{release_partial}} | shadow_hold_next));

  // S10 register of the new request
  wire [168:0] new_payload;

  assign new_payload = {
    s9_count_rule,
    s9_posted,
    s9_attributes,
    s9_traffic_class,
    s9_write,
    s9_shadow_word,
    s9_tag,
    s9_requester,
    s9_byte_enables,
    s9_length,
    s9_offset,
    s9_bar,
    s9_handle,
    s9_data
  };

  reg  [11:0]  s10_function;
  reg  [168:0] s10_payload;
  wire         s10_clk;

  // Payload flops have no reset. Every reader is qualified by a decision flag
  // below, and those keep their reset.
  bdec_clock_gate u_s10_gate (
    .clk         (clk),
    .enable      (s9_valid | s9_slot),
    .test_enable (scan_en),
    .gated_clk   (s10_clk)
  );

  always @(posedge s10_clk) begin
    s10_function <= s9_function;
    s10_payload <= new_payload;
  end

  // Decisions, registered at edge 10
  reg        s10_slot;
  reg        s10_new_doorbell;
  reg        s10_new_shadow;
  reg        s10_new_completion;
  reg        s10_wait_doorbell;
  reg        s10_wait_shadow;
  reg        s10_wait_completion;
  reg        s10_wait_alloc;
  reg [15:0] s10_wait_pick;
  reg        s10_release_doorbell;
  reg        s10_release_shadow;
  // Shadow reads among them, which queue a completion record
  reg        s10_wait_shadow_read;
  reg        s10_release_shadow_read;
  reg        s10_alloc_valid;
  reg        s10_alloc_write;
  reg [11:0] s10_alloc_function;
  reg [6:0]  s10_alloc_index;
  reg        s10_alloc_parked;
  reg [1:0]  s10_alloc_class;
  reg        s10_alloc_trap;
  reg        s10_alloc_doorbell;
  reg [TRACKER_DEPTH-1:0] s10_alloc_onehot;
  reg        s10_alloc_blocked;
  reg        s10_alloc_pred_valid;
  reg [6:0]  s10_alloc_pred;

  always @(posedge clk) begin
    if (reset) begin
      s10_slot <= 1'b0;
      s10_new_doorbell <= 1'b0;
      s10_new_shadow <= 1'b0;
      s10_new_completion <= 1'b0;
      s10_wait_doorbell <= 1'b0;
      s10_wait_shadow <= 1'b0;
      s10_wait_completion <= 1'b0;
      s10_wait_alloc <= 1'b0;
      s10_wait_pick <= 16'd0;
      s10_release_doorbell <= 1'b0;
      s10_release_shadow <= 1'b0;
      s10_wait_shadow_read <= 1'b0;
      s10_release_shadow_read <= 1'b0;
      s10_release_done <= 1'b0;
      s10_alloc_valid <= 1'b0;
      s10_alloc_index <= 7'd0;
      bank_busy <= 4'd0;
      bubble_request <= 1'b0;
      count_unsupported <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      s10_slot <= s9_slot;
      s10_new_doorbell <= new_doorbell_go;
      s10_new_shadow <= new_shadow_go;
      s10_new_completion <= new_completion_go;
      s10_wait_doorbell <= wait_doorbell_go;
      s10_wait_shadow <= wait_shadow_go;
      s10_wait_completion <= wait_completion_go;
      s10_wait_alloc <= wait_alloc_go;
      s10_wait_pick <= candidate_pick;
      s10_release_doorbell <= release_doorbell_go;
      s10_release_shadow <= release_shadow_go;
      s10_wait_shadow_read <= wait_shadow_go & candidate_needs_completion;
      s10_release_shadow_read <= release_shadow_go & release_needs_completion;
      s10_release_done <= release_go;
      s10_alloc_valid <= allocate;
      s10_alloc_index <= free_index;
      bank_busy <= bank_busy_next;
      bubble_request <= (candidate_valid & collision) | (release_valid & release_output_ok & release_collision);
      count_unsupported <= new_unsupported;
      count_dropped <= new_unsupported & s9_posted;
    end
  end

  // Allocation fields, read only with s10_alloc_valid. A new request that
  // parks takes the youngest parked entry of its function as pred, and a
  // waiting one brings its own pred and blocked bit.
  always @(posedge clk) begin
    s10_alloc_write <= new_allocates ? s9_write : candidate_write;
    s10_alloc_function <= new_allocates ? s9_function : candidate_function;
    s10_alloc_parked <= new_allocates ? new_park : candidate_park;
    s10_alloc_class <= new_allocates ? s9_outcome : candidate_class;
    s10_alloc_trap <= new_allocates ? (s9_outcome == OUTCOME_TRAP) : (candidate_class == OUTCOME_TRAP);
    s10_alloc_doorbell <= new_allocates ? (s9_outcome == OUTCOME_DOORBELL) : (candidate_class == OUTCOME_DOORBELL);
    s10_alloc_blocked <= new_allocates ? write_hit_after : candidate_blocked;
    s10_alloc_pred_valid <= new_allocates ? (new_park & tail_valid) : (candidate_park & candidate_pred_valid);
    s10_alloc_pred <= new_allocates ? tail_index : candidate_pred;
  end

  // The allocated entry's index, also kept decoded for the tracker's entry
  // selects
  genvar a;
  generate
    for (a = 0; a < TRACKER_DEPTH; a = a + 1) begin : alloc_select
      always @(posedge clk) begin
        if (reset) begin
          s10_alloc_onehot[a] <= a == 0;
        end else begin
          s10_alloc_onehot[a] <= free_index == a;
        end
      end
    end
  endgenerate

  // S11: fields of the new request and of the waiting one that left
  wire [11:0]  wait_function;
  wire [168:0] wait_payload;

  wire [63:0]  new_data;
  wire [9:0]   new_handle;
  wire [2:0]   new_bar;
  wire [29:0]  new_offset;
  wire [9:0]   new_length;
  wire [7:0]   new_enables;
  wire [15:0]  new_requester;
  wire [7:0]   new_tag;
  wire [9:0]   new_word;
  wire         new_write;
  wire [2:0]   new_traffic_class;
  wire [2:0]   new_attributes;
  wire         new_posted;
  wire [1:0]   new_count_rule;

  assign new_data = s10_payload[63:0];
  assign new_handle = s10_payload[73:64];
  assign new_bar = s10_payload[76:74];
  assign new_offset = s10_payload[106:77];
  assign new_length = s10_payload[116:107];
  assign new_enables = s10_payload[124:117];
  assign new_requester = s10_payload[140:125];
  assign new_tag = s10_payload[148:141];
  assign new_word = s10_payload[158:149];
  assign new_write = s10_payload[159];
  assign new_traffic_class = s10_payload[162:160];
  assign new_attributes = s10_payload[165:163];
  assign new_posted = s10_payload[166];
  assign new_count_rule = s10_payload[168:167];

  wire [63:0]  held_data;
  wire [9:0]   held_handle;
  wire [2:0]   held_bar;
  wire [29:0]  held_offset;
  wire [9:0]   held_length;
  wire [7:0]   held_enables;
  wire [15:0]  held_requester;
  wire [7:0]   held_tag;
  wire [9:0]   held_word;
  wire         held_write;
  wire [2:0]   held_traffic_class;
  wire [2:0]   held_attributes;
  wire         held_posted;
  wire [1:0]   held_count_rule;

  assign held_data = wait_payload[63:0];
  assign held_handle = wait_payload[73:64];
  assign held_bar = wait_payload[76:74];
  assign held_offset = wait_payload[106:77];
  assign held_length = wait_payload[116:107];
  assign held_enables = wait_payload[124:117];
  assign held_requester = wait_payload[140:125];
  assign held_tag = wait_payload[148:141];
  assign held_word = wait_payload[158:149];
  assign held_write = wait_payload[159];
  assign held_traffic_class = wait_payload[162:160];
  assign held_attributes = wait_payload[165:163];
  assign held_posted = wait_payload[166];
  assign held_count_rule = wait_payload[168:167];

  wire [159:0] release_payload;
  wire [11:0]  release_function;
  wire [63:0]  release_data;
  wire [9:0]   release_handle;
  wire [29:0]  release_offset;
  wire [9:0]   release_length;
  wire [7:0]   release_enables;
  wire [15:0]  release_requester;
  wire [7:0]   release_tag;
  wire [9:0]   release_word;
  wire         release_write;

  assign release_data = release_payload[63:0];
  assign release_handle = release_payload[73:64];
  assign release_offset = release_payload[106:77];
  assign release_length = release_payload[116:107];
  assign release_enables = release_payload[124:117];
  assign release_requester = release_payload[140:125];
  assign release_tag = release_payload[148:141];
  assign release_word = release_payload[158:149];
  assign release_write = release_payload[159];

  // Doorbell flit
  wire        doorbell_send;
  wire [63:0] new_flit;
  wire [63:0] held_flit;
  wire [63:0] release_flit;

  assign doorbell_send = s10_new_doorbell | s10_wait_doorbell | s10_release_doorbell;
  assign new_flit = {s10_function, new_offset[21:2], new_data[31:0]};
  assign held_flit = {wait_function, held_offset[21:2], held_data[31:0]};
  assign release_flit = {release_function, release_offset[21:2], release_data[31:0]};

  // Trap descriptor and the tracker entry's completion fields
  wire [63:0]  trap_data;
  wire [9:0]   trap_handle;
  wire [11:0]  trap_function;
  wire [2:0]   trap_bar;
  wire [29:0]  trap_offset;
  wire [9:0]   trap_length;
  wire [7:0]   trap_enables;
  wire [15:0]  trap_requester;
  wire [7:0]   trap_tag;
  wire         trap_write;
  wire [2:0]   trap_traffic_class;
  wire [2:0]   trap_attributes;
  wire [7:0]   alloc_generation;
  wire [191:0] descriptor;

  wire [9:0]   trap_word;

  assign trap_data = s10_wait_alloc ? held_data : new_data;
  assign trap_handle = s10_wait_alloc ? held_handle : new_handle;
  assign trap_function = s10_wait_alloc ? wait_function : s10_function;
  assign trap_bar = s10_wait_alloc ? held_bar : new_bar;
  assign trap_offset = s10_wait_alloc ? held_offset : new_offset;
  assign trap_length = s10_wait_alloc ? held_length : new_length;
  assign trap_enables = s10_wait_alloc ? held_enables : new_enables;
  assign trap_requester = s10_wait_alloc ? held_requester : new_requester;
  assign trap_tag = s10_wait_alloc ? held_tag : new_tag;
  assign trap_write = s10_wait_alloc ? held_write : new_write;
  assign trap_word = s10_wait_alloc ? held_word : new_word;
  assign trap_traffic_class = s10_wait_alloc ? held_traffic_class : new_traffic_class;
  assign trap_attributes = s10_wait_alloc ? held_attributes : new_attributes;

  // An inline request has no handle, so a parked access keeps its traffic
  // class and attributes in the handle field for its completion
  assign descriptor = {
    trap_data,
    (s10_alloc_class == OUTCOME_TRAP) ? trap_handle : {4'd0, trap_attributes, trap_traffic_class},
    trap_function,
    trap_bar,
    trap_offset,
    trap_length,
    trap_enables,
    trap_requester,
    trap_tag,
    trap_write,
    s10_alloc_index,
    alloc_generation,
    (s10_alloc_class == OUTCOME_TRAP) ? 15'd0 : {trap_word, s10_alloc_class, 3'd0}
  };

  // Shadow access; a slot writes its whole word
  wire        shadow_from_wait;
  wire        shadow_from_release;
  wire        shadow_valid;
  wire        shadow_write;
  wire [9:0]  shadow_word;
  wire        shadow_upper;
  wire        shadow_two_dw;
  wire [7:0]  shadow_enables;
  wire [63:0] shadow_data;

  assign shadow_from_wait = s10_wait_shadow;
  assign shadow_from_release = s10_release_shadow;
  assign shadow_valid = s10_new_shadow | s10_wait_shadow | s10_release_shadow;
  assign shadow_write = shadow_from_wait ? held_write
                      : shadow_from_release ? release_write
                      : (s10_slot | new_write);
  assign shadow_word = shadow_from_wait ? held_word
                     : shadow_from_release ? release_word
                     : new_word;
  assign shadow_upper = shadow_from_wait ? held_offset[2]
                      : shadow_from_release ? release_offset[2]
                      : (~s10_slot & new_offset[2]);
  assign shadow_two_dw = shadow_from_wait ? (held_length == 10'd2)
                       : shadow_from_release ? (release_length == 10'd2)
                       : (s10_slot | (new_length == 10'd2));
  assign shadow_enables = shadow_from_wait ? held_enables
                        : shadow_from_release ? release_enables
                        : (s10_slot ? 8'hFF : new_enables);
  assign shadow_data = shadow_from_wait ? held_data
                     : shadow_from_release ? release_data
                     : new_data;

  // Completion record for a shadow read or an unsupported request
  wire        record_from_wait;
  wire        record_valid;
  wire        record_shadow;
  wire        record_write;
  wire [11:0] record_function;
  wire [4:0]  record_address;
  wire [9:0]  record_length;
  wire [7:0]  record_enables;
  wire        record_posted;
  wire [2:0]  record_traffic_class;
  wire [2:0]  record_attributes;
  wire [15:0] record_requester;
  wire [7:0]  record_tag;
  wire [9:0]  record_handle;
  wire [1:0]  record_kind;
  wire [1:0]  record_count_rule;

  wire        record_from_release;

  assign record_from_wait = s10_wait_completion | s10_wait_shadow_read;
  assign record_from_release = s10_release_shadow_read;
  assign record_valid = s10_new_completion | s10_wait_completion
                      | (s10_new_shadow & ~s10_slot & ~new_write)
                      | s10_wait_shadow_read
                      | record_from_release;
  assign record_shadow = record_from_wait ? s10_wait_shadow : (record_from_release | s10_new_shadow);
  assign record_write = record_from_wait ? held_write : (record_from_release ? release_write : new_write);
  assign record_function = record_from_wait ? wait_function : (record_from_release ? release_function : s10_function);
  assign record_address = record_from_wait ? held_offset[6:2] : (record_from_release ? release_offset[6:2] : new_offset[6:2]);
  assign record_length = record_from_wait ? held_length : (record_from_release ? release_length : new_length);
  assign record_enables = record_from_wait ? held_enables : (record_from_release ? release_enables : new_enables);
  assign record_posted = record_from_wait ? held_posted : (~record_from_release & new_posted);
  assign record_traffic_class = record_from_wait ? held_traffic_class
                              : (record_from_release ? release_handle[2:0] : new_traffic_class);
  assign record_attributes = record_from_wait ? held_attributes
                           : (record_from_release ? release_handle[5:3] : new_attributes);
  assign record_requester = record_from_wait ? held_requester : (record_from_release ? release_requester : new_requester);
  assign record_tag = record_from_wait ? held_tag : (record_from_release ? release_tag : new_tag);
  assign record_handle = record_from_wait ? held_handle : (record_from_release ? release_handle : new_handle);
  // A released request is a shadow read
  assign record_count_rule = record_from_wait ? held_count_rule : (record_from_release ? COUNT_READ : new_count_rule);
  // A non-posted request with a handle gets its release and then its
  // unsupported-request completion
  wire record_long;

  assign record_long = (record_length == 10'd0) | (record_length > 10'd2);
  assign record_kind = record_shadow ? KIND_DATA
                     : record_posted ? KIND_RELEASE
                     : (record_write & record_long) ? KIND_RELEASE_UNSUPPORTED
                     : KIND_UNSUPPORTED;

  // Lower address of a memory read: address bits 6:2 and the first enabled
  // byte; 0 for every other request
  wire [6:0] record_lower_address;
  wire [6:0] trap_lower_address;
  wire [1:0] record_first_byte;
  wire [1:0] record_last_byte;
  wire [1:0] trap_last_byte;

  assign record_first_byte = first_byte(record_enables[3:0]);
  assign record_lower_address = (record_count_rule == COUNT_READ) ? {record_address, record_first_byte} : 7'd0;
  assign trap_lower_address = {trap_offset[6:2], first_byte(trap_enables[3:0])};

  // Byte count. A memory read's is 4 bytes a DW less the disabled bytes ahead
  // of the first and after the last enabled byte; an AtomicOp's is its operand
  // size, the payload for FetchAdd and Swap and half of it for CAS; every
  // other request's is 4.
  wire [11:0] record_byte_count;
  wire [11:0] record_read_count;

  assign record_last_byte = last_byte((record_length == 10'd1) ? record_enables[3:0] : record_enables[7:4]);
  assign trap_last_byte = last_byte((trap_length == 10'd1) ? trap_enables[3:0] : trap_enables[7:4]);
  assign record_read_count = {record_length, 2'b00} + {10'd0, record_last_byte} - {10'd0, record_first_byte} - 12'd3;
  assign record_byte_count = (record_count_rule == COUNT_READ) ? record_read_count
                           : (record_count_rule == COUNT_PAYLOAD) ? {record_length, 2'b00}
                           : (record_count_rule == COUNT_HALF) ? {1'b0, record_length, 1'b0}
                           : 12'd4;

  function [1:0] last_byte;
    input [3:0] enables;
    begin
      if (enables[3]) begin
        last_byte = 2'd3;
      end else if (enables[2]) begin
        last_byte = 2'd2;
      end else if (enables[1]) begin
        last_byte = 2'd1;
      end else begin
        last_byte = 2'd0;
      end
    end
  endfunction

  function [1:0] first_byte;
    input [3:0] enables;
    begin
      if (enables[0]) begin
        first_byte = 2'd0;
      end else if (enables[1]) begin
        first_byte = 2'd1;
      end else if (enables[2]) begin
        first_byte = 2'd2;
      end else if (enables[3]) begin
        first_byte = 2'd3;
      end else begin
        first_byte = 2'd0;
      end
    end
  endfunction

  // S11 and S12 registers of the completion path
  reg         s11_valid;
  reg  [73:0] s11_record;
  reg         s12_valid;
  reg  [73:0] s12_record;
  reg  [63:0] s12_data;
  wire [63:0] shadow_read_data;

  always @(posedge clk) begin
    if (reset) begin
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
    end else begin
      s11_valid <= record_valid;
      s12_valid <= s11_valid;
    end
  end

  wire s11_clk;
  wire s12_clk;

  bdec_clock_gate u_s11_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (s11_clk)
  );

  bdec_clock_gate u_s12_gate (
    .clk         (clk),
    .enable      (s11_valid),
    .test_enable (scan_en),
    .gated_clk   (s12_clk)
  );

  // Records without reset, qualified by s11_valid and s12_valid
  always @(posedge s11_clk) begin
    s11_record <= {
      record_attributes,
      record_traffic_class,
      record_byte_count,
      record_handle,
      record_lower_address,
      record_tag,
      record_requester,
      record_function,
      record_length == 10'd2,
      record_kind
    };
  end

  always @(posedge s12_clk) begin
    s12_record <= s11_record;
    s12_data <= (s11_record[1:0] == KIND_DATA) ? shadow_read_data : 64'd0;
  end

  // Record layout of the completion queue
  wire [137:0] dispatch_record;

  assign dispatch_record = {
    s12_record[73:56],
    s12_record[55:46],
    s12_record[45:39],
    s12_record[38:31],
    s12_record[30:15],
    s12_record[14:3],
    s12_record[2],
    s12_record[1:0],
    s12_data
  };

  // Tracker
  wire        retire_valid;
  wire        retire_write;
  wire [6:0]  retire_index;
  wire [TRACKER_DEPTH-1:0] retire_onehot;
  wire [11:0] retire_function;
  wire        retire_others;
  wire [6:0]  lookup_index;
  wire [TRACKER_DEPTH-1:0] lookup_onehot;
  wire        lookup_pending;
  wire        lookup_write;
  wire [7:0]  lookup_generation;
  wire [11:0] lookup_function;
  wire [15:0] lookup_requester;
  wire [7:0]  lookup_tag;
  wire [6:0]  lookup_lower_address;
  wire        lookup_two_dw;
  wire [1:0]  lookup_last_byte;
  wire [2:0]  lookup_traffic_class;
  wire [2:0]  lookup_attributes;
  wire        taken_valid;
  wire [6:0]  taken_index;
  wire        access_ready;
  wire [6:0]  access_index;
  wire        unpark_valid;
  wire [6:0]  unpark_index;
  wire        unpark_write;
  wire        unpark_blocked;
  wire        trap_release;
  wire [6:0]  release_entry;
  wire        fetch;

  bdec_tracker #(
    .DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .check_function      (s9_function),
    .next_check_function (s8_function),
    .write_hit_after     (write_hit_after),
    .park_hit_after      (park_hit_after),
    .tail_valid          (tail_valid),
    .tail_index          (tail_index),
    .free_index          (free_index),
    .full                (tracker_full),
    .alloc_valid         (s10_alloc_valid),
    .alloc_index         (s10_alloc_index),
    .alloc_onehot        (s10_alloc_onehot),
    .alloc_write         (s10_alloc_write),
    .alloc_function      (s10_alloc_function),
    .alloc_parked        (s10_alloc_parked),
    .alloc_trap          (s10_alloc_trap),
    .alloc_doorbell      (s10_alloc_doorbell),
    .alloc_blocked       (s10_alloc_blocked),
    .alloc_pred_valid    (s10_alloc_pred_valid),
    .alloc_pred          (s10_alloc_pred),
    .alloc_requester     (trap_requester),
    .alloc_tag           (trap_tag),
    .alloc_lower_address (trap_lower_address),
    .alloc_two_dw        (trap_length == 10'd2),
    .alloc_last_byte     (trap_last_byte),
    .alloc_traffic_class (trap_traffic_class),
    .alloc_attributes    (trap_attributes),
    .alloc_generation    (alloc_generation),
    .retire_valid        (retire_valid),
    .retire_write        (retire_write),
    .retire_index        (retire_index),
    .retire_onehot       (retire_onehot),
    .retire_function     (retire_function),
    .retire_others       (retire_others),
    .taken_valid         (taken_valid),
    .taken_index         (taken_index),
    .access_ready        (access_ready),
    .access_index        (access_index),
    .fetch               (fetch),
    .trap_waiting_any    (trap_waiting_any),
    .doorbell_room       (credit_ok),
    .completion_room     (completion_room),
    .access_done         (s10_release_done),
    .access_done_index   (release_entry),
    .unpark_valid        (unpark_valid),
    .unpark_index        (unpark_index),
    .unpark_write        (unpark_write),
    .unpark_blocked      (unpark_blocked),
    .trap_release        (trap_release),
    .read_index          (lookup_index),
    .read_onehot         (lookup_onehot),
    .read_pending        (lookup_pending),
    .read_write          (lookup_write),
    .read_generation     (lookup_generation),
    .read_function       (lookup_function),
    .read_requester      (lookup_requester),
    .read_tag            (lookup_tag),
    .read_lower_address  (lookup_lower_address),
    .read_two_dw         (lookup_two_dw),
    .read_last_byte      (lookup_last_byte),
    .read_traffic_class  (lookup_traffic_class),
    .read_attributes     (lookup_attributes)
  );

  // Wait queue
  bdec_wait_queue u_wait_queue (
    .clk                        (clk),
    .reset                      (reset),
    .scan_en                    (scan_en),
    .new_valid                  (s9_valid),
    .new_function               (s9_function),
    .next_function              (s8_function),
    .new_ordered                (new_ordered),
    .new_class                  (s9_outcome),
    .new_write                  (s9_write),
    .new_needs_completion       (new_needs_completion),
    .new_partial                (new_partial),
    .new_banks                  (new_banks),
    .new_tracker_blocked        (write_hit_after),
    .new_pred_valid             (tail_valid & new_ordered),
    .new_pred                   (tail_index),
    .new_payload                (new_payload),
    .function_hit               (function_hit),
    .insert                     (new_wait),
    .leave                      (wait_go),
    .credit_ok                  (credit_ok),
    .completion_room            (completion_room),
    .tracker_full               (tracker_full),
    .bank_busy                  (bank_busy),
    .free_index                 (free_index),
    .retire_write               (retire_valid & retire_write),
    .retire_function            (retire_function),
    .retire_others              (retire_others),
    .unpark_valid               (unpark_valid),
    .unpark_index               (unpark_index),
    .unpark_write               (unpark_write),
    .unpark_blocked             (unpark_blocked),
    .candidate_valid            (candidate_valid),
    .candidate_class            (candidate_class),
    .candidate_write            (candidate_write),
    .candidate_needs_completion (candidate_needs_completion),
    .candidate_partial          (candidate_partial),
    .candidate_banks            (candidate_banks),
    .candidate_function         (candidate_function),
    .candidate_park             (candidate_park),
    .candidate_blocked          (candidate_blocked),
    .candidate_pred_valid       (candidate_pred_valid),
    .candidate_pred             (candidate_pred),
    .candidate_pick             (candidate_pick),
    .read_pick                  (s10_wait_pick),
    .read_function              (wait_function),
    .read_payload               (wait_payload),
    .wait_free                  (wait_free)
  );

  // Doorbell link
  bdec_doorbell_link u_doorbell_link (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .db_credit (db_credit),
    .consume   (new_doorbell_go | wait_doorbell_go | release_doorbell_go),
    .credit_ok (credit_ok),
    .send      (doorbell_send),
    .flit      (s10_wait_doorbell ? held_flit : (s10_release_doorbell ? release_flit : new_flit)),
    .db_valid  (db_valid),
    .db_data   (db_data)
  );

  // Release of a parked access. The tracker offers the lowest ready entry and
  // its word is read into the next of four release slots, which leave at S10
  // in the order they were read. An entry is freed at the edge after it leaves,
  // the edge of its release event. Four slots let one access leave per cycle,
  // because a read decided from registered state arrives three edges later.
  localparam RELEASE_SLOTS = 4;

  reg  [2:0]   release_used;
  reg  [1:0]   select_slot;
  reg  [1:0]   arrive_slot;
  reg  [1:0]   head_slot;
  reg  [1:0]   s10_release_slot;
  wire         read_claim;
  wire         fetch_valid;
  wire [191:0] fetch_data;

  assign fetch = access_ready & (release_used != RELEASE_SLOTS) & ~read_claim;

  always @(posedge clk) begin
    if (reset) begin
      release_used <= 3'd0;
      select_slot <= 2'd0;
      arrive_slot <= 2'd0;
      head_slot <= 2'd0;
    end else begin
      release_used <= release_used + {2'd0, fetch} - {2'd0, release_go};
      if (fetch) begin
        select_slot <= select_slot + 2'd1;
      end
      if (fetch_valid) begin
        arrive_slot <= arrive_slot + 2'd1;
      end
      if (release_go) begin
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    s10_release_slot <= head_slot;
  end

  // Slot fields, loaded from the word
  wire [9:0]  fetch_word;
  wire [1:0]  fetch_class;
  wire        fetch_write;
  wire [29:0] fetch_offset;
  wire [9:0]  fetch_length;
  wire [7:0]  fetch_enables;
  wire        fetch_straddle;
  wire        fetch_full;
  wire [1:0]  fetch_upper_bank;

  assign fetch_word = fetch_data[14:5];
  assign fetch_class = fetch_data[4:3];
  assign fetch_write = fetch_data[30];
  assign fetch_offset = fetch_data[102:73];
  assign fetch_length = fetch_data[72:63];
  assign fetch_enables = fetch_data[62:55];
  assign fetch_straddle = (fetch_length == 10'd2) & fetch_offset[2];
  assign fetch_full = (fetch_length == 10'd2) & ~fetch_offset[2] & (fetch_enables == 8'hFF);
  assign fetch_upper_bank = fetch_word[1:0] + 2'd1;

  wire [RELEASE_SLOTS-1:0]     slot_full;
  wire [RELEASE_SLOTS*2-1:0]   slot_classes;
  wire [RELEASE_SLOTS-1:0]     slot_needs;
  wire [RELEASE_SLOTS-1:0]     slot_partials;
  wire [RELEASE_SLOTS*4-1:0]   slot_banks;
  wire [RELEASE_SLOTS*12-1:0]  slot_functions;
  wire [RELEASE_SLOTS*160-1:0] slot_payloads;
  wire [RELEASE_SLOTS*7-1:0]   slot_entries;

  genvar r;
  generate
    for (r = 0; r < RELEASE_SLOTS; r = r + 1) begin : slot
      reg         full_bit;
      reg  [1:0]  class_bits;
      reg         needs_bit;
      reg         partial_bit;
      reg  [3:0]  bank_bits;
      reg  [11:0] function_bits;
      reg  [159:0] payload_bits;
      reg  [6:0]  entry_bits;
      wire        load;
      wire        slot_clk;

      assign load = fetch_valid & (arrive_slot == r);

      always @(posedge clk) begin
        if (reset) begin
          full_bit <= 1'b0;
        end else if (load) begin
          full_bit <= 1'b1;
        end else if (release_go & (head_slot == r)) begin
          full_bit <= 1'b0;
        end
      end

      // Entry index from the read decision, fields from the word. Neither has
      // a reset, and both are read only with full_bit or the S10 flags.
      always @(posedge clk) begin
        if (fetch & (select_slot == r)) begin
          entry_bits <= access_index;
        end
      end

      bdec_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        class_bits <= fetch_class;
        function_bits <= fetch_data[117:106];
        needs_bit <= (fetch_class == OUTCOME_SHADOW) & ~fetch_write;
        partial_bit <= (fetch_class == OUTCOME_SHADOW) & fetch_write & ~fetch_full;
        bank_bits <= (4'd1 << fetch_word[1:0])
                   | (((fetch_class == OUTCOME_SHADOW) & fetch_straddle) ? (4'd1 << fetch_upper_bank) : 4'd0);
        payload_bits <= {
          fetch_write,
          fetch_word,
          fetch_data[38:31],
          fetch_data[54:39],
          fetch_enables,
          fetch_length,
          fetch_offset,
          3'd0,
          fetch_data[127:118],
          fetch_data[191:128]
        };
      end

      assign slot_full[r] = full_bit;
      assign slot_classes[2*r +: 2] = class_bits;
      assign slot_needs[r] = needs_bit;
      assign slot_partials[r] = partial_bit;
      assign slot_banks[4*r +: 4] = bank_bits;
      assign slot_functions[12*r +: 12] = function_bits;
      assign slot_payloads[160*r +: 160] = payload_bits;
      assign slot_entries[7*r +: 7] = entry_bits;
    end
  endgenerate

  // Head slot at S10, and the slot that left at the last edge in S11
  assign release_valid = slot_full[head_slot];
  assign release_class = slot_classes[2*head_slot +: 2];
  assign release_needs_completion = slot_needs[head_slot];
  assign release_partial = slot_partials[head_slot];
  assign release_banks = slot_banks[4*head_slot +: 4];
  assign release_function = slot_functions[12*s10_release_slot +: 12];
  assign release_payload = slot_payloads[160*s10_release_slot +: 160];
  assign release_entry = slot_entries[7*s10_release_slot +: 7];

  // Trap storage and queue
  bdec_trap_queue #(
    .DEPTH (TRACKER_DEPTH)
  ) u_trap_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write         (s10_alloc_valid),
    .write_index   (s10_alloc_index),
    .word          (descriptor),
    .push_new      (s10_alloc_valid & ~s10_alloc_parked),
    .push_release  (trap_release),
    .release_index (unpark_index),
    .fetch         (fetch),
    .fetch_index   (access_index),
    .fetch_valid   (fetch_valid),
    .fetch_data    (fetch_data),
    .read_claim    (read_claim),
    .trap_valid    (trap_valid),
    .trap_ready    (trap_ready),
    .trap_desc     (trap_desc),
    .taken_valid   (taken_valid),
    .taken_index   (taken_index)
  );

  // Shadow pool
  bdec_shadow_pool u_shadow_pool (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .access_valid       (shadow_valid),
    .access_write       (shadow_write),
    .access_word        (shadow_word),
    .access_upper       (shadow_upper),
    .access_two_dw      (shadow_two_dw),
    .access_enables     (shadow_enables),
    .access_data        (shadow_data),
    .hold_next          (shadow_hold_next),
    .read_data          (shadow_read_data)
  );

  // Firmware responses
  wire         response_reserve;
  wire         response_completion_valid;
  wire [137:0] response_completion_record;

  bdec_response_port #(
    .DEPTH (TRACKER_DEPTH)
  ) u_response_port (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .fwr_valid            (fwr_valid),
    .fwr_ready            (fwr_ready),
    .fwr_data             (fwr_data),
    .response_room        (response_room),
    .reserve              (response_reserve),
    .lookup_index         (lookup_index),
    .lookup_onehot        (lookup_onehot),
    .lookup_pending       (lookup_pending),
    .lookup_write         (lookup_write),
    .lookup_generation    (lookup_generation),
    .lookup_function      (lookup_function),
    .lookup_requester     (lookup_requester),
    .lookup_tag           (lookup_tag),
    .lookup_lower_address (lookup_lower_address),
    .lookup_two_dw        (lookup_two_dw),
    .lookup_last_byte     (lookup_last_byte),
    .lookup_traffic_class (lookup_traffic_class),
    .lookup_attributes    (lookup_attributes),
    .retire_valid         (retire_valid),
    .retire_write         (retire_write),
    .retire_index         (retire_index),
    .retire_onehot        (retire_onehot),
    .retire_function      (retire_function),
    .completion_valid     (response_completion_valid),
    .completion_record    (response_completion_record),
    .bad_response         (count_bad_response)
  );

  // Completion queue
  bdec_completion_queue u_completion_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .reserve_dispatch (new_reserves | wait_reserves | (release_go & release_needs_completion)),
    .reserve_response (response_reserve),
    .dispatch_room    (completion_room),
    .response_room    (response_room),
    .dispatch_valid   (s12_valid),
    .dispatch_record  (dispatch_record),
    .response_valid   (response_completion_valid),
    .response_record  (response_completion_record),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_hdr          (cpl_hdr),
    .cpl_data         (cpl_data)
  );

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(s9_valid && s9_slot)) else $error("request and slot in one S10 cycle");
      assert ({1'b0, new_shadow_go} + {1'b0, wait_shadow_go} + {1'b0, release_shadow_go} <= 2'd1) else $error("two shadow accesses in one cycle");
      assert ({1'b0, new_doorbell_go} + {1'b0, wait_doorbell_go} + {1'b0, release_doorbell_go} <= 2'd1) else $error("two doorbells in one cycle");
      assert (!(new_allocates && wait_alloc_go)) else $error("two allocations in one cycle");
      assert ({1'b0, new_reserves} + {1'b0, wait_reserves} + {1'b0, release_go & release_needs_completion} <= 2'd1) else $error("two completion reservations in one cycle");
      assert (!(allocate && tracker_full)) else $error("tracker entry allocated while full");
      assert (!(new_park && new_go)) else $error("request both parked and dispatched");
      assert (new_allocates == (new_trap_go | new_park)) else $error("allocation select differs from the decision");
      assert (!(fetch_valid && slot_full[arrive_slot])) else $error("release slot loaded while full");
      assert (release_used <= RELEASE_SLOTS) else $error("release slots overrun");
      assert (s10_wait_shadow_read == (s10_wait_shadow & ~held_write)) else $error("waiting shadow read flag differs from the entry");
      assert (s10_release_shadow_read == (s10_release_shadow & ~release_write)) else $error("released shadow read flag differs from the slot");
      assert (!s10_alloc_valid || (s10_alloc_trap == (s10_alloc_class == OUTCOME_TRAP)
                                   && s10_alloc_doorbell == (s10_alloc_class == OUTCOME_DOORBELL))) else $error("allocation class flags differ from the class");
    end
  end

endmodule
