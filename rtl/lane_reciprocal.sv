// Reciprocal unit: clamp, normalise, table with linear interpolation, exponent carried apart.
module lane_reciprocal #(
  parameter int VARIANT = 2
) (
  input  logic                clk_core,
  input  logic [6:0]          cycle_next,           // frame cycle after this one
  input  logic                advance,              // the frame counter moves
  input  logic signed [29:0]  source_value [lane_schedule_pkg::SOURCES],
  input  logic [15:0]         sigma_s [3],          // sigma^2 in Schur units, by context copy
  input  logic [3:0]          schur_exponent [3][3], // d1 to d3, by context copy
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

  logic [RECIP_WORD_BITS-1:0] control;
  logic [6:0]  control_cycle;
  logic        issue;
  logic [5:0]  select;
  logic [1:0]  floor_select;
  logic [1:0]  floor_shift_select;
  logic        frac16;

  assign control_cycle = advance ? cycle_next : 7'd0;

  always_ff @(posedge clk_core) begin
    control <= CONTROL_TABLE[RECIP_WORD_BITS * control_cycle +: RECIP_WORD_BITS];
  end
  assign issue = control[18];
  assign select = control[17:12];
  assign floor_select = control[11:10];
  assign floor_shift_select = control[9:8];
  assign exponent_write = control[7];
  assign exponent_slot = control[6:3];
  assign exponent_copy = control[2:1];
  assign frac16 = control[0];

  // STAGE 1: CLAMP
  // Every pivot is held at or above max(sigma^2, 1 LSB), so a rounded pivot at or below zero
  // still gives a finite reciprocal. A pivot stored with Schur exponent d has its floor shifted
  // left by d, so that the clamp keeps its true value.
  localparam logic [LOOP_BITS-1:0] FLOOR_LIMIT = LOOP_BITS'((1 << (LOOP_BITS - 1)) - 1);

  logic signed [LOOP_BITS-1:0] value;
  logic signed [LOOP_BITS-1:0] floor_value;
  logic [LOOP_BITS-2:0]        clamped_q;

  always_comb begin
    value = '0;
    for (int k = 0; k < SOURCE_COUNT; k++) begin
      if (select == 6'(k)) begin
        value = source_value[SOURCES_USED[LIST_BITS * k +: LIST_BITS]][LOOP_BITS-1:0];
      end
    end
  end

  always_comb begin
    logic [15:0] sigma_floor;
    logic [3:0]  floor_shift;
    logic [29:0] shifted;
    sigma_floor = sigma_s[floor_select - 2'd1];
    if (sigma_floor == 16'd0) begin
      sigma_floor = 16'd1;
    end
    floor_shift = (floor_shift_select == 2'd0) ? 4'd0
                  : schur_exponent[floor_select - 2'd1][floor_shift_select - 2'd1];
    shifted = 30'(sigma_floor) << floor_shift;
    if (floor_select == 2'd0) begin
      floor_value = LOOP_BITS'(1);
    end else begin
      floor_value = (shifted > 30'(FLOOR_LIMIT)) ? FLOOR_LIMIT : LOOP_BITS'(shifted);
    end
  end

  always_ff @(posedge clk_core) begin
    clamped_q <= (value > floor_value) ? value[LOOP_BITS-2:0] : floor_value[LOOP_BITS-2:0];
  end

  // STAGE 2: LEADING ONE AND NORMALISATION
  logic [4:0]  position;
  logic [LOOP_BITS-2:0] normal;
  logic [RECIP_INDEX_BITS-1:0] index_q;
  logic [RECIP_FRAC_BITS-1:0]  fraction_q;

  always_comb begin
    position = '0;
    for (int bit_index = 0; bit_index < LOOP_BITS - 1; bit_index++) begin
      if (clamped_q[bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  assign normal = clamped_q << (5'(RECIP_INDEX_BITS + RECIP_FRAC_BITS) - position);
  assign exponent = $signed({1'b0, position}) - (frac16 ? 6'sd16 : 6'sd15);

  always_ff @(posedge clk_core) begin
    index_q <= normal[RECIP_INDEX_BITS+RECIP_FRAC_BITS-1:RECIP_FRAC_BITS];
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
