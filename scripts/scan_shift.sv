// Shift testbench that sends a random pattern through every chain and compares what leaves.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int WINDOW = 64;                       // bits compared beyond the longest chain
  localparam real HALF_PERIOD = 5.0;                // 100 MHz shift clock

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_design.svh"

  always #(HALF_PERIOD) clock = ~clock;

  int longest;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

  // A bit driven at the falling edge of cycle k leaves a chain of length L at the falling edge
  // of cycle k + L, inverted once for every inverting stage on the way.
  initial begin
    void'($urandom(1));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int edge_count = 0; edge_count < longest + WINDOW; edge_count++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    for (int edge_count = 0; edge_count < longest + WINDOW; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_count - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS scan shift: chain %0d, %0d flops, %0d bits compared", chain, LENGTH[chain],
                 compared[chain]);
      end else begin
        $display("FAIL scan shift: chain %0d, %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain],
                 mismatches[chain], compared[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains failed to shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
