// Trap queue of commit 3a9e08a, the reference for the equivalence run
// in this folder. Written by: git show 3a9e08a:rtl/bdec_trap_queue.v
// Trap storage and descriptor queue
//
// Three 128x64 register files hold one 192-bit word per tracker entry: the
// descriptor of a trapped request or the fields of a parked one. The order in
// which firmware sees descriptors is a FIFO of entry indices, and descriptors
// are read ahead from registered state into a two-entry output stage (the
// descriptor register and one spare), so trap_ready only reaches flop inputs
// and clock-gate enables. A read whose data finds the output stage full is
// dropped and issued again. The read port also serves the release of parked
// accesses, which takes priority except in the cycle after one of its reads
// while a descriptor waits to be read and the spare is free.
module bdec_trap_queue #(
  parameter DEPTH = 96
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // Word written at S11, and its index appended for firmware if it is a trap
  input  wire         write,
  input  wire [6:0]   write_index,
  input  wire [191:0] word,
  input  wire         push_new,

  // Parked trap released at this edge, appended ahead of push_new
  input  wire         push_release,
  input  wire [6:0]   release_index,

  // Read of a parked word, decided now, data in the cycle after next
  input  wire         fetch,
  input  wire [6:0]   fetch_index,
  output reg          fetch_valid,
  output wire [191:0] fetch_data,
  output wire         read_claim,

  output reg          trap_valid,
  input  wire         trap_ready,
  output reg  [191:0] trap_desc,

  // Descriptor taken at the last edge
  output reg          taken_valid,
  output reg  [6:0]   taken_index
);

  // The FIFO holds count indices from head on. A read-ahead is issued in this
  // cycle when read_want is set and no fetch has the port, and its data (or
  // the bypass copy) arrives in the next cycle with arrive_valid.
  reg  [6:0]   head;
  reg  [6:0]   tail;
  reg  [7:0]   count;
  reg          read_want;
  reg          fetch_active;
  reg          port_read;
  reg  [6:0]   port_address;
  reg          arrive_valid;
  reg          arrive_fresh;
  reg          spare_valid;
  reg  [191:0] spare;
  reg  [191:0] fresh;

  wire [191:0] read_data;
  wire [191:0] arrival;
  wire         bypass;
  wire         load;
  wire         stage_room;
  wire         capture;
  wire         drop;
  wire         to_output;
  wire         to_spare;
  wire         issued;
  wire [1:0]   pushes;
  wire [6:0]   first_value;
  wire [6:0]   head_next;
  wire [6:0]   tail_next;
  wire [6:0]   tail_after;
  wire [7:0]   count_next;

  assign arrival = arrive_fresh ? fresh : read_data;
  assign fetch_data = read_data;
  assign read_claim = read_want & fetch_active & ~spare_valid;
  assign bypass = push_new & ~push_release & (count == {7'd0, arrive_valid});
  assign load = ~trap_valid | trap_ready;
  assign stage_room = load | ~spare_valid;
  assign capture = arrive_valid & stage_room;
  assign drop = arrive_valid & ~stage_room;
  assign to_output = capture & load & ~spare_valid;
  assign to_spare = capture & ~to_output;
  assign issued = ((read_want & ~fetch_active) | bypass) & ~drop;
  assign pushes = {1'b0, push_new} + {1'b0, push_release};
  assign first_value = push_release ? release_index : write_index;
  assign head_next = capture ? ((head == DEPTH - 1) ? 7'd0 : head + 7'd1) : head;
  assign tail_next = (tail == DEPTH - 1) ? 7'd0 : tail + 7'd1;
  assign tail_after = (tail_next == DEPTH - 1) ? 7'd0 : tail_next + 7'd1;
  assign count_next = count + {6'd0, pushes} - {7'd0, capture};

  // Storage
  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : bank
      bdec_regfile_128x64 u_regfile (
        .clk           (clk),
        .write         (write),
        .write_address (write_index),
        .write_data    (word[64*part +: 64]),
        .read          (port_read),
        .read_address  (port_address),
        .read_data     (read_data[64*part +: 64])
      );
    end
  endgenerate

  // Firmware order
  wire [DEPTH*7-1:0] slots;

  genvar s;
  generate
    for (s = 0; s < DEPTH; s = s + 1) begin : order
      reg [6:0] index_bits;

      always @(posedge clk) begin
        if (pushes != 2'd0 && tail == s) begin
          index_bits <= first_value;
        end else if (pushes == 2'd2 && tail_next == s) begin
          index_bits <= write_index;
        end
      end

      assign slots[7*s +: 7] = index_bits;
    end
  endgenerate

  // Index of the next read-ahead, with the indices appended at this edge
  // forwarded. It is formed for either value of trap_ready and selected by the
  // port at the end, because the port arrives with its cycle used up outside.
  wire       held_room;
  wire       held_capture;
  wire       held_issued;
  wire       taken_issued;
  wire [6:0] head_after;
  wire [6:0] held_head;
  wire [6:0] taken_head;
  wire [6:0] held_position;
  wire [6:0] taken_position;
  wire [6:0] held_index;
  wire [6:0] taken_index_next;
  wire [6:0] next_index;

  assign held_room = ~trap_valid | ~spare_valid;
  assign held_capture = arrive_valid & held_room;
  assign held_issued = ((read_want & ~fetch_active) | bypass) & ~(arrive_valid & ~held_room);
  assign taken_issued = (read_want & ~fetch_active) | bypass;
  assign head_after = (head == DEPTH - 1) ? 7'd0 : head + 7'd1;
  assign held_head = held_capture ? head_after : head;
  assign taken_head = arrive_valid ? head_after : head;
  assign held_position = (held_issued && held_head == DEPTH - 1) ? 7'd0 : held_head + {6'd0, held_issued};
  assign taken_position = (taken_issued && taken_head == DEPTH - 1) ? 7'd0 : taken_head + {6'd0, taken_issued};
  assign held_index = order_at(held_position, slots, pushes, tail, tail_next, first_value, write_index);
  assign taken_index_next = order_at(taken_position, slots, pushes, tail, tail_next, first_value, write_index);
  assign next_index = trap_ready ? taken_index_next : held_index;

  function [6:0] order_at;
    input [6:0]         position;
    input [DEPTH*7-1:0] order;
    input [1:0]         count_in;
    input [6:0]         tail_now;
    input [6:0]         tail_second;
    input [6:0]         first;
    input [6:0]         second;
    integer             k;
    reg   [6:0]         value;
    begin
      value = 7'd0;
      for (k = 0; k < DEPTH; k = k + 1) begin
        value = value | (order[7*k +: 7] & {7{position == k}});
      end
      if (count_in != 2'd0 && position == tail_now) begin
        order_at = first;
      end else if (count_in == 2'd2 && position == tail_second) begin
        order_at = second;
      end else begin
        order_at = value;
      end
    end
  endfunction

  // Pointers and the read-ahead pipeline. A dropped arrival also cancels the
  // read behind it, and the head is read again in the next cycle.
  always @(posedge clk) begin
    if (reset) begin
      head <= 7'd0;
      tail <= 7'd0;
      count <= 8'd0;
      read_want <= 1'b0;
      fetch_active <= 1'b0;
      fetch_valid <= 1'b0;
      port_read <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_fresh <= 1'b0;
      spare_valid <= 1'b0;
      trap_valid <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      head <= head_next;
      if (pushes == 2'd2) begin
        tail <= tail_after;
      end else if (pushes == 2'd1) begin
        tail <= tail_next;
      end
      count <= count_next;
      read_want <= count_next > {7'd0, issued};
      fetch_active <= fetch;
      fetch_valid <= fetch_active;
      port_read <= fetch | (count_next > {7'd0, issued});
      arrive_valid <= issued;
      arrive_fresh <= bypass & ~drop;
      if (load) begin
        trap_valid <= spare_valid | capture;
      end
      spare_valid <= spare_valid ? (~load | capture) : to_spare;
      taken_valid <= trap_valid & trap_ready;
    end
  end

  // The read address has no reset and is used only with port_read
  always @(posedge clk) begin
    port_address <= fetch ? fetch_index : next_index;
  end

  // Bypass copy of a descriptor written while nothing was left to read
  wire fresh_clk;

  bdec_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (bypass),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always @(posedge fresh_clk) begin
    fresh <= word;
  end

  // Output stage. The descriptor and the spare have no reset and are read
  // only behind trap_valid and spare_valid.
  wire out_clk;
  wire spare_clk;

  bdec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load & (spare_valid | arrive_valid)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    trap_desc <= spare_valid ? spare : arrival;
  end

  bdec_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (to_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare <= arrival;
  end

  // Entry of the descriptor taken, read only with taken_valid
  always @(posedge clk) begin
    taken_index <= trap_desc[29:23];
  end

  // Invariants. The read-ahead index matches the one formed after the
  // output stage decision. Order slots that hold no entry are not reset, so
  // both sides may be unknown there: the index check compares bit for bit,
  // unknowns included, so that an unknown on one side only still fails it.
  wire [6:0] position;

  assign position = (issued && head_next == DEPTH - 1) ? 7'd0 : head_next + {6'd0, issued};

  always @(posedge clk) begin
    if (!reset) begin
      assert (next_index === order_at(position, slots, pushes, tail, tail_next, first_value, write_index)) else $error("trap queue read-ahead index differs");
      assert (count_next <= DEPTH) else $error("trap order overflow");
      assert (count >= {7'd0, arrive_valid}) else $error("trap queue arrival beyond its order");
      assert (read_want == (count > {7'd0, arrive_valid})) else $error("trap queue read state out of step");
      assert (!(push_new && !write)) else $error("trap appended without its descriptor");
      assert (!(fetch && read_claim)) else $error("parked read in a cycle claimed by the read-ahead");
      assert (!spare_valid || trap_valid) else $error("trap queue spare without a descriptor");
      assert (!(fetch_valid && arrive_valid && !arrive_fresh)) else $error("parked read and read-ahead arrive together");
    end
  end

endmodule
