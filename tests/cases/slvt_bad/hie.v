module hie (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 BUFx2_ASAP7_75t_SL in0 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL g0 (.A(n1), .B(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(n2), .QN(n3));
 BUFx2_ASAP7_75t_SL out0 (.A(n3), .Y(y));
endmodule
