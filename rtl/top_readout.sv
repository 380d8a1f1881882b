// Readout: sends a closed block layer by layer, ten LLRs a beat.
module top_readout (
  input  logic              clk_core,
  input  logic              core_reset_n,
  // halves
  input  logic [1:0]        closed,
  input  logic [2*9-1:0]    block_count,
  input  logic [2*8-1:0]    block_modulation,
  input  logic [2*60-1:0]   first_beat,
  output logic              release_valid,
  output logic              release_half,
  // regroup buffer read port
  output logic              read_enable,
  output logic              read_half,
  output logic [7:0]        read_address,
  input  logic [191:0]      read_data,
  // beats towards the egress
  output logic              beat_valid,
  output logic [59:0]       beat_data,
  output logic              beat_last,
  output logic [1:0]        beat_layer,
  input  logic              egress_ready
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FIRST,
    READ,
    DRAIN
  } state_t;

  state_t     state;
  logic [8:0] length;                        // REs in the block
  logic [7:0] modulation;
  logic       first_last;                    // layer 0 ends in the first beat
  logic [1:0] layer;
  logic [7:0] address;
  logic [2:0] skip;                          // LLRs of the next read already sent in the first beat
  logic       reads_done;

  // BLOCK START
  // The first beat holds the first ten layer-0 LLRs, so reading resumes at RE 10 / m with
  // 10 mod m LLRs skipped, or at layer 1 when layer 0 fits into the first beat.
  logic       start;
  logic [8:0] start_length;
  logic [7:0] start_modulation;
  logic [3:0] start_llrs;
  logic [11:0] start_total;
  logic       start_first_last;
  logic [1:0] start_layer;
  logic [7:0] start_address;
  logic [2:0] start_skip;

  assign start = (state == IDLE) & closed[read_half];
  assign start_length = block_count[9*read_half +: 9];
  assign start_modulation = block_modulation[8*read_half +: 8];
  assign start_llrs = {1'b0, start_modulation[1:0], 1'b0} + 4'd2;
  assign start_total = 12'(start_length) * 12'(start_llrs);
  assign start_first_last = (start_total <= 12'd10);

  always_comb begin
    start_layer = 2'd0;
    start_address = 8'd0;
    start_skip = 3'd0;
    if (start_first_last) begin
      start_layer = 2'd1;
    end else begin
      case (start_modulation[1:0])
        2'd0: begin
          start_address = 8'd5;
        end
        2'd1: begin
          start_address = 8'd2;
          start_skip = 3'd2;
        end
        2'd2: begin
          start_address = 8'd1;
          start_skip = 3'd4;
        end
        default: begin
          start_address = 8'd1;
          start_skip = 3'd2;
        end
      endcase
    end
  end

  // READ ISSUE
  // The first read leaves at the edge after the half closes, so the packer has a layer ready by the
  // time the first beat has gone. Reserved counts the hold entries plus the read in flight, so a
  // landing read always has room.
  logic [1:0] reserved;
  logic       issue;
  logic [8:0] issue_length;
  logic [7:0] issue_modulation;
  logic [1:0] issue_layer;
  logic [7:0] issue_address;
  logic [2:0] issue_skip;
  logic       last_of_layer;
  logic [3:0] layer_llrs;

  assign issue_length = start ? start_length : length;
  assign issue_modulation = start ? start_modulation : modulation;
  assign issue_layer = start ? start_layer : layer;
  assign issue_address = start ? start_address : address;
  assign issue_skip = start ? start_skip : skip;

  assign issue = (start | ((state != IDLE) & (state != DRAIN) & ~reads_done)) & (reserved <= 2'd2);
  assign last_of_layer = ({1'b0, issue_address} + 9'd1 == issue_length);
  assign layer_llrs = {1'b0, issue_modulation[2*issue_layer +: 2], 1'b0} + 4'd2;

  assign read_enable = issue;
  assign read_address = issue_address;

  // PACKER SIGNALS
  logic        head_valid;
  logic [54:0] head;                         // {layer_last, layer, llrs, slice}
  logic        consume;
  logic        emit;
  logic        emit_last;
  logic        beat_free;
  logic [4:0]  count;                        // LLRs in the accumulator, up to 17
  logic        flush;                        // the layer's last slice is in the accumulator

  assign beat_free = ~beat_valid | egress_ready;

  // CONTROL
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      state <= IDLE;
      read_half <= 1'b0;
      release_valid <= 1'b0;
      release_half <= 1'b0;
      length <= 9'd1;
      modulation <= 8'h00;
      first_last <= 1'b0;
      layer <= 2'd0;
      address <= 8'd0;
      skip <= 3'd0;
      reads_done <= 1'b0;
      reserved <= 2'd0;
    end else begin
      release_valid <= 1'b0;
      reserved <= reserved + 2'(issue) - 2'(consume);

      // read sequence
      if (start) begin
        length <= start_length;
        modulation <= start_modulation;
        first_last <= start_first_last;
      end
      if (issue) begin
        skip <= 3'd0;
        if (last_of_layer) begin
          address <= 8'd0;
          layer <= issue_layer + 2'd1;
          reads_done <= (issue_layer == 2'd3);
        end else begin
          address <= issue_address + 8'd1;
          layer <= issue_layer;
          reads_done <= 1'b0;
        end
      end

      // first beat timing and release
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= FIRST;
        end
        FIRST: begin
          if (beat_free) begin
            state <= READ;
          end
        end
        READ: begin
          if (reads_done) begin
            state <= DRAIN;
          end
        end
        default: begin
          if ((reserved == 2'd0) && (count == 5'd0) && !flush) begin
            release_valid <= 1'b1;
            release_half <= read_half;
            read_half <= ~read_half;
            reads_done <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ LANDING
  logic       inflight;
  logic [1:0] inflight_layer;
  logic [2:0] inflight_skip;
  logic [3:0] inflight_llrs;
  logic       inflight_last;
  logic [47:0] slice;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      inflight_layer <= issue_layer;
      inflight_skip <= issue_skip;
      inflight_llrs <= layer_llrs - {1'b0, issue_skip};
      inflight_last <= last_of_layer;
    end
  end

  assign slice = (read_data[48*inflight_layer +: 48] >> (6 * inflight_skip))
                 & ~(48'hffff_ffff_ffff << (6 * inflight_llrs));

  top_pin_fifo #(.WIDTH(55), .DEPTH(3)) u_hold (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .push      (inflight),
    .push_data ({inflight_last, inflight_layer, inflight_llrs, slice}),
    .in_ready  (),
    .out_valid (head_valid),
    .out_data  (head),
    .pop       (consume)
  );

  // PACKER
  // The accumulator holds up to 17 LLRs and is zero above count, so the short last beat of a
  // layer comes out with zeros in its upper slots.
  logic [101:0] accumulator;
  logic [101:0] remaining;
  logic [4:0]   base;
  logic [1:0]   packer_layer;

  // Beats wait until the first beat has left, and the next layer follows a layer's last beat
  // in the same cycle.
  logic packer_open;

  assign packer_open = (state == READ) | (state == DRAIN);
  assign emit = packer_open & beat_free & ((count >= 5'd10) | (flush & (count != 5'd0)));
  assign emit_last = flush & (count <= 5'd10);
  assign consume = head_valid & (flush ? (emit & emit_last) : ((count < 5'd10) | emit));
  assign remaining = emit ? (accumulator >> 60) : accumulator;
  assign base = emit ? ((count >= 5'd10) ? count - 5'd10 : 5'd0) : count;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      count <= 5'd0;
      flush <= 1'b0;
      accumulator <= '0;
      packer_layer <= 2'd0;
    end else begin
      count <= base + (consume ? {1'b0, head[51:48]} : 5'd0);
      if (consume) begin
        accumulator <= remaining | (102'(head[47:0]) << (6 * base));
        packer_layer <= head[53:52];
        flush <= head[54];
      end else begin
        accumulator <= remaining;
        if (emit && emit_last) begin
          flush <= 1'b0;
        end
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_layer <= 2'd0;
    end else if ((state == FIRST) && beat_free) begin
      beat_valid <= 1'b1;
      beat_last <= first_last;
      beat_layer <= 2'd0;
    end else if (emit) begin
      beat_valid <= 1'b1;
      beat_last <= emit_last;
      beat_layer <= packer_layer;
    end else if (egress_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((state == FIRST) && beat_free) begin
      beat_data <= first_beat[60*read_half +: 60];
    end else if (emit) begin
      beat_data <= accumulator[59:0];
    end
  end

endmodule
