// Two copies of the block

module flat_bad_top (clk, d, q);
 input clk;
 input d;
 output [1:0] q;

 wire clk_root;
 wire launch_qn;
 wire [1:0] block_q;

 BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_root));
 DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_root), .D(d), .QN(launch_qn));
 flat_bad_block u_block_0 (.clk(clk_root), .d(launch_qn), .q(block_q[0]));
 flat_bad_block u_block_1 (.clk(clk_root), .d(launch_qn), .q(block_q[1]));
 DFFHQNx1_ASAP7_75t_L capture_0 (.CLK(clk_root), .D(block_q[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L capture_1 (.CLK(clk_root), .D(block_q[1]), .QN(q[1]));
endmodule
