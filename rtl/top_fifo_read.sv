// Read side of the ingress FIFO in clk_core, with the output register that drives the spine.
module top_fifo_read (
  input  logic              clk_core,
  input  logic              run,                // both resets released
  input  logic [8*130-1:0]  storage,            // clk_ingress, qualified by the write pointer
  input  logic [3:0]        write_gray,         // clk_ingress
  output logic [3:0]        read_gray,
  input  logic              credit_return,      // one beat left the spine buffer
  output logic              beat_valid,
  output logic [129:0]      beat_data
);

  localparam int CREDITS = 2;  // spine buffer entries

  // WRITE POINTER CROSSING
  logic [3:0] write_gray_sync;

  mimodet_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk      (clk_core),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  // READ CONTROL
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [1:0] credits;
  logic       not_empty;
  logic       read;

  assign not_empty = (read_gray != write_gray_sync);
  assign read = not_empty & ((credits != 2'd0) | credit_return);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_core) begin
    if (!run) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      credits <= 2'(CREDITS);
      beat_valid <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      credits <= credits + {1'b0, credit_return} - {1'b0, read};
      beat_valid <= read;
    end
  end

  // OUTPUT REGISTER
  // The entry is stable here: its write was seen through the synchronised pointer.
  always_ff @(posedge clk_core) begin
    if (read) begin
      beat_data <= storage[read_pointer[2:0]*130 +: 130];
    end
  end

endmodule
