`timescale 1ns/1ps

module mimodet_tb;

  import mimodet_pkg::*;

  // CASE FILES
  // Item layouts follow model/write_cases.py, which writes tests/cases/bench/TEST_in.hex and TEST_out.hex.
  localparam int INPUT_ITEMS = 16384;
  localparam int EXPECTED_ITEMS = 16384;
  localparam int MAX_RES = 8192;
  localparam int MAX_RESETS = 32;
  localparam logic [31:0] MAGIC = 32'h4D494D4F;

  localparam logic [3:0] OP_HEADER = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_WAIT_OUTPUT = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_PACE = 4'd4;
  localparam logic [3:0] OP_READY = 4'd5;
  localparam logic [3:0] OP_WAIT = 4'd6;
  localparam logic [3:0] OP_SKIP_END = 4'd7;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [3:0] KIND_HEADER = 4'd0;
  localparam logic [3:0] KIND_BEAT = 4'd1;
  localparam logic [3:0] KIND_RESET = 4'd3;
  localparam logic [3:0] KIND_WINDOW_START = 4'd4;
  localparam logic [3:0] KIND_WINDOW_STOP = 4'd5;
  localparam logic [3:0] KIND_CHOICE = 4'd6;
  localparam logic [3:0] KIND_OPTION = 4'd7;
  localparam logic [3:0] KIND_OPTION_END = 4'd8;
  localparam logic [3:0] KIND_CHOICE_END = 4'd9;
  localparam logic [3:0] KIND_END = 4'd15;

  localparam logic [1:0] PACE_FULL = 2'd0;
  localparam logic [1:0] PACE_GAPS = 2'd1;
  localparam logic [1:0] PACE_RATE = 2'd2;

  localparam logic [1:0] READY_HIGH = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_LOW = 2'd2;
  localparam logic [1:0] READY_BURST = 2'd3;

  // LIMITS
  localparam real INGRESS_PERIOD_NS = 2.0345;
  localparam real EDGE_CLEARANCE_NS = 0.1;
  localparam real REQUIRED_RATE_MRES = 44.7;
  localparam int IDLE_LATENCY_LIMIT = 3 * LANE_INTERVAL + 20;
  localparam int LOADED_LATENCY_LIMIT = 4 * LANE_INTERVAL + 19;
  localparam int LANE_QUEUE_CAPACITY = 4 * 128;   // four lane queues of 128 REs
  localparam int INGRESS_HOLD_BEATS = 12;         // beats after an RE that keep it from an ingress reset
  localparam int RESET_FALL_EDGE = 3;             // own clock edge at which tready or tvalid falls in reset
  localparam int MAX_OPTIONS = 8;
  localparam int READOUT_IDLE_LIMIT = 5;          // idle cycles between two beats of a block
  localparam int READY_RELEASE_EDGES = 7;         // ingress edges from a reset release to tready
  localparam longint STALL_LOW_CYCLES = 1000;    // ingress cycles of tready low that end a long output stall
  localparam int STALL_RESET_CYCLES = 200;        // ingress cycles of tready low before a stalled reset
  localparam longint PROGRESS_TIMEOUT = 20000;
  localparam real RUN_LIMIT_NS = 2.0e5;

  logic [159:0] input_items [INPUT_ITEMS];
  logic [111:0] expected_items [EXPECTED_ITEMS];

  // DESIGN
  logic clk_core;
  logic clk_ingress;
  logic rst_core_n;
  logic rst_ingress_n;
  logic [127:0] s_axis_re_tdata;
  logic s_axis_re_tvalid;
  logic s_axis_re_tready;
  logic s_axis_re_tlast;
  logic s_axis_re_tuser;
  logic [63:0] m_axis_llr_tdata;
  logic m_axis_llr_tvalid;
  logic m_axis_llr_tready;
  logic m_axis_llr_tlast;
  logic [1:0] m_axis_llr_tuser;
  logic [SCAN_CHAINS-1:0] scan_out;

  mimodet dut (
    .clk_core          (clk_core),
    .clk_ingress       (clk_ingress),
    .rst_core_n        (rst_core_n),
    .rst_ingress_n     (rst_ingress_n),
    .s_axis_re_tdata   (s_axis_re_tdata),
    .s_axis_re_tvalid  (s_axis_re_tvalid),
    .s_axis_re_tready  (s_axis_re_tready),
    .s_axis_re_tlast   (s_axis_re_tlast),
    .s_axis_re_tuser   (s_axis_re_tuser),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (m_axis_llr_tready),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ({SCAN_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // RUN STATE
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  real core_period_ns;
  bit core_clock_run;
  longint core_cycle;
  longint ingress_cycle;
  longint progress_cycle;
  bit monitors_armed = 1'b0;               // set at declaration, so it holds before any initial block runs
  bit input_done;
  bit finished = 1'b0;
  int error_count;
  int error_limit;

  // INPUT SIDE
  int input_count;
  int input_beats;
  int res_sent;
  longint accept_cycle [MAX_RES];
  int accept_beat [MAX_RES];
  int recent_number [INGRESS_HOLD_BEATS];   // RE completed by each of the last accepted beats
  int recent_next;
  int settled_number;                       // last RE whose beat 3 is older than those beats
  int loss_floor;
  int reset_beats;
  int resets_done;
  longint release_edge;
  bit release_watch;
  bit [1:0] pace_mode;
  int gap_percent;
  int gap_max;
  real re_period_ns;
  real next_re_time;
  bit stall_reset_armed;
  int stall_reset_hold;
  bit first_access_watch;
  int first_accesses;

  // OUTPUT SIDE
  bit [1:0] ready_mode;
  bit [1:0] ready_mode_after;
  int ready_percent;
  longint ready_hold;
  int burst_low;                            // READY_BURST: low, then high, each from one to two times these
  int burst_high;
  int burst_low_now;
  int burst_high_now;
  int burst_position;
  bit stall_active;
  bit stall_checked;
  longint stall_low_run;
  int stall_inside;
  longint stall_final_low_run;

  // CHECKER
  int expected_count;
  int pointer;
  int markers_passed;
  int reset_marker [MAX_RESETS];
  int reset_markers;
  bit jump_armed;
  int jump_marker;
  int output_beats;
  int res_out;
  int blocks_out;
  int jumps;
  bit core_cut_pending;
  int core_cut_marker;
  bit choice_active;
  int choice_end;
  int options;
  int option_pointer [MAX_OPTIONS];
  bit option_live [MAX_OPTIONS];
  int option_item [MAX_OPTIONS];
  int choices;
  bit held_valid;
  logic [66:0] held_beat;
  longint beat_launch_cycle;
  int latency_max;
  int latency_count;
  bit window_started;
  bit window_stopped;
  real window_start_ns;
  real window_stop_ns;
  int window_start_res;
  int window_stop_res;

  // READOUT TIMING
  bit in_block;
  int block_res;
  longint block_first_cycle;
  bit span_timed;
  int spans_timed;
  int span_worst;
  int span_worst_res;
  longint idle_run;
  bit idle_timed;
  int gaps_timed;
  longint gap_longest;

  // RESET EDGES
  // Edges are counted in each clock from the assertion of the first reset that is low.
  longint reset_ingress_edge;
  longint reset_core_edge;
  real ingress_edge_ns;
  real core_edge_ns;

  // UTILITY TASKS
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
    if (error_count >= error_limit) begin
      finish_run();
    end
  endtask

  // Distance from a time to the nearest edge of either clock, used to keep resets off the edges.
  function automatic real edge_distance(real at);
    real core_half;
    real ingress_half;
    real core_phase;
    real ingress_phase;
    real nearest;
    core_half = core_period_ns / 2.0;
    ingress_half = INGRESS_PERIOD_NS / 2.0;
    core_phase = at - core_half * $floor(at / core_half);
    ingress_phase = (at - 0.3) - ingress_half * $floor((at - 0.3) / ingress_half);
    nearest = (core_phase < core_half - core_phase) ? core_phase : core_half - core_phase;
    if (ingress_phase < nearest) begin
      nearest = ingress_phase;
    end
    if (ingress_half - ingress_phase < nearest) begin
      nearest = ingress_half - ingress_phase;
    end
    return nearest;
  endfunction

  task automatic move_clear_of_edges();
    while (edge_distance($realtime) < EDGE_CLEARANCE_NS) begin
      #0.02;
    end
  endtask

  function automatic bit beat_matches(logic [111:0] item, logic [66:0] beat);
    return item[111:108] == KIND_BEAT && item[66:0] == beat;
  endfunction

  // CLOCKS
  // Edges are placed on an absolute grid so that the mean period is exact despite 1 ps resolution.
  task automatic run_core_clock();
    real half;
    longint edge_index;
    half = core_period_ns / 2.0;
    edge_index = 0;
    forever begin
      edge_index++;
      #(half * edge_index - $realtime);
      if (clk_core) begin
        clk_core = 1'b0;
      end else if (core_clock_run) begin
        core_cycle++;
        core_edge_ns = $realtime;
        clk_core = 1'b1;
      end
    end
  endtask

  task automatic run_ingress_clock();
    real half;
    longint edge_index;
    half = INGRESS_PERIOD_NS / 2.0;
    edge_index = 0;
    forever begin
      edge_index++;
      #(0.3 + half * edge_index - $realtime);
      if (!clk_ingress) begin
        ingress_cycle++;
        ingress_edge_ns = $realtime;
      end
      clk_ingress = ~clk_ingress;
    end
  endtask

  // CASE LOADING
  task automatic load_cases();
    string in_file;
    string out_file;
    logic [159:0] input_header;
    logic [111:0] expected_header;
    in_file = {"tests/cases/bench/", test_name, "_in.hex"};
    out_file = {"tests/cases/bench/", test_name, "_out.hex"};
    input_items[0] = '0;
    expected_items[0] = '0;
    $readmemh(in_file, input_items);
    $readmemh(out_file, expected_items);
    input_header = input_items[0];
    expected_header = expected_items[0];
    if (input_header[159:156] != OP_HEADER || input_header[63:32] != MAGIC) begin
      fail({"cannot read ", in_file});
      finish_run();
    end
    if (expected_header[111:108] != KIND_HEADER || expected_header[63:32] != MAGIC) begin
      fail({"cannot read ", out_file});
      finish_run();
    end
    input_count = int'(input_header[31:0]);
    expected_count = int'(expected_header[31:0]);
    if (input_count < 2 || input_count > INPUT_ITEMS || input_items[input_count-1][159:156] != OP_END) begin
      fail({in_file, " is truncated or too long"});
      finish_run();
    end
    if (expected_count < 2 || expected_count > EXPECTED_ITEMS || expected_items[expected_count-1][111:108] != KIND_END) begin
      fail({out_file, " is truncated or too long"});
      finish_run();
    end
    reset_markers = 0;
    for (int index = 1; index < expected_count; index++) begin
      if (expected_items[index][111:108] == KIND_RESET) begin
        reset_marker[reset_markers] = index;
        reset_markers++;
      end
    end
  endtask

  // RESETS
  // A reset input changes at least 100 ps from any clock edge, and neither handshake output may
  // follow it before an edge of its own clock. An asynchronously reset flop would settle in the NBA
  // region of the change's time step, so the outputs are read again 1 ps later.
  task automatic change_reset(input bit core, input bit level);
    longint core_edges;
    longint ingress_edges;
    logic ready_before;
    logic valid_before;
    core_edges = core_cycle;
    ingress_edges = ingress_cycle;
    ready_before = s_axis_re_tready;
    valid_before = m_axis_llr_tvalid;
    if (!level && rst_core_n && rst_ingress_n) begin
      reset_ingress_edge = ingress_cycle;
      reset_core_edge = core_cycle;
    end else if (!level && core && rst_core_n) begin
      reset_core_edge = core_cycle;
    end
    if (core) begin
      rst_core_n = level;
    end else begin
      rst_ingress_n = level;
    end
    #0.001;
    if (core_cycle != core_edges || ingress_cycle != ingress_edges) begin
      fail("bench: a clock edge fell inside the reset output check");
    end
    if (s_axis_re_tready !== ready_before) begin
      fail($sformatf("s_axis_re_tready followed %0s %0s between clk_ingress edges", core ? "rst_core_n" : "rst_ingress_n",
                     level ? "release" : "assertion"));
    end
    if (m_axis_llr_tvalid !== valid_before) begin
      fail($sformatf("m_axis_llr_tvalid followed %0s %0s between clk_core edges", core ? "rst_core_n" : "rst_ingress_n",
                     level ? "release" : "assertion"));
    end
  endtask

  // LLR beats taken at core edges 1 to 3 after rst_core_n asserts still belong to the old stream. The
  // stream is cut at the third edge, where m_axis_llr_tvalid falls.
  task automatic cut_core_stream();
    core_cut_pending = 1'b0;
    if (core_cut_marker < reset_markers) begin
      pointer = reset_marker[core_cut_marker] + 1;
      markers_passed = core_cut_marker + 1;
    end
    choice_active = 1'b0;
    jump_armed = 1'b0;
    held_valid = 1'b0;
    in_block = 1'b0;
    skip_markers();
  endtask

  // With both set, rst_ingress_n asserts first and rst_core_n follows, which acts as a core reset, and
  // the two are released in random order.
  task automatic apply_reset(input bit core, input bit stop_clock, input int hold, input bit both);
    longint presented_cycle;
    presented_cycle = ingress_cycle;
    #(real'(random_below(400)) / 1000.0);
    move_clear_of_edges();
    if (ingress_cycle != presented_cycle) begin
      fail("bench: reset assertion slipped past an ingress edge");
    end
    if (core) begin
      core_cut_pending = 1'b1;
      core_cut_marker = resets_done;
    end else begin
      loss_floor = settled_number;
      reset_beats = input_beats;
      if (resets_done < reset_markers && pointer < reset_marker[resets_done]) begin
        jump_armed = 1'b1;
        jump_marker = reset_marker[resets_done];
      end
    end
    resets_done++;
    $display("reset %0d of %0s at %0.3f ns, %0d beats out", resets_done,
             both ? "both resets" : core ? "rst_core_n" : "rst_ingress_n", $realtime, output_beats);
    if (both) begin
      change_reset(1'b0, 1'b0);
      #(0.3 + real'(random_below(1500)) / 1000.0);
      move_clear_of_edges();
    end
    change_reset(core, 1'b0);
    skip_markers();

    // a hold of 0 is a pulse of about 200 ps, which the synchronisers must still catch
    if (hold == 0) begin
      #0.2;
    end
    if (core) begin
      repeat (hold) @(negedge clk_core);
      if (stop_clock) begin
        core_clock_run = 1'b0;
        #40;
        if (m_axis_llr_tvalid !== 1'b0 || s_axis_re_tready !== 1'b0) begin
          fail("outputs not low while clk_core is stopped in reset");
        end
        core_clock_run = 1'b1;
        repeat (3) @(negedge clk_core);
      end
      move_clear_of_edges();
      if (both && random_below(2) == 0) begin
        change_reset(1'b0, 1'b1);
        #(0.3 + real'(random_below(3000)) / 1000.0);
        move_clear_of_edges();
        change_reset(1'b1, 1'b1);
      end else if (both) begin
        change_reset(1'b1, 1'b1);
        #(0.3 + real'(random_below(3000)) / 1000.0);
        move_clear_of_edges();
        change_reset(1'b0, 1'b1);
      end else begin
        change_reset(1'b1, 1'b1);
      end
      watch_release();
    end else begin
      repeat (hold) @(negedge clk_ingress);
      move_clear_of_edges();
      change_reset(1'b0, 1'b1);
      watch_release();
    end
  endtask

  // The FIFO holds both sides for a few cycles after the later release, so tready rises no earlier
  // than the seventh ingress edge.
  task automatic watch_release();
    release_edge = ingress_cycle;
    release_watch = 1'b1;
  endtask

  // INGRESS DRIVER
  // An ingress reset may lose only the beats in the FIFO and the input register, so every RE whose
  // beat 3 was accepted before the last nine beats must still come out.
  task automatic note_accepted(input int number);
    if (recent_number[recent_next] != 0) begin
      settled_number = recent_number[recent_next];
    end
    recent_number[recent_next] = number;
    recent_next = (recent_next + 1) % INGRESS_HOLD_BEATS;
  endtask

  task automatic present_beat(input logic [159:0] item);
    s_axis_re_tdata = item[127:0];
    s_axis_re_tlast = item[152];
    s_axis_re_tuser = item[153];
    s_axis_re_tvalid = 1'b1;
  endtask

  task automatic idle_input();
    s_axis_re_tvalid = 1'b0;
    s_axis_re_tdata = '0;
    s_axis_re_tlast = 1'b0;
    s_axis_re_tuser = 1'b0;
  endtask

  task automatic pace_beat(input logic [159:0] item, input bit re_start);
    if (pace_mode == PACE_GAPS && random_below(100) < gap_percent) begin
      idle_input();
      repeat (1 + random_below(gap_max)) @(negedge clk_ingress);
    end
    if (pace_mode == PACE_RATE && re_start && !item[153]) begin
      idle_input();
      while ($realtime < next_re_time) begin
        @(negedge clk_ingress);
      end
      next_re_time += re_period_ns;
    end
  endtask

  task automatic run_input();
    int index;
    bit presented;
    bit re_start;
    logic [159:0] item;
    logic [127:0] argument;
    longint wait_end;
    longint low_cycles;
    index = 1;
    presented = 1'b0;
    re_start = 1'b1;
    @(negedge clk_ingress);
    while (index < input_count - 1) begin
      item = input_items[index];
      argument = item[127:0];
      case (item[159:156])
        OP_BEAT: begin
          if (!presented) begin
            pace_beat(item, re_start);
            present_beat(item);
          end
          // a beat taken at ingress edges 1 to 3 after a reset asserts is lost, so it is offered again
          presented = 1'b0;
          low_cycles = 0;
          do begin
            @(posedge clk_ingress);
            low_cycles++;
          end while ((s_axis_re_tready !== 1'b1 || ingress_cycle - reset_ingress_edge <= RESET_FALL_EDGE)
                     && !(stall_reset_armed && low_cycles >= STALL_RESET_CYCLES));

          // the input has stalled: reset ingress with this beat offered and skip the REs not sent
          if (s_axis_re_tready !== 1'b1) begin
            @(negedge clk_ingress);
            $display("input stalled after %0d beats (RE %0d), tready low for %0d ingress cycles", input_beats,
                     res_sent, low_cycles);
            stall_reset_armed = 1'b0;
            apply_reset(1'b0, 1'b0, stall_reset_hold, 1'b0);
            idle_input();
            while (input_items[index][159:156] != OP_SKIP_END) begin
              index++;
            end
            index++;
            @(negedge clk_ingress);
            continue;
          end

          input_beats++;
          progress_cycle = core_cycle;
          note_accepted(int'(item[151:128]));
          if (item[151:128] != 0) begin
            res_sent = int'(item[151:128]);
            if (res_sent < MAX_RES) begin
              accept_cycle[res_sent] = core_cycle;
              accept_beat[res_sent] = input_beats;
            end
          end
          re_start = item[152];
          @(negedge clk_ingress);
          if (input_items[index+1][159:156] != OP_BEAT) begin
            idle_input();
          end
        end
        OP_WAIT_OUTPUT: begin
          idle_input();
          while (pointer < int'(argument[31:0])) begin
            @(negedge clk_ingress);
          end
        end
        OP_RESET: begin
          while (jump_armed || choice_active || markers_passed < resets_done) begin
            @(negedge clk_ingress);
          end
          if (argument[2]) begin
            stall_reset_armed = 1'b1;
            stall_reset_hold = int'(argument[15:8]);
            index++;
            continue;
          end

          // The next beat is offered through the reset, so it may also be taken at the edges before
          // tready falls, and is then lost and sent again. An idle source offers it from the release on.
          if (index + 1 < input_count && input_items[index+1][159:156] == OP_BEAT && !argument[3]) begin
            present_beat(input_items[index+1]);
            presented = 1'b1;
          end
          apply_reset(argument[0], argument[1], int'(argument[15:8]), argument[4]);
          if (index + 1 < input_count && input_items[index+1][159:156] == OP_BEAT && argument[3]) begin
            present_beat(input_items[index+1]);
            presented = 1'b1;
            first_access_watch = 1'b1;
          end
          @(negedge clk_ingress);
        end
        OP_SKIP_END: begin
          if (stall_reset_armed) begin
            fail("the input never stalled before the ingress reset");
            stall_reset_armed = 1'b0;
          end
        end
        OP_PACE: begin
          idle_input();
          pace_mode = argument[1:0];
          gap_percent = int'(argument[15:8]);
          gap_max = int'(argument[31:16]);
          re_period_ns = real'(argument[63:32]) / 1000.0;
          next_re_time = $realtime;
        end
        OP_READY: begin
          idle_input();
          ready_mode = argument[1:0];
          ready_percent = int'(argument[15:8]);
          ready_hold = longint'(argument[47:16]);
          ready_mode_after = argument[49:48];
          burst_low = int'(argument[95:64]);
          burst_high = int'(argument[127:96]);
          burst_position = 0;
          stall_active = (argument[1:0] == READY_LOW && argument[47:16] != 0);
          stall_low_run = 0;
        end
        OP_WAIT: begin
          idle_input();
          wait_end = core_cycle + longint'(argument[31:0]);
          while (core_cycle < wait_end) begin
            @(negedge clk_ingress);
          end
        end
        default: begin
          fail($sformatf("unknown input op %0d at item %0d", item[159:156], index));
        end
      endcase
      index++;
    end
    idle_input();
    input_done = 1'b1;
  endtask

  // LLR READY
  task automatic run_ready();
    forever begin
      @(negedge clk_core);
      if (ready_hold > 0) begin
        ready_hold--;
        if (ready_hold == 0) begin
          if (stall_active) begin
            stall_final_low_run = stall_low_run;
            stall_inside = res_sent - res_out;
            stall_checked = 1'b1;
          end
          stall_active = 1'b0;
          ready_mode = ready_mode_after;
        end
      end
      case (ready_mode)
        READY_HIGH: m_axis_llr_tready = 1'b1;
        READY_RANDOM: m_axis_llr_tready = random_below(100) < ready_percent;
        READY_BURST: begin
          if (burst_position == 0) begin
            burst_low_now = burst_low + random_below(burst_low + 1);
            burst_high_now = burst_high + random_below(burst_high + 1);
          end
          m_axis_llr_tready = burst_position >= burst_low_now;
          burst_position = (burst_position + 1 >= burst_low_now + burst_high_now) ? 0 : burst_position + 1;
        end
        default: m_axis_llr_tready = 1'b0;
      endcase
    end
  endtask

  // EXPECTATION WALK
  task automatic skip_markers();
    logic [3:0] kind;
    forever begin
      kind = expected_items[pointer][111:108];
      if (kind == KIND_WINDOW_START) begin
        window_started = 1'b1;
        window_start_ns = $realtime;
        window_start_res = res_out;
      end else if (kind == KIND_WINDOW_STOP) begin
        window_stopped = 1'b1;
        window_stop_ns = $realtime;
        window_stop_res = res_out;
      end else if (kind == KIND_RESET && markers_passed < resets_done) begin
        markers_passed++;
        if (jump_armed && pointer == jump_marker) begin
          jump_armed = 1'b0;
        end
      end else if (kind == KIND_CHOICE && markers_passed < resets_done) begin
        open_choice();
        break;
      end else if (kind == KIND_OPTION_END) begin
        pointer = choice_end;
      end else begin
        break;
      end
      pointer++;
    end
  endtask

  // An ingress reset that cuts a regroup block leaves from one to all of the block's REs sent before
  // it, followed by a pad RE. The expectation holds one option for each count, and the beats decide.
  task automatic open_choice();
    int index;
    options = 0;
    index = pointer + 1;
    while (index < expected_count - 1 && expected_items[index][111:108] != KIND_CHOICE_END) begin
      if (expected_items[index][111:108] == KIND_OPTION && options < MAX_OPTIONS) begin
        option_item[options] = index;
        option_pointer[options] = index + 1;
        option_live[options] = 1'b1;
        options++;
      end
      index++;
    end
    choice_end = index;
    choice_active = 1'b1;
  endtask

  task automatic close_choice(input int chosen);
    logic [111:0] option;
    int kept;
    int sent;
    int first_lost;
    option = expected_items[option_item[chosen]];
    kept = int'(option[15:0]);
    sent = int'(option[31:16]);
    first_lost = int'(option[97:74]) + kept;
    $display("ingress reset kept %0d of the %0d REs of the open block, then its pad RE", kept, sent);
    if (kept < sent && first_lost <= loss_floor && first_lost < MAX_RES) begin
      fail($sformatf("ingress reset lost RE %0d, which was followed by %0d beats before the reset, %0d or more",
                     first_lost, reset_beats - accept_beat[first_lost], INGRESS_HOLD_BEATS));
    end
    choices++;
    choice_active = 1'b0;
    pointer = option_pointer[chosen];
  endtask

  // Returns the matching item, and fails only when the beat matches no live option.
  task automatic choose_option(input logic [66:0] beat, output logic [111:0] matched);
    int live;
    int chosen;
    live = 0;
    chosen = -1;
    for (int option = 0; option < options; option++) begin
      if (option_live[option]) begin
        if (beat_matches(expected_items[option_pointer[option]], beat)) begin
          if (chosen < 0) begin
            chosen = option;
            matched = expected_items[option_pointer[option]];
          end
          option_pointer[option]++;
          live++;
        end else begin
          option_live[option] = 1'b0;
        end
      end
    end
    if (live == 0) begin
      fail($sformatf("LLR beat %0d: got %h tlast %0d tuser %0d, which no option of the block cut by the ingress reset holds",
                     output_beats, beat[63:0], beat[64], beat[66:65]));
      choice_active = 1'b0;
      pointer = choice_end + 1;
      matched = '0;
      return;
    end
    for (int option = 0; option < options; option++) begin
      if (option_live[option] && expected_items[option_pointer[option]][111:108] == KIND_OPTION_END) begin
        chosen = option;
        live = 1;
        break;
      end
    end
    if (live == 1) begin
      close_choice(chosen);
    end
  endtask

  // After an ingress reset the output may go on with REs that had left the FIFO, and must then go
  // on with the first RE sent after the reset. The choice is made at block starts.
  task automatic consider_jump(input logic [66:0] beat);
    logic [111:0] here;
    int lost;
    int first_lost;
    here = expected_items[pointer];
    if (!jump_armed || !(here[111:108] == KIND_RESET || here[107])) begin
      return;
    end
    if (beat_matches(here, beat) || !beat_matches(expected_items[jump_marker + 1], beat)) begin
      return;
    end
    lost = 0;
    for (int index = pointer; index < jump_marker; index++) begin
      lost += int'(expected_items[index][106:98]);
    end
    first_lost = int'(here[97:74]);
    $display("ingress reset lost REs %0d to %0d", first_lost, first_lost + lost - 1);
    if (first_lost <= loss_floor && first_lost < MAX_RES) begin
      fail($sformatf("ingress reset lost RE %0d, which was followed by %0d beats before the reset, %0d or more",
                     first_lost, reset_beats - accept_beat[first_lost], INGRESS_HOLD_BEATS));
    end
    jumps++;
    pointer = jump_marker + 1;
    markers_passed++;
    jump_armed = 1'b0;
  endtask

  // READOUT BOUNDS
  // With tready high, a block's beats are at most five idle cycles apart and its last beat leaves at
  // most 4N + 8 cycles after its first. A span or gap that saw tready low is not timed.
  task automatic start_block();
    block_res = 0;
    for (int index = pointer; index < expected_count; index++) begin
      if (expected_items[index][111:108] == KIND_BEAT && expected_items[index][106:98] != 0) begin
        block_res = int'(expected_items[index][106:98]);
        break;
      end
    end
    in_block = 1'b1;
    block_first_cycle = core_cycle;
    span_timed = 1'b1;
  endtask

  task automatic end_block();
    int span;
    int limit;
    in_block = 1'b0;
    if (!span_timed) begin
      return;
    end
    span = int'(core_cycle - block_first_cycle);
    limit = 4 * block_res + 8;
    spans_timed++;
    if (spans_timed == 1 || span - limit > span_worst - (4 * span_worst_res + 8)) begin
      span_worst = span;
      span_worst_res = block_res;
    end
    if (span > limit) begin
      fail($sformatf("block of %0d REs: last beat %0d cycles after the first, over %0d", block_res, span, limit));
    end
  endtask

  task automatic time_readout();
    if (!in_block) begin
      return;
    end
    if (!m_axis_llr_tvalid) begin
      if (!m_axis_llr_tready) begin
        idle_timed = 1'b0;
      end
      idle_run++;
      if (idle_timed && idle_run == READOUT_IDLE_LIMIT + 1) begin
        fail($sformatf("more than %0d idle cycles between two beats of a block with tready high", READOUT_IDLE_LIMIT));
      end
    end else if (idle_run != 0) begin
      if (idle_timed) begin
        gaps_timed++;
        if (idle_run > gap_longest) begin
          gap_longest = idle_run;
        end
      end
      idle_run = 0;
    end
    if (!m_axis_llr_tready) begin
      span_timed = 1'b0;
    end
  endtask

  task automatic consume_beat(input logic [66:0] beat);
    logic [111:0] expected;
    int number;
    int latency;
    if (choice_active) begin
      choose_option(beat, expected);
      if (expected[111:108] != KIND_BEAT) begin
        output_beats++;
        skip_markers();
        return;
      end
    end else begin
      consider_jump(beat);
      expected = expected_items[pointer];
      if (expected[111:108] != KIND_BEAT) begin
        fail($sformatf("extra LLR beat %h tlast %0d tuser %0d (expectation item %0d)",
                       beat[63:0], beat[64], beat[66:65], pointer));
        return;
      end
      if (expected[66:0] != beat) begin
        fail($sformatf("LLR beat %0d: got %h tlast %0d tuser %0d, expected %h tlast %0d tuser %0d",
                       output_beats, beat[63:0], beat[64], beat[66:65],
                       expected[63:0], expected[64], expected[66:65]));
      end
      pointer++;
    end
    if (expected[107]) begin
      start_block();
    end
    number = int'(expected[97:74]);
    if (expected[107] && block_res == 1 && number != 0 && number < MAX_RES) begin
      latency = int'(beat_launch_cycle - accept_cycle[number]) - READOUT_DELAY;
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (expected[106:98] != 0) begin
      blocks_out++;
      block_res = int'(expected[106:98]);
      res_out += block_res;
      end_block();
    end
    idle_run = 0;
    idle_timed = 1'b1;
    output_beats++;
    if (!choice_active) begin
      skip_markers();
    end
  endtask

  // LLR MONITOR
  always @(posedge clk_core) begin
    if (monitors_armed) begin
      if ($isunknown(m_axis_llr_tvalid)) begin
        fail("m_axis_llr_tvalid is unknown");
      end else if (!rst_core_n && core_cycle - reset_core_edge > RESET_FALL_EDGE) begin
        if (m_axis_llr_tvalid) begin
          fail($sformatf("m_axis_llr_tvalid high after clk_core edge %0d of rst_core_n", RESET_FALL_EDGE));
        end
        held_valid = 1'b0;
        in_block = 1'b0;
      end else begin
        time_readout();
        if (m_axis_llr_tvalid && $isunknown({m_axis_llr_tdata, m_axis_llr_tlast, m_axis_llr_tuser})) begin
          fail("unknown bits on a valid LLR beat");
        end
        if (held_valid && (!m_axis_llr_tvalid || held_beat != {m_axis_llr_tuser, m_axis_llr_tlast, m_axis_llr_tdata})) begin
          fail("LLR beat changed or withdrawn while tready was low");
        end
        if (m_axis_llr_tvalid && !held_valid) begin
          beat_launch_cycle = core_cycle - 1;
        end
        if (m_axis_llr_tvalid && m_axis_llr_tready) begin
          progress_cycle = core_cycle;
          consume_beat({m_axis_llr_tuser, m_axis_llr_tlast, m_axis_llr_tdata});
        end
        held_valid = m_axis_llr_tvalid && !m_axis_llr_tready;
        held_beat = {m_axis_llr_tuser, m_axis_llr_tlast, m_axis_llr_tdata};
      end
      if (core_cut_pending && core_cycle - reset_core_edge >= RESET_FALL_EDGE) begin
        cut_core_stream();
      end
      if (core_cycle - progress_cycle > PROGRESS_TIMEOUT) begin
        fail($sformatf("watchdog: no beat in or out for %0d core cycles", PROGRESS_TIMEOUT));
        finish_run();
      end
    end
  end

  // INGRESS MONITOR
  always @(posedge clk_ingress) begin
    if (monitors_armed) begin
      if ($isunknown(s_axis_re_tready)) begin
        fail("s_axis_re_tready is unknown");
      end else if ((!rst_ingress_n || !rst_core_n || ingress_cycle - release_edge <= READY_RELEASE_EDGES)
                   && ingress_cycle - reset_ingress_edge > RESET_FALL_EDGE && s_axis_re_tready) begin
        fail($sformatf("s_axis_re_tready high after clk_ingress edge %0d of a reset, before edge %0d of its release",
                       RESET_FALL_EDGE, READY_RELEASE_EDGES));
      end
      if (first_access_watch && s_axis_re_tready) begin
        first_access_watch = 1'b0;
        if (s_axis_re_tvalid) begin
          first_accesses++;
        end else begin
          fail("bench: no beat offered in the first cycle of s_axis_re_tready after a reset");
        end
      end
      if (stall_active) begin
        stall_low_run = s_axis_re_tready ? 0 : stall_low_run + 1;
      end
    end
  end

  // HANDSHAKE EDGES
  // Both handshake outputs are registers of their own clock, so they change only at its edges, also
  // when a reset input changes between edges.
  always @(s_axis_re_tready) begin
    if (monitors_armed && $realtime != ingress_edge_ns) begin
      fail("s_axis_re_tready changed away from a clk_ingress edge");
    end
  end

  always @(m_axis_llr_tvalid) begin
    if (monitors_armed && $realtime != core_edge_ns) begin
      fail("m_axis_llr_tvalid changed away from a clk_core edge");
    end
  end

  always @(posedge s_axis_re_tready) begin
    if (monitors_armed && (!rst_ingress_n || !rst_core_n) && ingress_cycle - reset_ingress_edge >= RESET_FALL_EDGE) begin
      fail("s_axis_re_tready rose in reset");
    end
    if (monitors_armed && release_watch) begin
      release_watch = 1'b0;
      if (ingress_cycle - release_edge < READY_RELEASE_EDGES) begin
        fail($sformatf("s_axis_re_tready rose %0d ingress edges after a reset release, before the %0dth",
                       ingress_cycle - release_edge, READY_RELEASE_EDGES));
      end
    end
  end

  always @(posedge m_axis_llr_tvalid) begin
    if (monitors_armed && !rst_core_n && core_cycle - reset_core_edge >= RESET_FALL_EDGE) begin
      fail("m_axis_llr_tvalid rose in core reset");
    end
  end

  // RESULTS
  task automatic finish_run();
    real rate;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (test_name == "workload") begin
      if (window_started && window_stopped && window_stop_ns > window_start_ns) begin
        rate = 1000.0 * real'(window_stop_res - window_start_res) / (window_stop_ns - window_start_ns);
        $display("FIGURE re_rate_mres %0.2f", rate);
        $display("FIGURE window_start_ns %0.0f", window_start_ns);
        $display("FIGURE window_end_ns %0.0f", window_stop_ns);
        if (rate < REQUIRED_RATE_MRES) begin
          error_count++;
          $display("ERROR RE rate %0.2f M RE/s is below %0.1f", rate, REQUIRED_RATE_MRES);
        end
      end else begin
        error_count++;
        $display("ERROR the measurement window was not passed");
      end
      $display("FIGURE multipliers %0d", LANE_MULTIPLIERS);
    end
    if (test_name == "latency" || test_name == "loaded") begin
      if (latency_count == 0) begin
        error_count++;
        $display("ERROR no latency was measured");
      end else if (test_name == "latency") begin
        $display("FIGURE latency_cycles %0d", latency_max);
        if (latency_max > IDLE_LATENCY_LIMIT) begin
          error_count++;
          $display("ERROR idle-lane latency %0d cycles is over %0d", latency_max, IDLE_LATENCY_LIMIT);
        end
      end else begin
        $display("FIGURE loaded_latency_cycles %0d", latency_max);
        if (latency_max > LOADED_LATENCY_LIMIT) begin
          error_count++;
          $display("ERROR loaded latency %0d cycles is over %0d", latency_max, LOADED_LATENCY_LIMIT);
        end
      end
    end
    if (test_name == "backpressure") begin
      $display("stall: %0d REs inside, tready low for the last %0d ingress cycles", stall_inside, stall_final_low_run);
      if (!stall_checked || stall_inside < LANE_QUEUE_CAPACITY || stall_final_low_run < STALL_LOW_CYCLES) begin
        error_count++;
        $display("ERROR the LLR stall did not fill the lane queues and hold s_axis_re_tready low");
      end
    end
    $display("readout: %0d gaps timed, the longest %0d idle cycles; %0d blocks timed, the closest %0d cycles for %0d REs",
             gaps_timed, gap_longest, spans_timed, span_worst, span_worst_res);
    if (resets_done != reset_markers) begin
      error_count++;
      $display("ERROR %0d resets applied against %0d in the expectation", resets_done, reset_markers);
    end
    if (first_access_watch) begin
      error_count++;
      $display("ERROR s_axis_re_tready never rose after the last reset");
    end
    $display("SUMMARY test=%s seed=%0d beats_in=%0d res_sent=%0d beats_out=%0d res_out=%0d blocks=%0d resets=%0d jumps=%0d pads=%0d first_accesses=%0d errors=%0d",
             test_name, seed, input_beats, res_sent, output_beats, res_out, blocks_out, resets_done, jumps,
             choices, first_accesses, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    clk_core = 1'b0;
    clk_ingress = 1'b0;
    rst_core_n = 1'b0;
    rst_ingress_n = 1'b0;
    m_axis_llr_tready = 1'b0;
    core_clock_run = 1'b1;
    core_cycle = 0;
    ingress_cycle = 0;
    progress_cycle = 0;
    monitors_armed = 1'b0;
    input_done = 1'b0;
    finished = 1'b0;
    error_count = 0;
    input_beats = 0;
    res_sent = 0;
    resets_done = 0;
    release_edge = 0;
    release_watch = 1'b0;
    pace_mode = PACE_FULL;
    gap_percent = 0;
    gap_max = 0;
    re_period_ns = 0.0;
    next_re_time = 0.0;
    stall_reset_armed = 1'b0;
    stall_reset_hold = 0;
    first_access_watch = 1'b0;
    first_accesses = 0;
    reset_ingress_edge = 0;
    reset_core_edge = 0;
    ingress_edge_ns = 0.0;
    core_edge_ns = 0.0;
    ready_mode = READY_HIGH;
    ready_mode_after = READY_HIGH;
    ready_percent = 100;
    ready_hold = 0;
    burst_low = 0;
    burst_high = 0;
    burst_low_now = 0;
    burst_high_now = 0;
    burst_position = 0;
    stall_active = 1'b0;
    stall_checked = 1'b0;
    stall_low_run = 0;
    stall_inside = 0;
    stall_final_low_run = 0;
    pointer = 1;
    markers_passed = 0;
    jump_armed = 1'b0;
    jump_marker = 0;
    output_beats = 0;
    res_out = 0;
    blocks_out = 0;
    jumps = 0;
    core_cut_pending = 1'b0;
    core_cut_marker = 0;
    choice_active = 1'b0;
    choice_end = 0;
    options = 0;
    choices = 0;
    held_valid = 1'b0;
    held_beat = '0;
    in_block = 1'b0;
    block_res = 0;
    block_first_cycle = 0;
    span_timed = 1'b0;
    spans_timed = 0;
    span_worst = 0;
    span_worst_res = 0;
    idle_run = 0;
    idle_timed = 1'b0;
    gaps_timed = 0;
    gap_longest = 0;
    for (int index = 0; index < INGRESS_HOLD_BEATS; index++) begin
      recent_number[index] = 0;
    end
    recent_next = 0;
    settled_number = 0;
    loss_floor = 0;
    reset_beats = 0;
    beat_launch_cycle = 0;
    latency_max = 0;
    latency_count = 0;
    window_started = 1'b0;
    window_stopped = 1'b0;
    window_start_ns = 0.0;
    window_stop_ns = 0.0;
    window_start_res = 0;
    window_stop_res = 0;
    idle_input();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.16257;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("RUN test=%s seed=%0d clk_core %0.5f ns clk_ingress %0.4f ns", test_name, seed, core_period_ns,
             INGRESS_PERIOD_NS);
    load_cases();
    skip_markers();

    fork
      run_core_clock();
      run_ingress_clock();
      run_ready();
    join_none

    // reset has acted once both clocks have run a few edges
    repeat (8) @(negedge clk_ingress);
    monitors_armed = 1'b1;
    repeat (8) @(negedge clk_ingress);
    move_clear_of_edges();
    rst_ingress_n = 1'b1;
    rst_core_n = 1'b1;
    watch_release();
    progress_cycle = core_cycle;

    fork
      run_input();
    join_none
    wait (input_done);
    while (expected_items[pointer][111:108] != KIND_END) begin
      @(posedge clk_core);
    end
    ready_mode = READY_HIGH;
    ready_hold = 0;
    repeat (400) @(posedge clk_core);
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run time limit");
    finish_run();
  end

endmodule
