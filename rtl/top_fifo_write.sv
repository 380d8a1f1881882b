// Write side of the ingress FIFO: flop storage, write pointer and synchronised read pointer.
module top_fifo_write (
  input  logic              clk_ingress,
  input  logic              run,                // both resets released
  input  logic              test_enable,        // scan_en or test_mode
  input  logic              beat_valid,
  input  logic [129:0]      beat_data,
  input  logic [3:0]        read_gray,          // clk_core
  output logic [3:0]        write_gray,
  output logic [3:0]        occupancy,
  output logic [8*130-1:0]  storage
);

  // WRITE POINTER
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;

  assign write_pointer_next = write_pointer + {3'b0, beat_valid};

  always_ff @(posedge clk_ingress) begin
    if (!run) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // READ POINTER CROSSING
  logic [3:0] read_gray_sync;
  logic [3:0] read_pointer_sync;

  mimodet_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk      (clk_ingress),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign read_pointer_sync[3] = read_gray_sync[3];
  assign read_pointer_sync[2] = ^read_gray_sync[3:2];
  assign read_pointer_sync[1] = ^read_gray_sync[3:1];
  assign read_pointer_sync[0] = ^read_gray_sync[3:0];

  assign occupancy = write_pointer - read_pointer_sync;

  // STORAGE
  // Entries have no reset. Their gate enables are forced on while the unit is held in reset.
  logic [7:0] entry_write;

  // Decoded outside the entry loop, since Icarus takes a comparison with the genvar in a port
  // expression as unknown.
  assign entry_write = {8{beat_valid}} & (8'b1 << write_pointer[2:0]);

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic gated_clk;

    mimodet_clock_gate u_gate (
      .clk         (clk_ingress),
      .enable      (entry_write[entry] | ~run),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      storage[entry*130 +: 130] <= beat_data;
    end
  end

endmodule
