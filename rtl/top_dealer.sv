// Dealer: sends each RE whole to the next lane in strict rotation, paced by per-lane credits.
module top_dealer (
  input  logic         clk_core,
  input  logic         core_reset_n,
  // assembler slots
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic [1:0]   slot_index,
  output logic         slot_take,
  // scaler
  input  logic [19:0]  tag,
  input  logic         tag_valid,
  output logic         tag_taken,
  // lane feeds
  input  logic [3:0]   feed_pop,            // a feed FIFO handed a beat to its lane
  output logic [3:0]   feed_push,
  output logic [128:0] feed_data            // {re_last, re_data}
);

  localparam int CREDITS = 3;  // feed FIFO entries

  logic [1:0]      lane;
  logic [1:0] credits [4];
  logic            send;

  assign send = slot_valid & ((slot_index != 2'd3) | tag_valid) & (credits[lane] != 2'd0);
  assign slot_take = send;
  assign tag_taken = send & (slot_index == 2'd3);

  // LANE AND CREDITS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lane <= 2'd0;
      for (int l = 0; l < 4; l++) begin
        credits[l] <= 2'(CREDITS);
      end
    end else begin
      if (send && (slot_index == 2'd3)) begin
        lane <= lane + 2'd1;
      end
      for (int l = 0; l < 4; l++) begin
        credits[l] <= credits[l] + 2'(feed_pop[l]) - 2'(send && (lane == 2'(l)));
      end
    end
  end

  // SPINE REGISTER
  logic       spine_valid;
  logic [1:0] spine_lane;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      spine_lane <= lane;
      if (slot_index == 2'd3) begin
        feed_data <= {1'b1, tag, slot_data[107:0]};
      end else begin
        feed_data <= {1'b0, slot_data};
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_push
    assign feed_push[l] = spine_valid & (spine_lane == 2'(l));
  end

endmodule
