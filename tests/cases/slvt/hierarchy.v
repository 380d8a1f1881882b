module pair (a, y);
  input a;
  output y;
  wire n;

  INVx1_ASAP7_75t_SL \inv[0] (.A(a), .Y(n));
  INVx1_ASAP7_75t_L \inv[1] (.A(n), .Y(y));
endmodule

module hierarchy (a, y);
  input a;
  output y;
  wire [3:0] n;

  pair \u_pair/first (.a(a), .y(n[0]));
  pair \u_pair/second (.a(n[0]), .y(n[1]));
  BUFx2_ASAP7_75t_L b0 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L b1 (.A(n[2]), .Y(n[3]));
  TIELOx1_ASAP7_75t_L tie (.L());
  BUFx2_ASAP7_75t_L b2 (.A(n[3]), .Y(y));
  TAPCELL_ASAP7_75t_SL tap ();
endmodule
