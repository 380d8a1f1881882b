// Both resets synchronised into both clocks, with the FIFO run enables they form.
module top_reset (
  input  logic clk_core,
  input  logic clk_ingress,
  input  logic rst_core_n,
  input  logic rst_ingress_n,
  input  logic test_mode,
  output logic core_reset_n,         // core reset in clk_core
  output logic ingress_hold,         // ingress reset seen in clk_core
  output logic fifo_core_run,        // both released and settled, seen in clk_core
  output logic ingress_port_run,     // both released and settled, seen in clk_ingress
  output logic fifo_ingress_run      // ingress_port_run one ingress edge later
);

  // Settle counts cover the other side zeroing its pointer and the zero passing a synchroniser,
  // for a reset pulse of any length.
  localparam logic [3:0] CORE_SETTLE = 4'd9;
  localparam logic [1:0] INGRESS_SETTLE = 2'd2;

  logic core_in_ingress_n;            // core reset in clk_ingress
  logic ingress_reset_n;              // ingress reset in clk_ingress
  logic ingress_in_core_n;            // ingress reset in clk_core

  // CORE CLOCK
  mimodet_reset_sync u_core_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  mimodet_reset_sync u_ingress_to_core_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_ingress_n),
    .test_mode   (test_mode),
    .reset_out_n (ingress_in_core_n)
  );

  assign ingress_hold = ~ingress_in_core_n;

  // INGRESS CLOCK
  mimodet_reset_sync u_ingress_sync (
    .clk         (clk_ingress),
    .reset_in_n  (rst_ingress_n),
    .test_mode   (test_mode),
    .reset_out_n (ingress_reset_n)
  );

  mimodet_reset_sync u_core_to_ingress_sync (
    .clk         (clk_ingress),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_in_ingress_n)
  );

  // FIFO RESET UNIT
  // Each side stays held for a settle count of its own cycles after both resets are released, so
  // that it never starts against a pointer that the other side has not yet zeroed.
  logic       core_released;
  logic       ingress_released;
  logic [3:0] core_settle;
  logic [1:0] ingress_settle;

  assign core_released = core_reset_n & ingress_in_core_n;
  assign ingress_released = ingress_reset_n & core_in_ingress_n;

  always_ff @(posedge clk_core) begin
    if (!core_released) begin
      core_settle <= 4'd0;
    end else if (core_settle != CORE_SETTLE) begin
      core_settle <= core_settle + 4'd1;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (!ingress_released) begin
      ingress_settle <= 2'd0;
    end else if (ingress_settle != INGRESS_SETTLE) begin
      ingress_settle <= ingress_settle + 2'd1;
    end
  end

  assign fifo_core_run = core_released & (core_settle == CORE_SETTLE);
  assign ingress_port_run = ingress_released & (ingress_settle == INGRESS_SETTLE);

  // The write side is held one edge after tready falls, so that a beat taken at that edge still
  // finds it running.
  always_ff @(posedge clk_ingress) begin
    fifo_ingress_run <= ingress_port_run;
  end

endmodule
