// =============================================================================
// rtmr_sync.sv - two-stage synchronizer for one or more bits
// =============================================================================

module rtmr_sync #(
  parameter int         WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= RESET_VALUE;
      sync_stage2_q <= RESET_VALUE;
    end else begin
      sync_stage1_q <= d;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign q = sync_stage2_q;

endmodule
