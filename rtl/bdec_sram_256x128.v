// Single-port SRAM wrapper (fakeram_256x128)
module bdec_sram_256x128 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]  address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
