module mimodet (clk_core,
    data_in,
    data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire a0;
 wire a1;
 wire a2;
 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire e0;

 BUFx2_ASAP7_75t_R cb0 (.A(clk_core),
    .Y(c0));
 BUFx2_ASAP7_75t_R cb1 (.A(c0),
    .Y(c1));
 BUFx2_ASAP7_75t_R cb2 (.A(c1),
    .Y(c2));
 BUFx2_ASAP7_75t_R cb3 (.A(c2),
    .Y(c3));
 DFFHQNx1_ASAP7_75t_R t0 (.CLK(c3),
    .D(data_in),
    .QN(a0));
 mimodet_lane u_lane0 (.clk_core(clk_core),
    .d_in(a0),
    .d_out(a1));
 mimodet_lane u_lane1 (.clk_core(clk_core),
    .d_in(a1),
    .d_out(a2));
 DFFHQNx1_ASAP7_75t_R t2 (.CLK(clk_core),
    .D(a2),
    .QN(e0));
 DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_core),
    .D(e0),
    .QN(data_out));
 INVx2_ASAP7_75t_R clkload0 (.A(clk_core));
endmodule
