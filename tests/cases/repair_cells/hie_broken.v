module hie (clk, scan_en, a, y, scan_in, scan_out);
  input clk;
  input scan_en;
  input a;
  output y;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire cn, n_in0, q0, h1, h2, q1, r3, q2, q3, r5, r6, d1, d2, d3, f5, f6;

  // clock tree and synthesis cells, which are not counted
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(cn));
  INVx1_ASAP7_75t_R _7_ (.A(a), .Y(d2));
  AND2x2_ASAP7_75t_R _5_ (.A(q0), .B(a), .Y(f5));
  AND2x2_ASAP7_75t_R _6_ (.A(r3), .B(a), .Y(d3));

  // chain 0: scan_in[0], f0, f1, f2, scan_out[0]
  BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]), .Y(n_in0));
  SDFHx1_ASAP7_75t_R f0 (.CLK(cn), .D(a), .SE(scan_en), .SI(n_in0), .QN(q0));
  BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(h1));
  BUFx2_ASAP7_75t_R hold2 (.A(h1), .Y(h2));
  SDFHx1_ASAP7_75t_R f1 (.CLK(cn), .D(d1), .SE(scan_en), .SI(h2), .QN(q1));
  BUFx2_ASAP7_75t_R rebuffer3 (.A(q1), .Y(r3));
  SDFHx1_ASAP7_75t_R f2 (.CLK(cn), .D(d2), .SE(scan_en), .SI(d3), .QN(q2));
  BUFx2_ASAP7_75t_R output4 (.A(q2), .Y(scan_out[0]));

  // chain 1: scan_in[1], f3, scan_out[1] through two inverters
  SDFHx1_ASAP7_75t_R f3 (.CLK(cn), .D(d3), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx1_ASAP7_75t_R rebuffer5 (.A(q3), .Y(r5));
  INVx1_ASAP7_75t_R rebuffer6 (.A(r5), .Y(r6));
  assign scan_out[1] = r6;

  // functional repair
  BUFx2_ASAP7_75t_R hold7 (.A(a), .Y(d1));
  BUFx2_ASAP7_75t_R load_slew8 (.A(f5), .Y(y));
endmodule
