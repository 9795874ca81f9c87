// Three short chains in the form that write_verilog gives a stitched design
module pilotfish_bdec (core_clk,
    core_rst_n,
    ring_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire clknet_0_core_clk;
 wire gated_clk;
 wire \u_a.count[0] ;
 wire \u_a.count[1] ;
 wire \u_a.count[2] ;
 wire \u_a.count[3] ;
 wire \u_a.enable ;
 wire \u_b.state[0] ;
 wire \u_b.state[1] ;
 wire \u_b.state[2] ;
 wire \u_b.state[3] ;
 wire \u_r.flit[0] ;
 wire \u_r.flit[1] ;
 wire \u_r.flit[2] ;
 wire scan_link_b ;
 wire scan_link_r ;
 wire scan_tail_r ;

 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 ICGx1_ASAP7_75t_R \u_a.u_gate.u_icg  (.CLK(clknet_0_core_clk),
    .ENA(\u_a.enable ),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \u_a.enable$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(_000_),
    .QN(\u_a.enable ),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_a.count[0]$_DFF_P_  (.CLK(gated_clk),
    .D(\u_a.count[0] ),
    .QN(\u_a.count[0] ),
    .SE(scan_en),
    .SI(\u_a.enable ));
 SDFHx1_ASAP7_75t_L \u_a.count[1]$_DFF_P_  (.CLK(gated_clk),
    .D(_001_),
    .QN(\u_a.count[1] ),
    .SE(scan_en),
    .SI(\u_a.count[0] ));
 SDFHx1_ASAP7_75t_SL \u_a.count[2]$_DFF_P_  (.CLK(gated_clk),
    .D(_002_),
    .QN(\u_a.count[2] ),
    .SE(scan_en),
    .SI(\u_a.count[1] ));
 SDFHx1_ASAP7_75t_L \u_a.count[3]$_DFF_P_  (.CLK(gated_clk),
    .D(_003_),
    .QN(\u_a.count[3] ),
    .SE(scan_en),
    .SI(\u_a.count[2] ));
 NAND2xp5_ASAP7_75t_L _010_ (.A(\u_a.count[0] ),
    .B(core_rst_n),
    .Y(_001_));
 XOR2xp5_ASAP7_75t_L _011_ (.A(\u_a.count[1] ),
    .B(\u_a.count[0] ),
    .Y(_002_));
 AND2x2_ASAP7_75t_SL _012_ (.A(\u_a.count[2] ),
    .B(\u_b.state[3] ),
    .Y(_003_));
 TIEHIx1_ASAP7_75t_L _013_ (.H(_000_));
 SDFHx1_ASAP7_75t_L \u_b.state[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(\u_a.count[3] ),
    .QN(\u_b.state[0] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_b.state[1]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(\u_b.state[0] ),
    .QN(\u_b.state[1] ),
    .SE(scan_en),
    .SI(\u_b.state[0] ));
 BUFx2_ASAP7_75t_L scan_buffer_b (.A(\u_b.state[1] ),
    .Y(scan_link_b));
 SDFHx1_ASAP7_75t_L \u_b.state[2]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(\u_b.state[1] ),
    .QN(\u_b.state[2] ),
    .SE(scan_en),
    .SI(scan_link_b));
 SDFHx1_ASAP7_75t_L \u_b.state[3]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(\u_b.state[2] ),
    .QN(\u_b.state[3] ),
    .SE(scan_en),
    .SI(\u_b.state[2] ));
 SDFHx1_ASAP7_75t_L \u_r.flit[0]$_DFF_P_  (.CLK(ring_clk),
    .D(\u_r.flit[2] ),
    .QN(\u_r.flit[0] ),
    .SE(scan_en),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R scan_inverter_r (.A(\u_r.flit[0] ),
    .Y(scan_link_r));
 SDFHx1_ASAP7_75t_L \u_r.flit[1]$_DFF_P_  (.CLK(ring_clk),
    .D(\u_r.flit[0] ),
    .QN(\u_r.flit[1] ),
    .SE(scan_en),
    .SI(scan_link_r));
 SDFHx1_ASAP7_75t_L \u_r.flit[2]$_DFF_P_  (.CLK(ring_clk),
    .D(\u_r.flit[1] ),
    .QN(\u_r.flit[2] ),
    .SE(scan_en),
    .SI(\u_r.flit[1] ));
 BUFx2_ASAP7_75t_L scan_buffer_r (.A(\u_r.flit[2] ),
    .Y(scan_tail_r));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 assign scan_out[0] = \u_a.count[3] ;
 assign scan_out[1] = \u_b.state[3] ;
 assign scan_out[2] = scan_tail_r;
endmodule
