// Black boxes for the queues' register files and clock gates
(* blackbox *)
module bdec_regfile_128x64 (
  input  wire        clk,
  input  wire        write,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);
endmodule

(* blackbox *)
module bdec_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);
endmodule
