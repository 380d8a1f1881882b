// Four-state reset run of the top level, with one RE held at the output across the core reset.
`timescale 1ns/1ps
module reset_xcheck_tb;

  import mimodet_pkg::*;

  localparam real CORE_PERIOD_NS = 1.16257;
  localparam real INGRESS_PERIOD_NS = 2.0345;
  localparam int RESET_CYCLES = 8;           // ingress cycles of reset, the slower clock
  localparam int ACTED_EDGES = 3;            // edges of each clock in reset before outputs must be known
  localparam int FALL_EDGE = 3;              // edge after an assertion at which a port falls
  localparam int RISE_EDGE = 7;              // first ingress edge after a release at which tready may rise
  localparam int RUN_CYCLES = 300;           // core cycles after each release
  localparam int RESULT_CYCLES = 2000;       // core cycles allowed for one RE to reach the output
  localparam real ASSERT_AFTER_EDGE_NS = 0.3;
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
  logic                   m_axis_llr_tready = 1'b0;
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
  realtime core_edge_time = -1.0;
  realtime ingress_edge_time = -1.0;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    if (clocks_running) begin
      clk_core = ~clk_core;
      if (clk_core) begin
        core_edges++;
        core_edge_time = $realtime;
      end
    end
  end

  always begin
    #(INGRESS_PERIOD_NS / 2.0);
    if (clocks_running) begin
      clk_ingress = ~clk_ingress;
      if (clk_ingress) begin
        ingress_edges++;
        ingress_edge_time = $realtime;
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

  // PORTS CHANGE AT THEIR OWN EDGES
  // A flop output moves in the time step of its clock edge, so any other time is a change between
  // edges that a running neighbour could sample.
  bit edges_watched = 1'b0;

  always @(s_axis_re_tready) begin
    if (edges_watched && $realtime != ingress_edge_time) begin
      miss($sformatf("s_axis_re_tready changed to %b between clk_ingress edges", s_axis_re_tready));
    end
  end

  always @(m_axis_llr_tvalid or m_axis_llr_tlast or m_axis_llr_tuser) begin
    if (edges_watched && $realtime != core_edge_time) begin
      miss($sformatf("m_axis_llr_tvalid, tlast or tuser changed to %b %b %b between clk_core edges",
                     m_axis_llr_tvalid, m_axis_llr_tlast, m_axis_llr_tuser));
    end
  end

  // FALL AT EDGE 3
  // A port stays as it was through edge FALL_EDGE - 1 after the assertion and is low after edge
  // FALL_EDGE. Both are read at the following falling edge.
  task automatic check_ingress_fall(input string which);
    repeat (FALL_EDGE - 1) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_ingress);
    checks++;
    if (s_axis_re_tready !== 1'b1) begin
      miss($sformatf("s_axis_re_tready is %b before ingress edge %0d after %s", s_axis_re_tready, FALL_EDGE, which));
    end
    @(posedge clk_ingress);
    @(negedge clk_ingress);
    checks++;
    if (s_axis_re_tready !== 1'b0) begin
      miss($sformatf("s_axis_re_tready is %b after ingress edge %0d after %s", s_axis_re_tready, FALL_EDGE, which));
    end
  endtask

  task automatic check_core_fall(input string which);
    repeat (FALL_EDGE - 1) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    checks++;
    if (m_axis_llr_tvalid !== 1'b1) begin
      miss($sformatf("m_axis_llr_tvalid is %b before core edge %0d after %s", m_axis_llr_tvalid, FALL_EDGE, which));
    end
    @(posedge clk_core);
    @(negedge clk_core);
    checks++;
    if (m_axis_llr_tvalid !== 1'b0) begin
      miss($sformatf("m_axis_llr_tvalid is %b after core edge %0d after %s", m_axis_llr_tvalid, FALL_EDGE, which));
    end
  endtask

  // RELEASE
  // tready stays low through ingress edge RISE_EDGE - 1 after the release, and must be high later,
  // or the fall checks would see a low tready anyway.
  task automatic release_and_run(input string after);
    longint release_edges;
    release_edges = ingress_edges;
    while (ingress_edges < release_edges + RISE_EDGE - 1) begin
      @(negedge clk_ingress);
      checks++;
      if (s_axis_re_tready !== 1'b0) begin
        miss($sformatf("s_axis_re_tready is %b at ingress edge %0d after %s", s_axis_re_tready,
                       ingress_edges - release_edges, after));
      end
    end
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
    end
    @(negedge clk_ingress);
    checks++;
    if (s_axis_re_tready !== 1'b1) begin
      miss($sformatf("s_axis_re_tready is %b, %0d core cycles after %s", s_axis_re_tready, RUN_CYCLES, after));
    end
  endtask

  // ONE RE
  // A packet for one-RE blocks and an all-zero RE, so that a block's first LLR beat waits at the
  // output while m_axis_llr_tready is low.
  task automatic send_beat(input logic [127:0] data, input bit last, input bit user);
    @(negedge clk_ingress);
    s_axis_re_tdata = data;
    s_axis_re_tlast = last;
    s_axis_re_tuser = user;
    s_axis_re_tvalid = 1'b1;
    @(posedge clk_ingress);
    while (s_axis_re_tready !== 1'b1) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_ingress);
    s_axis_re_tvalid = 1'b0;
    s_axis_re_tlast = 1'b0;
    s_axis_re_tuser = 1'b0;
  endtask

  task automatic send_one_re();
    longint start;
    send_beat(128'h1_1000, 1'b1, 1'b1);
    for (int beat = 0; beat < 4; beat++) begin
      send_beat(128'b0, beat == 3, 1'b0);
    end
    start = core_edges;
    while (m_axis_llr_tvalid !== 1'b1 && core_edges < start + RESULT_CYCLES) begin
      @(negedge clk_core);
    end
    checks++;
    if (m_axis_llr_tvalid !== 1'b1) begin
      miss($sformatf("no LLR beat %0d core cycles after one RE", RESULT_CYCLES));
    end
  endtask

  // SEQUENCE
  initial begin
    $display("reset_xcheck: level mimodet");

    // reset asserted with both clocks stopped, the state still unknown
    #(1.0);
    rst_core_n = 1'b0;
    rst_ingress_n = 1'b0;

    // reset acts with both clocks running
    clocks_running = 1'b1;
    repeat (ACTED_EDGES) begin
      @(posedge clk_core);
    end
    repeat (ACTED_EDGES) begin
      @(posedge clk_ingress);
    end
    watching = 1'b1;
    edges_watched = 1'b1;
    repeat (RESET_CYCLES) begin
      @(posedge clk_ingress);
    end
    checks++;
    if (s_axis_re_tready !== 1'b0 || m_axis_llr_tvalid !== 1'b0) begin
      miss($sformatf("tready %b and tvalid %b in reset", s_axis_re_tready, m_axis_llr_tvalid));
    end
    @(negedge clk_ingress);
    rst_core_n = 1'b1;
    rst_ingress_n = 1'b1;
    release_and_run("both resets released");

    // core reset alone, between edges, with an LLR beat waiting at the output
    send_one_re();
    @(posedge clk_ingress);
    #(ASSERT_AFTER_EDGE_NS);
    rst_core_n = 1'b0;
    fork
      check_ingress_fall("rst_core_n alone");
      check_core_fall("rst_core_n alone");
    join
    repeat (RESET_CYCLES) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_ingress);
    rst_core_n = 1'b1;
    release_and_run("rst_core_n released");

    // ingress reset alone, between edges
    @(posedge clk_ingress);
    #(ASSERT_AFTER_EDGE_NS);
    rst_ingress_n = 1'b0;
    check_ingress_fall("rst_ingress_n alone");
    repeat (RESET_CYCLES) begin
      @(posedge clk_ingress);
    end
    @(negedge clk_ingress);
    rst_ingress_n = 1'b1;
    release_and_run("rst_ingress_n released");

    watching = 1'b0;
    edges_watched = 1'b0;
    if (misses == 0 && checks > 0) begin
      $display("reset_xcheck: PASS mimodet (%0d checks, %0d core and %0d ingress edges)",
               checks, core_edges, ingress_edges);
    end else begin
      $display("reset_xcheck: FAIL mimodet (%0d misses in %0d checks)", misses, checks);
    end
    $finish;
  end

endmodule
