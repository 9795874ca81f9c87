// Single-port SRAM wrapper (fakeram7_64x256)
module bdec_sram_64x256 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]  address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
