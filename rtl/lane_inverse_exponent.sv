// Exponent unit: Schur exponents, cross headrooms and the block exponent of the inverse.
module lane_inverse_exponent #(
  parameter int VARIANT = 2
) (
  input  logic                clk_core,
  input  logic [6:0]          cycle_next,           // frame cycle after this one
  input  logic                advance,              // the frame counter moves
  input  logic signed [29:0]  source_value [lane_schedule_pkg::SOURCES],
  input  logic signed [5:0]   pivot_exponent [3][4], // true e1 to e4, by context copy
  input  logic [3:0]          schur_exponent [3][3], // d1 to d3, by context copy
  output logic                exponent_write,
  output logic                schur_write,
  output logic                cross_write,
  output logic [2:0]          slot,                 // d2 to d4, or h21 h31 h32 h41 h42 h43
  output logic [1:0]          exponent_copy,
  output logic signed [7:0]   exponent,
  output logic [3:0]          schur_value,
  output logic [3:0]          headroom
);

  import lane_schedule_pkg::*;

  localparam logic [NORM_WORD_BITS*MAX_INTERVAL-1:0] CONTROL_TABLE = norm_table(VARIANT);

  localparam logic [1:0] MODE_INVERSE = 2'd0;
  localparam logic [1:0] MODE_SCHUR = 2'd1;
  localparam logic [1:0] MODE_CROSS = 2'd2;

  logic [NORM_WORD_BITS-1:0] control;
  logic [6:0]                control_cycle;
  logic [1:0]                issue_mode;
  logic [NORM_SELECT_BITS-1:0] select [NORM_LANES];
  logic                      write;
  logic [1:0]                write_mode;

  assign control_cycle = advance ? cycle_next : 7'd0;

  always_ff @(posedge clk_core) begin
    control <= CONTROL_TABLE[NORM_WORD_BITS * control_cycle +: NORM_WORD_BITS];
  end

  assign issue_mode = control[NORM_WORD_BITS-1 -: 2];
  for (genvar k = 0; k < NORM_LANES; k++) begin : gen_select
    assign select[k] = control[8 + NORM_SELECT_BITS * (NORM_LANES - 1 - k) +: NORM_SELECT_BITS];
  end
  assign write = control[7];
  assign write_mode = control[6:5];
  assign slot = control[4:2];
  assign exponent_copy = control[1:0];
  assign exponent_write = write & (write_mode == MODE_INVERSE);
  assign schur_write = write & (write_mode == MODE_SCHUR);
  assign cross_write = write & (write_mode == MODE_CROSS);

  // STAGE 1: LEADING ONE OF EACH INPUT
  // Input 0 of every list is the constant zero, which leads at 0 like the model's empty input.
  // The inverse diagonals take their wide shift, the Schur diagonals and cross parts none.
  logic [5:0] position_q [NORM_LANES];

  // Inputs 4 and up serve only the Schur and cross modes, whose values are words of the pass loop,
  // so they measure LOOP_BITS.
  localparam logic [LIST_SIZE-1:0] LOOP_REGISTERS = loop_registers(VARIANT);

  function automatic bit loop_words_only(logic [LIST_BITS*LIST_SIZE-1:0] list, int count);
    int source;
    for (int entry = 1; entry < count; entry++) begin
      source = int'(list[LIST_BITS * entry +: LIST_BITS]);
      if (source >= REGISTERS || !LOOP_REGISTERS[source]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  for (genvar k = 0; k < NORM_LANES; k++) begin : gen_lead
    localparam int COUNT = norm_count(VARIANT, k);
    localparam logic [LIST_BITS*LIST_SIZE-1:0] SOURCES_USED = norm_sources(VARIANT, k);
    localparam int BITS = (k < 4) ? 30 + NORM_SHIFT_MAX : LOOP_BITS;

    if (k >= 4 && !loop_words_only(SOURCES_USED, COUNT)) begin : gen_narrow_check
      $error("exponent unit input %0d lists a source wider than the pass loop", k);
    end

    always_ff @(posedge clk_core) begin
      logic signed [29:0] value;
      logic [BITS-1:0]    magnitude;
      logic [5:0]         position;
      value = '0;
      for (int entry = 0; entry < COUNT; entry++) begin
        if (select[k] == NORM_SELECT_BITS'(entry)) begin
          value = source_value[SOURCES_USED[LIST_BITS * entry +: LIST_BITS]];
        end
      end
      if (k < 4) begin
        magnitude = BITS'(value[29] ? 30'(-value) : 30'(value));
        if (issue_mode == MODE_INVERSE) begin
          magnitude = magnitude << norm_shift(k);
        end
      end else begin
        magnitude = BITS'(value[LOOP_BITS-1] ? -value[LOOP_BITS-1:0] : value[LOOP_BITS-1:0]);
      end
      position = '0;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (magnitude[bit_index]) begin
          position = 6'(bit_index);
        end
      end
      position_q[k] <= position;
    end
  end

  // STAGE 2: INVERSE EXPONENT
  // Diagonal k carries the pivot scale 2^(2c) of its pass, c = floor(e/2). Inputs 4 and 5 are
  // zero in this mode.
  always_comb begin
    logic signed [7:0] candidate;
    exponent = -8'sd128;
    for (int k = 0; k < 4; k++) begin
      candidate = $signed({2'b00, position_q[k]}) - 8'(pivot_exponent[exponent_copy][k] >>> 1) * 2;
      if (candidate > exponent) begin
        exponent = candidate;
      end
    end
  end

  // STAGE 2: SCHUR EXPONENT AND CROSS HEADROOM
  // d_p is d_(p-1) plus the headroom of the largest Schur diagonal below SCHUR_TOP, at most SCHUR_MAX.
  // A cross column's headroom is that of its largest part below CROSS_TOP, at most HEADROOM_MAX.
  logic [5:0] largest;

  always_comb begin
    largest = '0;
    for (int k = 0; k < NORM_LANES; k++) begin
      if (position_q[k] > largest) begin
        largest = position_q[k];
      end
    end
  end

  always_comb begin
    logic [5:0] schur_room;
    logic [5:0] total;
    schur_room = (largest < 6'(SCHUR_TOP)) ? 6'(SCHUR_TOP) - largest : 6'd0;
    total = 6'(schur_exponent[exponent_copy][slot[1:0]]) + schur_room;
    schur_value = (total > 6'(SCHUR_MAX)) ? 4'(SCHUR_MAX) : total[3:0];
  end

  always_comb begin
    logic [5:0] cross_room;
    cross_room = (largest < 6'(CROSS_TOP)) ? 6'(CROSS_TOP) - largest : 6'd0;
    headroom = (cross_room > 6'(HEADROOM_MAX)) ? 4'(HEADROOM_MAX) : cross_room[3:0];
  end

endmodule
