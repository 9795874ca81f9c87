// Firmware response port: skid register, entry check, retirement
//
// Responses enter a two-entry skid behind the fwr_ready flop. The head is
// checked against the tracker entry it names, and an accepted response is
// registered for one cycle before it retires the entry and, for a read, queues
// its completion. A second response for the same entry that is checked while
// the first is still registered is dropped, because the tracker does not show
// the retirement until that edge.
module bdec_response_port #(
  parameter DEPTH = 96
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         fwr_valid,
  output reg          fwr_ready,
  // Bits 14:0 of a response are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [95:0]  fwr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         response_room,
  output wire         reserve,

  output wire [6:0]   lookup_index,
  output wire [DEPTH-1:0] lookup_onehot,
  input  wire         lookup_pending,
  input  wire         lookup_write,
  input  wire [7:0]   lookup_generation,
  input  wire [11:0]  lookup_function,
  input  wire [15:0]  lookup_requester,
  input  wire [7:0]   lookup_tag,
  input  wire [6:0]   lookup_lower_address,
  input  wire         lookup_two_dw,
  input  wire [1:0]   lookup_last_byte,
  input  wire [2:0]   lookup_traffic_class,
  input  wire [2:0]   lookup_attributes,

  output reg          retire_valid,
  output reg          retire_write,
  output reg  [6:0]   retire_index,
  output reg  [DEPTH-1:0] retire_onehot,
  output reg  [11:0]  retire_function,

  output reg          completion_valid,
  output reg  [137:0] completion_record,

  output reg          bad_response
);

  // Skid register: data, then kind, unsupported flag, entry and generation
  reg  [1:0]  count;
  reg         write_slot;
  reg         read_slot;
  reg  [63:0] slot0_data;
  reg  [63:0] slot1_data;
  reg  [16:0] slot0_fields;
  reg  [16:0] slot1_fields;
  reg  [16:0] head_fields;

  wire        accept_in;
  wire [16:0] incoming_fields;
  wire [80:0] head;
  wire        head_valid;

  assign accept_in = fwr_valid & fwr_ready;
  assign incoming_fields = {fwr_data[31], fwr_data[30], fwr_data[29:23], fwr_data[22:15]};
  assign head = {read_slot ? slot1_data : slot0_data, head_fields};
  assign head_valid = count != 2'd0;

  wire [63:0] head_data;
  wire        head_write;
  wire        head_unsupported;
  wire [6:0]  head_index;
  wire [7:0]  head_generation;

  assign head_data = head[80:17];
  assign head_write = head[16];
  assign head_unsupported = head[15];
  assign head_index = head[14:8];
  assign head_generation = head[7:0];

  // Entry check
  wire in_range;
  wire accept;
  wire go;

  assign lookup_index = head_index;
  assign in_range = {1'b0, head_index} < DEPTH;
  assign accept = in_range
                & lookup_pending
                & (lookup_generation == head_generation)
                & (lookup_write == head_write)
                & ~(retire_valid & (retire_index == head_index));
  assign go = head_valid & (head_write | response_room);
  assign reserve = go & accept & ~head_write;

  // Skid pointers and fwr_ready
  wire [1:0] count_next;

  assign count_next = count + {1'b0, accept_in} - {1'b0, go};

  always @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fwr_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (accept_in) begin
        write_slot <= ~write_slot;
      end
      if (go) begin
        read_slot <= ~read_slot;
      end
      fwr_ready <= (count_next != 2'd2) & response_room;
    end
  end

  // Read data is clock gated by registered state only, so that no input port
  // reaches a gate's enable: a slot's gate is open while it is the next to be
  // written and free. A free slot's data is read by nobody, so it may take
  // the bus in cycles without a response.
  wire slot0_clk;
  wire slot1_clk;
  wire not_full;

  assign not_full = count != 2'd2;

  bdec_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (~write_slot & not_full),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  bdec_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (write_slot & not_full),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    slot0_data <= fwr_data[95:32];
  end

  always @(posedge slot1_clk) begin
    slot1_data <= fwr_data[95:32];
  end

  // The entry fields load only with an accepted response and keep their
  // reset, so that the tracker read port stays known while the skid is empty
  always @(posedge clk) begin
    if (reset) begin
      slot0_fields <= 17'd0;
      slot1_fields <= 17'd0;
    end else if (accept_in) begin
      if (write_slot) begin
        slot1_fields <= incoming_fields;
      end else begin
        slot0_fields <= incoming_fields;
      end
    end
  end

  // The head slot's fields, kept in a register of their own so that the
  // tracker read and the entry check start from a register and not from
  // read_slot's select: the fields that the slot named by read_slot holds
  // after the edge
  wire        read_after;
  wire [16:0] slot0_after;
  wire [16:0] slot1_after;
  wire [16:0] head_after;

  assign read_after = go ? ~read_slot : read_slot;
  assign slot0_after = (accept_in & ~write_slot) ? incoming_fields : slot0_fields;
  assign slot1_after = (accept_in & write_slot) ? incoming_fields : slot1_fields;
  assign head_after = read_after ? slot1_after : slot0_after;

  always @(posedge clk) begin
    if (reset) begin
      head_fields <= 17'd0;
    end else begin
      head_fields <= head_after;
    end
  end

  // The head's entry index, also kept decoded, so that the tracker's read
  // port and the retirement select an entry from a register; an index of
  // DEPTH or above selects none
  reg [DEPTH-1:0] head_onehot;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : select
      always @(posedge clk) begin
        if (reset) begin
          head_onehot[e] <= e == 0;
        end else begin
          head_onehot[e] <= head_after[14:8] == e;
        end
      end
    end
  endgenerate

  assign lookup_onehot = head_onehot;

  // Accepted response, applied at the next edge
  always @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      retire_write <= 1'b0;
      retire_index <= 7'd0;
      retire_onehot <= {{(DEPTH-1){1'b0}}, 1'b1};
      completion_valid <= 1'b0;
      bad_response <= 1'b0;
    end else begin
      retire_valid <= go & accept;
      retire_write <= head_write;
      retire_index <= head_index;
      retire_onehot <= head_onehot;
      completion_valid <= go & accept & ~head_write;
      bad_response <= go & ~accept;
    end
  end

  // Function of the retiring entry, used only with retire_valid
  always @(posedge clk) begin
    retire_function <= lookup_function;
  end

  // Completion record without reset, qualified by completion_valid. It also
  // loads for a read response that the entry check drops, which keeps the
  // tracker lookup off the clock-gate enable.
  wire       record_clk;
  wire [3:0] byte_count;

  // A trapped read is inline: its bytes run from the first enabled byte of
  // its first DW to the last enabled byte of its last DW
  assign byte_count = {1'b0, lookup_two_dw, 2'b01} + {2'd0, lookup_last_byte} - {2'd0, lookup_lower_address[1:0]};

  bdec_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (go & ~head_write),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    completion_record <= {
      lookup_attributes,
      lookup_traffic_class,
      8'd0,
      byte_count,
      10'd0,
      lookup_lower_address,
      lookup_tag,
      lookup_requester,
      lookup_function,
      lookup_two_dw,
      head_unsupported ? 2'd1 : 2'd0,
      head_unsupported ? 64'd0 : head_data
    };
  end

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(accept_in && count == 2'd2)) else $error("response skid overflow");
      assert (head_fields == (read_slot ? slot1_fields : slot0_fields)) else $error("head fields out of step");
    end
  end

endmodule
