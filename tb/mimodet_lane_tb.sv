`timescale 1ns/1ps
module mimodet_lane_tb;

  import mimodet_pkg::*;

  // LIMITS
  localparam int MAX_RES = 1024;
  localparam int MAX_PACKETS = 4096;
  localparam int QUEUE_RES = 129;          // queue slots and the prefetch buffer
  localparam int ENGINE_CREDIT = 4;        // REs from re_take until their last beat is in the output register
  localparam int QUEUE_LATENCY = 5;        // beat 3 at the pins to re_take, idle lane
  localparam int RETURN_LATENCY = 1;       // engine result to the first LLR beat
  // The engine's own latency, re_take to result, is the one that the proven schedule gives.
  localparam int VARIANT = LANE_MULTIPLIERS - 8;
  localparam int ENGINE_LATENCY = lane_schedule_pkg::result_frame(VARIANT) * LANE_INTERVAL
                                  + lane_schedule_pkg::result_cycle(VARIANT);
  localparam int IDLE_LATENCY = QUEUE_LATENCY + ENGINE_LATENCY + RETURN_LATENCY;
  localparam longint PROGRESS_TIMEOUT = 20000;
  localparam real RUN_LIMIT_NS = 1.0e6;

  localparam logic [1:0] PACKET_RE = 2'd0;      // a whole RE from the case file
  localparam logic [1:0] PACKET_SHORT = 2'd1;   // 1 to 3 beats, re_last on the last
  localparam logic [1:0] PACKET_LONG = 2'd2;    // 5 to 9 beats, re_last on the last only

  // DESIGN
  logic clk_core;
  logic rst_core_n;
  logic re_valid;
  logic re_ready;
  logic [127:0] re_data;
  logic re_last;
  logic llr_valid;
  logic llr_ready;
  logic [63:0] llr_data;
  logic llr_last;
  logic [19:0] llr_tag;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  mimodet_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .re_data    (re_data),
    .re_last    (re_last),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_tag    (llr_tag),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({LANE_SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // CASES
  logic [511:0] words [MAX_RES];
  logic [211:0] results [MAX_RES];
  int case_count;

  // RUN STATE
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  real period_ns;
  longint cycle;
  longint progress_cycle;
  bit armed;
  bit finished;
  int error_count;

  // SOURCE
  // Packets go out in order. A whole RE carries its case index, a malformed packet random beats.
  logic [1:0] packet_kind [MAX_PACKETS];
  int packet_index [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packets;
  int packet_next;
  int beat_next;
  int gap_percent;
  bit taken_before [2];                    // a beat taken one and two edges back, and its place
  int index_before [2];
  bit pause_each;                          // one idle cycle before every beat
  bit paused;
  bit source_idle;
  longint beats_taken;
  int res_taken;
  int bad_taken;
  logic [511:0] bad_word;

  // SINK
  int ready_percent;
  bit ready_burst;
  int burst_low;
  int burst_high;
  int burst_position;
  int expected [$];                        // case index of each whole RE taken, in order
  longint taken_edge [$];                  // edge of its beat 3
  int llr_beat;
  int res_returned;
  bit held_valid;
  logic [84:0] held_beat;
  int latency_max;
  int latency_min;
  int latency_count;
  int low_ready_count;
  longint result_edge_first;
  longint result_edge_last;
  int spacing_count;

  // RESET
  int resets;
  int first_cycle_takes;
  bit reset_seen;
  bit release_seen;

  // UTILITIES
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : next_random() % limit;
  endfunction

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count >= 20) begin
      finish_run();
    end
  endtask

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int part = 0; part < 16; part++) begin
      word[32*part +: 32] = next_random();
    end
    return word;
  endfunction

  // CLOCK
  task automatic run_clock();
    real half;
    longint edge_index;
    half = period_ns / 2.0;
    edge_index = 0;
    forever begin
      edge_index++;
      #(half * edge_index - $realtime);
      if (!clk_core) begin
        cycle++;
      end
      clk_core = ~clk_core;
    end
  endtask

  // CASE LOADING
  task automatic load_cases(input string name);
    for (int index = 0; index < MAX_RES; index++) begin
      words[index] = '1;
      results[index] = '1;
    end
    $readmemh({"tests/cases/lane_engine/", name, "_re.hex"}, words);
    $readmemh({"tests/cases/lane_engine/", name, "_llr.hex"}, results);
    case_count = 0;
    while (case_count < MAX_RES && words[case_count] != '1) begin
      case_count++;
    end
    if (case_count == 0 || results[case_count - 1] == '1) begin
      fail({"cannot read the lane cases ", name});
      finish_run();
    end
  endtask

  // PLAN
  task automatic add_packet(input logic [1:0] kind, input int index);
    if (packets >= MAX_PACKETS) begin
      fail("bench: too many packets planned");
      return;
    end
    packet_kind[packets] = kind;
    packet_index[packets] = index;
    case (kind)
      PACKET_SHORT: packet_length[packets] = 1 + random_below(3);
      PACKET_LONG: packet_length[packets] = 5 + random_below(5);
      default: packet_length[packets] = 4;
    endcase
    packets++;
  endtask

  task automatic plan_res(input int first, input int count, input int bad_percent);
    for (int index = first; index < first + count; index++) begin
      while (bad_percent != 0 && random_below(100) < bad_percent) begin
        add_packet(random_below(2) ? PACKET_LONG : PACKET_SHORT, 0);
      end
      add_packet(PACKET_RE, index % case_count);
    end
  endtask

  // SOURCE DRIVER
  // Beats change at the falling edge. A beat once offered stays until it is taken.
  task automatic present_next(input bit now);
    logic [511:0] word;
    if (packet_next >= packets || source_idle || !rst_core_n) begin
      re_valid = 1'b0;
      return;
    end
    if (!now && gap_percent != 0 && random_below(100) < gap_percent) begin
      re_valid = 1'b0;
      return;
    end
    if (!now && pause_each && !paused) begin
      paused = 1'b1;
      re_valid = 1'b0;
      return;
    end
    paused = 1'b0;
    if (beat_next == 0) begin
      bad_word = random_word();
    end
    word = (packet_kind[packet_next] == PACKET_RE) ? words[packet_index[packet_next]] : bad_word;
    re_data = word[128 * (beat_next % 4) +: 128];
    re_last = (beat_next == packet_length[packet_next] - 1);
    re_valid = 1'b1;
  endtask

  always @(negedge clk_core) begin
    if (!re_valid) begin
      present_next(1'b0);
    end
  end

  // A transfer is a rising edge with valid and ready high and the reset released at that edge.
  // re_ready, set at the edge before, falls only where a beat 0 could follow a full queue. For beat 1
  // or 2 of a packet that is only the case with a beat 2 or later of some packet taken two edges back,
  // which the pin register then held.
  always @(posedge clk_core) begin
    if (armed && rst_core_n && re_valid && (beat_next == 1 || beat_next == 2) && re_ready !== 1'b1
        && !(taken_before[1] && index_before[1] >= 2)) begin
      fail($sformatf("re_ready low for beat %0d of a packet, with no beat 2 or 3 in the pin register", beat_next));
    end
    taken_before[1] = taken_before[0];
    index_before[1] = index_before[0];
    taken_before[0] = armed && rst_core_n && re_valid && re_ready;
    index_before[0] = beat_next;
    if (armed && rst_core_n && re_valid && re_ready) begin
      beats_taken++;
      progress_cycle = cycle;
      if (beat_next == packet_length[packet_next] - 1) begin
        if (packet_kind[packet_next] == PACKET_RE) begin
          expected.push_back(packet_index[packet_next]);
          taken_edge.push_back(cycle);
          res_taken++;
        end else begin
          bad_taken++;
        end
        packet_next++;
        beat_next = 0;
      end else begin
        beat_next++;
      end
      re_valid <= 1'b0;
    end
  end

  // SINK DRIVER
  // In bursts, llr_ready is low for one to six lane intervals and then high for a few cycles, so the
  // result FIFO fills and drains from every position of its pointers.
  always @(negedge clk_core) begin
    if (ready_burst) begin
      if (burst_position == 0) begin
        burst_low = LANE_INTERVAL + random_below(5 * LANE_INTERVAL);
        burst_high = 3 + random_below(40);
      end
      llr_ready = burst_position >= burst_low;
      burst_position = (burst_position + 1 >= burst_low + burst_high) ? 0 : burst_position + 1;
    end else begin
      llr_ready = random_below(100) < ready_percent;
    end
  end

  // LLR MONITOR
  always @(posedge clk_core) begin
    logic [211:0] result;
    int latency;
    if (armed && !finished) begin
      if ($isunknown({re_ready, llr_valid})) begin
        fail("re_ready or llr_valid is unknown");
      end
      if (reset_seen) begin
        if (re_ready !== 1'b0 || llr_valid !== 1'b0 || llr_last !== 1'b0) begin
          fail("re_ready, llr_valid or llr_last not low after the first edge with rst_core_n low");
        end
      end
      if (release_seen && resets != 0) begin
        if (re_ready !== 1'b1) begin
          fail("re_ready not high after the first edge with rst_core_n high");
        end else if (re_valid) begin
          first_cycle_takes++;
        end
      end
      release_seen = rst_core_n && reset_seen;
      reset_seen = !rst_core_n;
      if (held_valid && (!llr_valid || held_beat != {llr_last, llr_tag, llr_data})) begin
        fail("LLR beat changed or withdrawn while llr_ready was low");
      end
      if (rst_core_n && llr_valid && llr_beat == 0 && !held_valid && expected.size() != 0) begin
        latency = int'(cycle - taken_edge[0]);
        if (!llr_ready) begin
          low_ready_count++;
        end
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (test_name == "latency" && latency != IDLE_LATENCY) begin
          fail($sformatf("idle-lane latency %0d cycles from beat 3 to the first LLR beat, specified %0d",
                         latency, IDLE_LATENCY));
        end
        if (result_edge_first < 0) begin
          result_edge_first = cycle;
        end
        result_edge_last = cycle;
        spacing_count++;
      end
      if (rst_core_n && llr_valid && llr_ready) begin
        progress_cycle = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("LLR beat %h with no RE taken", llr_data));
        end else begin
          result = results[expected[0]];
          if (llr_data !== result[64 * llr_beat +: 64] || llr_tag !== result[211:192]) begin
            fail($sformatf("RE %0d (case %0d) beat %0d: got %h tag %h, expected %h tag %h", res_returned, expected[0],
                           llr_beat, llr_data, llr_tag, result[64 * llr_beat +: 64], result[211:192]));
          end
          if (llr_last !== (llr_beat == 2)) begin
            fail($sformatf("llr_last %b on beat %0d", llr_last, llr_beat));
          end
          if (llr_beat == 2) begin
            void'(expected.pop_front());
            void'(taken_edge.pop_front());
            res_returned++;
            llr_beat = 0;
          end else begin
            llr_beat++;
          end
        end
      end
      held_valid = rst_core_n && llr_valid && !llr_ready;
      held_beat = {llr_last, llr_tag, llr_data};
      if (cycle - progress_cycle > PROGRESS_TIMEOUT) begin
        fail($sformatf("watchdog: no beat in or out for %0d cycles", PROGRESS_TIMEOUT));
        finish_run();
      end
    end
  end

  // RESETS
  // The reset changes at a falling edge, and everything in the lane is lost. The rest of a cut RE is
  // still sent, and the lane's framing drops it, since it ends before a fourth beat. The next beat
  // waits for the first cycle after the reset.
  task automatic reset_lane(input int hold);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    re_valid = 1'b0;
    resets++;
    expected.delete();
    taken_edge.delete();
    llr_beat = 0;
    held_valid = 1'b0;
    if (beat_next != 0) begin
      if (packet_kind[packet_next] == PACKET_RE) begin
        packet_kind[packet_next] = PACKET_SHORT;
        packet_length[packet_next] = 4 - beat_next;
      end else begin
        packet_next++;
      end
      beat_next = 0;
    end
    repeat (hold) @(negedge clk_core);
    rst_core_n = 1'b1;
    present_next(1'b1);
  endtask

  // WAITS
  task automatic wait_drained(input longint limit);
    longint start;
    start = cycle;
    while ((packet_next < packets || expected.size() != 0) && cycle - start < limit && !finished) begin
      @(posedge clk_core);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("not drained: %0d packets to send, %0d REs to return", packets - packet_next, expected.size()));
    end
  endtask

  task automatic wait_taken(input int count);
    while (packet_next < count && !finished) begin
      @(posedge clk_core);
    end
  endtask

  // TESTS
  // Back to back at the lane's rate, results one lane interval apart.
  task automatic test_workload();
    plan_res(0, case_count, 0);
    ready_percent = 100;
    wait_drained(100 * longint'(case_count) * LANE_INTERVAL);
    if (spacing_count > 1) begin
      $display("FIGURE lane_interval_cycles %0.2f", real'(result_edge_last - result_edge_first) / real'(spacing_count - 1));
      if (result_edge_last - result_edge_first != longint'(spacing_count - 1) * LANE_INTERVAL) begin
        fail($sformatf("%0d results over %0d cycles, not one every %0d", spacing_count,
                       result_edge_last - result_edge_first, LANE_INTERVAL));
      end
    end
  endtask

  // One RE at a time on an idle lane, every other one with llr_ready low when its result comes out.
  task automatic test_latency();
    for (int index = 0; index < 24; index++) begin
      ready_percent = (index % 2 == 0) ? 100 : 0;
      plan_res(index, 1, 0);
      wait_taken(packets);
      repeat (IDLE_LATENCY + 8) @(posedge clk_core);
      ready_percent = 100;
      wait_drained(4 * IDLE_LATENCY);
      repeat (3 * LANE_INTERVAL + random_below(40)) @(posedge clk_core);
    end
    if (latency_count != 24 || low_ready_count != 12) begin
      fail($sformatf("%0d latencies measured, %0d of them with llr_ready low", latency_count, low_ready_count));
    end
    $display("FIGURE lane_latency_cycles %0d", latency_max);
  endtask

  // With llr_ready low from the start, the engine takes four REs, which fill its three phases and
  // then its result FIFO, and the queue and prefetch buffer take 129 more. Nothing more is taken while
  // llr_ready stays low, far longer than a lane interval. The beats come with a pause before each,
  // so the last RE is also completed beat by beat against a full count.
  task automatic test_backpressure();
    ready_percent = 0;
    pause_each = 1'b1;
    plan_res(0, 300, 0);
    repeat (QUEUE_RES * 8 + 6 * LANE_INTERVAL + 3000) @(posedge clk_core);
    $display("stall: %0d REs taken with llr_ready low, %0d beats", res_taken, beats_taken);
    if (res_taken != QUEUE_RES + ENGINE_CREDIT || beats_taken != 4 * (QUEUE_RES + ENGINE_CREDIT)) begin
      fail($sformatf("%0d REs (%0d beats) taken with llr_ready held low, specified %0d", res_taken, beats_taken,
                     QUEUE_RES + ENGINE_CREDIT));
    end
    if (re_ready !== 1'b0 || llr_valid !== 1'b1) begin
      fail("re_ready high or llr_valid low with the lane full");
    end
    pause_each = 1'b0;
    ready_burst = 1'b1;
    burst_position = 0;
    wait_taken(250);
    ready_burst = 1'b0;
    ready_percent = 30;
    wait_drained(400000);
  endtask

  // Malformed packets among whole REs, with gaps, with random llr_ready and against a full lane.
  task automatic test_framing();
    plan_res(0, 160, 30);
    gap_percent = 20;
    ready_percent = 60;
    wait_taken(packets / 2);
    ready_percent = 0;
    repeat (QUEUE_RES * 12 + 6 * LANE_INTERVAL) @(posedge clk_core);
    ready_percent = 80;
    gap_percent = 0;
    wait_drained(400000);
    if (bad_taken < 40) begin
      fail($sformatf("only %0d malformed packets sent", bad_taken));
    end
  endtask

  // Resets in mid-traffic: at random points, in an LLR packet, inside an RE and with a full lane.
  // Each reset loses what the lane holds, so fresh REs are planned before each one.
  task automatic test_reset();
    gap_percent = 10;
    ready_percent = 70;
    for (int index = 0; index < 6; index++) begin
      plan_res(60 * index, 60, 10);
      repeat (200 + random_below(2500)) @(posedge clk_core);
      reset_lane(1 + random_below(4));
    end
    plan_res(360, 40, 0);
    while (!(llr_valid && llr_beat == 1) && !finished) begin
      @(posedge clk_core);
    end
    reset_lane(2);
    plan_res(0, 40, 0);
    while (!(re_valid && beat_next == 2) && !finished) begin
      @(posedge clk_core);
    end
    reset_lane(1);
    plan_res(40, 200, 0);
    ready_percent = 0;
    repeat (QUEUE_RES * 8 + 6 * LANE_INTERVAL) @(posedge clk_core);
    if (re_ready !== 1'b0) begin
      fail("bench: the lane did not fill before the last reset");
    end
    reset_lane(3);
    ready_percent = 90;
    wait_drained(400000);
    if (first_cycle_takes != resets) begin
      fail($sformatf("a beat was taken in the first cycle after %0d of %0d resets", first_cycle_takes, resets));
    end
  endtask

  // Gaps at the feed, a few malformed packets and random llr_ready.
  task automatic test_gaps();
    plan_res(0, case_count, 5);
    gap_percent = 30;
    ready_percent = 50;
    wait_drained(400000);
  endtask

  // RESULTS
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (res_returned == 0) begin
      error_count++;
      $display("ERROR no RE returned");
    end
    $display("SUMMARY test=%s seed=%0d res_taken=%0d malformed=%0d res_returned=%0d resets=%0d latency=%0d..%0d errors=%0d",
             test_name, seed, res_taken, bad_taken, res_returned, resets, latency_min, latency_max, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    string case_name;
    clk_core = 1'b0;
    rst_core_n = 1'b0;
    re_valid = 1'b0;
    re_data = '0;
    re_last = 1'b0;
    llr_ready = 1'b0;
    cycle = 0;
    progress_cycle = 0;
    armed = 1'b0;
    finished = 1'b0;
    error_count = 0;
    packets = 0;
    packet_next = 0;
    beat_next = 0;
    gap_percent = 0;
    taken_before = '{1'b0, 1'b0};
    index_before = '{0, 0};
    pause_each = 1'b0;
    paused = 1'b0;
    source_idle = 1'b0;
    beats_taken = 0;
    res_taken = 0;
    bad_taken = 0;
    ready_percent = 100;
    ready_burst = 1'b0;
    burst_low = 0;
    burst_high = 0;
    burst_position = 0;
    llr_beat = 0;
    res_returned = 0;
    held_valid = 1'b0;
    held_beat = '0;
    latency_max = 0;
    latency_min = 1 << 30;
    latency_count = 0;
    low_ready_count = 0;
    result_edge_first = -1;
    result_edge_last = -1;
    spacing_count = 0;
    resets = 0;
    first_cycle_takes = 0;
    reset_seen = 1'b0;
    release_seen = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.16257;
    end
    random_state = 32'h2545F491 ^ (seed * 32'h01000193);
    if (random_state == 0) begin
      random_state = 1;
    end
    case_name = (test_name == "extreme") ? "extreme" : "random";
    $display("RUN test=%s seed=%0d clk_core %0.5f ns cases %s", test_name, seed, period_ns, case_name);
    load_cases(case_name);

    fork
      run_clock();
    join_none
    repeat (6) @(negedge clk_core);
    armed = 1'b1;
    rst_core_n = 1'b1;
    progress_cycle = cycle;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "reset": test_reset();
      "extreme", "gaps": test_gaps();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk_core);
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run time limit");
    finish_run();
  end

endmodule
