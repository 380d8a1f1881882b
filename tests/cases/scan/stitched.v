module scan_small (clk_core,
    rst_core_n,
    data_in,
    data_out,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input data_in;
 output data_out;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_enable;
 wire gated_clk;
 wire \u_core.enable ;
 wire \u_core.q[0] ;
 wire \u_core.q[1] ;
 wire \u_core.q[2] ;
 wire [3:0] state;
 wire d0;
 wire d1;
 wire d2;
 wire chain_0_in;
 wire chain_1_mid;

 OR2x2_ASAP7_75t_R test_or (.A(scan_en),
    .B(test_mode),
    .Y(test_enable));
 AND2x2_ASAP7_75t_L enable_and (.A(data_in),
    .B(rst_core_n),
    .Y(\u_core.enable ));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core),
    .ENA(\u_core.enable ),
    .SE(test_enable),
    .GCLK(gated_clk));
 NAND2xp5_ASAP7_75t_SL d0_nand (.A(data_in),
    .B(\u_core.q[2] ),
    .Y(d0));
 INVx1_ASAP7_75t_L d1_inv (.A(\u_core.q[0] ),
    .Y(d1));
 XOR2xp5_ASAP7_75t_R d2_xor (.A(\u_core.q[1] ),
    .B(state[3]),
    .Y(d2));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain_0_in));
 SDFHx1_ASAP7_75t_R \u_core.q_reg[0] (.CLK(clk_core),
    .D(d0),
    .SE(scan_en),
    .SI(chain_0_in),
    .QN(\u_core.q[0] ));
 SDFHx2_ASAP7_75t_L \u_core.q_reg[1] (.CLK(clk_core),
    .D(d1),
    .SE(scan_en),
    .SI(\u_core.q[0] ),
    .QN(\u_core.q[1] ));
 SDFHx1_ASAP7_75t_SL \u_core.q_reg[2] (.CLK(clk_core),
    .D(d2),
    .SE(scan_en),
    .SI(\u_core.q[1] ),
    .QN(\u_core.q[2] ));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(\u_core.q[2] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \state_reg[0] (.CLK(gated_clk),
    .D(d2),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(state[0]));
 INVx2_ASAP7_75t_R chain_1_inv (.A(state[0]),
    .Y(chain_1_mid));
 SDFHx1_ASAP7_75t_L \state_reg[1] (.CLK(gated_clk),
    .D(state[0]),
    .SE(scan_en),
    .SI(chain_1_mid),
    .QN(state[1]));
 SDFHx1_ASAP7_75t_R \state_reg[2] (.CLK(clk_core),
    .D(state[1]),
    .SE(scan_en),
    .SI(state[1]),
    .QN(state[2]));
 SDFHx3_ASAP7_75t_SL \state_reg[3] (.CLK(gated_clk),
    .D(state[2]),
    .SE(scan_en),
    .SI(state[2]),
    .QN(state[3]));
 BUFx4_ASAP7_75t_L scan_out_buffer_1 (.A(state[3]),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(state[3]),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
