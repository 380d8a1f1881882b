// RE queue of a lane, from the feed pins through four queue memories to the prefetch buffer.
module lane_queue (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         re_valid,
  output logic         re_ready,
  input  logic [127:0] re_data,
  input  logic         re_last,

  output logic         re_available,
  output logic [511:0] re_word,
  input  logic         re_take
);

  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int COUNT_BITS = 8;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // PIN REGISTER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [1:0]   beat_index;      // of the beat in the pin register, else of the next beat

  always_ff @(posedge clk_core) begin
    beat_data <= re_data;
    beat_last <= re_last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= re_valid & re_ready;
    end
  end

  // FRAMING
  // An RE cut short by re_last, or whose beat 3 lacks it, is abandoned: never committed, and its slot
  // given back. After a beat 3 without re_last, beats are discarded up to the next one with re_last.
  logic accepted;
  logic ends_short;
  logic overrun;
  logic abandon;
  logic discard;

  assign accepted = beat_valid & ~discard;
  assign ends_short = accepted & beat_last & (beat_index != 2'd3);
  assign overrun = accepted & ~beat_last & (beat_index == 2'd3);
  assign abandon = ends_short | overrun;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_index <= 2'd0;
      discard <= 1'b0;
    end else if (beat_valid) begin
      if (discard) begin
        discard <= ~beat_last;
      end else if (beat_last | (beat_index == 2'd3)) begin
        beat_index <= 2'd0;
        discard <= overrun;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // EVEN BEAT HOLD
  logic         even_enable;
  logic         even_clk;
  logic [127:0] even_beat;

  assign even_enable = (accepted & ~beat_index[0]) | ~rst_core_n;

  mimodet_clock_gate u_even_gate (
    .clk         (clk_core),
    .enable      (even_enable),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat <= beat_data;
  end

  // WRITE SIDE
  logic                 write;
  logic                 commit;
  logic [SLOT_BITS-1:0] write_slot;

  assign write = accepted & beat_index[0];
  assign commit = write & beat_index[1] & beat_last;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_slot <= '0;
    end else if (commit) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  // READ SIDE
  typedef enum logic [1:0] {
    FETCH_EMPTY,
    FETCH_SECOND,
    FETCH_FULL
  } fetch_state_t;

  fetch_state_t         fetch_state;
  logic                 read_first;
  logic                 read_second;
  logic [SLOT_BITS-1:0] read_slot;
  logic [COUNT_BITS-1:0] queued;   // committed REs not yet read

  assign read_first = ~write & (fetch_state == FETCH_EMPTY) & (queued != '0);
  assign read_second = ~write & (fetch_state == FETCH_SECOND);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fetch_state <= FETCH_EMPTY;
    end else if (read_first) begin
      fetch_state <= FETCH_SECOND;
    end else if (read_second) begin
      fetch_state <= FETCH_FULL;
    end else if (re_take) begin
      fetch_state <= FETCH_EMPTY;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_slot <= '0;
    end else if (read_second) begin
      read_slot <= read_slot + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queued <= '0;
    end else begin
      queued <= queued + COUNT_BITS'(commit) - COUNT_BITS'(read_second);
    end
  end

  // SLOT ACCOUNTING
  // A slot is taken when beat 0 reaches the pin register and freed when the second word of its RE is
  // read or the RE is abandoned. re_ready is a register, so with every slot taken it looks ahead over
  // the beat in the pin register, a beat crossing the pins now (only if re_ready is high) and one in
  // the next cycle, and drops only if one of them can be a beat 0. A beat 0 in the pin register never
  // meets a full count. The look-ahead ignores re_last, because the beat 0 that follows an abandoned
  // RE always reaches the pin register after the abandoned RE has given back its slot.
  logic [COUNT_BITS-1:0] used_slots;
  logic                  reserve;
  logic                  start_possible;

  assign reserve = accepted & (beat_index == 2'd0);
  assign start_possible = beat_valid ? beat_index[1] : ((beat_index == 2'd0) | (re_ready & (beat_index == 2'd3)));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      used_slots <= '0;
    end else begin
      used_slots <= used_slots + COUNT_BITS'(reserve) - COUNT_BITS'(read_second) - COUNT_BITS'(abandon);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      re_ready <= 1'b0;
    end else begin
      re_ready <= ~((used_slots == COUNT_BITS'(SLOTS)) & start_possible);
    end
  end

  // QUEUE MEMORIES
  logic       memory_enable;
  logic [7:0] memory_address;
  logic [255:0] write_word;
  logic [255:0] read_word;

  assign memory_enable = write | read_first | read_second;
  assign memory_address = write ? {write_slot, beat_index[1]} : {read_slot, read_second};
  assign write_word = {beat_data, even_beat};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mimodet_sram_256x64 u_sram (
      .clk        (clk_core),
      .enable     (memory_enable),
      .write      (write),
      .address    (memory_address),
      .write_data (write_word[64*bank +: 64]),
      .read_data  (read_word[64*bank +: 64])
    );
  end

  // PREFETCH BUFFER
  // Read data is valid only in the cycle after the read, so each half captures it exactly then.
  logic         capture_first;
  logic         capture_second;
  logic         first_enable;
  logic         second_enable;
  logic         first_clk;
  logic         second_clk;
  logic [255:0] first_word;
  logic [255:0] second_word;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      capture_first <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      capture_first <= read_first;
      capture_second <= read_second;
    end
  end

  assign first_enable = capture_first | ~rst_core_n;
  assign second_enable = capture_second | ~rst_core_n;

  mimodet_clock_gate u_first_gate (
    .clk         (clk_core),
    .enable      (first_enable),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  mimodet_clock_gate u_second_gate (
    .clk         (clk_core),
    .enable      (second_enable),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= read_word;
  end

  always_ff @(posedge second_clk) begin
    second_word <= read_word;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      re_available <= 1'b0;
    end else if (capture_second) begin
      re_available <= 1'b1;
    end else if (re_take) begin
      re_available <= 1'b0;
    end
  end

  assign re_word = {second_word, first_word};

endmodule
