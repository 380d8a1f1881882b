// RE assembler: frames beats into REs, applies the drop rules and takes configuration packets.
module top_assembler (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         fifo_run,            // FIFO reset unit released
  input  logic         ingress_hold,        // ingress reset seen in clk_core
  input  logic         block_open,          // the scaler's block has committed REs but not its last
  input  logic         test_enable,
  // spine buffer head
  input  logic         head_valid,
  input  logic [129:0] head_data,           // {tuser, tlast, tdata}
  output logic         head_pop,
  output logic         credit_return,
  // configuration
  output logic [7:0]   config_modulation,
  output logic [7:0]   config_scale,
  output logic [8:0]   config_length,
  output logic         commit,              // beat 3 of a good RE taken now
  output logic         pad_commit,          // a pad RE closes the open block now
  // slots towards the dealer
  output logic         slot_valid,
  output logic [127:0] slot_data,
  output logic [1:0]   slot_index,
  input  logic         slot_take
);

  logic [127:0] tdata;
  logic         tlast;
  logic         tuser;

  assign tdata = head_data[127:0];
  assign tlast = head_data[128];
  assign tuser = head_data[129];

  // FRAMING STATE
  logic [1:0] beat_index;                   // next RE beat expected
  logic       dropping;                     // skipping to the next tlast
  logic [3:0] slot_full;
  logic [3:0] slot_committed;

  logic pad_pending;
  logic head_ready;
  logic re_beat;
  logic consumable;
  logic short_re;
  logic write_slot;
  logic drop_now;

  assign head_ready = head_valid & ~pad_pending;
  assign re_beat = head_ready & ~tuser & ~dropping;
  assign short_re = tlast & (beat_index != 2'd3);
  assign consumable = ~slot_full[beat_index] | short_re | ((beat_index == 2'd3) & ~tlast);
  assign head_pop = head_ready & (tuser | dropping | consumable);

  assign write_slot = re_beat & ~slot_full[beat_index] & ~short_re & ((beat_index != 2'd3) | tlast);
  assign commit = re_beat & (beat_index == 2'd3) & tlast & ~slot_full[3];
  assign drop_now = re_beat & consumable & (short_re | ((beat_index == 2'd3) & ~tlast));

  always_ff @(posedge clk_core) begin
    if (!fifo_run) begin
      beat_index <= 2'd0;
      dropping <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= head_pop;
      if (head_pop && !tuser) begin
        if (dropping) begin
          dropping <= ~tlast;
        end else if (tlast || (beat_index == 2'd3)) begin
          beat_index <= 2'd0;
          dropping <= (beat_index == 2'd3) & ~tlast;
        end else begin
          beat_index <= beat_index + 2'd1;
        end
      end
    end
  end

  // SLOT STATE
  // A commit is decided from registers alone, so it completes even in the cycle that a FIFO reset
  // asserts. The reset then clears only the slots of the RE that was still incomplete.
  logic [1:0] deal_slot;
  logic       clear_pending;

  assign clear_pending = drop_now | ~fifo_run;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      slot_full <= 4'b0;
      slot_committed <= 4'b0;
      deal_slot <= 2'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic full;
        logic committed;
        full = slot_full[k];
        committed = slot_committed[k];
        if (write_slot && (beat_index == 2'(k))) begin
          full = 1'b1;
          committed = 1'b0;
        end
        if (commit) begin
          committed = full;
        end else if (clear_pending && !committed) begin
          full = 1'b0;
        end
        if (pad_commit) begin
          full = 1'b1;
          committed = 1'b1;
        end
        if (slot_take && (deal_slot == 2'(k))) begin
          full = 1'b0;
          committed = 1'b0;
        end
        slot_full[k] <= full;
        slot_committed[k] <= committed;
      end
      if (slot_take) begin
        deal_slot <= deal_slot + 2'd1;
      end
    end
  end

  // SLOT DATA
  logic [3*128-1:0] slot_beat;
  logic [107:0] slot_beat3;                 // tag bits are added by the dealer

  // Gates are forced on by the core reset only, because committed REs outlive a FIFO reset.
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic gated_clk;

    mimodet_clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((write_slot & (beat_index == 2'(k))) | ~core_reset_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    if (k < 3) begin : g_beat
      always_ff @(posedge gated_clk) begin
        slot_beat[128*k +: 128] <= tdata;
      end
    end else begin : g_last
      always_ff @(posedge gated_clk) begin
        slot_beat3 <= tdata[107:0];
      end
    end
  end

  // PAD RE
  // An ingress reset can leave a block open. Beats wait until the slots are empty, and then one
  // all-zero RE with the block-end bit closes the block ahead of everything sent after the reset.
  logic pad_slots;                          // the slots hold the pad RE and read as zero

  assign pad_commit = pad_pending & block_open & (slot_full == 4'b0);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      pad_pending <= 1'b0;
      pad_slots <= 1'b0;
    end else begin
      if (ingress_hold) begin
        pad_pending <= 1'b1;
      end else if (slot_full == 4'b0) begin
        pad_pending <= 1'b0;
      end
      if (pad_commit) begin
        pad_slots <= 1'b1;
      end else if (slot_take && (deal_slot == 2'd3)) begin
        pad_slots <= 1'b0;
      end
    end
  end

  // DEALING ORDER
  // Beat 0 may leave in the cycle its RE commits, which saves a cycle of latency.
  assign slot_index = deal_slot;
  assign slot_valid = (slot_full[deal_slot] & slot_committed[deal_slot]) | (commit & (deal_slot == 2'd0));

  always_comb begin
    case (deal_slot)
      2'd0:    slot_data = slot_beat[127:0];
      2'd1:    slot_data = slot_beat[255:128];
      2'd2:    slot_data = slot_beat[383:256];
      default: slot_data = {20'b0, slot_beat3};
    endcase
    if (pad_slots) begin
      slot_data = 128'b0;
    end
  end

  // CONFIGURATION
  logic [8:0] packet_length;

  assign packet_length = tdata[24:16];

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      config_modulation <= 8'h00;
      config_scale <= 8'd16;
      config_length <= 9'd1;
    end else if (head_pop && tuser && (packet_length != 9'd0) && (packet_length <= 9'd256)) begin
      config_modulation <= tdata[7:0];
      config_scale <= tdata[15:8];
      config_length <= packet_length;
    end
  end

endmodule
