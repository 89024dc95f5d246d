// =============================================================================
// scan_shift_port.sv - scan shift of the rtmr_port netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_port;

  localparam real SHIFT_PERIOD = 10.0;

  // Every clock port is driven by the tester's shift clock
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------

  logic [8:0] scan_in;
  logic [8:0] scan_out;

`define SCAN_SHIFT_LANE(S, L) \
    .S``L``_rx_clk   (shift_clk), \
    .S``L``_rx_rst_n (1'b1), \
    .S``L``_rx_data  (20'd0), \
    .S``L``_rx_valid (1'b0), \
    .S``L``_tx_data  (), \
    .S``L``_tx_valid (),

  rtmr_port dut (
    `SCAN_SHIFT_LANE(h, 0)
    `SCAN_SHIFT_LANE(h, 1)
    `SCAN_SHIFT_LANE(d, 0)
    `SCAN_SHIFT_LANE(d, 1)
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .link_up_data   (),
    .link_up_valid  (),
    .link_up_ready  (1'b1),
    .link_dn_data   (32'd0),
    .link_dn_valid  (1'b0),
    .link_dn_ready  (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef SCAN_SHIFT_LANE

  scan_shift_chains #(.CHAINS(9)) u_chains (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
