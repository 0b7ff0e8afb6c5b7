module scan_case (clk_link, clk_fabric, scan_en, scan_mode, d, q, scan_in, scan_out);
 input clk_link;
 input clk_fabric;
 input scan_en;
 input scan_mode;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire gated;
 wire f0_q;
 wire f1_d;
 wire f1_q;
 wire f2_d;
 wire g0_q;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk_link), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
 BUFx2_ASAP7_75t_R repeat_0 (.A(f0_q), .Y(f1_d));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk_link), .D(f0_q), .SE(scan_en), .SI(f1_d), .QN(f1_q));
 INVx1_ASAP7_75t_R invert_1 (.A(f1_q), .Y(f2_d));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk_link), .D(f1_q), .SE(scan_en), .SI(f2_d), .QN(q));
 BUFx2_ASAP7_75t_R out_0 (.A(q), .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R gate (.CLK(clk_fabric), .ENA(low), .SE(low), .GCLK(gated));
 SDFHx1_ASAP7_75t_R g0 (.CLK(gated), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(g0_q));
 SDFHx1_ASAP7_75t_R g1 (.CLK(gated), .D(g0_q), .SE(scan_en), .SI(g0_q), .QN(scan_out[1]));
endmodule
