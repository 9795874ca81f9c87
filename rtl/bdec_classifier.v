// Window classifier and outcome decision
//
// The request takes the class of the first sub-window whose end is above its
// offset. Each sub-window's outcome is worked out from its class and the
// request's flags while the eight end compares run, so only a priority select
// follows the compares. No match is a hole, which is unsupported.
module bdec_classifier (
  input  wire [255:0] profile,
  input  wire [29:0]  offset,
  input  wire         unsupported,
  input  wire         inline,
  input  wire         doorbell_form,
  output wire [1:0]   outcome
);

  localparam [1:0] CLASS_HOLE     = 2'd0;
  localparam [1:0] CLASS_DOORBELL = 2'd1;
  localparam [1:0] CLASS_TRAP     = 2'd3;

  localparam [1:0] OUTCOME_UNSUPPORTED = 2'd0;
  localparam [1:0] OUTCOME_TRAP        = 2'd3;

  // Parallel compares against each sub-window end
  wire [7:0] ends_above;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : compare
      assign ends_above[i] = profile[32*i +: 30] > offset;
    end
  endgenerate

  // Outcome of each sub-window, should the request fall in it
  wire [1:0] window_outcome [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : decide
      wire [1:0] window_class;
      wire       trapped;

      assign window_class = profile[32*i + 30 +: 2];
      assign trapped = (window_class == CLASS_TRAP) | ~inline | ((window_class == CLASS_DOORBELL) & ~doorbell_form);
      assign window_outcome[i] = (unsupported | (window_class == CLASS_HOLE)) ? OUTCOME_UNSUPPORTED
                               : trapped ? OUTCOME_TRAP
                               : window_class;
    end
  endgenerate

  // Lowest sub-window wins
  wire [7:0] select;

  assign select[0] = ends_above[0];

  generate
    for (i = 1; i < 8; i = i + 1) begin : lowest_first
      assign select[i] = ends_above[i] & ~|ends_above[i-1:0];
    end
  endgenerate

  wire [7:0] outcome_low;
  wire [7:0] outcome_high;

  generate
    for (i = 0; i < 8; i = i + 1) begin : pick
      assign outcome_low[i] = select[i] & window_outcome[i][0];
      assign outcome_high[i] = select[i] & window_outcome[i][1];
    end
  endgenerate

  assign outcome = {|outcome_high, |outcome_low};

endmodule
