// Four-state reset run of the lane with idle inputs.
`timescale 1ns/1ps
module reset_xcheck_lane_tb;

  import mimodet_pkg::*;

  localparam real CORE_PERIOD_NS = 1.16257;
  localparam int RESET_CYCLES = 8;
  localparam int ACTED_EDGES = 3;            // edges in reset before outputs must be known
  localparam int RUN_CYCLES = 4 * LANE_INTERVAL;
  localparam int MESSAGE_LIMIT = 20;

  // DESIGN
  logic                        clk_core = 1'b0;
  logic                        rst_core_n = 1'b1;
  logic                        re_ready;
  logic                        llr_valid;
  logic [63:0]                 llr_data;
  logic                        llr_last;
  logic [19:0]                 llr_tag;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  mimodet_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .re_valid   (1'b0),
    .re_ready   (re_ready),
    .re_data    (128'b0),
    .re_last    (1'b0),
    .llr_valid  (llr_valid),
    .llr_ready  (1'b1),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_tag    (llr_tag),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({LANE_SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // MISSES
  int misses = 0;
  int checks = 0;

  task automatic miss(input string message);
    misses++;
    if (misses <= MESSAGE_LIMIT) begin
      $display("reset_xcheck: MISS at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // CONTROL OUTPUTS
  bit watching = 1'b0;

  always @(negedge clk_core) begin
    if (watching) begin
      checks++;
      if ($isunknown(re_ready)) begin
        miss($sformatf("re_ready is %b", re_ready));
      end
      if ($isunknown(llr_valid)) begin
        miss($sformatf("llr_valid is %b", llr_valid));
      end
      if ($isunknown(llr_last)) begin
        miss($sformatf("llr_last is %b", llr_last));
      end
      if ($isunknown(scan_out)) begin
        miss($sformatf("scan_out is %b", scan_out));
      end
    end
  end

  // The queue must open after a release, so that the run sees the lane in operation.
  task automatic run_and_expect_ready(input string after);
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    checks++;
    if (re_ready !== 1'b1) begin
      miss($sformatf("re_ready is %b, %0d cycles after %s", re_ready, RUN_CYCLES, after));
    end
  endtask

  // SEQUENCE
  initial begin
    $display("reset_xcheck: level mimodet_lane");

    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (ACTED_EDGES) begin
      @(posedge clk_core);
    end
    watching = 1'b1;
    repeat (RESET_CYCLES) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    run_and_expect_ready("the first release");

    // second reset from a running state
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    run_and_expect_ready("the second release");

    watching = 1'b0;
    if (misses == 0 && checks > 0) begin
      $display("reset_xcheck: PASS mimodet_lane (%0d checks)", checks);
    end else begin
      $display("reset_xcheck: FAIL mimodet_lane (%0d misses in %0d checks)", misses, checks);
    end
    $finish;
  end

endmodule
