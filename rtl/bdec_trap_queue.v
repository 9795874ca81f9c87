// Trap descriptor queue: three 128x64 register files as one 192-bit FIFO
//
// Descriptors are written at S11 and read ahead into a two-entry output stage
// (the descriptor register and one spare). Reads are issued from registered
// state one per cycle, so trap_ready only reaches flop inputs and clock-gate
// enables, never a register-file pin. A read whose data finds the output stage
// full is dropped and issued again, and a descriptor written while nothing is
// left to read arrives through a bypass register in the next cycle.
module bdec_trap_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         dispatch,
  output reg          room,

  input  wire         write,
  input  wire [191:0] descriptor,

  output reg          trap_valid,
  input  wire         trap_ready,
  output reg  [191:0] trap_desc
);

  // Storage holds count descriptors from head_pointer on. A read of
  // read_address is issued in this cycle when read_valid is set, and its data
  // (or the bypass copy) arrives in the next cycle with arrive_valid.
  reg  [6:0]   write_pointer;
  reg  [6:0]   head_pointer;
  reg  [7:0]   count;
  reg  [7:0]   total;
  reg          read_valid;
  reg  [6:0]   read_address;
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
  wire [6:0]   head_next;
  wire [7:0]   count_next;

  assign arrival = arrive_fresh ? fresh : read_data;
  assign bypass = write & ~read_valid;
  assign load = ~trap_valid | trap_ready;
  assign stage_room = load | ~spare_valid;
  assign capture = arrive_valid & stage_room;
  assign drop = arrive_valid & ~stage_room;
  assign to_output = capture & load & ~spare_valid;
  assign to_spare = capture & ~to_output;
  assign issued = (read_valid | bypass) & ~drop;
  assign head_next = head_pointer + {6'd0, capture};
  assign count_next = count + {7'd0, write} - {7'd0, capture};

  // Storage
  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : bank
      bdec_regfile_128x64 u_regfile (
        .clk           (clk),
        .write         (write),
        .write_address (write_pointer),
        .write_data    (descriptor[64*part +: 64]),
        .read          (read_valid),
        .read_address  (read_address),
        .read_data     (read_data[64*part +: 64])
      );
    end
  endgenerate

  // Pointers and the read-ahead pipeline. A dropped arrival also cancels the
  // read behind it, and the head is read again in the next cycle.
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      head_pointer <= 7'd0;
      count <= 8'd0;
      read_valid <= 1'b0;
      read_address <= 7'd0;
      arrive_valid <= 1'b0;
      arrive_fresh <= 1'b0;
      spare_valid <= 1'b0;
      trap_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      head_pointer <= head_next;
      count <= count_next;
      arrive_valid <= issued;
      arrive_fresh <= bypass & ~drop;
      read_address <= head_next + {6'd0, issued};
      read_valid <= count_next > {7'd0, issued};
      if (load) begin
        trap_valid <= spare_valid | capture;
      end
      spare_valid <= spare_valid ? (~load | capture) : to_spare;
    end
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
    fresh <= descriptor;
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

  // Room: descriptors written and not yet taken, plus the one dispatched at
  // the last edge, at most 128. The dispatch decision comes late, so the count
  // takes it one edge later from write, and it only selects the flag.
  wire       taken;
  wire [7:0] total_next;

  assign taken = trap_valid & trap_ready;
  assign total_next = total + {7'd0, write} - {7'd0, taken};

  always @(posedge clk) begin
    if (reset) begin
      total <= 8'd0;
      room <= 1'b1;
    end else begin
      total <= total_next;
      room <= dispatch ? (total_next < 8'd127) : (total_next < 8'd128);
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write && count == 8'd128)) else $error("trap queue overflow");
      assert (!dispatch || room) else $error("trap dispatched without room");
      assert (count >= {7'd0, arrive_valid}) else $error("trap queue arrival beyond its storage");
      assert (read_valid == (count > {7'd0, arrive_valid})) else $error("trap queue read state out of step");
      assert (read_address == head_pointer + {6'd0, arrive_valid}) else $error("trap queue read out of order");
      assert (!spare_valid || trap_valid) else $error("trap queue spare without a descriptor");
      assert (total == count + {7'd0, trap_valid} + {7'd0, spare_valid}) else $error("trap queue count mismatch");
    end
  end

endmodule
