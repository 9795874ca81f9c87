// SEC-DED check and correction of one 39-bit range word
module bdec_secded_decode (
  input  wire [38:0] word,
  output wire [31:0] data,
  output wire        single_error,
  output wire        double_error
);

  wire [6:0] expected;

  bdec_secded_encode u_encode (
    .data  (word[31:0]),
    .check (expected)
  );

  wire [5:0] syndrome;
  wire       parity_error;

  assign syndrome = expected[5:0] ^ word[37:32];
  assign parity_error = ^word;

  // Syndromes 39 to 63 name no position, so they count as double
  wire syndrome_in_range;

  assign syndrome_in_range = syndrome <= 6'd38;
  assign single_error = parity_error & syndrome_in_range;
  assign double_error = (parity_error & ~syndrome_in_range) | (~parity_error & (syndrome != 6'd0));

  // Flip the data bit at the syndrome position
  genvar d;
  generate
    for (d = 0; d < 32; d = d + 1) begin : correct
      localparam [5:0] POSITION = d + 3 + (d >= 1) + (d >= 4) + (d >= 11) + (d >= 26);
      assign data[d] = word[d] ^ (parity_error & (syndrome == POSITION));
    end
  endgenerate

endmodule
