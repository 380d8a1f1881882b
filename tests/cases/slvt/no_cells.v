module no_cells (a, y);
  input a;
  output y;

  assign y = a;
  TAPCELL_ASAP7_75t_R tap ();
  FILLER_ASAP7_75t_SL fill ();
endmodule
