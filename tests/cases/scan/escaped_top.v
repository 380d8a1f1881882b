module escaped_top (clk_core,
    clk_ingress,
    rst_core_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input clk_ingress;
 input rst_core_n;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire \u_top/q0 ;
 wire \u_top/q1 ;
 wire block_out;
 wire \u_top/chain_in ;

 scan_small u_block0 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .data_in(1'b0),
    .data_out(block_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 scan_small u_block1 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .data_in(block_out),
    .data_out(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]));
 BUFx2_ASAP7_75t_R scan_in_buffer_4 (.A(scan_in[4]),
    .Y(\u_top/chain_in ));
 SDFHx1_ASAP7_75t_L \top_q_reg[0] (.CLK(clk_ingress),
    .D(block_out),
    .SE(scan_en),
    .SI(\u_top/chain_in ),
    .QN(\u_top/q0 ));
 SDFHx1_ASAP7_75t_L \top_q_reg[1] (.CLK(clk_ingress),
    .D(\u_top/q0 ),
    .SE(scan_en),
    .SI(\u_top/q0 ),
    .QN(\u_top/q1 ));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(\u_top/q1 ),
    .Y(scan_out[4]));
endmodule
