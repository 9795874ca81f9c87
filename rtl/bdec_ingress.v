// Request ingress: two-entry skid register, credit check and slot insertion
//
// Requests land in a two-entry skid register straight from the port. Each
// cycle the pipeline takes a write slot, an empty cycle for the wait queue, or
// the oldest waiting request. req_ready is a flop that stays high only while
// the wait queue could hold every request in flight plus one more, counting
// from the skid register to one cycle past S9 because wait_free is seen one
// cycle late.
module bdec_ingress (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         req_valid,
  output reg          req_ready,
  input  wire [127:0] req_hdr,
  input  wire [63:0]  req_data,
  input  wire [9:0]   req_handle,
  input  wire         slot_request,
  output wire         slot_grant,
  input  wire [4:0]   wait_free,
  input  wire         bubble_request,
  input  wire         s9_valid,
  output wire         issue,
  output wire [189:0] head
);

  localparam ENTRY_BITS = 190;

  // Returned credit and bubble request, registered beside the ingress
  reg [4:0] wait_free_seen;
  reg       bubble_seen;
  reg       retire;

  always @(posedge clk) begin
    if (reset) begin
      wait_free_seen <= 5'd0;
      bubble_seen <= 1'b0;
      retire <= 1'b0;
    end else begin
      wait_free_seen <= wait_free;
      bubble_seen <= bubble_request;
      retire <= s9_valid;
    end
  end

  // Skid entries
  reg [1:0] entry_count;
  reg       write_pointer;
  reg       read_pointer;

  wire accept;

  assign accept = req_valid & req_ready;

  // Header bits that the lookup uses: attributes and traffic class for the
  // completion, fmt bit 126, type, and bits 105:2
  wire [ENTRY_BITS-1:0] port_entry;

  assign port_entry = {req_hdr[114], req_hdr[109:108], req_hdr[118:116],
                       req_handle, req_data, req_hdr[126], req_hdr[124:120], req_hdr[105:2]};

  wire                  entry0_clk;
  wire                  entry1_clk;
  reg  [ENTRY_BITS-1:0] entry0;
  reg  [ENTRY_BITS-1:0] entry1;

  bdec_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (accept & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  bdec_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (accept & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= port_entry;
  end

  always @(posedge entry1_clk) begin
    entry1 <= port_entry;
  end

  assign head = read_pointer ? entry1 : entry0;

  // Stage S0 choice: slot first, then a requested bubble, then a request
  reg [3:0] bubble_timer;

  wire bubble_now;

  assign slot_grant = slot_request;
  assign bubble_now = bubble_seen & (bubble_timer == 4'd0) & ~slot_request;
  assign issue = (entry_count != 2'd0) & ~slot_request & ~bubble_now;

  always @(posedge clk) begin
    if (reset) begin
      bubble_timer <= 4'd0;
    end else if (bubble_now) begin
      bubble_timer <= 4'd15;
    end else if (bubble_timer != 4'd0) begin
      bubble_timer <= bubble_timer - 4'd1;
    end
  end

  // Requests taken and not yet one cycle past S9
  reg [4:0] in_flight;

  always @(posedge clk) begin
    if (reset) begin
      entry_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_flight <= 5'd0;
    end else begin
      entry_count <= entry_count + {1'b0, accept} - {1'b0, issue};
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ issue;
      in_flight <= in_flight + {4'd0, accept} - {4'd0, retire};
    end
  end

  // Ready for the next cycle, assuming this cycle takes a request if ready
  wire [2:0] entries_next;
  wire [5:0] credits_needed;
  wire       skid_space;
  wire       credit_space;

  assign entries_next = {1'b0, entry_count} + {2'b0, req_ready} - {2'b0, issue};
  assign credits_needed = {1'b0, in_flight} + {5'd0, req_ready};
  assign skid_space = entries_next <= 3'd1;
  assign credit_space = {1'b0, wait_free_seen} > credits_needed;

  always @(posedge clk) begin
    if (reset)
      req_ready <= 1'b0;
    else
      req_ready <= skid_space & credit_space;
  end

endmodule
