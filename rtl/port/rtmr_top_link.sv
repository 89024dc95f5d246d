// =============================================================================
// rtmr_top_link.sv - one end of the partition to top link
// =============================================================================

module rtmr_top_link #(
  parameter logic [31:0] SEND_FIXED_MASK  = '0,
  parameter logic [31:0] SEND_FIXED_VALUE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] send_data,
  input  logic        send_valid,
  output logic        send_ready,
  output logic [31:0] receive_data,
  output logic        receive_valid,
  input  logic        receive_ready,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready
);

  rtmr_link_tx #(
    .FIXED_MASK  (SEND_FIXED_MASK),
    .FIXED_VALUE (SEND_FIXED_VALUE)
  ) u_link_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .data       (send_data),
    .valid      (send_valid),
    .ready      (send_ready),
    .link_data  (out_data),
    .link_valid (out_valid),
    .link_ready (out_ready)
  );

  rtmr_link_rx u_link_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_data  (in_data),
    .link_valid (in_valid),
    .link_ready (in_ready),
    .data       (receive_data),
    .valid      (receive_valid),
    .ready      (receive_ready)
  );

endmodule
