// Reset synchronizer: asynchronous assertion, release after two edges
module bdec_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset = ~stage2;

endmodule
