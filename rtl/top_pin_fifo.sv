// Small shifting FIFO whose head is always a register, for stages that face a long wire.
module top_pin_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_index;
  logic                  pop_taken;

  assign pop_taken = pop & out_valid;
  assign write_index = count - COUNT_BITS'(pop_taken);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_taken);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == COUNT_BITS'(i))) begin
        entry[i] <= push_data;
      end else if (pop_taken && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign in_ready = (count != COUNT_BITS'(DEPTH));
  assign out_valid = (count != '0);
  assign out_data = entry[0];

endmodule
