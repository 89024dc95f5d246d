// =============================================================================
// four_state_core_reset_off.sv - core reset pin never asserted
// =============================================================================

// Included in the four-state testbench of either level. The core reset pin is
// held released from power-up, so the core logic keeps its unknown state and
// the transmit valids and link handshakes must be reported.
initial force core_rst_n = 1'b1;
