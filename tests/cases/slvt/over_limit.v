module over_limit (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6;
  wire [63:0] rd;

  NAND2xp5_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u4 (.CLK(clk), .D(n3), .QN(n4));
  NOR2xp33_ASAP7_75t_SL u5 (.A(n4), .B(a), .Y(n5));
  INVx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  BUFx4_ASAP7_75t_SL u7 (.A(n6), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  TAPCELL_ASAP7_75t_R tap3 ();
  FILLER_ASAP7_75t_R fill1 ();
  FILLERxp5_ASAP7_75t_R fill2 ();
  DECAPx4_ASAP7_75t_R decap1 ();
  fakeram_256x64 ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'h00), .wd_in(64'h0), .rd_out(rd));
endmodule
