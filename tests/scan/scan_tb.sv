// Scan shift testbench for a gate-level netlist, with the chain table from trace_chains.py
`timescale 1ns / 1ps

module scan_tb;

  `include "scan_dut.svh"

  // Pseudo-random pattern of each chain
  bit pattern [CHAINS][CYCLES];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin : patterns
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[16];
      end
    end
  end

  // Clocks
  // The domains run at unrelated periods (10 ns and 13 ns), as on a tester with separate clocks.
  for (genvar domain = 0; domain < CLOCKS; domain++) begin : clocks
    initial begin
      clock[domain] = 1'b0;
      #1;
      forever #(domain == 0 ? 5.0 : 6.5) clock[domain] = ~clock[domain];
    end
  end

  // Shift and compare, chain by chain
  // Bit n enters before rising edge n+1. After edge k the chain's last flop holds bit
  // k-length, inverted once for every inverting stage, so scan_out is compared at each
  // falling edge from edge `length` on. X before the chain is flushed is expected.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int unflushed [CHAINS];
  int first_mismatch [CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
    int shifts;
    int length;
    int domain;
    bit expected;

    initial begin
      length = chain_length(chain);
      domain = chain_domain(chain);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      unflushed[chain] = 0;
      first_mismatch[chain] = -1;
      shifts = 0;
      #0.5;
      scan_in[chain] = pattern[chain][0];
      while (shifts < CYCLES) begin
        @(negedge clock[domain]);
        shifts++;
        if (shifts < length && $isunknown(scan_out[chain])) begin
          unflushed[chain]++;
        end
        if (shifts >= length) begin
          expected = pattern[chain][shifts - length] ^ chain_invert(chain);
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = shifts;
            end
            mismatches[chain]++;
          end
        end
        if (shifts < CYCLES) begin
          scan_in[chain] = pattern[chain][shifts];
        end
      end
      finished++;
    end
  end

  // Verdict
  initial begin : verdict
    int failed;
    int longest;
    failed = 0;
    longest = 0;
    wait (finished == CHAINS);
    // X before flush only shows that the flops started unknown, which Verilator cannot do.
    $display("%5s %6s %7s %6s %9s %10s %8s %14s %14s", "chain", "clock", "length", "parity",
             "compared", "mismatches", "unknown", "first mismatch", "X before flush");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6s %7d %6d %9d %10d %8d %14d %14d", chain, clock_name(chain_domain(chain)),
               chain_length(chain), chain_invert(chain), compared[chain], mismatches[chain],
               unknowns[chain], first_mismatch[chain], unflushed[chain]);
      if (mismatches[chain] != 0 || compared[chain] <= chain_length(chain)) begin
        failed++;
      end
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0s: %0d chains, longest %0d, %0d shift cycles a clock",
               TOP, CHAINS, longest, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL %0s: %0d of %0d chains mismatch, %0d shift cycles a clock",
               TOP, failed, CHAINS, CYCLES);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((CYCLES + 10) * 20.0);
    $display("SCAN SHIFT ERROR %0s: time-out", TOP);
    $finish;
  end

endmodule
