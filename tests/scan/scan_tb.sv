// ============================================================================
// scan_tb.sv
// Shift-mode harness for every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "scan_sizes.svh"

  logic              clk_core  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  bit pattern [CHAINS][CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int first      [CHAINS];
  bit inverted   [CHAINS];
  int mismatches [CHAINS];

  initial begin
    logic [31:0] state;
    logic        seen;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) + SEED;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        pattern[chain][cycle] = state[7];
      end
      first[chain]      = -1;
      inverted[chain]   = 1'b0;
      mismatches[chain] = 0;
    end

    // The output is read before each rising edge, so a chain of N flops
    // shows the first bit of its pattern in cycle N.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain];
        if (first[chain] < 0) begin
          if (!$isunknown(seen)) begin
            first[chain]    = cycle;
            inverted[chain] = seen != pattern[chain][0];
          end
        end else if (seen !== (pattern[chain][cycle - first[chain]] ^ inverted[chain])) begin
          mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #2.5 clk_core = 1'b1;
      #2.5 clk_core = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d first %0d polarity %s mismatches %0d", chain, first[chain],
               first[chain] < 0 ? "none" : inverted[chain] ? "inverted" : "true", mismatches[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
