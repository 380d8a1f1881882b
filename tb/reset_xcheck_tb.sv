// Four-state reset run of the top level with idle inputs.
`timescale 1ns/1ps
module reset_xcheck_tb;

  import mimodet_pkg::*;

  localparam real CORE_PERIOD_NS = 1.16257;
  localparam real INGRESS_PERIOD_NS = 2.0345;
  localparam int RESET_CYCLES = 8;           // ingress cycles of reset, the slower clock
  localparam int ACTED_EDGES = 3;            // edges of each clock in reset before outputs must be known
  localparam int RUN_CYCLES = 300;           // core cycles after each release
  localparam real ASSERT_AFTER_EDGE_NS = 0.3;
  localparam real SETTLE_NS = 0.01;
  localparam int MESSAGE_LIMIT = 20;

  // DESIGN
  logic                   clk_core = 1'b0;
  logic                   clk_ingress = 1'b0;
  logic                   rst_core_n = 1'b1;
  logic                   rst_ingress_n = 1'b1;
  logic [127:0]           s_axis_re_tdata = '0;
  logic                   s_axis_re_tvalid = 1'b0;
  logic                   s_axis_re_tready;
  logic                   s_axis_re_tlast = 1'b0;
  logic                   s_axis_re_tuser = 1'b0;
  logic [63:0]            m_axis_llr_tdata;
  logic                   m_axis_llr_tvalid;
  logic                   m_axis_llr_tready = 1'b1;
  logic                   m_axis_llr_tlast;
  logic [1:0]             m_axis_llr_tuser;
  logic [SCAN_CHAINS-1:0] scan_out;

  mimodet dut (
    .clk_core          (clk_core),
    .clk_ingress       (clk_ingress),
    .rst_core_n        (rst_core_n),
    .rst_ingress_n     (rst_ingress_n),
    .s_axis_re_tdata   (s_axis_re_tdata),
    .s_axis_re_tvalid  (s_axis_re_tvalid),
    .s_axis_re_tready  (s_axis_re_tready),
    .s_axis_re_tlast   (s_axis_re_tlast),
    .s_axis_re_tuser   (s_axis_re_tuser),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (m_axis_llr_tready),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ({SCAN_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // CLOCKS
  bit clocks_running = 1'b0;
  longint core_edges = 0;
  longint ingress_edges = 0;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    if (clocks_running) begin
      clk_core = ~clk_core;
      if (clk_core) begin
        core_edges++;
      end
    end
  end

  always begin
    #(INGRESS_PERIOD_NS / 2.0);
    if (clocks_running) begin
      clk_ingress = ~clk_ingress;
      if (clk_ingress) begin
        ingress_edges++;
      end
    end
  end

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
  // Sampled on every falling edge of either clock, away from the rising edges that move them.
  bit watching = 1'b0;

  task automatic check_known(input string where);
    checks++;
    if ($isunknown(s_axis_re_tready)) begin
      miss($sformatf("s_axis_re_tready is %b %s", s_axis_re_tready, where));
    end
    if ($isunknown(m_axis_llr_tvalid)) begin
      miss($sformatf("m_axis_llr_tvalid is %b %s", m_axis_llr_tvalid, where));
    end
    if ($isunknown(m_axis_llr_tlast)) begin
      miss($sformatf("m_axis_llr_tlast is %b %s", m_axis_llr_tlast, where));
    end
    if ($isunknown(m_axis_llr_tuser)) begin
      miss($sformatf("m_axis_llr_tuser is %b %s", m_axis_llr_tuser, where));
    end
    if ($isunknown(scan_out)) begin
      miss($sformatf("scan_out is %b %s", scan_out, where));
    end
    if ((!rst_core_n || !rst_ingress_n) && s_axis_re_tready !== 1'b0) begin
      miss($sformatf("s_axis_re_tready is %b in reset %s", s_axis_re_tready, where));
    end
    if (!rst_core_n && m_axis_llr_tvalid !== 1'b0) begin
      miss($sformatf("m_axis_llr_tvalid is %b in core reset %s", m_axis_llr_tvalid, where));
    end
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      check_known("at a core falling edge");
    end
  end

  always @(negedge clk_ingress) begin
    if (watching) begin
      check_known("at an ingress falling edge");
    end
  end

  // HANDSHAKES AT RESET ASSERTION
  // Both handshakes must be low a moment after the reset falls, with no clock edge in between.
  task automatic check_low_at_assertion(input string which);
    longint core_before;
    longint ingress_before;
    core_before = core_edges;
    ingress_before = ingress_edges;
    #(SETTLE_NS);
    checks++;
    if (core_edges != core_before || ingress_edges != ingress_before) begin
      miss($sformatf("a clock edge fell inside the %0.3f ns after %s asserted", SETTLE_NS, which));
    end
    if (s_axis_re_tready !== 1'b0) begin
      miss($sformatf("s_axis_re_tready is %b right after %s asserted", s_axis_re_tready, which));
    end
    if (m_axis_llr_tvalid !== 1'b0) begin
      miss($sformatf("m_axis_llr_tvalid is %b right after %s asserted", m_axis_llr_tvalid, which));
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    repeat (count) begin
      @(posedge clk_ingress);
    end
  endtask

  // After a release the ingress must open, or the assertion checks below would see a low tready anyway.
  task automatic run_and_expect_ready(input string after);
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
    end
    @(negedge clk_ingress);
    checks++;
    if (s_axis_re_tready !== 1'b1) begin
      miss($sformatf("s_axis_re_tready is %b, %0d core cycles after %s", s_axis_re_tready, RUN_CYCLES, after));
    end
  endtask

  // SEQUENCE
  initial begin
    $display("reset_xcheck: level mimodet");

    // reset asserted with both clocks stopped, the state still unknown
    #(1.0);
    rst_core_n = 1'b0;
    rst_ingress_n = 1'b0;
    check_low_at_assertion("both resets, clocks stopped,");

    // reset acts with both clocks running
    clocks_running = 1'b1;
    wait_edges(ACTED_EDGES);
    watching = 1'b1;
    repeat (RESET_CYCLES) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_ingress);
    rst_core_n = 1'b1;
    rst_ingress_n = 1'b1;
    run_and_expect_ready("both resets released");

    // core reset alone, between edges
    @(posedge clk_core);
    #(ASSERT_AFTER_EDGE_NS);
    rst_core_n = 1'b0;
    check_low_at_assertion("rst_core_n alone");
    repeat (RESET_CYCLES) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    run_and_expect_ready("rst_core_n released");

    // ingress reset alone, between edges
    @(posedge clk_ingress);
    #(ASSERT_AFTER_EDGE_NS);
    rst_ingress_n = 1'b0;
    check_low_at_assertion("rst_ingress_n alone");
    repeat (RESET_CYCLES) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_ingress);
    rst_ingress_n = 1'b1;
    run_and_expect_ready("rst_ingress_n released");

    watching = 1'b0;
    if (misses == 0 && checks > 0) begin
      $display("reset_xcheck: PASS mimodet (%0d checks, %0d core and %0d ingress edges)",
               checks, core_edges, ingress_edges);
    end else begin
      $display("reset_xcheck: FAIL mimodet (%0d misses in %0d checks)", misses, checks);
    end
    $finish;
  end

endmodule
