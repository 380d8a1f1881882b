// Exponent unit: Schur exponents of the passes and the block exponent of the inverse.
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
  output logic [1:0]          schur_slot,           // d2 to d4
  output logic [1:0]          exponent_copy,
  output logic signed [7:0]   exponent,
  output logic [3:0]          schur_value
);

  import lane_schedule_pkg::*;

  localparam logic [NORM_WORD_BITS*MAX_INTERVAL-1:0] CONTROL_TABLE = norm_table(VARIANT);

  logic [NORM_WORD_BITS-1:0] control;
  logic [6:0]                control_cycle;
  logic                      schur_issue;
  logic [NORM_SELECT_BITS-1:0] select [4];
  logic                      write;
  logic                      schur_mode;

  assign control_cycle = advance ? cycle_next : 7'd0;

  always_ff @(posedge clk_core) begin
    control <= CONTROL_TABLE[NORM_WORD_BITS * control_cycle +: NORM_WORD_BITS];
  end

  assign schur_issue = control[NORM_WORD_BITS - 1];
  for (genvar k = 0; k < 4; k++) begin : gen_select
    assign select[k] = control[6 + NORM_SELECT_BITS * (3 - k) +: NORM_SELECT_BITS];
  end
  assign write = control[5];
  assign schur_mode = control[4];
  assign schur_slot = control[3:2];
  assign exponent_copy = control[1:0];
  assign exponent_write = write & ~schur_mode;
  assign schur_write = write & schur_mode;

  // STAGE 1: LEADING ONE OF EACH INPUT
  // Input 0 of every list is the constant zero, which leads at 0 like the model's empty input.
  // The inverse diagonals take their wide shift, the Schur diagonals none.
  logic [5:0] position_q [4];

  for (genvar k = 0; k < 4; k++) begin : gen_lead
    localparam int COUNT = norm_count(VARIANT, k);
    localparam logic [LIST_BITS*LIST_SIZE-1:0] SOURCES_USED = norm_sources(VARIANT, k);

    always_ff @(posedge clk_core) begin
      logic signed [29:0]         value;
      logic [29+NORM_SHIFT_MAX:0] magnitude;
      logic [5:0]                 position;
      value = '0;
      for (int entry = 0; entry < COUNT; entry++) begin
        if (select[k] == NORM_SELECT_BITS'(entry)) begin
          value = source_value[SOURCES_USED[LIST_BITS * entry +: LIST_BITS]];
        end
      end
      magnitude = (30+NORM_SHIFT_MAX)'(value[29] ? 30'(-value) : 30'(value));
      if (!schur_issue) begin
        magnitude = magnitude << norm_shift(k);
      end
      position = '0;
      for (int bit_index = 0; bit_index < 30 + NORM_SHIFT_MAX; bit_index++) begin
        if (magnitude[bit_index]) begin
          position = 6'(bit_index);
        end
      end
      position_q[k] <= position;
    end
  end

  // STAGE 2: INVERSE EXPONENT
  // Diagonal k carries the pivot scale 2^(2c) of its pass, c = floor(e/2).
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

  // STAGE 2: SCHUR EXPONENT
  // d_p is d_(p-1) plus the headroom of the largest Schur diagonal below SCHUR_TOP, at most SCHUR_MAX.
  always_comb begin
    logic [5:0] largest;
    logic [5:0] headroom;
    logic [5:0] total;
    largest = '0;
    for (int k = 0; k < 4; k++) begin
      if (position_q[k] > largest) begin
        largest = position_q[k];
      end
    end
    headroom = (largest < 6'(SCHUR_TOP)) ? 6'(SCHUR_TOP) - largest : 6'd0;
    total = 6'(schur_exponent[exponent_copy][schur_slot]) + headroom;
    schur_value = (total > 6'(SCHUR_MAX)) ? 4'(SCHUR_MAX) : total[3:0];
  end

endmodule
