// Reciprocal unit: clamp, normalise, table with linear interpolation, exponent carried apart.
module lane_reciprocal #(
  parameter int VARIANT = 2
) (
  input  logic                clk_core,
  input  logic [6:0]          cycle_next,           // frame cycle after this one
  input  logic                advance,              // the frame counter moves
  input  logic signed [29:0]  source_value [lane_schedule_pkg::SOURCES],
  input  logic [15:0]         sigma_s [3],          // sigma^2 in Schur units, by context copy
  output logic                exponent_write,
  output logic [3:0]          exponent_slot,
  output logic [1:0]          exponent_copy,
  output logic signed [5:0]   exponent,
  output logic [17:0]         mantissa
);

  import lane_schedule_pkg::*;

  localparam int SOURCE_COUNT = recip_count(VARIANT);
  localparam logic [LIST_BITS*LIST_SIZE-1:0] SOURCES_USED = recip_sources(VARIANT);
  localparam logic [RECIP_WORD_BITS*MAX_INTERVAL-1:0] CONTROL_TABLE = recip_table(VARIANT);

  logic [16:0] control;
  logic [6:0]  control_cycle;
  logic        issue;
  logic [5:0]  select;
  logic [1:0]  floor_select;
  logic        frac16;

  assign control_cycle = advance ? cycle_next : 7'd0;

  always_ff @(posedge clk_core) begin
    control <= CONTROL_TABLE[RECIP_WORD_BITS * control_cycle +: RECIP_WORD_BITS];
  end
  assign issue = control[16];
  assign select = control[15:10];
  assign floor_select = control[9:8];
  assign exponent_write = control[7];
  assign exponent_slot = control[6:3];
  assign exponent_copy = control[2:1];
  assign frac16 = control[0];

  // STAGE 1: CLAMP
  // Every pivot is held at or above max(sigma^2, 1 LSB), so a rounded pivot at or below zero
  // still gives a finite reciprocal.
  logic signed [17:0] value;
  logic signed [17:0] floor_value;
  logic [16:0]        clamped_q;

  always_comb begin
    value = '0;
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      if (select == 6'(k)) begin
        value = source_value[SOURCES_USED[LIST_BITS * k +: LIST_BITS]][17:0];
      end
    end
  end

  always_comb begin
    if (floor_select == 2'd0 || sigma_s[floor_select - 2'd1] == 16'd0) begin
      floor_value = 18'sd1;
    end else begin
      floor_value = $signed({2'b00, sigma_s[floor_select - 2'd1]});
    end
  end

  always_ff @(posedge clk_core) begin
    clamped_q <= (value > floor_value) ? value[16:0] : floor_value[16:0];
  end

  // STAGE 2: LEADING ONE AND NORMALISATION
  logic [4:0]  position;
  logic [17:0] normal;
  logic [RECIP_INDEX_BITS-1:0] index_q;
  logic [RECIP_FRAC_BITS-1:0]  fraction_q;

  always_comb begin
    position = '0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (clamped_q[bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  assign normal = {clamped_q, 1'b0} << (5'd16 - position);
  assign exponent = $signed({1'b0, position}) - (frac16 ? 6'sd16 : 6'sd15);

  always_ff @(posedge clk_core) begin
    index_q <= normal[16:RECIP_FRAC_BITS];
    fraction_q <= normal[RECIP_FRAC_BITS-1:0];
  end

  // STAGE 3: TABLE
  logic [17:0] base_q;
  logic [8:0]  slope_q;
  logic [RECIP_FRAC_BITS-1:0] fraction_s3;

  always_ff @(posedge clk_core) begin
    base_q <= 18'(recip_base(int'(index_q)));
    slope_q <= 9'(recip_slope(int'(index_q)));
    fraction_s3 <= fraction_q;
  end

  // STAGE 4: INTERPOLATION PRODUCT
  logic [18:0] correction_q;
  logic [17:0] base_s5;

  always_ff @(posedge clk_core) begin
    correction_q <= 19'(slope_q * fraction_s3) + 19'(1 << (RECIP_FRAC_BITS - 1));
    base_s5 <= base_q;
  end

  // STAGE 5: MANTISSA
  assign mantissa = base_s5 - 18'(correction_q >> RECIP_FRAC_BITS);

  logic unused;
  assign unused = issue;

endmodule
