// Collector: takes LLR beats from the lanes in dealing order and writes them to the regroup buffer.
module top_collector (
  input  logic              clk_core,
  input  logic              core_reset_n,
  input  logic              test_enable,
  // lane returns
  input  logic [3:0]        return_valid,
  input  logic [4*85-1:0]   return_data,     // {llr_last, llr_tag, llr_data} per lane
  output logic [3:0]        return_pop,
  // regroup buffer write port
  output logic              write_enable,
  output logic              write_half,
  output logic [1:0]        write_macro,     // beat of the RE
  output logic [7:0]        write_address,   // RE within the block
  output logic [63:0]       write_data,
  // halves
  output logic [1:0]        closed,
  input  logic              release_valid,
  input  logic              release_half,
  output logic [2*9-1:0]    block_count,     // REs in a closed block, per half
  output logic [2*8-1:0]    block_modulation,
  output logic [2*60-1:0]   first_beat       // first ten LLRs of layer 0
);

  logic [1:0]  collect_lane;
  logic [1:0]  beat;
  logic        fill_half;
  logic [7:0]  write_count;
  logic        closing;
  logic        closing_half;

  logic [63:0] llr_data;
  logic [19:0] llr_tag;
  logic        take;
  logic        block_end;

  assign llr_data = return_data[85*collect_lane +: 64];
  assign llr_tag = return_data[85*collect_lane + 64 +: 20];
  assign take = return_valid[collect_lane] & ~closed[fill_half];
  assign block_end = llr_tag[11];

  for (genvar l = 0; l < 4; l++) begin : g_pop
    assign return_pop[l] = take & (collect_lane == 2'(l));
  end

  // COLLECTION ORDER AND HALVES
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      collect_lane <= 2'd0;
      beat <= 2'd0;
      fill_half <= 1'b0;
      write_count <= 8'd0;
      closing <= 1'b0;
      closing_half <= 1'b0;
      closed <= 2'b00;
      write_enable <= 1'b0;
    end else begin
      write_enable <= take;
      closing <= take & (beat == 2'd2) & block_end;
      closing_half <= fill_half;
      if (take) begin
        if (beat == 2'd2) begin
          beat <= 2'd0;
          collect_lane <= collect_lane + 2'd1;
          if (block_end) begin
            write_count <= 8'd0;
            fill_half <= ~fill_half;
          end else begin
            write_count <= write_count + 8'd1;
          end
        end else begin
          beat <= beat + 2'd1;
        end
      end
      // A half closes at the edge that writes its last RE.
      for (int h = 0; h < 2; h++) begin
        if (closing && (closing_half == 1'(h))) begin
          closed[h] <= 1'b1;
        end else if (release_valid && (release_half == 1'(h))) begin
          closed[h] <= 1'b0;
        end
      end
    end
  end

  // BLOCK RECORD
  // The block's modulation comes from the tag, never from the live configuration. Each half is
  // written through a constant index: Yosys writes a variable-base part-select write back out as a
  // select that starts below bit 0, which Verilator simulates as zero for half 1.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      block_count <= '0;
      block_modulation <= '0;
    end else if (take) begin
      for (int h = 0; h < 2; h++) begin
        if ((fill_half == 1'(h)) && (beat == 2'd0) && (write_count == 8'd0)) begin
          block_modulation[8*h +: 8] <= llr_tag[10:3];
        end
        if ((fill_half == 1'(h)) && (beat == 2'd2) && block_end) begin
          block_count[9*h +: 9] <= {1'b0, write_count} + 9'd1;
        end
      end
    end
  end

  // FIRST BEAT OF LAYER 0
  // Kept aside while the block fills, so that readout can send it before any buffer read returns.
  logic [3:0]  layer0_llrs;                  // 2, 4, 6 or 8
  logic [5:0]  first_slot;                   // slot of this RE's first layer-0 LLR
  logic [47:0] layer0_mask;
  logic [59:0] placed;

  assign layer0_llrs = {1'b0, llr_tag[4:3], 1'b0} + 4'd2;
  assign first_slot = 6'(write_count[2:0]) * 6'(layer0_llrs);
  assign layer0_mask = ~(48'hffff_ffff_ffff << (6 * layer0_llrs));
  assign placed = 60'({12'b0, llr_data[47:0] & layer0_mask} << (6 * first_slot));

  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) begin
      if (take && (fill_half == 1'(h)) && (beat == 2'd0) && (write_count < 8'd5)) begin
        if (write_count == 8'd0) begin
          first_beat[60*h +: 60] <= placed;
        end else begin
          first_beat[60*h +: 60] <= first_beat[60*h +: 60] | placed;
        end
      end
    end
  end

  // WRITE PORT
  logic gated_clk;

  mimodet_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (take | ~core_reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    write_half <= fill_half;
    write_macro <= beat;
    write_address <= write_count;
    write_data <= llr_data;
  end

endmodule
