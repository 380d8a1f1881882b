// Unit testbench of lane_engine against the model's LLR words.
module lane_engine_tb;

  localparam int T = mimodet_pkg::LANE_INTERVAL;
  localparam int MAX_RES = 1024;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         re_available = 1'b0;
  logic [511:0] re_word;
  logic         out_space = 1'b0;
  logic         re_take;
  logic         result_valid;
  logic [191:0] result_llr;
  logic [19:0]  result_tag;

  lane_engine u_dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .re_available (re_available),
    .re_word      (re_word),
    .out_space    (out_space),
    .re_take      (re_take),
    .result_valid (result_valid),
    .result_llr   (result_llr),
    .result_tag   (result_tag)
  );

  always #1 clk_core = ~clk_core;

  // CASES
  logic [511:0] words [MAX_RES];
  logic [211:0] expected [MAX_RES];
  string        case_name;
  int           count;
  int           gaps;             // percent of cycles with no RE offered or no output space

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    for (int index = 0; index < MAX_RES; index++) begin
      words[index] = '1;
    end
    $readmemh({"tests/cases/lane_engine/", case_name, "_re.hex"}, words);
    $readmemh({"tests/cases/lane_engine/", case_name, "_llr.hex"}, expected);
    count = 0;
    while (count < MAX_RES && words[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no cases read for %s", case_name);
    end
  end

  // STIMULUS
  int sent = 0;
  int take_cycle [MAX_RES];
  int now = 0;

  always @(posedge clk_core) begin
    now <= now + 1;
    if (re_take) begin
      if (!re_available || !out_space) begin
        $fatal(1, "re_take without re_available and out_space");
      end
      take_cycle[sent] <= now;
      sent <= sent + 1;
    end
    re_available <= rst_core_n && sent + int'(re_take) < count && ($urandom_range(99) >= gaps);
    out_space <= ($urandom_range(99) >= gaps);
  end

  always_comb begin
    re_word = (sent < count) ? words[sent] : '0;
  end

  // CHECK
  int received = 0;
  int errors = 0;
  int latency_max = 0;
  int last_result = -1;
  int spacing_min = 1 << 30;

  always @(posedge clk_core) begin
    if (rst_core_n && result_valid) begin
      if (received >= sent) begin
        $fatal(1, "result without an RE in flight");
      end
      if ({result_tag, result_llr} !== expected[received]) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("MISMATCH RE %0d: got %h %h expected %h", received, result_tag, result_llr,
                   expected[received]);
        end
      end
      if (now - take_cycle[received] > latency_max) begin
        latency_max = now - take_cycle[received];
      end
      if (last_result >= 0 && now - last_result < spacing_min) begin
        spacing_min = now - last_result;
      end
      last_result = now;
      received = received + 1;
    end
  end

  initial begin
    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    fork
      begin
        wait (received == count);
      end
      begin
        repeat (count * (T + 8) * 4 + 20 * T) @(posedge clk_core);
        $display("TIMEOUT after %0d of %0d results", received, count);
        errors = errors + 1;
      end
    join_any
    repeat (3 * T) @(posedge clk_core);
    if (latency_max > 3 * T) begin
      $display("latency %0d over 3T = %0d", latency_max, 3 * T);
      errors = errors + 1;
    end
    if (gaps == 0 && spacing_min != T) begin
      $display("results %0d cycles apart in steady state, expected %0d", spacing_min, T);
      errors = errors + 1;
    end
    $display("lane_engine %s: %0d REs, %0d mismatches, latency up to %0d cycles, results at least %0d apart",
             case_name, count, errors, latency_max, spacing_min);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
