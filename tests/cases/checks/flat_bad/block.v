// Block with two registers

module flat_bad_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire first_qn;
 wire middle;
 wire second_qn;

 DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(first_qn));
 INVx1_ASAP7_75t_L stage (.A(first_qn), .Y(middle));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(middle), .QN(second_qn));
 INVx2_ASAP7_75t_L drive (.A(second_qn), .Y(q));
endmodule
