// =============================================================================
// scan_shift_chains.sv - shifts a known pattern through every chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_chains #(
  parameter int CHAINS     = 9,
  parameter int MAX_CYCLES = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   expected [CHAINS];
  int   longest  = 0;
  int   failures = 0;
  logic stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   marker_cycle;
  int   cycles;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    int          length;
    logic [15:0] state;

    // Expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length)) begin
        $display("chain %0d: no expected length given", chain);
        failures++;
      end
      expected[chain] = length;
      if (length > longest)
        longest = length;
    end

    // Zeros until every chain is flushed, then a one as the marker, then a
    // different pseudo-random sequence on each chain. The flush and the
    // pattern each run 64 cycles past the longest chain, so a chain up to 64
    // flip-flops longer than expected still shows its marker.
    marker_cycle = longest + 64;
    cycles       = marker_cycle + longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("chains of %0d flip-flops need %0d cycles, more than the %0d provided", longest, cycles, MAX_CYCLES);
      $display("scan shift: FAIL");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 + 16'd977 * chain;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < marker_cycle) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle == marker_cycle) begin
          stimulus[chain][cycle] = 1'b1;
        end else begin
          state = lfsr_step(state);
          stimulus[chain][cycle] = state[0];
        end
      end
    end

    // The input for edge N is set at the falling edge before it, and the
    // output after edge N is taken at the falling edge after it
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stimulus[chain][0];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle + 1 < cycles)
          scan_in[chain] = stimulus[chain][cycle + 1];
      end
    end

    judge();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Judgement
  // ---------------------------------------------------------------------------

  // SDFH has only QN, so every stage inverts. A chain of L flip-flops gives,
  // after edge N, the input of edge N - L + 1, inverted when L is odd.
  task automatic judge();
    int   first_change;
    int   length;
    int   mismatches;
    int   first_mismatch;
    logic flush_level;
    logic inverted;
    logic wanted;
    string verdict;

    $display("  chain  expected  measured  inverted  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      flush_level  = observed[chain][marker_cycle - 1];
      first_change = -1;
      for (int cycle = marker_cycle; cycle < cycles && first_change < 0; cycle++) begin
        if (observed[chain][cycle] !== flush_level)
          first_change = cycle;
      end

      if (flush_level !== 1'b0 && flush_level !== 1'b1) begin
        $display("  %5d  %8d  %8s  %8s  %10s  FAIL, output unknown after the flush", chain, expected[chain], "-", "-", "-");
        failures++;
        continue;
      end
      if (first_change < 0) begin
        $display("  %5d  %8d  %8s  %8s  %10s  FAIL, the marker never came out", chain, expected[chain], "-", "-", "-");
        failures++;
        continue;
      end

      length         = first_change - marker_cycle + 1;
      inverted       = length % 2;
      mismatches     = 0;
      first_mismatch = -1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        wanted = stimulus[chain][cycle - length + 1] ^ inverted;
        if (observed[chain][cycle] !== wanted) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = cycle;
        end
      end

      if (length != expected[chain])
        verdict = "FAIL, length differs from the flow's count";
      else if (mismatches != 0)
        verdict = $sformatf("FAIL, first mismatch after edge %0d", first_mismatch);
      else
        verdict = "pass";
      if (verdict != "pass")
        failures++;
      $display("  %5d  %8d  %8d  %8s  %10d  %0s", chain, expected[chain], length,
               inverted ? "yes" : "no", mismatches, verdict);
    end

    if (failures == 0)
      $display("scan shift: pass");
    else
      $display("scan shift: FAIL");
  endtask

endmodule
