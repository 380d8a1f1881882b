// Multiply-accumulate unit of the lane pool, driven by the static schedule.
module lane_mac #(
  parameter int VARIANT = 2,
  parameter int UNIT = 0
) (
  input  logic                                             clk_core,
  input  logic [6:0]                                       cycle_next,   // frame cycle after this one
  input  logic                                             advance,      // the frame counter moves
  input  logic signed [29:0]                               source_value [lane_schedule_pkg::SOURCES],
  input  logic signed [7:0]                                dyn_value [1 + 3 * lane_schedule_pkg::DYN_FORMULAS],
  input  logic signed [63:0]                               partner_term,
  input  logic                                             partner_carry,
  output logic signed [63:0]                               term,
  output logic                                             term_carry,
  output logic signed [29:0]                               result
);

  import lane_schedule_pkg::*;

  localparam int A_COUNT = port_count(VARIANT, UNIT, 0);
  localparam int B_COUNT = port_count(VARIANT, UNIT, 1);
  localparam int C_COUNT = port_count(VARIANT, UNIT, 2);
  localparam int DYN_COUNT = dyn_count(VARIANT, UNIT);
  localparam int ACC = accumulator_bits(VARIANT, UNIT);
  localparam int STAGES = mac_stages(VARIANT);
  localparam logic [LIST_BITS*LIST_SIZE-1:0] A_SOURCES = port_sources(VARIANT, UNIT, 0);
  localparam logic [LIST_BITS*LIST_SIZE-1:0] B_SOURCES = port_sources(VARIANT, UNIT, 1);
  localparam logic [LIST_BITS*LIST_SIZE-1:0] C_SOURCES = port_sources(VARIANT, UNIT, 2);
  localparam logic [LIST_BITS*LIST_SIZE-1:0] DYN_SOURCES = dyn_sources(VARIANT, UNIT);
  localparam logic [MAC_WORD_BITS*MAX_INTERVAL-1:0] CONTROL_TABLE = mac_table(VARIANT, UNIT);

  // The engine gives the parts of H and y shifted left by 6. A port that reads only those has six
  // zero bits at the bottom, and they are tied here so that its multiplier slices shrink.
  function automatic bit input_parts_only(logic [LIST_BITS*LIST_SIZE-1:0] list, int count);
    int source;
    for (int k = 0; k < count; k++) begin
      source = int'(list[LIST_BITS * k +: LIST_BITS]);
      if (source < SRC_H || source >= SRC_SIGMA) begin
        return 1'b0;
      end
    end
    return count > 0;
  endfunction

  localparam bit A_INPUT_PARTS = input_parts_only(A_SOURCES, A_COUNT);
  localparam bit B_INPUT_PARTS = input_parts_only(B_SOURCES, B_COUNT);

  // A port is LOOP_BITS wide only where one of its sources is a register of pass-loop width.
  localparam logic [LIST_SIZE-1:0] LOOP_REGISTERS = loop_registers(VARIANT);

  function automatic int port_bits(logic [LIST_BITS*LIST_SIZE-1:0] list, int count);
    int source;
    for (int k = 0; k < count; k++) begin
      source = int'(list[LIST_BITS * k +: LIST_BITS]);
      if (source < REGISTERS && LOOP_REGISTERS[source]) begin
        return LOOP_BITS;
      end
    end
    return WORD_BITS;
  endfunction

  localparam int A_BITS = port_bits(A_SOURCES, A_COUNT);
  localparam int B_BITS = port_bits(B_SOURCES, B_COUNT);
  localparam int HIGH_BITS = B_BITS - 12;               // signed top slice of operand B
  localparam int PRODUCT_BITS = A_BITS + B_BITS;

  // CONTROL WORD
  logic [MAC_WORD_BITS-1:0] control;
  logic [5:0]               select_a;
  logic [5:0]               select_b;
  logic [5:0]               select_c;
  logic [6:0]               add_static;
  logic [6:0]               add_dyn;
  logic [7:0]               out_static;
  logic [6:0]               out_dyn;
  logic                     term_valid;
  logic                     first;
  logic                     negate;
  logic                     pair;
  logic                     wide_offset;
  logic [1:0]               saturation;
  logic [1:0]               limit;        // result width of the next cycle's saturation
  logic [1:0]               limit_last;   // result width of this cycle's saturation

  logic [6:0]               control_cycle;

  assign control_cycle = advance ? cycle_next : 7'd0;

  always_ff @(posedge clk_core) begin
    control <= CONTROL_TABLE[MAC_WORD_BITS * control_cycle +: MAC_WORD_BITS];
  end

  assign {select_a, select_b, select_c, add_static, add_dyn, out_static, out_dyn,
          term_valid, first, negate, pair, wide_offset, saturation, limit} = control;

  // OPERAND SELECT
  logic signed [A_BITS-1:0] operand_a;
  logic signed [B_BITS-1:0] operand_b;
  logic signed [29:0]       operand_c;

  always_comb begin
    operand_a = '0;
    for (int k = 0; k < A_COUNT; k++) begin
      if (select_a == 6'(k)) begin
        operand_a = source_value[A_SOURCES[LIST_BITS * k +: LIST_BITS]][A_BITS-1:0];
      end
    end
    if (A_INPUT_PARTS) begin
      operand_a[5:0] = '0;
    end
  end

  always_comb begin
    operand_b = '0;
    for (int k = 0; k < B_COUNT; k++) begin
      if (select_b == 6'(k)) begin
        operand_b = source_value[B_SOURCES[LIST_BITS * k +: LIST_BITS]][B_BITS-1:0];
      end
    end
    if (B_INPUT_PARTS) begin
      operand_b[5:0] = '0;
    end
  end

  always_comb begin
    operand_c = '0;
    for (int k = 0; k < C_COUNT; k++) begin
      if (select_c == 6'(k)) begin
        operand_c = source_value[C_SOURCES[LIST_BITS * k +: LIST_BITS]];
      end
    end
  end

  logic signed [A_BITS-1:0] a_q;
  logic signed [B_BITS-1:0] b_q;
  logic signed [29:0]       c_q;

  always_ff @(posedge clk_core) begin
    a_q <= operand_a;
    b_q <= operand_b;
    c_q <= operand_c;
  end

  // DYNAMIC SHIFTS
  logic signed [7:0] add_dyn_value;
  logic signed [7:0] out_dyn_value;

  always_comb begin
    add_dyn_value = '0;
    out_dyn_value = '0;
    for (int k = 1; k < DYN_COUNT; k++) begin
      if (add_dyn == 7'(k)) begin
        add_dyn_value = dyn_value[int'(DYN_SOURCES[LIST_BITS * k +: LIST_BITS])];
      end
      if (out_dyn == 7'(k)) begin
        out_dyn_value = dyn_value[int'(DYN_SOURCES[LIST_BITS * k +: LIST_BITS])];
      end
    end
  end

  // STAGE 1: PARTIAL PRODUCTS, ADDEND SHIFT AMOUNT
  // The multiplier B operand is split in two 6-bit slices and a signed top slice.
  logic signed [A_BITS+6:0]         slice_low_q;
  logic signed [A_BITS+6:0]         slice_mid_q;
  logic signed [A_BITS+HIGH_BITS:0] slice_high_q;
  logic signed [29:0] c_s2;
  logic [5:0]         add_amount_q;
  logic signed [8:0]  add_amount;

  assign add_amount = $signed({2'b00, add_static}) + 9'(add_dyn_value);

  always_ff @(posedge clk_core) begin
    slice_low_q <= a_q * $signed({1'b0, b_q[5:0]});
    slice_mid_q <= a_q * $signed({1'b0, b_q[11:6]});
    slice_high_q <= a_q * $signed(b_q[B_BITS-1:12]);
    c_s2 <= c_q;
    add_amount_q <= add_amount[5:0];
  end

  // STAGE 2: TERM, ADDEND ALIGNMENT, OUTPUT SHIFT
  // A negated term is kept as its complement, and its one goes in as a carry at stage 3.
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [ACC-1:0] shifted_product;
  logic signed [ACC-1:0] term_q;
  logic                  carry_q;
  logic signed [ACC-1:0] addend_s3;
  logic [5:0]            shift_s3;
  logic signed [8:0]     out_amount;

  assign out_amount = $signed({out_static[7], out_static}) + 9'(out_dyn_value);
  assign product = PRODUCT_BITS'(slice_low_q) + (PRODUCT_BITS'(slice_mid_q) <<< 6)
                   + (PRODUCT_BITS'(slice_high_q) <<< 12);
  assign shifted_product = wide_offset ? (ACC'(product) <<< 20) : ACC'(product);

  always_ff @(posedge clk_core) begin
    term_q <= !term_valid ? '0 : (negate ? ~shifted_product : shifted_product);
    carry_q <= term_valid & negate;
    addend_s3 <= ACC'(c_s2) <<< add_amount_q;
    shift_s3 <= out_amount[5:0];
  end

  assign term = 64'(term_q);
  assign term_carry = carry_q;

  // STAGE 3: CARRY-SAVE ACCUMULATE
  // The accumulator is kept as a sum and a carry word, so the feedback loop holds no carry chain.
  logic [ACC-1:0] round_bit;
  logic [ACC-1:0] sum_q;
  logic [ACC-1:0] carry_word_q;
  logic [5:0]     shift_s4;

  assign round_bit = ACC'(1) << (shift_s3 - 6'd1);

  always_ff @(posedge clk_core) begin
    logic [ACC-1:0] in_a;
    logic [ACC-1:0] in_b;
    logic [ACC-1:0] in_c;
    logic [ACC-1:0] in_d;
    logic [ACC-1:0] in_e;
    logic [ACC-1:0] sum_1;
    logic [ACC-1:0] carry_1;
    logic [ACC-1:0] sum_2;
    logic [ACC-1:0] carry_2;
    in_a = first ? addend_s3 : sum_q;
    in_b = first ? round_bit : carry_word_q;
    in_c = term_q;
    in_d = pair ? partner_term[ACC-1:0] : '0;
    in_e = ACC'(carry_q);
    sum_1 = in_a ^ in_b ^ in_c;
    carry_1 = {(in_a[ACC-2:0] & in_b[ACC-2:0]) | (in_a[ACC-2:0] & in_c[ACC-2:0])
               | (in_b[ACC-2:0] & in_c[ACC-2:0]), pair & partner_carry};
    sum_2 = sum_1 ^ carry_1 ^ in_d;
    carry_2 = ((sum_1 & carry_1) | (sum_1 & in_d) | (carry_1 & in_d)) << 1;
    sum_q <= sum_2 ^ carry_2 ^ in_e;
    carry_word_q <= ((sum_2 & carry_2) | (sum_2 & in_e) | (carry_2 & in_e)) << 1;
    shift_s4 <= shift_s3;
  end

  // STAGE 4: SUM
  // With six stages the sum is registered and stage 5 scales and saturates it. The bits from the
  // top of the result upward are masked from the shift, so the saturation test runs beside the
  // shifter. The control word gives the result width one cycle ahead for the mask.
  logic signed [ACC-1:0] total;
  logic [6:0]            limit_bits;
  logic [ACC-1:0]        mask;
  logic signed [ACC-1:0] accumulator;
  logic [5:0]            shift_out;
  logic [ACC-1:0]        above;
  logic [1:0]            limit_s4;

  assign total = sum_q + carry_word_q;

  always_comb begin
    case (limit_s4)
      2'd1: limit_bits = 7'd29;
      2'd2: limit_bits = 7'd5;
      2'd3: limit_bits = 7'(LOOP_BITS - 1);
      default: limit_bits = 7'(WORD_BITS - 1);
    endcase
  end

  assign mask = ~((ACC'(1) << (7'(shift_s4) + limit_bits)) - ACC'(1));

  if (STAGES == 6) begin : gen_sum_stage
    logic signed [ACC-1:0] total_q;
    logic [5:0]            shift_s5;
    logic [ACC-1:0]        mask_q;
    logic [1:0]            limit_s5;

    assign limit_s4 = limit;

    always_ff @(posedge clk_core) begin
      total_q <= total;
      shift_s5 <= shift_s4;
      mask_q <= mask;
      limit_s5 <= limit;
    end

    assign limit_last = limit_s5;
    assign accumulator = total_q;
    assign shift_out = shift_s5;
    assign above = mask_q;
  end else begin : gen_no_sum_stage
    logic [1:0] limit_q;

    always_ff @(posedge clk_core) begin
      limit_q <= limit;
    end

    assign limit_s4 = limit_q;
    assign limit_last = limit_q;
    assign accumulator = total;
    assign shift_out = shift_s4;
    assign above = mask;
  end

  // LAST STAGE: SCALE AND SATURATE
  logic signed [ACC-1:0] scaled;
  logic [ACC-1:0]        flipped;
  logic                  negative;
  logic                  over;

  localparam logic signed [29:0] LOOP_HIGH = 30'((1 << (LOOP_BITS - 1)) - 1);
  localparam logic signed [29:0] LOOP_LOW = -LOOP_HIGH - 30'sd1;

  assign scaled = accumulator >>> shift_out;
  assign negative = accumulator[ACC-1];
  assign flipped = accumulator ^ {ACC{negative}};
  assign over = |(flipped & above);

  always_comb begin
    case (saturation)
      2'd1: begin
        result = over ? (negative ? -30'sd536870912 : 30'sd536870911) : scaled[29:0];
      end
      2'd2: begin
        result = over ? (negative ? 30'sd1 : 30'sd131071) : 30'($signed(scaled[17:0]));
        if (!over && $signed(scaled[17:0]) < 18'sd1) begin
          result = 30'sd1;
        end
      end
      2'd3: begin
        result = over ? (negative ? -30'sd31 : 30'sd31) : 30'($signed(scaled[5:0]));
        if (!over && scaled[5:0] == 6'b100000) begin
          result = -30'sd31;
        end
      end
      default: begin
        // words of the pass loop share the word code and take their width from the limit field
        if (limit_last == 2'd3) begin
          result = over ? (negative ? LOOP_LOW : LOOP_HIGH) : 30'($signed(scaled[LOOP_BITS-1:0]));
        end else begin
          result = over ? (negative ? -30'sd131072 : 30'sd131071) : 30'($signed(scaled[WORD_BITS-1:0]));
        end
      end
    endcase
  end

endmodule
