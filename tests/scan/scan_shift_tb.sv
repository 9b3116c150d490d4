// Scan shift through every chain

`timescale 1ps/1ps

module scan_shift_tb;

  `include "hfu_ports.svh"
  `include "chains.svh"

  localparam int CHAINS = 32;
  localparam int PATTERN_BITS = 256;
  localparam int PERIOD = 10000;

  // Keep these two delays as they are unless the latency in scripts/scan_chains.py changes with
  // them, because it counts each chain's cycles from a bit driven 2 ns after the rising edge to
  // its strobe 1 ns before a later one.
  localparam int DRIVE_DELAY = 2000;
  localparam int STROBE_DELAY = 9000;

  hfu dut (.*);

  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_cycle [CHAINS];
  logic first_value [CHAINS];
  logic first_expected [CHAINS];

  // Pattern bit for a chain, different on every chain
  // Alternating bits, a walking one and a walking zero (period 37, the chain's number as its
  // place) and bit pairs, repeated every 256 bits.
  function automatic logic pattern_bit(int chain, int index);
    int step;
    step = index % PATTERN_BITS;
    if (step < 64) begin
      return logic'((step + chain) % 2);
    end
    if (step < 138) begin
      return logic'((step - 64) % 37 == chain);
    end
    if (step < 212) begin
      return logic'((step - 138) % 37 != chain);
    end
    return logic'(((step + chain) / 2) % 2);
  endfunction

  // Compare one scan output in one cycle
  // Before the first pattern bit arrives the output must still be unknown, since every flop
  // starts unknown, so a chain that is shorter than its length fails here.
  function automatic void check_output(int chain, int cycle);
    logic expected;
    logic value;
    value = scan_out[chain];
    if (cycle < CHAIN_LATENCY[chain]) begin
      expected = 1'bx;
    end else begin
      expected = pattern_bit(chain, cycle - CHAIN_LATENCY[chain]) ^ CHAIN_INVERTED[chain];
    end
    checked[chain]++;
    if (value !== expected) begin
      if (mismatches[chain] == 0) begin
        first_cycle[chain] = cycle;
        first_value[chain] = value;
        first_expected[chain] = expected;
      end
      mismatches[chain]++;
    end
  endfunction

  initial begin
    int cycles;
    int failed;

    // Set up shift mode with the functional clocks stopped
    // Leave scan_in unknown until the pattern starts, so that nothing known enters a chain early
    hold_idle();
    scan_in = 'x;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_mem_n = 1'b1;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    clk_mem = 1'b0;
    clk_tst = 1'b0;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LATENCY[chain] > cycles) begin
        cycles = CHAIN_LATENCY[chain];
      end
    end
    cycles += PATTERN_BITS;
    $display("scan_shift: %0d shift cycles of clk_tst at %0d ps", cycles, PERIOD);
    #PERIOD;

    // Shift, driving scan_in after the rising edge and strobing scan_out before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_tst = 1'b1;
      #DRIVE_DELAY;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD / 2 - DRIVE_DELAY);
      clk_tst = 1'b0;
      #(STROBE_DELAY - PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LATENCY[chain] >= 0) begin
          check_output(chain, cycle);
        end
      end
      #(PERIOD - STROBE_DELAY);
      if (cycle % 256 == 255) begin
        $display("scan_shift: cycle %0d", cycle + 1);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LATENCY[chain] < 0) begin
        $display("chain %0d: FAIL, not in the chain file", chain);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("chain %0d: length %0d, FAIL, %0d of %0d cycles wrong, first at cycle %0d (%b, expected %b)",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], checked[chain], first_cycle[chain],
                 first_value[chain], first_expected[chain]);
        failed++;
      end else begin
        $display("chain %0d: length %0d, PASS, %0d cycles checked", chain, CHAIN_LENGTH[chain], checked[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
