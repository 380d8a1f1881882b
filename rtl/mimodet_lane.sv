// Detector lane, the hardened partition placed four times along the spine.
module mimodet_lane (
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,

  input  logic                                   re_valid,
  output logic                                   re_ready,
  input  logic [127:0]                           re_data,
  input  logic                                   re_last,

  output logic                                   llr_valid,
  input  logic                                   llr_ready,
  output logic [63:0]                            llr_data,
  output logic                                   llr_last,
  output logic [19:0]                            llr_tag,

  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [mimodet_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [mimodet_pkg::LANE_SCAN_CHAINS-1:0] scan_out
);

  logic         re_available;
  logic [511:0] re_word;
  logic         re_take;
  logic         out_space;
  logic         result_valid;
  logic [191:0] result_llr;
  logic [19:0]  result_tag;

  // RE QUEUE
  lane_queue u_queue (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_data      (re_data),
    .re_last      (re_last),
    .re_available (re_available),
    .re_word      (re_word),
    .re_take      (re_take)
  );

  // DETECTION ENGINE
  lane_engine u_engine (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .re_available (re_available),
    .re_word      (re_word),
    .out_space    (out_space),
    .re_take      (re_take),
    .result_valid (result_valid),
    .result_llr   (result_llr),
    .result_tag   (result_tag)
  );

  // LLR RETURN
  lane_llr_return u_llr_return (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .re_take      (re_take),
    .out_space    (out_space),
    .result_valid (result_valid),
    .result_llr   (result_llr),
    .result_tag   (result_tag),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_tag      (llr_tag)
  );

  // SCAN
  // The chains are stitched after placement, which drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
