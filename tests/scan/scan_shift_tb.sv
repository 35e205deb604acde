// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  logic              clk_core = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic              rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut harness (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;

  // Each chain takes an alternating pattern, then a random one, then zeros.
  // Bit n entered before rising edge n must appear at the output exactly
  // LENGTH edges later, after the inversions along the chain.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      for (int bit_index = 0; bit_index < LENGTH[chain]; bit_index++) begin
        pattern[chain].push_back(bit_index % 2 == 0);
      end
      for (int bit_index = 0; bit_index < LENGTH[chain]; bit_index++) begin
        pattern[chain].push_back($urandom_range(1, 0));
      end
    end

    for (int cycle = 0; cycle < 3 * longest + 4; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < 3 * LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: mismatch at cycle %0d, scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = (cycle < 2 * LENGTH[chain]) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, LENGTH[chain], compared[chain], mismatches[chain]);
    end
    if (mismatches.sum() != 0) begin
      $error("scan shift failed");
    end
    $display("scan shift done");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG);
    $fatal(1, "scan shift watchdog expired");
  end

endmodule
