// Netlist with 3 of 10 cells in SLVT

module vt_bad (clk, a, b, y, q);
 input clk;
 input a;
 input b;
 output y;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 INVx1_ASAP7_75t_L u_0 (.A(a), .Y(n1));
 NAND2x1_ASAP7_75t_L u_1 (.A(n1), .B(b), .Y(n2));
 NOR2x1_ASAP7_75t_SL u_2 (.A(n2), .B(a), .Y(n3));
 XOR2x2_ASAP7_75t_SL u_3 (.A(n3), .B(b), .Y(n4));
 BUFx2_ASAP7_75t_L u_4 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_SL u_5 (.A(n5), .B(n1), .Y(n6));
 OR2x2_ASAP7_75t_L u_6 (.A(n6), .B(n2), .Y(n7));
 INVx2_ASAP7_75t_L u_7 (.A(n7), .Y(n8));
 BUFx4_ASAP7_75t_L u_8 (.A(n8), .Y(y));
 DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(n8), .QN(q));
endmodule
