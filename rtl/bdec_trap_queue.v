// Trap descriptor queue: three 128x64 register files as one 192-bit FIFO
//
// Descriptors are written at S11 and leave through the output register in
// order. The register files read one edge after a write, so the descriptor
// written last is also kept in a bypass register, and the output register
// takes it from there when it is the head. trap_ready drives the output load
// enable directly, and the read address is chosen from it in the same cycle so
// that the next head is read while the current one is taken.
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

  reg  [6:0]   write_pointer;
  reg  [6:0]   read_pointer;
  reg  [7:0]   count;
  reg  [7:0]   total;
  reg          head_fresh;
  reg  [191:0] fresh;

  wire         available;
  wire         load;
  wire         advance;
  wire [6:0]   read_next;
  wire         read_enable;
  wire [191:0] read_data;
  wire [191:0] head;

  assign available = count != 8'd0;
  assign load = ~trap_valid | trap_ready;
  assign advance = load & available;
  assign read_next = advance ? read_pointer + 7'd1 : read_pointer;
  assign read_enable = available | write;
  assign head = head_fresh ? fresh : read_data;

  // Storage
  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : bank
      bdec_regfile_128x64 u_regfile (
        .clk           (clk),
        .write         (write),
        .write_address (write_pointer),
        .write_data    (descriptor[64*part +: 64]),
        .read          (read_enable),
        .read_address  (read_next),
        .read_data     (read_data[64*part +: 64])
      );
    end
  endgenerate

  // Pointers
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      head_fresh <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      read_pointer <= read_next;
      count <= count + {7'd0, write} - {7'd0, advance};
      head_fresh <= write & (write_pointer == read_next);
    end
  end

  // Bypass copy of the last descriptor written, read only with head_fresh
  wire fresh_clk;

  bdec_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always @(posedge fresh_clk) begin
    fresh <= descriptor;
  end

  // Output register. The descriptor has no reset and is unknown until the
  // first one loads, while trap_valid is low.
  wire out_clk;

  bdec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    trap_desc <= head;
  end

  always @(posedge clk) begin
    if (reset) begin
      trap_valid <= 1'b0;
    end else if (load) begin
      trap_valid <= available;
    end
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
    end
  end

endmodule
