// Scan shift of every chain of a netlist, against the lengths traced from its connections.
`timescale 1ns/1ps
module gpf_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real SPREAD_LIMIT_PCT = 3.0;

  logic shift_clock = 1'b0;

  `include "scan_dut.svh"

  localparam int CYCLES = TRACED_LONGEST + 256;
  localparam int COMPARED_MIN = 64;

  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // PATTERN SOURCE
  // One 32-bit LFSR a chain, seeded by the chain number, so that crossed chains show.
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic int chain_lag(int chain, int source, output bit inverted);
    for (int lag = 0; lag + COMPARED_MIN <= CYCLES; lag++) begin
      bit first;
      bit matched;
      first = 1'b1;
      matched = 1'b1;
      for (int cycle = lag; cycle < CYCLES; cycle++) begin
        logic expected;
        logic got;
        expected = driven[cycle - lag][source];
        got = seen[cycle][chain];
        if ($isunknown(got)) begin
          matched = 1'b0;
          break;
        end
        if (first) begin
          inverted = got !== expected;
          first = 1'b0;
        end
        if (got !== (expected ^ inverted)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) return lag;
    end
    return -1;
  endfunction

  // SHIFT
  // Inputs change at the falling edge, and outputs are sampled 1 ns ahead of the rising
  // edge, after a lockup latch at a chain's end has passed its bit on.
  initial begin
    int lengths [CHAINS];
    int shortest;
    int longest;
    real spread;

    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1 + 32'h9e37 * chain;
    scan_in = '0;
    $display("shift at %0.1f ns through %0d chains, %0d cycles", PERIOD_NS, CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      driven[cycle] = scan_in;
      #(PERIOD_NS / 2 - 1.0);
      seen[cycle] = scan_out;
    end

    // LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      lengths[chain] = chain_lag(chain, chain, inverted);
      if (lengths[chain] < 0) begin
        int first_unknown;
        first_unknown = -1;
        for (int cycle = TRACED_LENGTH[chain]; cycle < CYCLES && first_unknown < 0; cycle++)
          if ($isunknown(seen[cycle][chain])) first_unknown = cycle;
        for (int other = 0; other < CHAINS; other++) begin
          bit other_inverted;
          int other_lag;
          if (other == chain) continue;
          other_lag = chain_lag(chain, other, other_inverted);
          if (other_lag >= 0) $display("chain %0d shows the pattern of scan_in[%0d] after %0d cycles", chain, other, other_lag);
        end
        if (first_unknown >= 0)
          $display("FAIL  chain %0d: its pattern never appears at scan_out[%0d], which is unknown from cycle %0d",
                   chain, chain, first_unknown);
        else
          $display("FAIL  chain %0d: its pattern never appears at scan_out[%0d]", chain, chain);
        failures++;
        continue;
      end
      $display("FIGURE scan_length_%0d %0d", chain, lengths[chain]);
      if (lengths[chain] != TRACED_LENGTH[chain]) begin
        $display("FAIL  chain %0d shifts in %0d cycles, but %0d flops were traced", chain, lengths[chain], TRACED_LENGTH[chain]);
        failures++;
      end
      if (inverted != TRACED_INVERTED[chain]) begin
        $display("FAIL  chain %0d output is %s, the traced inversions say %s", chain,
                 inverted ? "inverted" : "true", TRACED_INVERTED[chain] ? "inverted" : "true");
        failures++;
      end
    end

    // SPREAD
    shortest = lengths[0];
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    if (shortest > 0) begin
      spread = 100.0 * (longest - shortest) / shortest;
      $display("FIGURE scan_length_min %0d", shortest);
      $display("FIGURE scan_length_max %0d", longest);
      $display("FIGURE scan_spread_pct %0.2f", spread);
      if (spread > SPREAD_LIMIT_PCT) begin
        $display("FAIL  chain lengths spread by %0.2f%%, limit %0.1f%%", spread, SPREAD_LIMIT_PCT);
        failures++;
      end
    end else begin
      $display("FIGURE scan_spread_pct nan");
      failures++;
    end

    if (failures == 0) begin
      $display("PASS  %0d chains shift at %0.1f ns, %0d to %0d flops", CHAINS, PERIOD_NS, shortest, longest);
    end else begin
      $display("FAIL  %0d scan failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
