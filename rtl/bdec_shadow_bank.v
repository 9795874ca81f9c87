// Shadow bank: one 256x64 macro with its one-entry write-back buffer
//
// A partial write reads its word at the access edge and merges one edge later.
// If the macro is free at the merge edge the merged word is written straight
// back, otherwise it is held in the buffer, which is written in the next idle
// cycle. A full write to the buffered or merging word cancels that write-back,
// so older data never lands over newer data. Reads and merges take the
// buffered word instead of the macro output when the buffer holds it.
module bdec_shadow_bank (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        access,
  input  wire        access_full,
  input  wire        access_partial,
  input  wire [7:0]  access_address,
  input  wire [63:0] access_data,

  input  wire        merge,
  input  wire [7:0]  last_address,
  input  wire [7:0]  merge_enables,
  input  wire [63:0] merge_data,

  output wire [63:0] word_data,
  output wire        buffer_next
);

  reg         buffer_valid;
  reg  [7:0]  buffer_address;
  reg  [63:0] buffer_data;

  wire [63:0] macro_data;
  wire        forward;
  wire [63:0] merged;

  assign forward = buffer_valid & (buffer_address == last_address);
  assign word_data = forward ? buffer_data : macro_data;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane
      assign merged[8*i +: 8] = merge_enables[i] ? merge_data[8*i +: 8] : word_data[8*i +: 8];
    end
  endgenerate

  // Macro port: access first, then the merge result, then the buffer
  wire write_through;
  wire merge_to_buffer;
  wire write_back;
  wire cancel_merge;
  wire full_hits_buffer;

  assign cancel_merge = access_full & (access_address == last_address);
  assign write_through = merge & ~access;
  assign merge_to_buffer = merge & access & ~cancel_merge;
  assign write_back = ~merge & ~access & buffer_valid;
  assign full_hits_buffer = access_full & buffer_valid & (buffer_address == access_address);

  wire        macro_enable;
  wire        macro_write;
  wire [7:0]  macro_address;
  wire [63:0] macro_write_data;

  assign macro_enable = access | write_through | write_back;
  assign macro_write = (access & access_full) | write_through | write_back;
  assign macro_address = access ? access_address : (write_through ? last_address : buffer_address);
  assign macro_write_data = access ? access_data : (write_through ? merged : buffer_data);

  bdec_sram_256x64 u_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_data)
  );

  // Write-back buffer
  assign buffer_next = merge_to_buffer
                     | (buffer_valid & ~full_hits_buffer & ~(write_through & forward) & ~write_back);

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_next;
    end
  end

  // Buffered word and address without reset, read only with buffer_valid
  wire buffer_clk;

  bdec_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (merge_to_buffer),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_address <= last_address;
    buffer_data <= merged;
  end

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(merge && access && access_partial)) else $error("shadow bank: partial access at a merge edge");
      assert (!merge || !buffer_valid || forward) else $error("shadow bank: merge finds the buffer holding another word");
    end
  end

endmodule
