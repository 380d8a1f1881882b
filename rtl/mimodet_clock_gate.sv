// Integrated clock gate, the kit's latch-based cell.
module mimodet_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,     // scan_en or test_mode
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
