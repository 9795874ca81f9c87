// SEC-DED check bits for one 32-bit range word
module bdec_secded_encode (
  input  wire [31:0] data,
  output wire [6:0]  check
);

  // Data bits covered by each check bit (Hamming positions 3 to 38)
  localparam [31:0] COVER0 = 32'h56AAAD5B;
  localparam [31:0] COVER1 = 32'h9B33366D;
  localparam [31:0] COVER2 = 32'hE3C3C78E;
  localparam [31:0] COVER3 = 32'h03FC07F0;
  localparam [31:0] COVER4 = 32'h03FFF800;
  localparam [31:0] COVER5 = 32'hFC000000;

  wire [5:0] hamming;

  assign hamming[0] = ^(data & COVER0);
  assign hamming[1] = ^(data & COVER1);
  assign hamming[2] = ^(data & COVER2);
  assign hamming[3] = ^(data & COVER3);
  assign hamming[4] = ^(data & COVER4);
  assign hamming[5] = ^(data & COVER5);

  assign check[5:0] = hamming;
  assign check[6] = ^{data, hamming};

endmodule
