// Netlist with 10 of 12 flops gated

module gating_bad (clk, enable, scan_en, d, q);
 input clk;
 input enable;
 input scan_en;
 input [11:0] d;
 output [11:0] q;

 wire gated_clk;
 wire leaf_clk;
 wire root_clk;

 BUFx4_ASAP7_75t_L root_buffer (.A(clk), .Y(root_clk));
 ICGx1_ASAP7_75t_L gate (.CLK(root_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_SL leaf_buffer (.A(gated_clk), .Y(leaf_clk));
 DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(gated_clk), .D(d[1]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_L \q_reg[2] (.CLK(gated_clk), .D(d[2]), .QN(q[2]));
 DFFHQNx1_ASAP7_75t_L \q_reg[3] (.CLK(gated_clk), .D(d[3]), .QN(q[3]));
 DFFHQNx1_ASAP7_75t_L \q_reg[4] (.CLK(gated_clk), .D(d[4]), .QN(q[4]));
 SDFHx1_ASAP7_75t_L \q_reg[5] (.CLK(leaf_clk), .D(d[5]), .SE(scan_en), .SI(d[4]), .QN(q[5]));
 SDFHx1_ASAP7_75t_L \q_reg[6] (.CLK(leaf_clk), .D(d[6]), .SE(scan_en), .SI(d[5]), .QN(q[6]));
 SDFHx1_ASAP7_75t_L \q_reg[7] (.CLK(leaf_clk), .D(d[7]), .SE(scan_en), .SI(d[6]), .QN(q[7]));
 SDFHx1_ASAP7_75t_SL \q_reg[8] (.CLK(leaf_clk), .D(d[8]), .SE(scan_en), .SI(d[7]), .QN(q[8]));
 SDFHx1_ASAP7_75t_SL \q_reg[9] (.CLK(leaf_clk), .D(d[9]), .SE(scan_en), .SI(d[8]), .QN(q[9]));
 DFFHQNx1_ASAP7_75t_L \q_reg[10] (.CLK(root_clk), .D(d[10]), .QN(q[10]));
 DFFHQNx1_ASAP7_75t_L \q_reg[11] (.CLK(clk), .D(d[11]), .QN(q[11]));
endmodule
