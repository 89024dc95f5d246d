// =============================================================================
// scan_shift_top.sv - scan shift of the rtmr_top and rtmr_port netlists
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_top;

  localparam real SHIFT_PERIOD = 10.0;

  // Every clock port is driven by the tester's shift clock
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------

  logic [38:0] scan_in;
  logic [38:0] scan_out;

`define SCAN_SHIFT_LANE(N, S, L) \
    .p``N``_``S``L``_rx_clk   (shift_clk), \
    .p``N``_``S``L``_rx_rst_n (1'b1), \
    .p``N``_``S``L``_rx_data  (20'd0), \
    .p``N``_``S``L``_rx_valid (1'b0), \
    .p``N``_``S``L``_tx_data  (), \
    .p``N``_``S``L``_tx_valid (),

`define SCAN_SHIFT_PORT(N) \
    `SCAN_SHIFT_LANE(N, h, 0) \
    `SCAN_SHIFT_LANE(N, h, 1) \
    `SCAN_SHIFT_LANE(N, d, 0) \
    `SCAN_SHIFT_LANE(N, d, 1) \
    .p``N``_sbh_rx (1'b1), \
    .p``N``_sbh_tx (), \
    .p``N``_sbd_rx (1'b1), \
    .p``N``_sbd_tx (),

  rtmr_top dut (
    `SCAN_SHIFT_PORT(0)
    `SCAN_SHIFT_PORT(1)
    `SCAN_SHIFT_PORT(2)
    `SCAN_SHIFT_PORT(3)
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef SCAN_SHIFT_PORT
`undef SCAN_SHIFT_LANE

  scan_shift_chains #(.CHAINS(39)) u_chains (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
