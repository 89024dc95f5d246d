// =============================================================================
// rtmr_prbs_gen.sv - PRBS7, PRBS15 and PRBS31 transmit pattern
// =============================================================================

module rtmr_prbs_gen
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed,
  input  logic        advance,
  input  logic [1:0]  pattern,
  output logic [19:0] word
);

  logic [30:0] history_q;
  logic [50:0] sequence_bits;
  // sequence_bits[30:0] is the history, oldest first, and bit 31 + i is output bit i.
  always_comb begin
    for (int i = 0; i < 31; i++)
      sequence_bits[i] = history_q[30 - i];
    for (int i = 31; i < 51; i++)
      case (pattern)
        PRBS7:   sequence_bits[i] = sequence_bits[i - 6]  ^ sequence_bits[i - 7];
        PRBS15:  sequence_bits[i] = sequence_bits[i - 14] ^ sequence_bits[i - 15];
        default: sequence_bits[i] = sequence_bits[i - 28] ^ sequence_bits[i - 31];
      endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seed) begin
      history_q <= '1;
    end else if (advance) begin
      for (int i = 0; i < 31; i++)
        history_q[i] <= sequence_bits[50 - i];
    end
  end

  assign word = sequence_bits[50:31];

endmodule
