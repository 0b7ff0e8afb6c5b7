module stl_bank (clk_link, d_in, q_out);
 input clk_link;
 input d_in;
 output q_out;

 wire d_q;
 wire q_d;
 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire spare_low;
 wire spare_unused;

 BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk_link), .Y(clock_1));
 BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));
 BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2), .Y(clock_3));
 BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_3), .Y(clock_4));
 DFFHQNx1_ASAP7_75t_R in_q (.CLK(clock_4), .D(d_in), .QN(d_q));
 INVx1_ASAP7_75t_R invert (.A(d_q), .Y(q_d));
 DFFHQNx1_ASAP7_75t_R out_q (.CLK(clk_link), .D(q_d), .QN(q_out));
 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_low));
 INVx1_ASAP7_75t_R spare_invert (.A(spare_low), .Y(spare_unused));
 NAND2x1_ASAP7_75t_R spare_nand (.A(spare_low), .B(spare_low));
endmodule
