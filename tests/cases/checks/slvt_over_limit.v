// Netlist with four SLVT cells of ten, above the partition limit
module slvt_over_limit (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
 NAND2xp5_ASAP7_75t_SL u_2 (.A(n2), .B(b), .Y(n3));
 BUFx2_ASAP7_75t_SL u_3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u_4 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u_5 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_L u_6 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_L u_7 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_R u_8 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R u_9 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap_0 ();
endmodule
