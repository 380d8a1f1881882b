// Max-log demapper of one PAM axis: distance terms of its four bits for the layer's modulation.
module lane_demapper #(
  parameter int VARIANT = 2
) (
  input  logic                clk_core,
  input  logic [6:0]          cycle_next,           // frame cycle after this one
  input  logic                advance,              // the frame counter moves
  input  logic signed [29:0]  source_value [lane_schedule_pkg::SOURCES],
  input  logic [7:0]          modulation [3],       // tag modulation field, by context copy
  output logic signed [17:0]  distance [4]
);

  import lane_schedule_pkg::*;

  localparam int SOURCE_COUNT = demap_count(VARIANT);
  localparam logic [LIST_BITS*LIST_SIZE-1:0] SOURCES_USED = demap_sources(VARIANT);
  localparam logic [DEMAP_WORD_BITS*MAX_INTERVAL-1:0] CONTROL_TABLE = demap_table(VARIANT);

  logic [11:0] control;
  logic [6:0]  control_cycle;
  logic [5:0]  select;
  logic [1:0]  layer;
  logic [1:0]  copy;

  assign control_cycle = advance ? cycle_next : 7'd0;

  always_ff @(posedge clk_core) begin
    control <= CONTROL_TABLE[DEMAP_WORD_BITS * control_cycle +: DEMAP_WORD_BITS];
  end
  assign select = control[10:5];
  assign layer = control[3:2];
  assign copy = control[1:0];

  // STAGE 1: AXIS VALUE
  logic signed [17:0] value;
  logic signed [17:0] u_q;
  logic [17:0]        magnitude_q;

  always_comb begin
    value = '0;
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      if (select == 6'(k)) begin
        value = source_value[SOURCES_USED[LIST_BITS * k +: LIST_BITS]][17:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    u_q <= value;
    magnitude_q <= value[17] ? 18'(-value) : 18'(value);
  end

  // STAGE 2: NEAREST LEVEL AND NEAREST LEVEL ACROSS EACH BIT'S BOUNDARY
  // Levels are odd integers in units of the axis spacing; a bit's boundaries lie at odd multiples
  // of its step, so the other bit value is nearest just across the nearest boundary.
  logic [2:0]        levels;
  logic signed [5:0] nearest;
  logic signed [5:0] top;
  logic signed [5:0] diff [4];
  logic signed [6:0] sum [4];
  logic [3:0]        bit_one;
  logic [3:0]        used;

  logic signed [5:0] diff_q [4];
  logic signed [6:0] sum_q [4];
  logic [3:0]        bit_one_q;
  logic [3:0]        used_q;
  logic signed [17:0] u_s3;

  always_comb begin
    logic signed [12:0] floor_half;
    logic signed [6:0]  boundary;
    logic signed [6:0]  opposite;
    logic [5:0]         folded;
    logic [5:0]         step;
    logic [17:0]        base;
    logic [23:0]        boundary_abs;

    levels = 3'(modulation[copy][2 * layer +: 2]) + 3'd1;
    top = 6'((1 << levels) - 1);
    floor_half = 13'(u_q >>> (FRAC_U + 1));
    if (floor_half > 13'sd15) begin
      nearest = top;
    end else if (floor_half < -13'sd16) begin
      nearest = -top;
    end else begin
      nearest = 6'(floor_half * 2 + 1);
      if (nearest > top) begin
        nearest = top;
      end
      if (nearest < -top) begin
        nearest = -top;
      end
    end
    folded = nearest[5] ? 6'(-nearest) : 6'(nearest);
    for (int j = 0; j < 4; j++) begin
      used[j] = 3'(j) < levels;
      if (j == 0) begin
        boundary = '0;
        bit_one[j] = nearest[5];
      end else begin
        step = 6'(1 << (levels - 3'(j)));
        bit_one[j] = folded > step;
        folded = (folded > step) ? folded - step : step - folded;
        base = magnitude_q >> (FRAC_U + 32'(levels) - j + 1);
        boundary_abs = 24'((2 * base + 1) * step);
        if (boundary_abs > 24'((1 << levels) - step)) begin
          boundary_abs = 24'((1 << levels) - step);
        end
        boundary = nearest[5] ? -$signed(7'(boundary_abs)) : $signed(7'(boundary_abs));
      end
      opposite = (7'(nearest) > boundary) ? boundary - 7'sd1 : boundary + 7'sd1;
      diff[j] = 6'(7'(nearest) - opposite);
      sum[j] = 7'(nearest) + opposite;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 4; j++) begin
      diff_q[j] <= diff[j];
      sum_q[j] <= sum[j];
    end
    bit_one_q <= bit_one;
    used_q <= used;
    u_s3 <= u_q;
  end

  // STAGE 3: DISTANCE DIFFERENCE
  logic signed [26:0] product_q [4];
  logic [3:0]         bit_one_s4;
  logic [3:0]         used_s4;

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 4; j++) begin
      product_q[j] <= 27'(diff_q[j]) * (27'(u_s3) * 2 - (27'(sum_q[j]) <<< FRAC_U));
    end
    bit_one_s4 <= bit_one_q;
    used_s4 <= used_q;
  end

  // STAGE 4: ROUND, LIMIT, SIGN
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [26:0] rounded;
      logic signed [17:0] limited;
      rounded = (product_q[j] + 27'sd32) >>> (FRAC_U - FRAC_BR);
      limited = (rounded > 27'sd131071) ? 18'sd131071 : rounded[17:0];
      if (!used_s4[j]) begin
        distance[j] = '0;
      end else begin
        distance[j] = bit_one_s4[j] ? -limited : limited;
      end
    end
  end

endmodule
