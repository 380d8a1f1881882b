// LLR return of a lane: result FIFO and the three-beat serialiser onto the return port.
module lane_llr_return (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         re_take,
  output logic         out_space,
  input  logic         result_valid,
  input  logic [191:0] result_llr,
  input  logic [19:0]  result_tag,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [63:0]  llr_data,
  output logic         llr_last,
  output logic [19:0]  llr_tag
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = 2;
  localparam int ENTRY_BITS = 212;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // RESULT FIFO
  logic [INDEX_BITS:0]   write_pointer;   // one wrap bit above the index
  logic [INDEX_BITS:0]   read_pointer;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic                  fifo_empty;
  logic                  pop;

  assign fifo_empty = (write_pointer == read_pointer);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_enable = (result_valid & (write_pointer[INDEX_BITS-1:0] == index)) | ~rst_core_n;

    mimodet_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {result_tag, result_llr};
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
    end else if (result_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // ENGINE CREDIT
  // held counts REs from re_take until their last beat enters the output register, so a result
  // always finds a free entry.
  logic [INDEX_BITS:0] held;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held <= '0;
    end else begin
      held <= held + (INDEX_BITS+1)'(re_take) - (INDEX_BITS+1)'(pop);
    end
  end

  assign out_space = (held != (INDEX_BITS+1)'(DEPTH));

  // BEAT SOURCE
  // An empty FIFO passes a new result straight to the output register, which saves a cycle of
  // latency. The result is still written, and its later beats come from its entry.
  logic [ENTRY_BITS-1:0] source;
  logic                  source_valid;
  logic [1:0]            next_beat;
  logic [63:0]           beat;

  assign source = fifo_empty ? {result_tag, result_llr} : entry[read_pointer[INDEX_BITS-1:0]];
  assign source_valid = ~fifo_empty | result_valid;

  always_comb begin
    case (next_beat)
      2'd0:    beat = source[63:0];
      2'd1:    beat = source[127:64];
      default: beat = source[191:128];
    endcase
  end

  // OUTPUT REGISTER
  logic advance;
  logic load;
  logic output_enable;
  logic output_clk;

  assign advance = ~llr_valid | llr_ready;
  assign load = advance & source_valid;
  assign pop = load & (next_beat == 2'd2);
  assign output_enable = load | ~rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_beat <= 2'd0;
    end else if (pop) begin
      next_beat <= 2'd0;
    end else if (load) begin
      next_beat <= next_beat + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else if (advance) begin
      llr_valid <= source_valid;
      llr_last <= (next_beat == 2'd2);
    end
  end

  mimodet_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    llr_data <= beat;
    llr_tag <= source[211:192];
  end

endmodule
