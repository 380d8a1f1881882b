// AXI4-Stream input register for RE beats, with the registered ready.
module top_ingress (
  input  logic         clk_ingress,
  input  logic         run,                 // both resets released, asserts asynchronously
  input  logic [127:0] s_axis_re_tdata,
  input  logic         s_axis_re_tvalid,
  output logic         s_axis_re_tready,
  input  logic         s_axis_re_tlast,
  input  logic         s_axis_re_tuser,
  input  logic [3:0]   occupancy,           // FIFO entries as seen by the write side
  output logic         beat_valid,
  output logic [129:0] beat_data            // {tuser, tlast, tdata}
);

  logic ready;
  logic accept;

  // The reset term drops tready at reset assertion instead of the next edge.
  assign s_axis_re_tready = ready & run;
  assign accept = s_axis_re_tvalid & s_axis_re_tready;

  // INPUT REGISTER
  always_ff @(posedge clk_ingress) begin
    beat_data <= {s_axis_re_tuser, s_axis_re_tlast, s_axis_re_tdata};
  end

  // READY
  // Ready leaves room for the beat in the input register and the one accepted now.
  logic [4:0] committed;

  assign committed = {1'b0, occupancy} + {4'b0, beat_valid} + {4'b0, accept};

  always_ff @(posedge clk_ingress) begin
    if (!run) begin
      beat_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      beat_valid <= accept;
      ready <= (committed <= 5'd7);
    end
  end

endmodule
