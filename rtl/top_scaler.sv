// Scaler: per-RE shift from the received vector, and the tag with the block's configuration.
module top_scaler (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic [95:0]  y_data,              // beat 3 bits [95:0] at the spine buffer head
  input  logic         commit,
  input  logic         pad_commit,          // all-zero RE that closes the open block
  input  logic [7:0]   config_modulation,
  input  logic [7:0]   config_scale,
  input  logic [8:0]   config_length,
  output logic         block_open,
  output logic [19:0]  tag,
  output logic         tag_valid,
  input  logic         tag_taken
);

  // MAGNITUDE SUM
  // |a| + |b| is formed as (a xor sign) + (b xor sign) plus both signs, so the two negations and the
  // pair sum share one carry-save addition.
  logic [4*13-1:0]  pair_sum;
  logic [14:0]      magnitude_sum;
  logic             valid_pair;
  logic             valid_sum;
  logic             pad_pair;
  logic             pad_sum;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] real_part;
      logic [11:0] imag_part;
      real_part = y_data[24*i +: 12];
      imag_part = y_data[24*i + 12 +: 12];
      pair_sum[13*i +: 13] <= {1'b0, real_part ^ {12{real_part[11]}}} + {1'b0, imag_part ^ {12{imag_part[11]}}}
                     + 13'(real_part[11]) + 13'(imag_part[11]);
    end
  end

  always_ff @(posedge clk_core) begin
    magnitude_sum <= 15'(pair_sum[12:0]) + 15'(pair_sum[25:13]) + 15'(pair_sum[38:26]) + 15'(pair_sum[51:39]);
  end

  // SHIFT SELECT
  // Largest s up to 7 with S * 2^s below 2^14; 0 for S = 0 and for S from 2^13 up.
  logic [2:0] shift;

  always_comb begin
    if (magnitude_sum[14] || magnitude_sum[13]) begin
      shift = 3'd0;
    end else if (magnitude_sum[12]) begin
      shift = 3'd1;
    end else if (magnitude_sum[11]) begin
      shift = 3'd2;
    end else if (magnitude_sum[10]) begin
      shift = 3'd3;
    end else if (magnitude_sum[9]) begin
      shift = 3'd4;
    end else if (magnitude_sum[8]) begin
      shift = 3'd5;
    end else if (magnitude_sum[7]) begin
      shift = 3'd6;
    end else if (magnitude_sum[6:0] != 7'd0) begin
      shift = 3'd7;
    end else begin
      shift = 3'd0;
    end
  end

  // BLOCK COUNTER
  // The configuration is taken at the first RE of each block and kept to its end.
  logic [7:0] block_position;
  logic [7:0] block_modulation;
  logic [7:0] block_scale;
  logic [8:0] block_length;
  logic       first;
  logic [8:0] length_used;
  logic       block_end;

  assign first = (block_position == 8'd0);
  assign block_open = ~first;
  assign length_used = first ? config_length : block_length;
  assign block_end = ({1'b0, block_position} + 9'd1 == length_used);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      block_position <= 8'd0;
      block_modulation <= 8'h00;
      block_scale <= 8'd16;
      block_length <= 9'd1;
    end else if (pad_commit) begin
      block_position <= 8'd0;
    end else if (commit) begin
      block_position <= block_end ? 8'd0 : block_position + 8'd1;
      if (first) begin
        block_modulation <= config_modulation;
        block_scale <= config_scale;
        block_length <= config_length;
      end
    end
  end

  // TAG
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      valid_pair <= 1'b0;
      valid_sum <= 1'b0;
      pad_pair <= 1'b0;
      pad_sum <= 1'b0;
      tag_valid <= 1'b0;
      tag <= 20'b0;
    end else begin
      valid_pair <= commit | pad_commit;
      valid_sum <= valid_pair;
      pad_pair <= pad_commit;
      pad_sum <= pad_pair;
      if (commit || pad_commit) begin
        tag[10:3] <= first ? config_modulation : block_modulation;
        tag[11] <= block_end | pad_commit;
        // A pad RE carries an LLR scale of 0, so that every LLR of the RE that it stands for is 0.
        tag[19:12] <= pad_commit ? 8'd0 : (first ? config_scale : block_scale);
      end
      // A pad RE has an all-zero y, whose shift is 0.
      if (valid_sum) begin
        tag[2:0] <= pad_sum ? 3'd0 : shift;
        tag_valid <= 1'b1;
      end else if (tag_taken) begin
        tag_valid <= 1'b0;
      end
    end
  end

endmodule
