module queue_bad (
  input  wire         clk,
  input  wire [7:0]   addr,
  output wire [127:0] data
);
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (addr),
    .wd_in   (128'b0),
    .rd_out  (data)
  );
endmodule
