// Window classifier: class of the first sub-window that ends above the offset
module bdec_classifier (
  input  wire [255:0] profile,
  input  wire [29:0]  offset,
  output wire [1:0]   window_class
);

  // Parallel compares against each sub-window end
  wire [7:0] ends_above;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : compare
      assign ends_above[i] = profile[32*i +: 30] > offset;
    end
  endgenerate

  // Lowest sub-window wins; no match leaves a hole (class 0)
  wire [7:0] select;

  assign select[0] = ends_above[0];

  generate
    for (i = 1; i < 8; i = i + 1) begin : lowest_first
      assign select[i] = ends_above[i] & ~|ends_above[i-1:0];
    end
  endgenerate

  wire [7:0] class_low;
  wire [7:0] class_high;

  generate
    for (i = 0; i < 8; i = i + 1) begin : pick
      assign class_low[i] = select[i] & profile[32*i + 30];
      assign class_high[i] = select[i] & profile[32*i + 31];
    end
  endgenerate

  assign window_class = {|class_high, |class_low};

endmodule
