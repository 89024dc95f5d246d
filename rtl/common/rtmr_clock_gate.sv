// =============================================================================
// rtmr_clock_gate.sv - integrated clock gate, open during reset
// =============================================================================

module rtmr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic in_reset,
  output logic gclk
);

  logic gate_enable;

  // Held open in reset so that synchronous resets reach the gated registers
  assign gate_enable = enable | in_reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
