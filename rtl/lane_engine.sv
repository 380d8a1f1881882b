// Detection engine of a lane: three REs in flight on a scheduled multiply-accumulate pool.
module lane_engine (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         re_available,
  input  logic [511:0] re_word,
  input  logic         out_space,
  output logic         re_take,
  output logic         result_valid,
  output logic [191:0] result_llr,
  output logic [19:0]  result_tag
);

  import lane_schedule_pkg::*;

  localparam int VARIANT = mimodet_pkg::LANE_MULTIPLIERS - 8;
  localparam int UNITS = mimodet_pkg::LANE_MULTIPLIERS;
  localparam int T = interval(VARIANT);
  localparam int WRITER_CODES = 17;
  localparam logic [LIST_SIZE-1:0] LOOP_REGISTERS = loop_registers(VARIANT);
  localparam int RECIP_WRITER = 12;
  localparam int DEMAP_WRITER = 13;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // FRAME CONTROL
  // An RE is taken only in frame cycle 0. Frames run back to back while any RE is in flight and
  // the counter waits in cycle 0 when none is.
  logic [6:0] cycle;
  logic [6:0] cycle_next;
  logic [2:0] in_flight;        // bit f: an RE in its frame f
  logic       advance;

  assign re_take = rst_core_n & (cycle == 7'd0) & re_available & out_space;
  assign advance = (cycle != 7'd0) | re_take | in_flight[1] | in_flight[2];
  assign cycle_next = (cycle == 7'(T - 1)) ? 7'd0 : cycle + 7'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cycle <= '0;
      in_flight <= '0;
    end else begin
      if (advance) begin
        cycle <= cycle_next;
      end
      if (cycle == 7'(T - 1)) begin
        in_flight <= {in_flight[1:0], 1'b0};
      end else if (cycle == 7'd0) begin
        in_flight[0] <= re_take;
      end
    end
  end

  // INPUT REGISTER
  logic         input_clk;
  logic [511:0] input_q;

  mimodet_clock_gate u_input_gate (
    .clk         (clk_core),
    .enable      (re_take),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_q <= re_word;
  end

  // The largest magnitude of H's parts is taken from the prefetch word as it is loaded, so that k
  // and the Gram exponent both fit in frame cycles 1 and 2.
  logic [11:0] h_magnitude_q;

  always_ff @(posedge input_clk) begin
    logic [11:0]        merged;
    logic signed [11:0] part_value;
    merged = '0;
    for (int part = 0; part < 32; part++) begin
      part_value = re_word[mimodet_pkg::RE_H_LSB + 12 * part +: 12];
      merged = merged | (part_value[11] ? 12'(-part_value) : 12'(part_value));
    end
    h_magnitude_q <= merged;
  end

  logic signed [11:0] h_part [32];
  logic signed [11:0] y_part [8];
  logic [11:0]        sigma;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      h_part[2 * entry] = input_q[mimodet_pkg::RE_H_LSB + 24 * entry +: 12];
      h_part[2 * entry + 1] = input_q[mimodet_pkg::RE_H_LSB + 24 * entry + 12 +: 12];
    end
    for (int rx = 0; rx < 4; rx++) begin
      y_part[2 * rx] = input_q[mimodet_pkg::RE_Y_LSB + 24 * rx +: 12];
      y_part[2 * rx + 1] = input_q[mimodet_pkg::RE_Y_LSB + 24 * rx + 12 +: 12];
    end
  end

  assign sigma = input_q[mimodet_pkg::RE_SIGMA2_LSB +: 12];

  // NORMALISATION SHIFT OF THE RE
  // k puts the largest part of H in (0.25, 0.5] and keeps sigma^2 at most 1 after scaling by 4^k.
  logic signed [4:0] k_new;
  logic [3:0]        window_shift;

  always_comb begin
    logic signed [4:0] k_h;
    logic signed [4:0] k_s;
    logic [3:0]        h_lead;
    logic [3:0]        s_lead;
    h_lead = '0;
    s_lead = '0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (h_magnitude_q[bit_index]) begin
        h_lead = 4'(bit_index);
      end
      if (sigma[bit_index]) begin
        s_lead = 4'(bit_index);
      end
    end
    if (h_magnitude_q == '0) begin
      k_h = 5'(K_MAX);
    end else if (h_lead > 4'(9 - K_MIN)) begin
      k_h = 5'(K_MIN);
    end else begin
      k_h = 5'sd9 - $signed({1'b0, h_lead});
    end
    k_s = (sigma == '0) ? 5'(K_MAX) : (5'sd10 - $signed({1'b0, s_lead})) >>> 1;
    k_new = (k_s < k_h) ? k_s : k_h;
    window_shift = 4'(5'sd9 - k_new);
  end

  // GRAM EXPONENT
  // Each part of H is bounded by (v + 1) 2^w, v its GRAM_WINDOW bits in the window that k gives.
  // A negative part is taken as its complement and a part below the window gets ones shifted in,
  // which the + 1 covers, so the column sums bound G's diagonal from above and t never makes G, z
  // or sigma_s saturate.
  localparam int WINDOW_FILL = GRAM_WINDOW - 1;
  localparam int BOUND_SHIFT = 13 - 2 * GRAM_WINDOW;

  localparam int SQUARE_BITS = 2 * GRAM_WINDOW + 1;

  // (v + 1)^2 as a table, which maps to far fewer cells than a multiplier
  function automatic logic [SQUARE_BITS*(2**GRAM_WINDOW)-1:0] square_table();
    logic [SQUARE_BITS*(2**GRAM_WINDOW)-1:0] table_bits;
    for (int code = 0; code < 2 ** GRAM_WINDOW; code++) begin
      table_bits[SQUARE_BITS * code +: SQUARE_BITS] = SQUARE_BITS'((code + 1) * (code + 1));
    end
    return table_bits;
  endfunction

  localparam logic [SQUARE_BITS*(2**GRAM_WINDOW)-1:0] BOUND_SQUARE = square_table();

  // The windows are one packed word in an array of one, so that synthesis names every flop as the
  // RTL does. As a plain register yosys folds it into the square table and registers the squares,
  // and as 32 words it widens the memory and names the flops by rows of 8 words.
  logic signed [4:0]             k_q;
  logic [31:0][GRAM_WINDOW-1:0]  window_q [1];
  logic [14:0]                   sigma_k_q;     // sigma^2 << (2k + 4)

  // The window is taken before the complement, with the fill bits set to the inverted sign so that
  // they come out as ones. The sign bit stays in, so that a window above bit 10 reads zeros.
  always_ff @(posedge clk_core) begin
    for (int part = 0; part < 32; part++) begin
      logic                    negative;
      logic [11+WINDOW_FILL:0] filled;
      negative = h_part[part][11];
      filled = {h_part[part], {WINDOW_FILL{~negative}}};
      window_q[0][part] <= GRAM_WINDOW'(filled >> window_shift) ^ {GRAM_WINDOW{negative}};
    end
    k_q <= k_new;
    sigma_k_q <= 15'(27'(sigma) << (2 * k_new + 5'sd4));
  end

  // The bound leads at bit 11 or above for every input, so t needs only T_BITS bits.
  localparam int T_BITS = $clog2(T_MAX + 1);

  // t brings a bound below GRAM_TOP up to it, so d1 = SCHUR_TOP - lead - t is at most
  // SCHUR_TOP - GRAM_TOP and needs only D1_BITS bits.
  localparam int D1_BITS = $clog2(SCHUR_TOP - GRAM_TOP + 1);

  logic [T_BITS-1:0]  t_new;
  logic signed [5:0]  lifted;
  logic [D1_BITS-1:0] d1_new;

  always_comb begin
    logic [16:0]       merged_bound;
    logic [4:0]        bound_lead;
    logic signed [5:0] schur_lifted;
    merged_bound = '0;
    for (int layer = 0; layer < 4; layer++) begin
      logic [2*GRAM_WINDOW+3:0] column;
      column = '0;
      for (int rx = 0; rx < 4; rx++) begin
        for (int half = 0; half < 2; half++) begin
          logic [GRAM_WINDOW-1:0] window;
          window = window_q[0][2 * (4 * rx + layer) + half];
          column = column + (2*GRAM_WINDOW+4)'(BOUND_SQUARE[SQUARE_BITS * window +: SQUARE_BITS]);
        end
      end
      merged_bound = merged_bound | ((17'(column) << BOUND_SHIFT) + 17'(sigma_k_q));
    end
    bound_lead = '0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (merged_bound[bit_index]) begin
        bound_lead = 5'(bit_index);
      end
    end
    lifted = 6'(GRAM_TOP) - $signed({1'b0, bound_lead});
    t_new = (lifted > 6'sd0) ? T_BITS'(lifted) : '0;
    schur_lifted = 6'(SCHUR_TOP) - $signed({1'b0, bound_lead}) - $signed({1'b0, t_new});
    d1_new = (schur_lifted > 6'sd0) ? D1_BITS'(schur_lifted) : '0;
  end

  // RE CONTEXTS
  // Copy 0 is the RE in its first frame, 1 and 2 the older ones; all move at the end of frame
  // cycle CTX_SHIFT_CYCLE. Exponent writes never fall in that cycle.
  logic               ctx_shift;
  logic signed [4:0]  ctx_k [3];
  logic [2:0][T_BITS-1:0] ctx_t;      // Gram exponent, packed to keep the flops' names
  logic [2:0][D1_BITS-1:0] ctx_d1;    // Schur exponent of pass 1
  logic [2:0][3:0]    ctx_d2;         // Schur exponents of passes 2 and 3; d4 has no reader
  logic [2:0][3:0]    ctx_d3;
  logic [2:0][3:0]    ctx_h21;        // cross headrooms h_qs, measured before pass q
  logic [2:0][3:0]    ctx_h31;
  logic [2:0][3:0]    ctx_h32;
  logic [2:0][3:0]    ctx_h41;
  logic [2:0][3:0]    ctx_h42;
  logic [2:0][3:0]    ctx_h43;
  logic [11:0]        ctx_sigma [3];
  logic [19:0]        ctx_tag [3];
  logic signed [5:0]  ctx_pivot [3][4];   // e1 to e4
  logic signed [5:0]  ctx_gain [3][4];    // exponent of mu
  logic signed [5:0]  ctx_error [3][4];   // exponent of e
  logic signed [7:0]  ctx_inverse [3];    // exponent of the inverse

  logic               recip_exponent_write;
  logic [3:0]         recip_slot;
  logic [1:0]         recip_copy;
  logic signed [5:0]  recip_exponent;
  logic               norm_write;
  logic [1:0]         norm_copy;
  logic signed [7:0]  norm_exponent;
  logic               schur_write;
  logic               cross_write;
  logic [2:0]         norm_slot;
  logic [3:0]         schur_value;
  logic [3:0]         headroom;

  assign ctx_shift = advance & (cycle == 7'(CTX_SHIFT_CYCLE));

  always_ff @(posedge clk_core) begin
    if (ctx_shift) begin
      ctx_k[0] <= k_q;
      ctx_t[0] <= t_new;
      ctx_d1[0] <= d1_new;
      ctx_sigma[0] <= sigma;
      ctx_tag[0] <= input_q[mimodet_pkg::RE_TAG_LSB +: 20];
      for (int copy = 1; copy < 3; copy++) begin
        ctx_k[copy] <= ctx_k[copy - 1];
        ctx_t[copy] <= ctx_t[copy - 1];
        ctx_d1[copy] <= ctx_d1[copy - 1];
        ctx_d2[copy] <= ctx_d2[copy - 1];
        ctx_d3[copy] <= ctx_d3[copy - 1];
        ctx_h21[copy] <= ctx_h21[copy - 1];
        ctx_h31[copy] <= ctx_h31[copy - 1];
        ctx_h32[copy] <= ctx_h32[copy - 1];
        ctx_h41[copy] <= ctx_h41[copy - 1];
        ctx_h42[copy] <= ctx_h42[copy - 1];
        ctx_h43[copy] <= ctx_h43[copy - 1];
        ctx_sigma[copy] <= ctx_sigma[copy - 1];
        ctx_tag[copy] <= ctx_tag[copy - 1];
        ctx_inverse[copy] <= ctx_inverse[copy - 1];
        for (int index = 0; index < 4; index++) begin
          ctx_pivot[copy][index] <= ctx_pivot[copy - 1][index];
          ctx_gain[copy][index] <= ctx_gain[copy - 1][index];
          ctx_error[copy][index] <= ctx_error[copy - 1][index];
        end
      end
    end else begin
      if (recip_exponent_write) begin
        if (recip_slot < 4'd4) begin
          ctx_pivot[recip_copy][recip_slot[1:0]] <= recip_exponent;
        end else if (recip_slot < 4'd8) begin
          ctx_gain[recip_copy][recip_slot[1:0]] <= recip_exponent;
        end else begin
          ctx_error[recip_copy][recip_slot[1:0]] <= recip_exponent;
        end
      end
      if (norm_write) begin
        ctx_inverse[norm_copy] <= norm_exponent;
      end
      if (schur_write && norm_slot != 3'd2) begin
        if (norm_slot[0]) begin
          ctx_d3[norm_copy] <= schur_value;
        end else begin
          ctx_d2[norm_copy] <= schur_value;
        end
      end
      if (cross_write) begin
        case (norm_slot)
          3'd0: ctx_h21[norm_copy] <= headroom;
          3'd1: ctx_h31[norm_copy] <= headroom;
          3'd2: ctx_h32[norm_copy] <= headroom;
          3'd3: ctx_h41[norm_copy] <= headroom;
          3'd4: ctx_h42[norm_copy] <= headroom;
          default: ctx_h43[norm_copy] <= headroom;
        endcase
      end
    end
  end

  // DYNAMIC SHIFT VALUES
  // Entry 1 + 3 * formula + copy, formulas in the order of lane_schedule_pkg; entry 0 is zero.
  // The pass-loop formulas read the true pivot exponents e, the reciprocal's less the Schur
  // exponent d_(p-1) that the pivot was stored with, their scales c = floor(e/2), the Schur
  // exponents d, the cross headrooms h and, from those, the exponents x of the cross columns, w of
  // the new inverse entries and t of the inverse products.
  localparam int LOOP_FORMULAS = 51;
  localparam int INVERSE_FORMULA = LOOP_FORMULAS + 1;
  localparam int WEIGHT_FORMULA = INVERSE_FORMULA + 1;
  localparam int GAIN_FORMULA = WEIGHT_FORMULA + 10;

  if (DYN_FORMULAS != GAIN_FORMULA + 8) begin : gen_formula_count
    $error("lane_schedule_pkg lists %0d dynamic shift formulas", DYN_FORMULAS);
  end

  // The pass-loop formulas, x and w are formed on LOOP_SHIFT_BITS, and the package's range of the
  // formulas is checked here. The true pivot exponent lies in [-15, 2], its scale in [-8, 1], d in
  // [0, SCHUR_MAX] and h in [0, HEADROOM_MAX], so the bounds of x and w stay within 6 bits. The bound
  // of t, a sum of two exponents and two headrooms, takes 8 bits before its limits.
  localparam int LOOP_SHIFT_BITS = 6;

  if (LOOP_SHIFT_LOW < -(1 << (LOOP_SHIFT_BITS - 1)) || LOOP_SHIFT_HIGH >= (1 << (LOOP_SHIFT_BITS - 1)))
  begin : gen_formula_range
    $error("pass-loop shifts from %0d to %0d need more than %0d bits", LOOP_SHIFT_LOW, LOOP_SHIFT_HIGH,
           LOOP_SHIFT_BITS);
  end

  typedef logic signed [LOOP_SHIFT_BITS-1:0] loop_shift_t;
  typedef logic signed [7:0] wide_shift_t;

  function automatic loop_shift_t least(loop_shift_t a, loop_shift_t b);
    return (a < b) ? a : b;
  endfunction

  function automatic loop_shift_t largest(loop_shift_t a, loop_shift_t b);
    return (a > b) ? a : b;
  endfunction

  // The model's rule for x is rearranged so that the exponent before the pass is added after the
  // lesser of the two limits.
  function automatic loop_shift_t cross_rule(loop_shift_t old, loop_shift_t measured, loop_shift_t growth,
                                             loop_shift_t stored);
    return largest(LOOP_SHIFT_BITS'(CROSS_MIN),
                   least(LOOP_SHIFT_BITS'(CROSS_MAX), old + least(measured - growth, stored + 6'sd15)));
  endfunction

  function automatic loop_shift_t entry_rule(loop_shift_t old, loop_shift_t measured, loop_shift_t e,
                                             loop_shift_t c);
    return largest(LOOP_SHIFT_BITS'(W_MIN), least(LOOP_SHIFT_BITS'(W_MAX), old + measured + e - c + 6'sd4));
  endfunction

  // t = x_i + x_j + e + min(h_i + h_j - 3 + 14 - FRAC_T, 15 + 14 - FRAC_T), within [PRODUCT_MIN, PRODUCT_MAX]
  function automatic loop_shift_t product_rule(loop_shift_t x_i, loop_shift_t h_i, loop_shift_t x_j,
                                               loop_shift_t h_j, loop_shift_t e);
    wide_shift_t base;
    wide_shift_t bound;
    base = wide_shift_t'(x_i) + wide_shift_t'(x_j) + wide_shift_t'(e) + 8'(14 - FRAC_T);
    bound = base + ((wide_shift_t'(h_i) + wide_shift_t'(h_j) < 8'sd18) ? wide_shift_t'(h_i) + wide_shift_t'(h_j) - 8'sd3
                                                                      : 8'sd15);
    if (bound < wide_shift_t'(PRODUCT_MIN)) begin
      return LOOP_SHIFT_BITS'(PRODUCT_MIN);
    end
    if (bound > wide_shift_t'(PRODUCT_MAX)) begin
      return LOOP_SHIFT_BITS'(PRODUCT_MAX);
    end
    return LOOP_SHIFT_BITS'(bound);
  endfunction

  logic signed [7:0] dyn_value [1 + 3 * DYN_FORMULAS];
  logic signed [5:0] true_pivot [3][4];
  logic signed [7:0] pivot_scale [3][4];
  logic [3:0]        schur [3][3];
  logic [15:0]       sigma_s [3];

  always_comb begin
    for (int copy = 0; copy < 3; copy++) begin
      schur[copy][0] = 4'(ctx_d1[copy]);
      schur[copy][1] = ctx_d2[copy];
      schur[copy][2] = ctx_d3[copy];
      true_pivot[copy][0] = ctx_pivot[copy][0];
      for (int p = 1; p < 4; p++) begin
        true_pivot[copy][p] = ctx_pivot[copy][p] - $signed({2'b00, schur[copy][p - 1]});
      end
      for (int p = 0; p < 4; p++) begin
        pivot_scale[copy][p] = 8'(true_pivot[copy][p] >>> 1);
      end
    end
  end

  // PASS-LOOP EXPONENTS
  // Only one RE is in its inversion at a time, so the formulas that only the inversion reads are formed
  // once, from the context copy that the phase-B table names for the cycle. Every copy's entry of such
  // a formula carries the value.
  // The exponents that the formulas add up are registered, because the chain from the context
  // through the cross and product exponents to a multiplier's shift is longer than a clock period.
  // Each register is formed from the context and from the registers of the exponents in its rule, so
  // x31 follows x21 by a cycle, and t411 to t423 follow x31 and x32. The scheduler reads a
  // formula's context fields as many cycles ahead of its shift as registers lie on their way, and its
  // phase-B table names the copy for each of those cycles.
  localparam logic [2*MAX_INTERVAL-1:0] PHASE_B_TABLE = phase_b_table(VARIANT);

  logic [1:0] phase_copy;

  always_ff @(posedge clk_core) begin
    phase_copy <= PHASE_B_TABLE[2 * (advance ? cycle_next : 7'd0) +: 2];
  end

  // The copy's exponents
  loop_shift_t e_now [1:4];
  loop_shift_t c_now [1:4];
  loop_shift_t stored_now [2:3];          // the reciprocal's exponent, d_(p-1) + e_p
  loop_shift_t d_now [1:3];
  loop_shift_t half_d_now [1:3];          // half(d + 3), the exponent of a new cross entry
  loop_shift_t h_now [1:6];               // h21 h31 h32 h41 h42 h43
  loop_shift_t growth_now [2:3];

  always_comb begin
    int copy;
    copy = int'(phase_copy);
    for (int p = 1; p <= 4; p++) begin
      e_now[p] = LOOP_SHIFT_BITS'(true_pivot[copy][p - 1]);
      c_now[p] = e_now[p] >>> 1;
    end
    for (int p = 2; p <= 3; p++) begin
      stored_now[p] = LOOP_SHIFT_BITS'(ctx_pivot[copy][p - 1]);
    end
    for (int p = 1; p <= 3; p++) begin
      d_now[p] = $signed({2'b00, schur[copy][p - 1]});
      half_d_now[p] = $signed({2'b00, 4'((5'(schur[copy][p - 1]) + 5'd3) >> 1)});
    end
    h_now[1] = $signed({2'b00, ctx_h21[copy]});
    h_now[2] = $signed({2'b00, ctx_h31[copy]});
    h_now[3] = $signed({2'b00, ctx_h32[copy]});
    h_now[4] = $signed({2'b00, ctx_h41[copy]});
    h_now[5] = $signed({2'b00, ctx_h42[copy]});
    h_now[6] = $signed({2'b00, ctx_h43[copy]});
    for (int q = 2; q <= 3; q++) begin
      growth_now[q] = ((6'sd3 - d_now[q] - e_now[q]) >>> 1) + 6'sd1;
    end
  end

  // Registered exponents
  // The cross, inverse-entry and product exponents are held within their limits, so their registers
  // keep only the bits of those ranges.
  if (CROSS_MIN < -8 || CROSS_MAX > 7 || W_MIN < -8 || W_MAX > 7 || PRODUCT_MIN < -16 || PRODUCT_MAX > 15)
  begin : gen_exponent_bits
    $error("the cross, inverse-entry or product exponents outgrow their registers");
  end

  typedef logic signed [3:0] cross_shift_t;
  typedef logic signed [4:0] product_shift_t;

  loop_shift_t e_q [1:4];
  loop_shift_t stored_q [2:3];
  loop_shift_t d_q [1:3];
  loop_shift_t half_d_q [1:3];
  cross_shift_t x21_q;
  cross_shift_t x31_q;
  cross_shift_t x32_q;
  cross_shift_t w21_q;
  cross_shift_t w31_q;
  cross_shift_t w32_q;
  cross_shift_t w41_q;
  cross_shift_t w42_q;
  cross_shift_t w43_q;
  product_shift_t t211_q;
  product_shift_t t311_q;
  product_shift_t t312_q;
  product_shift_t t322_q;
  product_shift_t t411_q;
  product_shift_t t412_q;
  product_shift_t t413_q;
  product_shift_t t422_q;
  product_shift_t t423_q;
  product_shift_t t433_q;

  always_ff @(posedge clk_core) begin
    for (int p = 1; p <= 4; p++) begin
      e_q[p] <= e_now[p];
    end
    for (int p = 2; p <= 3; p++) begin
      stored_q[p] <= stored_now[p];
    end
    for (int p = 1; p <= 3; p++) begin
      d_q[p] <= d_now[p];
      half_d_q[p] <= half_d_now[p];
    end

    // cross columns
    x21_q <= cross_shift_t'(cross_rule(half_d_now[1], h_now[1], growth_now[2], stored_now[2]));
    x31_q <= cross_shift_t'(cross_rule(x21_q, h_now[2], growth_now[3], stored_now[3]));
    x32_q <= cross_shift_t'(cross_rule(half_d_now[2], h_now[3], growth_now[3], stored_now[3]));

    // new inverse entries
    w21_q <= cross_shift_t'(entry_rule(half_d_now[1], h_now[1], e_now[2], c_now[2]));
    w31_q <= cross_shift_t'(entry_rule(x21_q, h_now[2], e_now[3], c_now[3]));
    w32_q <= cross_shift_t'(entry_rule(half_d_now[2], h_now[3], e_now[3], c_now[3]));
    w41_q <= cross_shift_t'(entry_rule(x31_q, h_now[4], e_now[4], c_now[4]));
    w42_q <= cross_shift_t'(entry_rule(x32_q, h_now[5], e_now[4], c_now[4]));
    w43_q <= cross_shift_t'(entry_rule(half_d_now[3], h_now[6], e_now[4], c_now[4]));

    // inverse products, from the cross columns of the pass before
    t211_q <= product_shift_t'(product_rule(half_d_now[1], h_now[1], half_d_now[1], h_now[1], e_now[2]));
    t311_q <= product_shift_t'(product_rule(x21_q, h_now[2], x21_q, h_now[2], e_now[3]));
    t312_q <= product_shift_t'(product_rule(x21_q, h_now[2], half_d_now[2], h_now[3], e_now[3]));
    t322_q <= product_shift_t'(product_rule(half_d_now[2], h_now[3], half_d_now[2], h_now[3], e_now[3]));
    t411_q <= product_shift_t'(product_rule(x31_q, h_now[4], x31_q, h_now[4], e_now[4]));
    t412_q <= product_shift_t'(product_rule(x31_q, h_now[4], x32_q, h_now[5], e_now[4]));
    t413_q <= product_shift_t'(product_rule(x31_q, h_now[4], half_d_now[3], h_now[6], e_now[4]));
    t422_q <= product_shift_t'(product_rule(x32_q, h_now[5], x32_q, h_now[5], e_now[4]));
    t423_q <= product_shift_t'(product_rule(x32_q, h_now[5], half_d_now[3], h_now[6], e_now[4]));
    t433_q <= product_shift_t'(product_rule(half_d_now[3], h_now[6], half_d_now[3], h_now[6], e_now[4]));
  end

  // The filter of one RE runs during the inversion of the next, so it reads the exponents of the last
  // new inverse entries from registers that load the inversion's own once a frame, in the frame cycle
  // before its first read of them.
  localparam int FILTER_CAPTURE_CYCLE = filter_capture(VARIANT);

  cross_shift_t filter_w41_q;
  cross_shift_t filter_w42_q;
  cross_shift_t filter_w43_q;

  always_ff @(posedge clk_core) begin
    if (advance && cycle == 7'(FILTER_CAPTURE_CYCLE)) begin
      filter_w41_q <= w41_q;
      filter_w42_q <= w42_q;
      filter_w43_q <= w43_q;
    end
  end

  // INVERSION FORMULAS
  loop_shift_t shared_value [1:48];

  always_comb begin
    loop_shift_t c [1:4];
    for (int p = 1; p <= 4; p++) begin
      c[p] = e_q[p] >>> 1;
    end

    // pass 1
    shared_value[1] = -c[1] + e_q[1] - half_d_q[1];
    shared_value[2] = -c[1] * 2 + e_q[1];
    shared_value[3] = e_q[1];
    shared_value[4] = -d_q[1];

    // pass 2
    shared_value[5] = -c[2] + stored_q[2] - half_d_q[2];
    shared_value[6] = -c[2] + e_q[2] + half_d_q[1] - w21_q;
    shared_value[7] = -c[2] * 2 + e_q[2];
    shared_value[8] = stored_q[2];
    shared_value[9] = d_q[1] - d_q[2];
    shared_value[10] = stored_q[2] + half_d_q[1] - x21_q;
    shared_value[11] = -half_d_q[1] + x21_q;
    shared_value[12] = e_q[2] + half_d_q[1] * 2 - t211_q;
    shared_value[13] = t211_q;

    // pass 3
    shared_value[14] = -c[3] + stored_q[3] - half_d_q[3];
    shared_value[15] = -c[3] + e_q[3] - w31_q + x21_q;
    shared_value[16] = -c[3] + e_q[3] + half_d_q[2] - w32_q;
    shared_value[17] = -c[3] * 2 + e_q[3];
    shared_value[18] = stored_q[3];
    shared_value[19] = d_q[2] - d_q[3];
    shared_value[20] = stored_q[3] + x21_q - x31_q;
    shared_value[21] = -x21_q + x31_q;
    shared_value[22] = stored_q[3] + half_d_q[2] - x32_q;
    shared_value[23] = -half_d_q[2] + x32_q;
    shared_value[24] = e_q[3] - t311_q + x21_q * 2;
    shared_value[25] = t311_q;
    shared_value[26] = e_q[3] + half_d_q[2] - t312_q + x21_q;
    shared_value[27] = t312_q;
    shared_value[28] = t312_q - w21_q;
    shared_value[29] = e_q[3] + half_d_q[2] * 2 - t322_q;
    shared_value[30] = t322_q;

    // pass 4
    shared_value[31] = -c[4] + e_q[4] - w41_q + x31_q;
    shared_value[32] = -c[4] + e_q[4] - w42_q + x32_q;
    shared_value[33] = -c[4] + e_q[4] + half_d_q[3] - w43_q;
    shared_value[34] = -c[4] * 2 + e_q[4];
    shared_value[35] = e_q[4] - t411_q + x31_q * 2;
    shared_value[36] = t411_q;
    shared_value[37] = e_q[4] - t412_q + x31_q + x32_q;
    shared_value[38] = t412_q;
    shared_value[39] = e_q[4] + half_d_q[3] - t413_q + x31_q;
    shared_value[40] = t413_q;
    shared_value[41] = t413_q - w31_q;
    shared_value[42] = e_q[4] - t422_q + x32_q * 2;
    shared_value[43] = t422_q;
    shared_value[44] = e_q[4] + half_d_q[3] - t423_q + x32_q;
    shared_value[45] = t423_q;
    shared_value[46] = t423_q - w32_q;
    shared_value[47] = e_q[4] + half_d_q[3] * 2 - t433_q;
    shared_value[48] = t433_q;
  end

  if (PHASE_B_FORMULAS[LOOP_FORMULAS:1] != {3'b000, {48{1'b1}}}
      || PHASE_C_FORMULAS[LOOP_FORMULAS:1] != {3'b111, {48{1'b0}}}) begin : gen_shared_formulas
    $error("lane_schedule_pkg shares other pass-loop formulas than these");
  end

  always_comb begin
    dyn_value[0] = '0;
    for (int copy = 0; copy < 3; copy++) begin
      dyn_value[1 + copy] = -8'(ctx_k[copy]) * 2 - 8'($signed({1'b0, ctx_t[copy]}));
      for (int f = 1; f <= 48; f++) begin
        dyn_value[1 + 3 * f + copy] = 8'(shared_value[f]);
      end

      // new inverse entries of pass 4 as the filter reads them
      dyn_value[1 + 3 * 49 + copy] = 8'(-filter_w41_q);
      dyn_value[1 + 3 * 50 + copy] = 8'(-filter_w42_q);
      dyn_value[1 + 3 * 51 + copy] = 8'(-filter_w43_q);

      dyn_value[1 + 3 * INVERSE_FORMULA + copy] = -ctx_inverse[copy];
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (j >= i) begin
            dyn_value[1 + 3 * (WEIGHT_FORMULA + 4 * i - i * (i - 1) / 2 + j - i) + copy] =
              ctx_inverse[copy] + pivot_scale[copy][i] + pivot_scale[copy][j];
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        dyn_value[1 + 3 * (GAIN_FORMULA + 2 * i) + copy] = 8'(ctx_gain[copy][i]);
        dyn_value[1 + 3 * (GAIN_FORMULA + 1 + 2 * i) + copy] = 8'(ctx_error[copy][i]) - 8'(ctx_gain[copy][i]);
      end
      sigma_s[copy] = 16'(32'(ctx_sigma[copy]) << (2 * ctx_k[copy] + 4 + $signed({1'b0, ctx_t[copy]})));
    end
  end

  // SOURCES OF THE OPERAND MULTIPLEXERS
  wire logic signed [LOOP_BITS-1:0] register_q [REGISTERS];
  wire logic signed [29:0] wide_q [WIDE_REGISTERS];
  logic signed [29:0] source_value [SOURCES];

  always_comb begin
    for (int index = 0; index < SOURCES; index++) begin
      source_value[index] = '0;
    end
    for (int r = 0; r < REGISTERS; r++) begin
      source_value[r] = 30'(register_q[r]);
    end
    for (int r = 0; r < WIDE_REGISTERS; r++) begin
      source_value[SRC_WIDE + r] = wide_q[r];
    end
    for (int part = 0; part < 32; part++) begin
      source_value[SRC_H + part] = 30'(h_part[part]) <<< 6;
    end
    for (int part = 0; part < 8; part++) begin
      source_value[SRC_Y + part] = 30'(y_part[part]) <<< 6;
    end
    source_value[SRC_SIGMA] = 30'(sigma);
    for (int index = 0; index < 4; index++) begin
      source_value[SRC_CONST + index] = 30'(constant_value(index));
    end
    for (int copy = 0; copy < 3; copy++) begin
      source_value[SRC_SIGMA_S + copy] = 30'(sigma_s[copy]);
      source_value[SRC_SCALE + copy] = 30'(ctx_tag[copy][mimodet_pkg::TAG_SCALE_LSB +: 8]);
      for (int layer = 0; layer < 4; layer++) begin
        logic [1:0] modulation;
        modulation = ctx_tag[copy][mimodet_pkg::TAG_MOD_LSB + 2 * layer +: 2];
        source_value[SRC_SQRT_NORM + 3 * layer + copy] = 30'(sqrt_norm(int'(modulation)));
        source_value[SRC_D2 + 3 * layer + copy] = 30'(d2_scaled(int'(modulation)));
      end
    end
  end

  // MULTIPLY-ACCUMULATE POOL
  logic signed [29:0] writer_value [WRITER_CODES];
  logic signed [63:0] term [UNITS + 1];
  logic               term_carry [UNITS + 1];

  assign term[UNITS] = '0;
  assign term_carry[UNITS] = 1'b0;

  for (genvar u = 0; u < UNITS; u++) begin : gen_mac
    lane_mac #(
      .VARIANT (VARIANT),
      .UNIT    (u)
    ) u_mac (
      .clk_core     (clk_core),
      .cycle_next   (cycle_next),
      .advance      (advance),
      .source_value (source_value),
      .dyn_value    (dyn_value),
      .partner_term  (term[u + 1]),
      .partner_carry (term_carry[u + 1]),
      .term          (term[u]),
      .term_carry    (term_carry[u]),
      .result       (writer_value[u])
    );
  end

  for (genvar u = UNITS; u < RECIP_WRITER; u++) begin : gen_unused_writer
    assign writer_value[u] = '0;
  end

  // RECIPROCAL
  logic [17:0] recip_mantissa;

  lane_reciprocal #(
    .VARIANT (VARIANT)
  ) u_reciprocal (
    .clk_core       (clk_core),
    .cycle_next     (cycle_next),
    .advance        (advance),
    .source_value   (source_value),
    .sigma_s        (sigma_s),
    .schur_exponent (schur),
    .exponent_write (recip_exponent_write),
    .exponent_slot  (recip_slot),
    .exponent_copy  (recip_copy),
    .exponent       (recip_exponent),
    .mantissa       (recip_mantissa)
  );

  assign writer_value[RECIP_WRITER] = 30'(recip_mantissa);

  // DEMAPPER
  logic [7:0]         modulation [3];
  logic signed [17:0] distance [4];

  always_comb begin
    for (int copy = 0; copy < 3; copy++) begin
      modulation[copy] = ctx_tag[copy][mimodet_pkg::TAG_MOD_LSB +: 8];
    end
  end

  lane_demapper #(
    .VARIANT (VARIANT)
  ) u_demapper (
    .clk_core     (clk_core),
    .cycle_next   (cycle_next),
    .advance      (advance),
    .source_value (source_value),
    .modulation   (modulation),
    .distance     (distance)
  );

  for (genvar j = 0; j < 4; j++) begin : gen_distance
    assign writer_value[DEMAP_WRITER + j] = 30'(distance[j]);
  end

  // INVERSE EXPONENT
  lane_inverse_exponent #(
    .VARIANT (VARIANT)
  ) u_inverse_exponent (
    .clk_core       (clk_core),
    .cycle_next     (cycle_next),
    .advance        (advance),
    .source_value   (source_value),
    .pivot_exponent (true_pivot),
    .schur_exponent (schur),
    .exponent_write (norm_write),
    .schur_write    (schur_write),
    .cross_write    (cross_write),
    .slot           (norm_slot),
    .exponent_copy  (norm_copy),
    .exponent       (norm_exponent),
    .schur_value    (schur_value),
    .headroom       (headroom)
  );

  // REGISTER FILES
  // Every register is written only in the frame cycles its schedule gives, through its own gate.
  wire logic [5:0] llr_q [LLR_FIELDS];
  logic [6:0]      write_cycle;

  assign write_cycle = advance ? cycle_next : 7'd0;

  for (genvar kind = 0; kind < 3; kind++) begin : gen_kind
    localparam int COUNT = (kind == 0) ? REGISTERS : ((kind == 1) ? WIDE_REGISTERS : LLR_FIELDS);
    for (genvar r = 0; r < COUNT; r++) begin : gen_register
      localparam int WRITERS = writer_count(VARIANT, kind, r);
      if (WRITERS > 0) begin : gen_written
        localparam logic [LIST_BITS*LIST_SIZE-1:0] WRITER_LIST = writers(VARIANT, kind, r);
        localparam logic [WRITE_WORD_BITS*MAX_INTERVAL-1:0] WRITE_TABLE = write_table(VARIANT, kind, r);
        logic [3:0]         position;
        logic               write_clk;
        logic signed [29:0] data;

        always_ff @(posedge clk_core) begin
          position <= WRITE_TABLE[WRITE_WORD_BITS * write_cycle +: WRITE_WORD_BITS];
        end

        always_comb begin
          data = '0;
          for (int k = 0; k < WRITERS; k++) begin
            if (position == 4'(k + 1)) begin
              data = writer_value[int'(WRITER_LIST[LIST_BITS * k +: LIST_BITS])];
            end
          end
        end

        mimodet_clock_gate u_gate (
          .clk         (clk_core),
          .enable      (position != 4'd0),
          .test_enable (test_enable),
          .gated_clk   (write_clk)
        );

        if (kind == 0) begin : gen_word
          localparam int BITS = LOOP_REGISTERS[r] ? LOOP_BITS : WORD_BITS;
          logic signed [BITS-1:0] value_q;
          always_ff @(posedge write_clk) begin
            value_q <= data[BITS-1:0];
          end
          assign register_q[r] = LOOP_BITS'(value_q);
        end else if (kind == 1) begin : gen_wide
          logic signed [29:0] value_q;
          always_ff @(posedge write_clk) begin
            value_q <= data;
          end
          assign wide_q[r] = value_q;
        end else begin : gen_llr
          logic [5:0] value_q;
          always_ff @(posedge write_clk) begin
            value_q <= data[5:0];
          end
          assign llr_q[r] = value_q;
        end
      end else begin : gen_unwritten
        if (kind == 0) begin : gen_word
          assign register_q[r] = '0;
        end else if (kind == 1) begin : gen_wide
          assign wide_q[r] = '0;
        end else begin : gen_llr
          assign llr_q[r] = '0;
        end
      end
    end
  end

  // RESULT
  assign result_valid = (cycle == 7'(result_cycle(VARIANT))) & in_flight[result_frame(VARIANT)];
  assign result_tag = ctx_tag[result_copy(VARIANT)];

  always_comb begin
    for (int field = 0; field < LLR_FIELDS; field++) begin
      result_llr[6 * field +: 6] = llr_q[field];
    end
  end

  // INVERSION TIME
  // The schedule finishes each inverse within T of its first pivot; this checks that no frame
  // stalls while an RE is inside its inversion.
  localparam int INVERSE_START_FRAME = inverse_start(VARIANT) / T;
  localparam int INVERSE_END_FRAME = inverse_end(VARIANT) / T;
  logic [7:0] inverse_age;
  logic       inverse_begins;
  logic       inverse_done;

  assign inverse_begins = (cycle == 7'(inverse_start(VARIANT) % T)) & in_flight[INVERSE_START_FRAME];
  assign inverse_done = (cycle == 7'(inverse_end(VARIANT) % T)) & in_flight[INVERSE_END_FRAME];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inverse_age <= '0;
    end else if (inverse_begins) begin
      inverse_age <= 8'd1;
    end else if (inverse_age != 8'hff) begin
      inverse_age <= inverse_age + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && inverse_done) begin
      assert (inverse_age <= 8'(T));
    end
  end

  // GRAM EXPONENT RANGE
  // The scheduler's bound gives t at most T_MAX for every input word.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && ctx_shift && in_flight[0]) begin
      assert (lifted <= 6'(T_MAX));
    end
  end

endmodule
