// =============================================================================
// rtmr_link_tx.sv - top link sender, registered data and ready
// =============================================================================

module rtmr_link_tx #(
  parameter logic [31:0] FIXED_MASK  = '0,
  parameter logic [31:0] FIXED_VALUE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic        valid,
  output logic        ready,
  output logic [31:0] link_data,
  output logic        link_valid,
  input  logic        link_ready
);

  logic        ready_seen_q;
  logic        link_valid_q;
  logic [31:0] link_data_q;

  // A word is launched only while the registered ready is high. Every cycle with
  // link_valid high is therefore a transfer, and the receiver never refuses one.
  assign ready = ready_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
      link_valid_q <= 1'b0;
    end else begin
      ready_seen_q <= link_ready;
      link_valid_q <= valid && ready_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && ready_seen_q) begin
      link_data_q <= data;
    end
  end

  assign link_data  = (link_data_q & ~FIXED_MASK) | (FIXED_VALUE & FIXED_MASK);
  assign link_valid = link_valid_q;

endmodule
