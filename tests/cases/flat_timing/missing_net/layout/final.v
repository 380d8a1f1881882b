module mimodet_lane (clk_core,
    d_in,
    d_out);
 input clk_core;
 input d_in;
 output d_out;

 wire n0;
 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_core),
    .D(d_in),
    .QN(n0));
 BUFx2_ASAP7_75t_R b0 (.A(n0),
    .Y(n1));
 BUFx2_ASAP7_75t_R b1 (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_core),
    .D(n2),
    .QN(d_out));
 INVx2_ASAP7_75t_R clkload0 (.A(clk_core));
endmodule
