// Doorbell credit link: credit count and flit register
module bdec_doorbell_link (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        db_credit,
  input  wire        consume,
  output reg         credit_ok,

  input  wire        send,
  input  wire [63:0] flit,
  output reg         db_valid,
  output reg  [63:0] db_data
);

  // Credit count, 8 after reset
  reg       credit_return;
  reg [3:0] credits;

  wire [3:0] credits_returned;
  wire       one_left;
  wire       two_left;

  assign credits_returned = credits + {3'd0, credit_return};
  assign one_left = credits_returned != 4'd0;
  assign two_left = credits_returned > 4'd1;

  // The consume decision arrives late in the cycle, so both outcomes are
  // prepared and it only selects between them.
  always @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credits <= 4'd8;
      credit_ok <= 1'b1;
    end else begin
      credit_return <= db_credit;
      if (consume) begin
        credits <= credits_returned - 4'd1;
        credit_ok <= two_left;
      end else begin
        credits <= credits_returned;
        credit_ok <= one_left;
      end
    end
  end

  // Flit register, without reset: db_valid marks every flit
  wire flit_clk;

  bdec_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always @(posedge flit_clk) begin
    db_data <= flit;
  end

  always @(posedge clk) begin
    if (reset) begin
      db_valid <= 1'b0;
    end else begin
      db_valid <= send;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!consume || credit_ok) else $error("doorbell sent without credit");
      assert (!(consume && credits_returned == 4'd0)) else $error("doorbell credit underflow");
    end
  end

endmodule
