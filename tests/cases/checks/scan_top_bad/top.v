// Two copies of the block with chain 0 cut between them

module scan_top_bad (clk, aclk, enable, scan_en, d, q, status, scan_in, scan_out);
 input clk;
 input aclk;
 input enable;
 input scan_en;
 input [2:0] d;
 output [2:0] q;
 output [1:0] status;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_root;
 wire aclk_root;
 wire enable_root;
 wire scan_in_0;
 wire scan_in_1;
 wire scan_in_2;
 wire block_0_scan_out_0;
 wire block_0_scan_out_1;
 wire block_1_scan_out_0;
 wire block_1_scan_out_1;
 wire core_qn;
 wire axi_qn_0;
 wire axi_qn_1;
 wire [2:0] block_0_q;

 BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_root));
 BUFx4_ASAP7_75t_L axi_clock_buffer (.A(aclk), .Y(aclk_root));
 BUFx2_ASAP7_75t_L enable_buffer (.A(enable), .Y(enable_root));
 BUFx2_ASAP7_75t_L scan_input_0 (.A(scan_in[0]), .Y(scan_in_0));
 BUFx2_ASAP7_75t_L scan_input_1 (.A(scan_in[1]), .Y(scan_in_1));
 BUFx2_ASAP7_75t_L scan_input_2 (.A(scan_in[2]), .Y(scan_in_2));
 scan_top_bad_block u_block_0 (.clk(clk_root), .enable(enable_root), .scan_en(scan_en),
    .d({d[2], d[1], d[0]}),
    .q({block_0_q[2], block_0_q[1], block_0_q[0]}),
    .scan_in({scan_in_1, scan_in_0}),
    .scan_out({block_0_scan_out_1, block_0_scan_out_0}));
 scan_top_bad_block u_block_1 (.clk(clk_root), .enable(enable_root), .scan_en(scan_en),
    .d({block_0_q[2], block_0_q[1], block_0_q[0]}),
    .q({q[2], q[1], q[0]}),
    .scan_in({core_qn, 1'b0}),
    .scan_out({block_1_scan_out_1, block_1_scan_out_0}));
 SDFHx1_ASAP7_75t_L core_reg (.CLK(clk_root), .D(d[0]), .SE(scan_en), .SI(block_0_scan_out_1), .QN(core_qn));
 SDFHx1_ASAP7_75t_L \axi_reg[0] (.CLK(aclk_root), .D(d[1]), .SE(scan_en), .SI(scan_in_2), .QN(axi_qn_0));
 SDFHx1_ASAP7_75t_L \axi_reg[1] (.CLK(aclk_root), .D(d[2]), .SE(scan_en), .SI(axi_qn_0), .QN(axi_qn_1));
 INVx1_ASAP7_75t_L status_0 (.A(axi_qn_0), .Y(status[0]));
 INVx1_ASAP7_75t_L status_1 (.A(axi_qn_1), .Y(status[1]));
 BUFx2_ASAP7_75t_L scan_output_0 (.A(block_1_scan_out_0), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_output_1 (.A(block_1_scan_out_1), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L scan_output_2 (.A(axi_qn_1), .Y(scan_out[2]));
endmodule
