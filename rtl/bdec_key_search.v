// One tree node: the highest key index whose key is not above the page
module bdec_key_search #(
  parameter KEYS = 8,
  parameter INDEX_BITS = 3
) (
  input  wire [32*KEYS-1:0]   keys,
  input  wire [31:0]          page,
  output wire [KEYS-1:0]      select,
  output wire [INDEX_BITS-1:0] index,
  output wire                 found
);

  // Parallel compares
  wire [KEYS-1:0] not_above;

  genvar i;
  generate
    for (i = 0; i < KEYS; i = i + 1) begin : compare
      assign not_above[i] = keys[32*i +: 32] <= page;
    end
  endgenerate

  // Highest hit wins, and key 0 is taken when nothing matches
  generate
    for (i = 1; i < KEYS - 1; i = i + 1) begin : highest_first
      assign select[i] = not_above[i] & ~|not_above[KEYS-1:i+1];
    end
  endgenerate

  assign select[0] = ~|not_above[KEYS-1:1];
  assign select[KEYS-1] = not_above[KEYS-1];
  assign found = |not_above;

  // One-hot to binary
  genvar b;
  generate
    for (b = 0; b < INDEX_BITS; b = b + 1) begin : encode
      wire [KEYS-1:0] weight;
      for (i = 0; i < KEYS; i = i + 1) begin : term
        localparam [31:0] INDEX = i;
        assign weight[i] = select[i] & INDEX[b];
      end
      assign index[b] = |weight;
    end
  endgenerate

endmodule
