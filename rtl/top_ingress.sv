// AXI4-Stream input register for RE beats, with the registered ready.
module top_ingress (
  input  logic         clk_ingress,
  input  logic         port_run,            // both resets released, for the ready register
  input  logic         run,                 // port_run one edge later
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

  assign s_axis_re_tready = ready;
  assign accept = s_axis_re_tvalid & ready;

  // INPUT REGISTER
  always_ff @(posedge clk_ingress) begin
    beat_data <= {s_axis_re_tuser, s_axis_re_tlast, s_axis_re_tdata};
  end

  // READY
  // Ready leaves room for the beat in the input register and the one accepted now.
  logic [4:0] committed;

  assign committed = {1'b0, occupancy} + {4'b0, beat_valid} + {4'b0, accept};

  // tready falls one edge before the input register is held, so a beat taken at that edge is kept
  // until the hold clears it with the FIFO.
  always_ff @(posedge clk_ingress) begin
    if (!port_run) begin
      ready <= 1'b0;
    end else begin
      ready <= (committed <= 5'd7);
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (!run) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

endmodule
