// Shadow pool: four banks interleaved on the 8-byte word
//
// An access is presented in S11 and touches the bank of its word, and for an
// 8-byte access with address bit 2 set also the next bank, each with its own
// byte lanes. The access is registered at the edge so that its read data can
// be assembled, and its partial words merged, in the following cycle.
// hold_next tells S10, one edge ahead, which banks will merge or hold a
// buffered word in the next cycle, from which it registers the banks that
// cannot take a partial write.
module bdec_shadow_pool (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        access_valid,
  input  wire        access_write,
  input  wire [9:0]  access_word,
  input  wire        access_upper,
  input  wire        access_two_dw,
  input  wire [7:0]  access_enables,
  input  wire [63:0] access_data,

  output wire [3:0]  hold_next,

  output wire [63:0] read_data
);

  // Access lanes
  wire [3:0]  first_dw_enables;
  wire [3:0]  last_dw_enables;
  wire        straddle;
  wire [1:0]  lower_bank;
  wire [1:0]  upper_bank;
  wire [7:0]  lower_address;
  wire [7:0]  upper_address;
  wire [7:0]  lower_lane_enables;
  wire [63:0] lower_lane_data;
  wire [63:0] upper_lane_data;
  wire        lower_full;

  assign first_dw_enables = access_enables[3:0];
  assign last_dw_enables = access_two_dw ? access_enables[7:4] : 4'd0;
  assign straddle = access_two_dw & access_upper;
  assign lower_bank = access_word[1:0];
  assign upper_bank = lower_bank + 2'd1;
  assign lower_address = access_word[9:2];
  assign upper_address = lower_address + {7'd0, lower_bank == 2'd3};
  assign lower_lane_enables = access_upper ? {first_dw_enables, 4'd0} : {last_dw_enables, first_dw_enables};
  assign lower_lane_data = access_upper ? {access_data[31:0], 32'd0} : access_data;
  assign upper_lane_data = {32'd0, access_data[63:32]};
  assign lower_full = access_write & (lower_lane_enables == 8'hFF);

  // Access held for the data cycle
  reg         held_partial;
  reg         held_straddle;
  reg  [1:0]  held_lower_bank;
  reg  [7:0]  held_lower_address;
  reg  [7:0]  held_upper_address;
  reg  [7:0]  held_enables;
  reg         held_upper;
  reg  [63:0] held_data;

  always @(posedge clk) begin
    if (reset) begin
      held_partial <= 1'b0;
    end else begin
      held_partial <= access_valid & access_write & ~lower_full;
    end
  end

  // The held fields have no reset. A merge needs held_partial, and the read
  // data is taken only for a shadow read in the completion path.
  wire held_clk;

  bdec_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_straddle <= straddle;
    held_lower_bank <= lower_bank;
    held_lower_address <= lower_address;
    held_upper_address <= upper_address;
    held_enables <= {last_dw_enables, first_dw_enables};
    held_upper <= access_upper;
    held_data <= access_data;
  end

  // Lanes of the held access
  wire [1:0]  held_upper_bank;
  wire [7:0]  held_lower_lane_enables;
  wire [7:0]  held_upper_lane_enables;
  wire [63:0] held_lower_lane_data;
  wire [63:0] held_upper_lane_data;

  assign held_upper_bank = held_lower_bank + 2'd1;
  assign held_lower_lane_enables = held_upper ? {held_enables[3:0], 4'd0} : held_enables;
  assign held_upper_lane_enables = {4'd0, held_enables[7:4]};
  assign held_lower_lane_data = held_upper ? {held_data[31:0], 32'd0} : held_data;
  assign held_upper_lane_data = {32'd0, held_data[63:32]};

  // Banks
  wire [255:0] word_data;
  wire [3:0]   buffer_next;
  wire [3:0]   merging;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire       lower_here;
      wire       upper_here;
      wire       held_lower_here;
      wire       held_upper_here;

      assign lower_here = access_valid & (lower_bank == b);
      assign upper_here = access_valid & straddle & (upper_bank == b);
      assign held_lower_here = held_lower_bank == b;
      assign held_upper_here = held_straddle & (held_upper_bank == b);
      assign merging[b] = held_partial & (held_lower_here | held_upper_here);
      assign hold_next[b] = (access_valid & access_write & ~lower_full & (lower_here | upper_here)) | buffer_next[b];

      bdec_shadow_bank u_bank (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .access         (lower_here | upper_here),
        .access_full    (lower_here & lower_full),
        .access_partial ((lower_here & access_write & ~lower_full) | (upper_here & access_write)),
        .access_address (lower_here ? lower_address : upper_address),
        .access_data    (lower_here ? lower_lane_data : upper_lane_data),
        .merge          (merging[b]),
        .last_address   (held_lower_here ? held_lower_address : held_upper_address),
        .merge_enables  (held_lower_here ? held_lower_lane_enables : held_upper_lane_enables),
        .merge_data     (held_lower_here ? held_lower_lane_data : held_upper_lane_data),
        .word_data      (word_data[64*b +: 64]),
        .buffer_next    (buffer_next[b])
      );
    end
  endgenerate

  // Read data, the DW at the request address in bits 31:0
  wire [63:0] lower_word;
  wire [31:0] upper_word;
  wire [63:0] aligned;
  wire [63:0] byte_mask;

  reg [63:0] lower_any;
  reg [31:0] upper_any;

  integer i;

  always @(*) begin
    lower_any = 64'd0;
    upper_any = 32'd0;
    for (i = 0; i < 4; i = i + 1) begin
      lower_any = lower_any | (word_data[64*i +: 64] & {64{held_lower_bank == i[1:0]}});
      upper_any = upper_any | (word_data[64*i +: 32] & {32{held_upper_bank == i[1:0]}});
    end
  end

  assign lower_word = lower_any;
  assign upper_word = upper_any;
  assign aligned = held_upper ? {upper_word, lower_word[63:32]} : lower_word;

  generate
    for (b = 0; b < 8; b = b + 1) begin : mask
      assign byte_mask[8*b +: 8] = {8{held_enables[b]}};
    end
  endgenerate

  assign read_data = aligned & byte_mask;

endmodule
