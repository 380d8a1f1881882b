// Scan shift run through every chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;       // given on the command line with the chain table
  localparam int MAX_LENGTH = 600;
  localparam int COMPARED = 256;             // bits checked on the longest chain
  localparam real PERIOD_NS = 10.0;          // 100 MHz shift clock
  localparam int MESSAGE_LIMIT = 5;          // per chain

  logic              clk = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHAIN TABLE
  // One line a chain: index, length and inversion parity, all traced from the netlist.
  int length [CHAINS];
  bit parity [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic history [CHAINS][MAX_LENGTH + COMPARED];
  int unsigned pattern [CHAINS];

  task automatic read_table();
    string path;
    int handle;
    int index;
    int chain_length;
    int chain_parity;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains= table");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(handle, "%d %d %d\n", index, chain_length, chain_parity);
      if (count != 3 || index != chain || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("scan_shift: FAIL, chain table line %0d not understood", chain);
        $finish;
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
    end
    $fclose(handle);
  endtask

  // Each chain gets its own xorshift sequence, so that two crossed chains cannot both match.
  function automatic bit next_bit(input int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][7];
  endfunction

  // SHIFT
  // At the falling edge after k rising edges the last flop holds the bit driven k - length cycles
  // earlier, inverted when the chain's parity is odd.
  int longest;
  int cycles;
  int failed_chains;
  logic expected;
  string sense;

  initial begin
    read_table();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E3779B9 ^ (chain + 1);
      mismatches[chain] = 0;
      compared[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + COMPARED;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MESSAGE_LIMIT) begin
              $display("scan_shift: MISS chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        history[chain][cycle] = next_bit(chain);
        scan_in[chain] = history[chain][cycle];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sense = parity[chain] ? "inverting" : "non-inverting";
      $display("scan_shift: chain %0d length %0d %s, %0d bits compared, %0d mismatches", chain, length[chain],
               sense, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("scan_shift: PASS %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
