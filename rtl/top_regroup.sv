// Regroup buffer: two halves of 256 REs, each three 256x64 macros wide, one RE a word.
module top_regroup (
  input  logic         clk_core,
  // collector
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [1:0]   write_macro,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  // readout
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  output logic [191:0] read_data         // the cycle after read_enable
);

  // PORT SELECT
  // A half is either filling or closed, so a macro never sees a read and a write together.
  logic [5:0]   macro_enable;                // bit 3h+m
  logic [5:0]   macro_write;
  logic [15:0]  macro_address;               // per half
  logic [383:0] macro_read_data;             // half h at [192h+191:192h], macro m above it by 64m

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < 3; m++) begin : g_macro
      assign macro_write[3*h+m] = write_enable & (write_half == 1'(h)) & (write_macro == 2'(m));
      assign macro_enable[3*h+m] = macro_write[3*h+m] | (read_enable & (read_half == 1'(h)));
    end
    assign macro_address[8*h +: 8] = (write_enable && (write_half == 1'(h))) ? write_address : read_address;
  end

  // MACROS
  mimodet_sram_256x64 u_ram_h0_m0 (
    .clk        (clk_core),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[7:0]),
    .write_data (write_data),
    .read_data  (macro_read_data[63:0])
  );

  mimodet_sram_256x64 u_ram_h0_m1 (
    .clk        (clk_core),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[7:0]),
    .write_data (write_data),
    .read_data  (macro_read_data[127:64])
  );

  mimodet_sram_256x64 u_ram_h0_m2 (
    .clk        (clk_core),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[7:0]),
    .write_data (write_data),
    .read_data  (macro_read_data[191:128])
  );

  mimodet_sram_256x64 u_ram_h1_m0 (
    .clk        (clk_core),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[15:8]),
    .write_data (write_data),
    .read_data  (macro_read_data[255:192])
  );

  mimodet_sram_256x64 u_ram_h1_m1 (
    .clk        (clk_core),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[15:8]),
    .write_data (write_data),
    .read_data  (macro_read_data[319:256])
  );

  mimodet_sram_256x64 u_ram_h1_m2 (
    .clk        (clk_core),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[15:8]),
    .write_data (write_data),
    .read_data  (macro_read_data[383:320])
  );

  // READ DATA
  logic read_half_last;

  always_ff @(posedge clk_core) begin
    read_half_last <= read_half;
  end

  assign read_data = macro_read_data[192*read_half_last +: 192];

endmodule
