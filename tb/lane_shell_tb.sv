// Unit testbench of the lane queue and LLR return, with the engine played by the bench.
`timescale 1ns/1ps
module lane_shell_tb;

  localparam real PERIOD_NS = 1.16257;
  localparam int SLOTS = 128;
  localparam int FIFO_DEPTH = 4;
  localparam int QUEUE_LATENCY = 5;    // last beat at the pins to re_take, idle lane
  localparam int RETURN_LATENCY = 1;   // result_valid to the first llr_valid, idle return
  localparam int WATCHDOG_CYCLES = 200000;

  // DUT SIGNALS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [127:0] re_data = '0;
  logic         re_last = 1'b0;
  logic         re_available;
  logic [511:0] re_word;
  logic         re_take = 1'b0;
  logic         out_space;
  logic         result_valid = 1'b0;
  logic [191:0] result_llr = '0;
  logic [19:0]  result_tag = '0;
  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic [63:0]  llr_data;
  logic         llr_last;
  logic [19:0]  llr_tag;

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  lane_queue dut_queue (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_data      (re_data),
    .re_last      (re_last),
    .re_available (re_available),
    .re_word      (re_word),
    .re_take      (re_take)
  );

  lane_llr_return dut_return (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .re_take      (re_take),
    .out_space    (out_space),
    .result_valid (result_valid),
    .result_llr   (result_llr),
    .result_tag   (result_tag),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_tag      (llr_tag)
  );

  // BENCH STATE
  // Everything is driven and checked at the falling edge, where the values that the next rising edge
  // samples are already stable.
  int cycle = 0;
  int errors = 0;

  logic [511:0] sent [$];           // complete REs accepted, in order
  logic [511:0] taken [$];          // REs taken by the engine, waiting for their result
  int           taken_done [$];     // cycle from which each result may be sent
  int           sent_count = 0;
  int           taken_count = 0;
  int           returned_count = 0;
  int           next_content = 0;

  // feed
  logic [511:0] feed_word;
  int           feed_beat = 0;
  logic         feed_active = 1'b0;
  logic         feed_transfer = 1'b0;
  logic         feed_force = 1'b0;
  logic [3:0]   feed_pause_mask = '0;   // beats before which the feed idles for one cycle
  logic         feed_paused = 1'b0;
  int           feed_gap_percent = 0;
  int           feed_limit = 0;
  int           feed_started = 0;
  int           beats_accepted = 0;
  int           feed_length = 4;        // beats of the packet on the feed, re_last on the last one
  logic         feed_good = 1'b1;       // the packet is a whole RE that the lane must keep
  int           feed_bad_percent = 0;   // packets sent malformed
  int           bad_sent = 0;
  int           last_beat_cycle = -1;

  // engine
  logic         engine_enable = 1'b0;
  int           engine_frame = 1;
  int           engine_latency = 3;
  int           engine_next_take = 0;
  int           take_cycle = -1;
  int           result_cycle = -1;
  int           space_low_cycles = 0;

  // return
  int           llr_ready_percent = 100;
  int           llr_beat = 0;
  int           last_beats_sent = 0;
  int           first_llr_cycle = -1;
  logic         llr_waiting = 1'b0;
  logic [63:0]  llr_data_held;
  logic [19:0]  llr_tag_held;
  logic         llr_last_held;

  // previous falling edge
  logic         available_before = 1'b0;
  logic         take_before = 1'b0;
  logic [511:0] word_before;

  function automatic logic [511:0] new_re();
    logic [511:0] word;
    for (int part = 0; part < 16; part++) begin
      word[32*part +: 32] = $urandom();
    end
    word[31:0] = next_content;
    next_content++;
    return word;
  endfunction

  function automatic logic [191:0] llr_of(logic [511:0] word);
    return word[191:0] ^ word[447:256];
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // FEED SOURCE
  task automatic feed_step();
    if (feed_transfer) begin
      beats_accepted++;
      if (feed_beat == feed_length - 1) begin
        if (feed_good) begin
          sent.push_back(feed_word);
          sent_count++;
        end else begin
          bad_sent++;
        end
        last_beat_cycle = cycle - 1;
        feed_active = 1'b0;
        feed_beat = 0;
      end else begin
        feed_beat++;
      end
    end

    // a malformed packet ends before beat 3 or runs past it with re_last low on beat 3
    if (!feed_active && feed_started < feed_limit) begin
      feed_word = new_re();
      feed_active = 1'b1;
      feed_beat = 0;
      feed_started++;
      feed_good = (feed_bad_percent == 0) || ($urandom_range(99) >= feed_bad_percent);
      if (feed_good) begin
        feed_length = 4;
      end else if ($urandom_range(1) == 0) begin
        feed_length = $urandom_range(1, 3);
      end else begin
        feed_length = $urandom_range(5, 9);
      end
    end

    // a beat once offered stays until it is taken
    if (!(re_valid && !feed_transfer)) begin
      re_valid = feed_active && (feed_force || $urandom_range(99) >= feed_gap_percent);
      if (re_valid && feed_pause_mask[feed_beat] && !feed_paused && !feed_force) begin
        re_valid = 1'b0;
        feed_paused = 1'b1;
      end else if (re_valid) begin
        feed_paused = 1'b0;
      end
    end
    feed_force = 1'b0;
    re_data = feed_word[128*(feed_beat % 4) +: 128];
    re_last = (feed_beat == feed_length - 1);

    feed_transfer = re_valid && re_ready;
  endtask

  // ENGINE
  task automatic engine_step();
    logic [511:0] word;

    if (available_before && !take_before && re_available && re_word !== word_before) begin
      fail("re_word changed before re_take");
    end
    if (available_before && !take_before && !re_available && rst_core_n) begin
      fail("re_available fell without re_take");
    end

    if (taken_done.size() > 0 && taken_done[0] <= cycle) begin
      word = taken.pop_front();
      void'(taken_done.pop_front());
      result_valid = 1'b1;
      result_llr = llr_of(word);
      result_tag = word[511:492];
      result_cycle = cycle;
    end else begin
      result_valid = 1'b0;
      result_llr = {6{$urandom()}};
    end

    if (!out_space) begin
      space_low_cycles++;
    end

    re_take = engine_enable && re_available && out_space && cycle >= engine_next_take;
    if (re_take) begin
      if (sent.size() == 0) begin
        fail("re_take with no RE accepted");
      end else begin
        word = sent.pop_front();
        if (re_word !== word) begin
          fail($sformatf("RE %0d out of order or corrupted", taken_count));
        end
      end
      taken.push_back(re_word);
      taken_done.push_back(cycle + engine_latency);
      taken_count++;
      take_cycle = cycle;
      engine_next_take = cycle + engine_frame;
    end

    available_before = re_available;
    take_before = re_take;
    word_before = re_word;
  endtask

  // LLR SINK
  logic [511:0] expected_re [$];

  task automatic return_step();
    logic [191:0] llr;
    logic [511:0] word;
    int           held;
    logic         space_expected;

    if (llr_waiting) begin
      if (!llr_valid) begin
        fail("llr_valid fell without llr_ready");
      end else if (llr_data !== llr_data_held || llr_tag !== llr_tag_held || llr_last !== llr_last_held) begin
        fail("LLR beat changed while waiting");
      end
    end

    // credit: REs taken and not yet with their last beat in the output register
    held = taken_count - last_beats_sent - ((llr_valid && llr_last) ? 1 : 0);
    space_expected = (held < FIFO_DEPTH);
    if (out_space !== space_expected) begin
      fail($sformatf("out_space %0b with %0d REs held", out_space, held));
    end

    llr_ready = ($urandom_range(99) < llr_ready_percent);

    if (llr_valid && first_llr_cycle < 0) begin
      first_llr_cycle = cycle;
    end

    if (llr_valid && llr_ready) begin
      if (expected_re.size() == 0) begin
        fail("LLR beat with no RE taken");
      end else begin
        word = expected_re[0];
        llr = llr_of(word);
        if (llr_data !== llr[64*llr_beat +: 64]) begin
          fail($sformatf("LLR data, RE %0d beat %0d", returned_count, llr_beat));
        end
        if (llr_tag !== word[511:492]) begin
          fail($sformatf("LLR tag, RE %0d beat %0d", returned_count, llr_beat));
        end
        if (llr_last !== (llr_beat == 2)) begin
          fail($sformatf("llr_last, RE %0d beat %0d", returned_count, llr_beat));
        end
      end
      if (llr_beat == 2) begin
        void'(expected_re.pop_front());
        returned_count++;
        last_beats_sent++;
        llr_beat = 0;
      end else begin
        llr_beat++;
      end
    end

    llr_waiting = llr_valid && !llr_ready;
    llr_data_held = llr_data;
    llr_tag_held = llr_tag;
    llr_last_held = llr_last;
  endtask

  // RESET CONTROL
  int   reset_cycles = 3;
  logic just_released = 1'b0;
  int   resets_done = 0;
  int   first_cycle_beats = 0;

  task automatic clear_model();
    sent.delete();
    taken.delete();
    taken_done.delete();
    expected_re.delete();
    re_valid = 1'b0;
    re_take = 1'b0;
    result_valid = 1'b0;
    feed_active = 1'b0;
    feed_transfer = 1'b0;
    feed_beat = 0;
    llr_beat = 0;
    llr_waiting = 1'b0;
    available_before = 1'b0;
    take_before = 1'b0;
    taken_count = 0;
    last_beats_sent = 0;
    engine_next_take = 0;
  endtask

  always @(negedge clk_core) begin
    if (reset_cycles > 0) begin
      if (!rst_core_n && (re_ready !== 1'b0 || llr_valid !== 1'b0 || llr_last !== 1'b0 || re_available !== 1'b0)) begin
        fail("port active during reset");
      end
      rst_core_n = 1'b0;
      clear_model();
      reset_cycles--;
    end else begin
      if (just_released) begin
        if (re_ready !== 1'b1) begin
          fail("re_ready low in the first cycle after reset");
        end
        if (re_valid && re_ready) begin
          first_cycle_beats++;
        end
        just_released = 1'b0;
      end
      if (!rst_core_n) begin
        rst_core_n = 1'b1;
        just_released = 1'b1;
        feed_force = 1'b1;
        resets_done++;
      end
      feed_step();
      return_step();
      engine_step();
      if (re_take) begin
        expected_re.push_back(re_word);
      end
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while ((feed_started < feed_limit || feed_active || sent.size() > 0 || taken.size() > 0 || expected_re.size() > 0)
           && cycle - start < limit) begin
      @(negedge clk_core);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("not drained: %0d queued, %0d in the engine, %0d to return",
                     sent.size(), taken.size(), expected_re.size()));
    end
  endtask

  task automatic run_traffic(int count, int gap, int frame, int latency, int ready_percent);
    feed_gap_percent = gap;
    engine_frame = frame;
    engine_latency = latency;
    llr_ready_percent = ready_percent;
    engine_enable = 1'b1;
    feed_limit = feed_started + count;
    wait_drained(200 * count + 2000);
  endtask

  // TESTS
  task automatic test_order();
    run_traffic(300, 30, 9, 27, 80);
    run_traffic(200, 60, 4, 12, 50);
  endtask

  // Fill the queue with the engine stopped, for one feed pattern, then let one RE out.
  task automatic fill_queue(int gap, logic [3:0] pause_mask);
    int beats_start;

    beats_start = beats_accepted;
    engine_enable = 1'b0;
    feed_gap_percent = gap;
    feed_pause_mask = pause_mask;
    feed_limit = feed_started + 200;
    wait_cycles(1500);
    if (beats_accepted - beats_start != 4 * (SLOTS + 1)) begin
      fail($sformatf("full queue took %0d beats, expected %0d (pattern %b)", beats_accepted - beats_start,
                     4 * (SLOTS + 1), pause_mask));
    end
    if (re_ready !== 1'b0) begin
      fail("re_ready high with a full queue");
    end

    beats_start = beats_accepted;
    engine_frame = 40;
    engine_latency = 120;
    engine_enable = 1'b1;
    wait_cycles(30);
    if (beats_accepted != beats_start + 4) begin
      fail($sformatf("one take freed room for %0d beats (pattern %b)", beats_accepted - beats_start, pause_mask));
    end

    engine_frame = 1;
    engine_latency = 3;
    llr_ready_percent = 100;
    feed_pause_mask = '0;
    feed_limit = feed_started;
    wait_drained(20000);
  endtask

  task automatic test_full();
    fill_queue(0, 4'b0000);
    for (int beat = 0; beat < 4; beat++) begin
      fill_queue(0, 4'b0001 << beat);
    end
    fill_queue(0, 4'b1111);
    fill_queue(50, 4'b0000);
  endtask

  task automatic test_collide();
    // back-to-back beats write on every other cycle while the engine takes as fast as it can
    run_traffic(300, 0, 1, 3, 100);
    // the same near a full queue, so reads and writes alternate for a long stretch
    engine_enable = 1'b0;
    feed_gap_percent = 0;
    feed_limit = feed_started + 200;
    wait_cycles(300);
    engine_frame = 2;
    engine_latency = 6;
    engine_enable = 1'b1;
    wait_drained(20000);
  endtask

  task automatic test_backpressure();
    space_low_cycles = 0;
    feed_gap_percent = 0;
    engine_frame = 5;
    engine_latency = 15;
    engine_enable = 1'b1;
    feed_limit = feed_started + 200;
    repeat (8) begin
      llr_ready_percent = 0;
      wait_cycles(150);
      llr_ready_percent = 100;
      wait_cycles(30);
      llr_ready_percent = 30;
      wait_cycles(60);
    end
    llr_ready_percent = 100;
    wait_drained(20000);
    if (space_low_cycles < 500) begin
      fail($sformatf("out_space was low for only %0d cycles", space_low_cycles));
    end
  endtask

  task automatic reset_now();
    reset_cycles = $urandom_range(1, 4);
    wait_cycles(reset_cycles + 3);
  endtask

  task automatic test_reset();
    int start;
    int beats_before;
    int guard;

    start = resets_done;
    beats_before = first_cycle_beats;
    engine_frame = 7;
    engine_latency = 21;
    engine_enable = 1'b1;
    feed_gap_percent = 20;
    llr_ready_percent = 70;
    feed_limit = feed_started + 100000;

    // random points in traffic
    repeat (8) begin
      wait_cycles($urandom_range(40, 400));
      reset_now();
    end

    // the last LLR beat of an RE waiting on llr_ready
    llr_ready_percent = 0;
    guard = 0;
    while (!(llr_valid && llr_last) && guard < 2000) begin
      wait_cycles(1);
      guard++;
      llr_ready_percent = (llr_valid && !llr_last) ? 100 : 0;
    end
    if (guard >= 2000) fail("no last LLR beat before reset");
    reset_now();

    // an LLR packet cut after its first beat
    llr_ready_percent = 0;
    guard = 0;
    while (!(llr_valid && llr_beat == 1) && guard < 2000) begin
      wait_cycles(1);
      guard++;
      llr_ready_percent = (llr_valid && llr_beat == 0) ? 100 : 0;
    end
    if (guard >= 2000) fail("no LLR packet in progress before reset");
    reset_now();
    llr_ready_percent = 70;

    // an RE cut after beat 2 at the pins
    guard = 0;
    while (!(feed_transfer && feed_beat == 2) && guard < 2000) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= 2000) fail("no RE in progress before reset");
    reset_now();

    // an RE held in the prefetch buffer
    engine_enable = 1'b0;
    guard = 0;
    while (!re_available && guard < 2000) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= 2000) fail("no RE in the prefetch buffer before reset");
    reset_now();
    engine_enable = 1'b1;

    feed_limit = feed_started + 50;
    wait_drained(20000);
    if (resets_done - start != 12) begin
      fail($sformatf("%0d of 12 resets made", resets_done - start));
    end
    if (first_cycle_beats - beats_before != 12) begin
      fail($sformatf("%0d of 12 resets saw a beat taken in the first cycle", first_cycle_beats - beats_before));
    end
  endtask

  // Malformed packets among whole REs: none of them reaches the engine, every whole RE arrives in
  // order, and no slot is lost or gained, so a stopped engine still fills with exactly 129 REs.
  task automatic test_framing();
    int bad_before;

    bad_before = bad_sent;
    feed_bad_percent = 30;
    run_traffic(300, 30, 9, 27, 80);
    run_traffic(200, 0, 1, 3, 100);

    engine_enable = 1'b0;
    feed_gap_percent = 0;
    feed_limit = feed_started + 600;
    wait_cycles(3000);
    if (sent.size() != SLOTS + 1) begin
      fail($sformatf("full queue holds %0d REs after malformed packets, expected %0d", sent.size(), SLOTS + 1));
    end
    if (re_ready !== 1'b0) begin
      fail("re_ready high with a full queue");
    end

    // each take lets in the next packets, malformed or not, against a full queue
    engine_frame = 40;
    engine_latency = 120;
    engine_enable = 1'b1;
    wait_cycles(4000);
    engine_frame = 1;
    engine_latency = 3;
    feed_limit = feed_started;
    wait_drained(20000);

    feed_bad_percent = 0;
    if (bad_sent - bad_before < 100) begin
      fail($sformatf("only %0d malformed packets sent", bad_sent - bad_before));
    end
    $display("MEASURE framing: %0d malformed packets dropped", bad_sent - bad_before);
  endtask

  task automatic test_latency();
    int queue_cycles;
    int return_cycles;

    engine_frame = 1;
    engine_latency = 10;
    engine_enable = 1'b1;
    llr_ready_percent = 100;
    feed_gap_percent = 0;
    repeat (3) begin
      take_cycle = -1;
      result_cycle = -1;
      first_llr_cycle = -1;
      feed_limit = feed_started + 1;
      wait_drained(1000);
      queue_cycles = take_cycle - last_beat_cycle;
      return_cycles = first_llr_cycle - result_cycle;
      $display("MEASURE idle queue cycles %0d (last beat at the pins to re_take)", queue_cycles);
      $display("MEASURE idle return cycles %0d (result_valid to the first llr_valid)", return_cycles);
      if (queue_cycles != QUEUE_LATENCY) begin
        fail($sformatf("queue latency %0d, specified %0d", queue_cycles, QUEUE_LATENCY));
      end
      if (return_cycles != RETURN_LATENCY) begin
        fail($sformatf("return latency %0d, specified %0d", return_cycles, RETURN_LATENCY));
      end
      wait_cycles(20);
    end

    // llr_valid must not wait for llr_ready
    llr_ready_percent = 0;
    result_cycle = -1;
    first_llr_cycle = -1;
    feed_limit = feed_started + 1;
    wait_cycles(40);
    return_cycles = first_llr_cycle - result_cycle;
    if (result_cycle < 0 || return_cycles != RETURN_LATENCY) begin
      fail($sformatf("return latency %0d with llr_ready low", return_cycles));
    end
    llr_ready_percent = 100;
    wait_drained(1000);
  endtask

  // SEQUENCE
  initial begin
    string test;
    int    seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end

    wait_cycles(5);

    if (test == "latency" || test == "all") test_latency();
    if (test == "order" || test == "all") test_order();
    if (test == "full" || test == "all") test_full();
    if (test == "collide" || test == "all") test_collide();
    if (test == "backpressure" || test == "all") test_backpressure();
    if (test == "reset" || test == "all") test_reset();
    if (test == "framing" || test == "all") test_framing();

    $display("REs accepted %0d, returned %0d", sent_count, returned_count);
    if (returned_count == 0) begin
      fail("no RE returned");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
