// Netlist with chain 1 cut after its second flop

module scan_bad (clk, enable, scan_en, d, q, scan_in, scan_out);
 input clk;
 input enable;
 input scan_en;
 input [5:0] d;
 output [5:0] q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire hold_net;
 wire n0;
 wire n1;
 wire n3;
 wire n4;

 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \q_reg[0] (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_L \q_reg[1] (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(n0), .QN(n1));
 HB1xp67_ASAP7_75t_L hold_buffer (.A(n1), .Y(hold_net));
 SDFHx1_ASAP7_75t_SL \q_reg[2] (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(hold_net), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L \q_reg[3] (.CLK(gated_clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(n3));
 SDFHx1_ASAP7_75t_L \q_reg[4] (.CLK(gated_clk), .D(d[4]), .SE(scan_en), .SI(n3), .QN(n4));
 SDFHx1_ASAP7_75t_L \q_reg[5] (.CLK(gated_clk), .D(d[5]), .SE(scan_en), .SI(d[0]), .QN(scan_out[1]));
 INVx1_ASAP7_75t_L u_0 (.A(n0), .Y(q[0]));
 INVx1_ASAP7_75t_L u_1 (.A(n1), .Y(q[1]));
 INVx1_ASAP7_75t_L u_2 (.A(scan_out[0]), .Y(q[2]));
 INVx1_ASAP7_75t_L u_3 (.A(n3), .Y(q[3]));
 INVx1_ASAP7_75t_L u_4 (.A(n4), .Y(q[4]));
 INVx1_ASAP7_75t_L u_5 (.A(scan_out[1]), .Y(q[5]));
endmodule
