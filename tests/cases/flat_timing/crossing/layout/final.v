module mimodet (clk_core,
    clk_ingress,
    data_in,
    data_out);
 input clk_core;
 input clk_ingress;
 input data_in;
 output data_out;

 wire a0;
 wire a1;
 wire a2;

 DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_ingress),
    .D(data_in),
    .QN(a0));
 mimodet_lane u_lane0 (.clk_core(clk_core),
    .d_in(a0),
    .d_out(a1));
 mimodet_lane u_lane1 (.clk_core(clk_core),
    .d_in(a1),
    .d_out(a2));
 DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_core),
    .D(a2),
    .QN(data_out));
endmodule
