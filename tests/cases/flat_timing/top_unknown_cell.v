module simoom_tl (clk_link, din, dout);
 input clk_link;
 input din;
 output dout;

 wire launch;
 wire from_bank;

 DFFHQNx1_ASAP7_75t_R in_q (.CLK(clk_link), .D(din), .QN(launch));
 stl_bank u_bank0 (.clk_link(clk_link), .d_in(launch), .q_out(from_bank));
 NOSUCHCELL out_q (.CLK(clk_link), .D(from_bank), .QN(dout));
endmodule
