// Reset synchroniser: catches an assertion at once, and asserts and releases its output at clock edges.
module mimodet_reset_sync (
  input  logic clk,
  input  logic reset_in_n,      // raw reset from any domain
  input  logic test_mode,
  output logic reset_out_n
);

  // CATCH AND RELEASE
  // The raw reset clears these two at once, so a pulse of any length is held until two edges after
  // its release.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // ASSERTION AT AN EDGE
  // stage2 falls between edges, so two plain stages resolve it before any register or port sees it.
  logic stage3;
  logic stage4;

  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // The raw reset drives the output in test mode, so that scan can control every reset.
  assign reset_out_n = test_mode ? reset_in_n : stage4;

endmodule
