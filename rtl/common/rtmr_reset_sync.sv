// =============================================================================
// rtmr_reset_sync.sv - reset synchronizer with synchronous output
// =============================================================================

module rtmr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic output_q;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The output flop has no asynchronous clear, so the reset also asserts on a clock
  // edge. Logic behind it uses synchronous reset, and an asynchronous assertion could
  // clear two flops of one handshake in different cycles.
  always_ff @(posedge clk) begin
    output_q <= stage2_q;
  end

  assign rst_n = output_q;

endmodule
