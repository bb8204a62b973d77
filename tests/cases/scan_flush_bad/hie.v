module hie (clk, hclk, rst_n, hresetn, scan_en, d, scan_in, scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_in;
 wire f0_q;
 wire f1_in;
 wire f1_q;
 wire f2_q;
 wire g0_q;
 wire g1_q;
 wire g2_q;
 wire gated;

 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(f0_in));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(f0_in), .QN(f0_q));
 INVx1_ASAP7_75t_L inv0 (.A(f0_q), .Y(f1_in));
 SDFHx2_ASAP7_75t_SL f1 (.CLK(clk), .D(f0_q), .SE(scan_en), .SI(f1_in), .QN(f1_q));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(f1_q), .SE(scan_en), .SI(f1_q), .QN(f2_q));
 BUFx2_ASAP7_75t_R out0 (.A(f2_q), .Y(scan_out[0]));

 ICGx1_ASAP7_75t_R gate (.CLK(hclk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_R g0 (.CLK(gated), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(g0_q));
 SDFHx1_ASAP7_75t_R g1 (.CLK(gated), .D(d), .SE(1'b0), .SI(g0_q), .QN(g1_q));
 SDFHx1_ASAP7_75t_R g2 (.CLK(gated), .D(g1_q), .SE(scan_en), .SI(g1_q), .QN(g2_q));
 BUFx2_ASAP7_75t_R out1 (.A(g2_q), .Y(scan_out[1]));
endmodule
