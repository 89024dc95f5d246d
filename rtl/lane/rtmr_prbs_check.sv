// =============================================================================
// rtmr_prbs_check.sv - PRBS checker with saturating error counter
// =============================================================================

module rtmr_prbs_check
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        clear,
  input  logic [1:0]  pattern,
  input  logic        data_valid,
  input  logic [19:0] data,
  output logic [31:0] errors
);

  localparam logic [1:0] SEED_FIRST  = 2'd0;
  localparam logic [1:0] SEED_SECOND = 2'd1;
  localparam logic [1:0] RUNNING     = 2'd2;

  logic [1:0]  seed_q;
  logic [30:0] history_q;
  logic [19:0] seed_mask;
  logic [50:0] expected;

  logic        data_valid_q;
  logic [19:0] data_q;
  logic [19:0] mismatch_q;
  logic [4:0]  mismatch_count;
  logic [4:0]  mismatch_count_q;
  logic [31:0] errors_q;
  logic [32:0] errors_sum;

  // ---------------------------------------------------------------------------
  // Expected bits
  // ---------------------------------------------------------------------------

  // The first 31 received bits seed the history, which takes one whole word and
  // eleven bits of the next. After that the sequence runs free.
  always_comb begin
    case (seed_q)
      SEED_FIRST:  seed_mask = '1;
      SEED_SECOND: seed_mask = 20'h007FF;
      default:     seed_mask = '0;
    endcase
    for (int i = 0; i < 31; i++)
      expected[i] = history_q[30 - i];
    for (int i = 31; i < 51; i++) begin
      if (seed_mask[i - 31])
        expected[i] = data_q[i - 31];
      else
        case (pattern)
          PRBS7:   expected[i] = expected[i - 6]  ^ expected[i - 7];
          PRBS15:  expected[i] = expected[i - 14] ^ expected[i - 15];
          default: expected[i] = expected[i - 28] ^ expected[i - 31];
        endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_q       <= '0;
    end else begin
      data_valid_q <= data_valid && !restart;
      data_q       <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      seed_q     <= SEED_FIRST;
      history_q  <= '0;
      mismatch_q <= '0;
    end else if (data_valid_q) begin
      if (seed_q == SEED_FIRST)
        seed_q <= SEED_SECOND;
      else
        seed_q <= RUNNING;
      for (int i = 0; i < 31; i++)
        history_q[i] <= expected[50 - i];
      mismatch_q <= (expected[50:31] ^ data_q) & ~seed_mask;
    end else begin
      mismatch_q <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Count
  // ---------------------------------------------------------------------------

  always_comb begin
    mismatch_count = '0;
    for (int i = 0; i < 20; i++)
      mismatch_count = 5'(mismatch_count + 5'(mismatch_q[i]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mismatch_count_q <= '0;
    else
      mismatch_count_q <= mismatch_count;
  end

  assign errors_sum = {1'b0, errors_q} + {28'd0, mismatch_count_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      errors_q <= '0;
    else if (errors_sum[32])
      errors_q <= '1;
    else
      errors_q <= errors_sum[31:0];
  end

  assign errors = errors_q;

endmodule
