// Request ingress and lookup pipeline, S0 to S9
//
// Each request walks the 8 x 8 x 8 x 4 range tree (L0 and L1 keys in flops, L2
// and L3 in SRAM), reads and corrects its range words, classes its offset by
// the window profile and leaves S9 with its outcome. The pipeline never stalls.
// A table write enters S0 as a slot instead of a request and writes each table
// as it passes that table's stage, so requests ahead of it see the old contents
// and those behind it the new.
module bdec_lookup (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [127:0] req_hdr,
  input  wire [63:0]  req_data,
  input  wire [9:0]   req_handle,
  input  wire         slot_request,
  output wire         slot_grant,
  input  wire [3:0]   slot_table,
  input  wire [15:0]  slot_index,
  input  wire [255:0] slot_data,
  input  wire         enable,
  input  wire         raw_check,
  input  wire [51:0]  aperture_base,
  input  wire [51:0]  aperture_mask,
  output reg  [1:0]   count_corrected,
  output reg  [1:0]   count_uncorrectable,
  input  wire [4:0]   wait_free,
  input  wire         bubble_request,
  output reg  [11:0]  s8_function,
  output reg          s9_valid,
  output reg          s9_slot,
  output reg  [1:0]   s9_outcome,
  output reg          s9_write,
  output reg  [11:0]  s9_function,
  output reg  [2:0]   s9_bar,
  output reg  [29:0]  s9_offset,
  output reg  [9:0]   s9_length,
  output reg  [7:0]   s9_byte_enables,
  output reg  [15:0]  s9_requester,
  output reg  [7:0]   s9_tag,
  output reg  [63:0]  s9_data,
  output reg  [9:0]   s9_handle,
  output reg  [9:0]   s9_shadow_word,
  output reg          s9_posted,
  output reg  [2:0]   s9_traffic_class,
  output reg  [2:0]   s9_attributes,
  output reg  [1:0]   s9_count_rule
);

  localparam [3:0] TABLE_L0         = 4'd0;
  localparam [3:0] TABLE_L1         = 4'd1;
  localparam [3:0] TABLE_L2         = 4'd2;
  localparam [3:0] TABLE_L3         = 4'd3;
  localparam [3:0] TABLE_LIMIT      = 4'd4;
  localparam [3:0] TABLE_ATTRIBUTES = 4'd5;
  localparam [3:0] TABLE_PROFILE    = 4'd6;
  localparam [3:0] TABLE_SHADOW     = 4'd7;

  // Byte count rules of a completion
  localparam [1:0] COUNT_READ    = 2'd0;
  localparam [1:0] COUNT_FOUR    = 2'd1;
  localparam [1:0] COUNT_PAYLOAD = 2'd2;
  localparam [1:0] COUNT_HALF    = 2'd3;

  localparam PAYLOAD_BITS = 139;
  localparam LATE_BITS = 129;

  // Table selects of the slot (stable while the slot is in flight)
  wire slot_l0;
  wire slot_l1;
  wire slot_l2;
  wire slot_l3;
  wire slot_limit;
  wire slot_attributes;
  wire slot_profile;
  wire slot_shadow;

  assign slot_l0 = slot_table == TABLE_L0;
  assign slot_l1 = slot_table == TABLE_L1;
  assign slot_l2 = slot_table == TABLE_L2;
  assign slot_l3 = slot_table == TABLE_L3;
  assign slot_limit = slot_table == TABLE_LIMIT;
  assign slot_attributes = slot_table == TABLE_ATTRIBUTES;
  assign slot_profile = slot_table == TABLE_PROFILE;
  assign slot_shadow = slot_table == TABLE_SHADOW;

  // Ingress and S0
  wire         issue;
  wire [189:0] head;

  bdec_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_hdr        (req_hdr),
    .req_data       (req_data),
    .req_handle     (req_handle),
    .slot_request   (slot_request),
    .slot_grant     (slot_grant),
    .wait_free      (wait_free),
    .bubble_request (bubble_request),
    .s9_valid       (s9_valid),
    .issue          (issue),
    .head           (head)
  );

  wire [2:0]  head_attributes;
  wire [2:0]  head_traffic_class;
  wire [9:0]  head_handle;
  wire [63:0] head_data;
  wire        head_write;
  wire [4:0]  head_type;
  wire [9:0]  head_length;
  wire [15:0] head_requester;
  wire [7:0]  head_tag;
  wire [7:0]  head_byte_enables;
  wire [61:0] head_address;

  assign head_attributes = head[189:187];
  assign head_traffic_class = head[186:184];
  assign head_handle = head[183:174];
  assign head_data = head[173:110];
  assign head_write = head[109];
  assign head_type = head[108:104];
  assign head_length = head[103:94];
  assign head_requester = head[93:78];
  assign head_tag = head[77:70];
  assign head_byte_enables = head[69:62];
  assign head_address = head[61:0];

  // Header checks
  wire head_inline;
  wire head_long_read;
  wire head_unsupported;
  wire head_doorbell_form;
  wire head_posted;

  assign head_inline = (head_length == 10'd1) | (head_length == 10'd2);
  assign head_long_read = ~head_write & ~head_inline;
  assign head_unsupported = ~enable | (head_type != 5'd0) | head_long_read;
  assign head_doorbell_form = head_write & (head_length == 10'd1) & (head_byte_enables[3:0] == 4'hF);

  // Memory writes and messages (type 10xxx) take no completion
  assign head_posted = (head_write & (head_type == 5'd0)) | (head_type[4:3] == 2'b10);

  // Byte count and lower address of the request's completion: the memory-read
  // rule for types 0 and 1 without data, the operand size for an AtomicOp
  // (the payload for FetchAdd and Swap, half of it for CAS), else 4 bytes
  wire [1:0] head_count_rule;

  assign head_count_rule = (~head_write & (head_type[4:1] == 4'd0)) ? COUNT_READ
                         : (head_write & ((head_type == 5'h0C) | (head_type == 5'h0D))) ? COUNT_PAYLOAD
                         : (head_write & (head_type == 5'h0E)) ? COUNT_HALF
                         : COUNT_FOUR;

  // Fields that ride along to S9, lowest first: the three header checks,
  // address bits 11:2 (folded into the offset at S6), write, length, byte
  // enables, requester, tag, data, handle, traffic class, attributes, the
  // posted bit and the byte count rule
  wire [63:0]             carried_data;
  wire [PAYLOAD_BITS-1:0] head_payload;

  // A slot's low data bits enter the data field here, beside the table port,
  // and ride to S9 with the pipeline. Taking them at S9 instead would need a
  // wire across the strip within one cycle.
  assign carried_data = slot_grant ? slot_data[63:0] : head_data;

  assign head_payload = {head_count_rule, head_posted, head_attributes, head_traffic_class, head_handle, carried_data, head_tag, head_requester, head_byte_enables,
                         head_length, head_write, head_address[9:0],
                         head_doorbell_form, head_inline, head_unsupported};

  // S1: aperture, page and L0 search. The aperture is aligned to its size, so
  // the check is a masked compare and the page a bit slice.
  wire [31:0] head_page;
  wire        head_in_aperture;

  assign head_page = head_address[41:10] & ~aperture_mask[31:0];
  assign head_in_aperture = ~|((head_address[61:10] ^ aperture_base) & aperture_mask);

  wire [255:0] l0_keys;
  wire [7:0]   l0_select;
  wire [2:0]   l0_index;
  wire         l0_found;

  bdec_key_search #(
    .KEYS       (8),
    .INDEX_BITS (3)
  ) u_l0_search (
    .keys   (l0_keys),
    .page   (head_page),
    .select (l0_select),
    .index  (l0_index),
    .found  (l0_found)
  );

  reg                    s1_valid;
  reg                    s1_slot;
  reg [31:0]             s1_page;
  reg [7:0]              s1_l0_select;
  reg [2:0]              s1_l0_index;
  reg                    s1_found;
  reg [PAYLOAD_BITS-1:0] s1_payload;

  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_slot <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_slot <= slot_grant;
    end
  end

  always @(posedge clk) begin
    s1_page <= head_page;
    s1_l0_select <= l0_select;
    s1_l0_index <= l0_index;
    s1_found <= head_in_aperture & l0_found;
    s1_payload <= head_payload;
  end

  // L0 and L1 key flops, written by the slot at S1 and S2 (no reset)
  wire [2047:0] l1_keys;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : l0_key
      wire       key_clk;
      reg [31:0] key;

      bdec_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (slot_grant & slot_l0 & (slot_index[2:0] == i)),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      always @(posedge key_clk) begin
        key <= slot_data[31:0];
      end

      assign l0_keys[32*i +: 32] = key;
    end

    // Key 0 of a node never changes the search result, because no match
    // also picks index 0, so it has no flops
    for (i = 0; i < 64; i = i + 1) begin : l1_key
      if (i % 8 == 0) begin : unused
        assign l1_keys[32*i +: 32] = 32'd0;
      end else begin : stored
        wire       key_clk;
        reg [31:0] key;

        bdec_clock_gate u_key_gate (
          .clk         (clk),
          .enable      (s1_slot & slot_l1 & (slot_index[5:0] == i)),
          .test_enable (scan_en),
          .gated_clk   (key_clk)
        );

        always @(posedge key_clk) begin
          key <= slot_data[31:0];
        end

        assign l1_keys[32*i +: 32] = key;
      end
    end
  endgenerate

  // S2: the L0 child selects one L1 node, then L1 search and L2 read
  wire [255:0] l1_node;

  generate
    for (i = 0; i < 256; i = i + 1) begin : l1_node_bit
      wire [7:0] candidates;
      genvar p;
      for (p = 0; p < 8; p = p + 1) begin : node
        assign candidates[p] = s1_l0_select[p] & l1_keys[256*p + i];
      end
      assign l1_node[i] = |candidates;
    end
  endgenerate

  wire [2:0] l1_index;

  bdec_key_search #(
    .KEYS       (8),
    .INDEX_BITS (3)
  ) u_l1_search (
    .keys   (l1_node),
    .page   (s1_page),
    .select (),
    .index  (l1_index),
    .found  ()
  );

  wire         l2_enable;
  wire         l2_write;
  wire [5:0]   l2_address;
  wire [255:0] l2_word;

  assign l2_enable = s1_valid | (s1_slot & slot_l2);
  assign l2_write = s1_slot & slot_l2;
  assign l2_address = s1_slot ? slot_index[5:0] : {s1_l0_index, l1_index};

  bdec_sram_64x256 u_l2 (
    .clk        (clk),
    .enable     (l2_enable),
    .write      (l2_write),
    .address    (l2_address),
    .write_data (slot_data),
    .read_data  (l2_word)
  );

  reg                    s2_valid;
  reg                    s2_slot;
  reg [31:0]             s2_page;
  reg [5:0]              s2_node;
  reg                    s2_found;
  reg [PAYLOAD_BITS-1:0] s2_payload;

  always @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_slot <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_slot <= s1_slot;
    end
  end

  always @(posedge clk) begin
    s2_page <= s1_page;
    s2_node <= {s1_l0_index, l1_index};
    s2_found <= s1_found;
    s2_payload <= s1_payload;
  end

  // S3: L2 search, L3 node address
  wire [2:0] l2_index;

  bdec_key_search #(
    .KEYS       (8),
    .INDEX_BITS (3)
  ) u_l2_search (
    .keys   (l2_word),
    .page   (s2_page),
    .select (),
    .index  (l2_index),
    .found  ()
  );

  reg                    s3_valid;
  reg                    s3_slot;
  reg [31:0]             s3_page;
  reg [8:0]              s3_node;
  reg                    s3_found;
  reg [PAYLOAD_BITS-1:0] s3_payload;

  always @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_slot <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_slot <= s2_slot;
    end
  end

  always @(posedge clk) begin
    s3_page <= s2_page;
    s3_node <= {s2_node, l2_index};
    s3_found <= s2_found;
    s3_payload <= s2_payload;
  end

  // S4: transport to the L3 banks, which hold even and odd nodes
  wire         l3_even_enable;
  wire         l3_odd_enable;
  wire         l3_write;
  wire [7:0]   l3_address;
  wire [127:0] l3_even_word;
  wire [127:0] l3_odd_word;

  assign l3_even_enable = (s3_valid & ~s3_node[0]) | (s3_slot & slot_l3 & ~slot_index[0]);
  assign l3_odd_enable = (s3_valid & s3_node[0]) | (s3_slot & slot_l3 & slot_index[0]);
  assign l3_write = s3_slot & slot_l3;
  assign l3_address = s3_slot ? slot_index[8:1] : s3_node[8:1];

  bdec_sram_256x128 u_l3_even (
    .clk        (clk),
    .enable     (l3_even_enable),
    .write      (l3_write),
    .address    (l3_address),
    .write_data (slot_data[127:0]),
    .read_data  (l3_even_word)
  );

  bdec_sram_256x128 u_l3_odd (
    .clk        (clk),
    .enable     (l3_odd_enable),
    .write      (l3_write),
    .address    (l3_address),
    .write_data (slot_data[127:0]),
    .read_data  (l3_odd_word)
  );

  reg                    s4_valid;
  reg                    s4_slot;
  reg [31:0]             s4_page;
  reg [8:0]              s4_node;
  reg                    s4_found;
  reg [PAYLOAD_BITS-1:0] s4_payload;

  always @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_slot <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_slot <= s3_slot;
    end
  end

  always @(posedge clk) begin
    s4_page <= s3_page;
    s4_node <= s3_node;
    s4_found <= s3_found;
    s4_payload <= s3_payload;
  end

  // S5: L3 search on the selected bank, range index and base key
  wire [127:0] l3_word;
  wire [3:0]   l3_select;
  wire [1:0]   l3_index;

  assign l3_word = s4_node[0] ? l3_odd_word : l3_even_word;

  bdec_key_search #(
    .KEYS       (4),
    .INDEX_BITS (2)
  ) u_l3_search (
    .keys   (l3_word),
    .page   (s4_page),
    .select (l3_select),
    .index  (l3_index),
    .found  ()
  );

  // Only the low 18 bits of the base reach the 30-bit offset. The base is
  // selected in S6, which keeps the select off the compare path.
  wire [71:0] l3_keys_low;

  assign l3_keys_low = {l3_word[113:96], l3_word[81:64], l3_word[49:32], l3_word[17:0]};

  reg                    s5_valid;
  reg                    s5_slot;
  reg [31:0]             s5_page;
  reg [10:0]             s5_range;
  reg [71:0]             s5_keys_low;
  reg [3:0]              s5_select;
  reg                    s5_found;
  reg [PAYLOAD_BITS-1:0] s5_payload;

  always @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s5_slot <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_slot <= s4_slot;
    end
  end

  always @(posedge clk) begin
    s5_page <= s4_page;
    s5_range <= {s4_node, l3_index};
    s5_keys_low <= l3_keys_low;
    s5_select <= l3_select;
    s5_found <= s4_found;
    s5_payload <= s4_payload;
  end

  // S6: range words read, offset page
  wire [6:0]  computed_check;
  wire [38:0] range_write_word;

  bdec_secded_encode u_encode (
    .data  (slot_data[31:0]),
    .check (computed_check)
  );

  // RAW_CHECK takes the check bits from the second body flit to plant errors
  assign range_write_word = {raw_check ? slot_data[38:32] : computed_check, slot_data[31:0]};

  wire        limit_enable;
  wire        limit_write;
  wire        attributes_enable;
  wire        attributes_write;
  wire [10:0] range_address;
  wire [38:0] limit_word;
  wire [38:0] attributes_word;

  assign limit_enable = s5_valid | (s5_slot & slot_limit);
  assign limit_write = s5_slot & slot_limit;
  assign attributes_enable = s5_valid | (s5_slot & slot_attributes);
  assign attributes_write = s5_slot & slot_attributes;
  assign range_address = s5_slot ? slot_index[10:0] : s5_range;

  bdec_sram_2048x39 u_limit (
    .clk        (clk),
    .enable     (limit_enable),
    .write      (limit_write),
    .address    (range_address),
    .write_data (range_write_word),
    .read_data  (limit_word)
  );

  bdec_sram_2048x39 u_attributes (
    .clk        (clk),
    .enable     (attributes_enable),
    .write      (attributes_write),
    .address    (range_address),
    .write_data (range_write_word),
    .read_data  (attributes_word)
  );

  wire [17:0] range_base;
  wire [17:0] offset_page;

  assign range_base = ({18{s5_select[0]}} & s5_keys_low[17:0])
                    | ({18{s5_select[1]}} & s5_keys_low[35:18])
                    | ({18{s5_select[2]}} & s5_keys_low[53:36])
                    | ({18{s5_select[3]}} & s5_keys_low[71:54]);
  assign offset_page = s5_page[17:0] - range_base;

  reg                    s6_valid;
  reg                    s6_slot;
  reg [31:0]             s6_page;
  reg [29:0]             s6_offset;
  reg                    s6_found;
  reg [LATE_BITS-1:0]    s6_payload;

  always @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
      s6_slot <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_slot <= s5_slot;
    end
  end

  always @(posedge clk) begin
    s6_page <= s5_page;
    s6_offset <= {offset_page, s5_payload[12:3], 2'b00};
    s6_found <= s5_found;
    s6_payload <= {s5_payload[138:13], s5_payload[2:0]};
  end

  // S7: SEC-DED correction
  wire [31:0] limit_data;
  wire        limit_single;
  wire        limit_double;
  wire [31:0] attributes_data;
  wire        attributes_single;
  wire        attributes_double;

  bdec_secded_decode u_limit_decode (
    .word         (limit_word),
    .data         (limit_data),
    .single_error (limit_single),
    .double_error (limit_double)
  );

  bdec_secded_decode u_attributes_decode (
    .word         (attributes_word),
    .data         (attributes_data),
    .single_error (attributes_single),
    .double_error (attributes_double)
  );

  reg                    s7_valid;
  reg                    s7_slot;
  reg [31:0]             s7_page;
  reg [29:0]             s7_offset;
  reg [31:0]             s7_limit;
  reg [31:0]             s7_attributes;
  reg                    s7_limit_single;
  reg                    s7_limit_double;
  reg                    s7_attributes_single;
  reg                    s7_attributes_double;
  reg                    s7_found;
  reg [LATE_BITS-1:0]    s7_payload;

  always @(posedge clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
      s7_slot <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_slot <= s6_slot;
    end
  end

  always @(posedge clk) begin
    s7_page <= s6_page;
    s7_offset <= s6_offset;
    s7_limit <= limit_data;
    s7_attributes <= attributes_data;
    s7_limit_single <= limit_single;
    s7_limit_double <= limit_double;
    s7_attributes_single <= attributes_single;
    s7_attributes_double <= attributes_double;
    s7_found <= s6_found;
    s7_payload <= s6_payload;
  end

  // Error counts for the table port, summed from the registered flags so that
  // the adder and the wire toward the counters stay off the macro read path.
  // Only requests that reached a range count.
  wire counted;

  assign counted = s7_valid & s7_found;

  always @(posedge clk) begin
    if (reset) begin
      count_corrected <= 2'd0;
      count_uncorrectable <= 2'd0;
    end else begin
      count_corrected <= {1'b0, counted & s7_limit_single} + {1'b0, counted & s7_attributes_single};
      count_uncorrectable <= {1'b0, counted & s7_limit_double} + {1'b0, counted & s7_attributes_double};
    end
  end

  // S8: limit and BAR check, classifier read
  wire [11:0] range_function;
  wire [2:0]  range_bar;
  wire [5:0]  range_profile;
  wire [9:0]  range_shadow_base;
  wire        range_valid;
  wire        hit;

  assign range_function = s7_attributes[11:0];
  assign range_bar = s7_attributes[14:12];
  assign range_profile = s7_attributes[20:15];
  assign range_shadow_base = s7_attributes[30:21];
  assign range_valid = s7_attributes[31];
  assign hit = s7_found & ~s7_limit_double & ~s7_attributes_double & range_valid & (range_bar <= 3'd5) & (s7_page <= s7_limit);

  wire         profile_enable;
  wire         profile_write;
  wire [5:0]   profile_address;
  wire [255:0] profile_word;

  assign profile_enable = s7_valid | (s7_slot & slot_profile);
  assign profile_write = s7_slot & slot_profile;
  assign profile_address = s7_slot ? slot_index[5:0] : range_profile;

  bdec_sram_64x256 u_profile (
    .clk        (clk),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (slot_data),
    .read_data  (profile_word)
  );

  reg                    s8_valid;
  reg                    s8_slot;
  reg                    s8_unsupported;
  reg [2:0]              s8_bar;
  reg [9:0]              s8_shadow_base;
  reg [29:0]             s8_offset;
  reg [LATE_BITS-1:1]    s8_payload;

  always @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
      s8_slot <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_slot <= s7_slot;
    end
  end

  always @(posedge clk) begin
    s8_unsupported <= s7_payload[0] | ~hit;
    // Before ENABLE the tables may hold anything, so the completer ID is 0
    s8_function <= (hit & ~s7_payload[0]) ? range_function : 12'd0;
    s8_bar <= range_bar;
    s8_shadow_base <= range_shadow_base;
    s8_offset <= s7_offset;
    s8_payload <= s7_payload[LATE_BITS-1:1];
  end

  // S9: window class and outcome
  wire [1:0] outcome;

  bdec_classifier u_classifier (
    .profile       (profile_word),
    .offset        (s8_offset),
    .unsupported   (s8_unsupported),
    .inline        (s8_payload[1]),
    .doorbell_form (s8_payload[2]),
    .outcome       (outcome)
  );

  wire [9:0] shadow_word;

  assign shadow_word = s8_shadow_base + s8_offset[12:3];

  always @(posedge clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
      s9_slot <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
      s9_slot <= s8_slot & slot_shadow;
    end
  end

  // A shadow-table slot leaves in the word and data fields
  always @(posedge clk) begin
    s9_outcome <= outcome;
    s9_write <= s8_payload[3];
    s9_function <= s8_function;
    s9_bar <= s8_bar;
    s9_offset <= s8_offset;
    s9_length <= s8_payload[13:4];
    s9_byte_enables <= s8_payload[21:14];
    s9_requester <= s8_payload[37:22];
    s9_tag <= s8_payload[45:38];
    s9_handle <= s8_payload[119:110];
    s9_data <= s8_payload[109:46];
    s9_shadow_word <= s8_slot ? slot_index[9:0] : shadow_word;
    s9_traffic_class <= s8_payload[122:120];
    s9_attributes <= s8_payload[125:123];
    s9_posted <= s8_payload[126];
    s9_count_rule <= s8_payload[128:127];
  end

endmodule
