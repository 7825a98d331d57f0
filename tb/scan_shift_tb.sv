// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_EVERY = 5000;
  localparam int SHOW_MISMATCHES = 5;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] driven [CYCLES];
  logic [31:0] lfsr [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];

  `include "scan_dut.svh"

  // Pick the next bit of a chain
  // A pseudo-random load, then a 0011 load, then random bits to flush.
  function automatic logic next_bit(int chain, int cycle);
    logic bit_value;
    if (cycle >= FILL && cycle < 2 * FILL)
      return logic'(((cycle - FILL) >> 1) & 1);
    bit_value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
    return bit_value;
  endfunction

  initial begin
    int failed;
    int expected_index;
    logic expected;

    // Seed one generator per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E3779B9 * (chain + 1) ^ 32'h5CA7_0001;
      mismatches[chain] = 0;
      compared[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan: %s, %0d chains, %0d cycles of scan_clk", LEVEL, CHAINS, CYCLES);
    #(PERIOD_NS);

    // Shift every chain at once
    // Each bit is driven 1 ns after a rising edge and each output compared
    // 1 ns before the next one, so a falling-edge flop at the head of a chain
    // takes its bit half a period after it is driven.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain, cycle);
      driven[cycle] = scan_in;
      #(PERIOD_NS / 2 - 1) scan_clk = 1'b0;
      #(PERIOD_NS / 2 - 1);

      // Compare before the next rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!TRACED[chain])
          continue;
        expected_index = cycle + 1 - LATENCY[chain];
        if (expected_index < 0)
          continue;
        expected = driven[expected_index][chain] ^ INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (mismatches[chain] < SHOW_MISMATCHES)
            $display("scan: chain %0d cycle %0d: out %b, expected %b (bit %0d)",
                     chain, cycle, scan_out[chain], expected, expected_index);
          mismatches[chain]++;
        end
      end
      #1;
      if ((cycle + 1) % REPORT_EVERY == 0)
        $display("scan: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) begin
        $display("FAIL chain %0d: no traced chain, not simulated", chain);
        failed++;
      end else if (mismatches[chain] != 0 || compared[chain] < 2 * LENGTH[chain]) begin
        $display("FAIL chain %0d: %0d flops, %0d mismatches (%0d unknown) in %0d bits",
                 chain, LENGTH[chain], mismatches[chain], unknown[chain], compared[chain]);
        failed++;
      end else begin
        $display("pass chain %0d: %0d flops, %0d bits compared", chain, LENGTH[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %s, %0d of %0d chains failed", LEVEL, failed, CHAINS);
      $error("scan shift failed");
    end else
      $display("SCAN PASS: %s, %0d chains", LEVEL, CHAINS);
    $finish;
  end

endmodule
