// AXI4-Stream output register for LLR beats, with a skid entry behind it.
module top_egress (
  input  logic        clk_core,
  input  logic        core_reset_n,          // asserts and releases at clk_core edges
  input  logic        beat_valid,
  input  logic [59:0] beat_data,
  input  logic        beat_last,
  input  logic [1:0]  beat_layer,
  output logic        ready,                 // registered, one beat can be taken
  output logic [63:0] m_axis_llr_tdata,
  output logic        m_axis_llr_tvalid,
  input  logic        m_axis_llr_tready,
  output logic        m_axis_llr_tlast,
  output logic [1:0]  m_axis_llr_tuser
);

  logic        out_valid;
  logic [62:0] out_beat;                     // {layer, last, data}
  logic        skid_valid;
  logic [62:0] skid_beat;
  logic        take;
  logic        drain;

  assign ready = ~skid_valid;
  assign take = beat_valid & ready;
  assign drain = out_valid & m_axis_llr_tready;

  // OUTPUT AND SKID
  // tlast and tuser are reset with tvalid, so that no control output is unknown after reset.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_beat[62:60] <= 3'b0;
    end else begin
      if (!out_valid || drain) begin
        out_valid <= skid_valid | take;
        skid_valid <= 1'b0;
        out_beat[62:60] <= skid_valid ? skid_beat[62:60] : {beat_layer, beat_last};
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!out_valid || drain) begin
      out_beat[59:0] <= skid_valid ? skid_beat[59:0] : beat_data;
    end
    if (take && out_valid && !drain) begin
      skid_beat <= {beat_layer, beat_last, beat_data};
    end
  end

  assign m_axis_llr_tvalid = out_valid;
  assign m_axis_llr_tdata = {4'b0, out_beat[59:0]};
  assign m_axis_llr_tlast = out_beat[60];
  assign m_axis_llr_tuser = out_beat[62:61];

endmodule
