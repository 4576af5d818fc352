// Block with two scan chains

module scan_top_bad_block (clk, enable, scan_en, d, q, scan_in, scan_out);
 input clk;
 input enable;
 input scan_en;
 input [2:0] d;
 output [2:0] q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire n0;
 wire n1;
 wire n2;

 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \q_reg[0] (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_L \q_reg[1] (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(n0), .QN(n1));
 SDFHx1_ASAP7_75t_L \q_reg[2] (.CLK(gated_clk), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(n2));
 BUFx2_ASAP7_75t_L scan_output_0 (.A(n1), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_output_1 (.A(n2), .Y(scan_out[1]));
 INVx1_ASAP7_75t_L u_0 (.A(n0), .Y(q[0]));
 INVx1_ASAP7_75t_L u_1 (.A(n1), .Y(q[1]));
 INVx1_ASAP7_75t_L u_2 (.A(n2), .Y(q[2]));
endmodule
