// MMSE MIMO detector top level: ingress FIFO, spine, four lanes, regroup buffer and readout.
module mimodet
  import mimodet_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ingress,
  input  logic                   rst_core_n,
  input  logic                   rst_ingress_n,
  // RE ingress
  input  logic [127:0]           s_axis_re_tdata,
  input  logic                   s_axis_re_tvalid,
  output logic                   s_axis_re_tready,
  input  logic                   s_axis_re_tlast,
  input  logic                   s_axis_re_tuser,
  // LLR egress
  output logic [63:0]            m_axis_llr_tdata,
  output logic                   m_axis_llr_tvalid,
  input  logic                   m_axis_llr_tready,
  output logic                   m_axis_llr_tlast,
  output logic [1:0]             m_axis_llr_tuser,
  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // RESETS
  logic core_reset_n;
  logic ingress_hold;
  logic fifo_core_run;
  logic ingress_port_run;
  logic fifo_ingress_run;

  top_reset u_reset (
    .clk_core          (clk_core),
    .clk_ingress       (clk_ingress),
    .rst_core_n        (rst_core_n),
    .rst_ingress_n     (rst_ingress_n),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .ingress_hold      (ingress_hold),
    .fifo_core_run     (fifo_core_run),
    .ingress_port_run  (ingress_port_run),
    .fifo_ingress_run  (fifo_ingress_run)
  );

  // INGRESS AND FIFO WRITE SIDE
  logic               ingress_valid;
  logic [129:0]       ingress_data;
  logic [3:0]         fifo_occupancy;
  logic [3:0]         write_gray;
  logic [3:0]         read_gray;
  logic [8*130-1:0]   fifo_storage;

  top_ingress u_ingress (
    .clk_ingress      (clk_ingress),
    .port_run         (ingress_port_run),
    .run              (fifo_ingress_run),
    .s_axis_re_tdata  (s_axis_re_tdata),
    .s_axis_re_tvalid (s_axis_re_tvalid),
    .s_axis_re_tready (s_axis_re_tready),
    .s_axis_re_tlast  (s_axis_re_tlast),
    .s_axis_re_tuser  (s_axis_re_tuser),
    .occupancy        (fifo_occupancy),
    .beat_valid       (ingress_valid),
    .beat_data        (ingress_data)
  );

  top_fifo_write u_fifo_write (
    .clk_ingress (clk_ingress),
    .run         (fifo_ingress_run),
    .test_enable (test_enable),
    .beat_valid  (ingress_valid),
    .beat_data   (ingress_data),
    .read_gray   (read_gray),
    .write_gray  (write_gray),
    .occupancy   (fifo_occupancy),
    .storage     (fifo_storage)
  );

  // FIFO READ SIDE AND SPINE BUFFER
  logic         crossing_valid;
  logic [129:0] crossing_data;
  logic         credit_return;
  logic         head_valid;
  logic [129:0] head_data;
  logic         head_pop;

  top_fifo_read u_fifo_read (
    .clk_core      (clk_core),
    .run           (fifo_core_run),
    .storage       (fifo_storage),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .credit_return (credit_return),
    .beat_valid    (crossing_valid),
    .beat_data     (crossing_data)
  );

  top_pin_fifo #(.WIDTH(130), .DEPTH(2)) u_spine_buffer (
    .clk       (clk_core),
    .reset_n   (fifo_core_run),
    .push      (crossing_valid),
    .push_data (crossing_data),
    .in_ready  (),
    .out_valid (head_valid),
    .out_data  (head_data),
    .pop       (head_pop)
  );

  // ASSEMBLER AND SCALER
  logic [7:0]   config_modulation;
  logic [7:0]   config_scale;
  logic [8:0]   config_length;
  logic         commit;
  logic         pad_commit;
  logic         block_open;
  logic         slot_valid;
  logic [127:0] slot_data;
  logic [1:0]   slot_index;
  logic         slot_take;
  logic [19:0]  tag;
  logic         tag_valid;
  logic         tag_taken;

  top_assembler u_assembler (
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .fifo_run          (fifo_core_run),
    .ingress_hold      (ingress_hold),
    .block_open        (block_open),
    .test_enable       (test_enable),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .credit_return     (credit_return),
    .config_modulation (config_modulation),
    .config_scale      (config_scale),
    .config_length     (config_length),
    .commit            (commit),
    .pad_commit        (pad_commit),
    .slot_valid        (slot_valid),
    .slot_data         (slot_data),
    .slot_index        (slot_index),
    .slot_take         (slot_take)
  );

  top_scaler u_scaler (
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .y_data            (head_data[95:0]),
    .commit            (commit),
    .pad_commit        (pad_commit),
    .config_modulation (config_modulation),
    .config_scale      (config_scale),
    .config_length     (config_length),
    .block_open        (block_open),
    .tag               (tag),
    .tag_valid         (tag_valid),
    .tag_taken         (tag_taken)
  );

  // DEALER
  logic [3:0]   feed_pop;
  logic [3:0]   feed_push;
  logic [128:0] feed_data;

  top_dealer u_dealer (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .slot_valid   (slot_valid),
    .slot_data    (slot_data),
    .slot_index   (slot_index),
    .slot_take    (slot_take),
    .tag          (tag),
    .tag_valid    (tag_valid),
    .tag_taken    (tag_taken),
    .feed_pop     (feed_pop),
    .feed_push    (feed_push),
    .feed_data    (feed_data)
  );

  // LANES
  logic [3:0]          re_valid;
  logic [3:0]          re_ready;
  logic [4*129-1:0]    re_beat;              // {re_last, re_data} per lane
  logic [3:0]          llr_valid;
  logic [3:0]          llr_ready;
  logic [4*85-1:0]     llr_beat;             // {llr_last, llr_tag, llr_data} per lane
  logic [3:0]          return_valid;
  logic [4*85-1:0]     return_data;
  logic [3:0]          return_pop;

  assign feed_pop = re_valid & re_ready;

  top_pin_fifo #(.WIDTH(129), .DEPTH(3)) u_lane_feed0 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (feed_push[0]),
    .push_data (feed_data),
    .in_ready  (),
    .out_valid (re_valid[0]),
    .out_data  (re_beat[0 +: 129]),
    .pop       (re_ready[0])
  );

  mimodet_lane u_lane0 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .re_valid   (re_valid[0]),
    .re_ready   (re_ready[0]),
    .re_data    (re_beat[0 +: 128]),
    .re_last    (re_beat[128]),
    .llr_valid  (llr_valid[0]),
    .llr_ready  (llr_ready[0]),
    .llr_data   (llr_beat[0 +: 64]),
    .llr_last   (llr_beat[84]),
    .llr_tag    (llr_beat[64 +: 20]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out   (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  top_pin_fifo #(.WIDTH(85), .DEPTH(2)) u_lane_return0 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (llr_valid[0] & llr_ready[0]),
    .push_data (llr_beat[0 +: 85]),
    .in_ready  (llr_ready[0]),
    .out_valid (return_valid[0]),
    .out_data  (return_data[0 +: 85]),
    .pop       (return_pop[0])
  );

  top_pin_fifo #(.WIDTH(129), .DEPTH(3)) u_lane_feed1 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (feed_push[1]),
    .push_data (feed_data),
    .in_ready  (),
    .out_valid (re_valid[1]),
    .out_data  (re_beat[129 +: 129]),
    .pop       (re_ready[1])
  );

  mimodet_lane u_lane1 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .re_valid   (re_valid[1]),
    .re_ready   (re_ready[1]),
    .re_data    (re_beat[129 +: 128]),
    .re_last    (re_beat[257]),
    .llr_valid  (llr_valid[1]),
    .llr_ready  (llr_ready[1]),
    .llr_data   (llr_beat[85 +: 64]),
    .llr_last   (llr_beat[169]),
    .llr_tag    (llr_beat[149 +: 20]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out   (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  top_pin_fifo #(.WIDTH(85), .DEPTH(2)) u_lane_return1 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (llr_valid[1] & llr_ready[1]),
    .push_data (llr_beat[85 +: 85]),
    .in_ready  (llr_ready[1]),
    .out_valid (return_valid[1]),
    .out_data  (return_data[85 +: 85]),
    .pop       (return_pop[1])
  );

  top_pin_fifo #(.WIDTH(129), .DEPTH(3)) u_lane_feed2 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (feed_push[2]),
    .push_data (feed_data),
    .in_ready  (),
    .out_valid (re_valid[2]),
    .out_data  (re_beat[258 +: 129]),
    .pop       (re_ready[2])
  );

  mimodet_lane u_lane2 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .re_valid   (re_valid[2]),
    .re_ready   (re_ready[2]),
    .re_data    (re_beat[258 +: 128]),
    .re_last    (re_beat[386]),
    .llr_valid  (llr_valid[2]),
    .llr_ready  (llr_ready[2]),
    .llr_data   (llr_beat[170 +: 64]),
    .llr_last   (llr_beat[254]),
    .llr_tag    (llr_beat[234 +: 20]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  top_pin_fifo #(.WIDTH(85), .DEPTH(2)) u_lane_return2 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (llr_valid[2] & llr_ready[2]),
    .push_data (llr_beat[170 +: 85]),
    .in_ready  (llr_ready[2]),
    .out_valid (return_valid[2]),
    .out_data  (return_data[170 +: 85]),
    .pop       (return_pop[2])
  );

  top_pin_fifo #(.WIDTH(129), .DEPTH(3)) u_lane_feed3 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (feed_push[3]),
    .push_data (feed_data),
    .in_ready  (),
    .out_valid (re_valid[3]),
    .out_data  (re_beat[387 +: 129]),
    .pop       (re_ready[3])
  );

  mimodet_lane u_lane3 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .re_valid   (re_valid[3]),
    .re_ready   (re_ready[3]),
    .re_data    (re_beat[387 +: 128]),
    .re_last    (re_beat[515]),
    .llr_valid  (llr_valid[3]),
    .llr_ready  (llr_ready[3]),
    .llr_data   (llr_beat[255 +: 64]),
    .llr_last   (llr_beat[339]),
    .llr_tag    (llr_beat[319 +: 20]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  top_pin_fifo #(.WIDTH(85), .DEPTH(2)) u_lane_return3 (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (llr_valid[3] & llr_ready[3]),
    .push_data (llr_beat[255 +: 85]),
    .in_ready  (llr_ready[3]),
    .out_valid (return_valid[3]),
    .out_data  (return_data[255 +: 85]),
    .pop       (return_pop[3])
  );

  // COLLECTOR AND REGROUP BUFFER
  logic             write_enable;
  logic             write_half;
  logic [1:0]       write_macro;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic [1:0]       closed;
  logic             release_valid;
  logic             release_half;
  logic [17:0]      block_count;
  logic [15:0]      block_modulation;
  logic [119:0]     first_beat;
  logic             read_enable;
  logic             read_half;
  logic [7:0]       read_address;
  logic [191:0]     read_data;

  top_collector u_collector (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .test_enable      (test_enable),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .return_pop       (return_pop),
    .write_enable     (write_enable),
    .write_half       (write_half),
    .write_macro      (write_macro),
    .write_address    (write_address),
    .write_data       (write_data),
    .closed           (closed),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .block_count      (block_count),
    .block_modulation (block_modulation),
    .first_beat       (first_beat)
  );

  top_regroup u_regroup (
    .clk_core      (clk_core),
    .write_enable  (write_enable),
    .write_half    (write_half),
    .write_macro   (write_macro),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // READOUT AND EGRESS
  logic        beat_valid;
  logic [59:0] beat_data;
  logic        beat_last;
  logic [1:0]  beat_layer;
  logic        egress_ready;

  top_readout u_readout (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .closed           (closed),
    .block_count      (block_count),
    .block_modulation (block_modulation),
    .first_beat       (first_beat),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .read_enable      (read_enable),
    .read_half        (read_half),
    .read_address     (read_address),
    .read_data        (read_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_layer       (beat_layer),
    .egress_ready     (egress_ready)
  );

  top_egress u_egress (
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_layer        (beat_layer),
    .ready             (egress_ready),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (m_axis_llr_tready),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tuser  (m_axis_llr_tuser)
  );

  // TOP SCAN CHAINS
  // Stitched by the flow after synthesis, tied off until then.
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
