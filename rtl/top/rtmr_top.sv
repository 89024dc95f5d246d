// =============================================================================
// rtmr_top.sv - four-port retimer top with shared sideband logic
// =============================================================================

module rtmr_top
  import rtmr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        p0_h0_rx_clk,
  input  logic        p0_h0_rx_rst_n,
  input  logic [19:0] p0_h0_rx_data,
  input  logic        p0_h0_rx_valid,
  output logic [19:0] p0_h0_tx_data,
  output logic        p0_h0_tx_valid,
  input  logic        p0_h1_rx_clk,
  input  logic        p0_h1_rx_rst_n,
  input  logic [19:0] p0_h1_rx_data,
  input  logic        p0_h1_rx_valid,
  output logic [19:0] p0_h1_tx_data,
  output logic        p0_h1_tx_valid,
  input  logic        p0_d0_rx_clk,
  input  logic        p0_d0_rx_rst_n,
  input  logic [19:0] p0_d0_rx_data,
  input  logic        p0_d0_rx_valid,
  output logic [19:0] p0_d0_tx_data,
  output logic        p0_d0_tx_valid,
  input  logic        p0_d1_rx_clk,
  input  logic        p0_d1_rx_rst_n,
  input  logic [19:0] p0_d1_rx_data,
  input  logic        p0_d1_rx_valid,
  output logic [19:0] p0_d1_tx_data,
  output logic        p0_d1_tx_valid,
  input  logic        p1_h0_rx_clk,
  input  logic        p1_h0_rx_rst_n,
  input  logic [19:0] p1_h0_rx_data,
  input  logic        p1_h0_rx_valid,
  output logic [19:0] p1_h0_tx_data,
  output logic        p1_h0_tx_valid,
  input  logic        p1_h1_rx_clk,
  input  logic        p1_h1_rx_rst_n,
  input  logic [19:0] p1_h1_rx_data,
  input  logic        p1_h1_rx_valid,
  output logic [19:0] p1_h1_tx_data,
  output logic        p1_h1_tx_valid,
  input  logic        p1_d0_rx_clk,
  input  logic        p1_d0_rx_rst_n,
  input  logic [19:0] p1_d0_rx_data,
  input  logic        p1_d0_rx_valid,
  output logic [19:0] p1_d0_tx_data,
  output logic        p1_d0_tx_valid,
  input  logic        p1_d1_rx_clk,
  input  logic        p1_d1_rx_rst_n,
  input  logic [19:0] p1_d1_rx_data,
  input  logic        p1_d1_rx_valid,
  output logic [19:0] p1_d1_tx_data,
  output logic        p1_d1_tx_valid,
  input  logic        p2_h0_rx_clk,
  input  logic        p2_h0_rx_rst_n,
  input  logic [19:0] p2_h0_rx_data,
  input  logic        p2_h0_rx_valid,
  output logic [19:0] p2_h0_tx_data,
  output logic        p2_h0_tx_valid,
  input  logic        p2_h1_rx_clk,
  input  logic        p2_h1_rx_rst_n,
  input  logic [19:0] p2_h1_rx_data,
  input  logic        p2_h1_rx_valid,
  output logic [19:0] p2_h1_tx_data,
  output logic        p2_h1_tx_valid,
  input  logic        p2_d0_rx_clk,
  input  logic        p2_d0_rx_rst_n,
  input  logic [19:0] p2_d0_rx_data,
  input  logic        p2_d0_rx_valid,
  output logic [19:0] p2_d0_tx_data,
  output logic        p2_d0_tx_valid,
  input  logic        p2_d1_rx_clk,
  input  logic        p2_d1_rx_rst_n,
  input  logic [19:0] p2_d1_rx_data,
  input  logic        p2_d1_rx_valid,
  output logic [19:0] p2_d1_tx_data,
  output logic        p2_d1_tx_valid,
  input  logic        p3_h0_rx_clk,
  input  logic        p3_h0_rx_rst_n,
  input  logic [19:0] p3_h0_rx_data,
  input  logic        p3_h0_rx_valid,
  output logic [19:0] p3_h0_tx_data,
  output logic        p3_h0_tx_valid,
  input  logic        p3_h1_rx_clk,
  input  logic        p3_h1_rx_rst_n,
  input  logic [19:0] p3_h1_rx_data,
  input  logic        p3_h1_rx_valid,
  output logic [19:0] p3_h1_tx_data,
  output logic        p3_h1_tx_valid,
  input  logic        p3_d0_rx_clk,
  input  logic        p3_d0_rx_rst_n,
  input  logic [19:0] p3_d0_rx_data,
  input  logic        p3_d0_rx_valid,
  output logic [19:0] p3_d0_tx_data,
  output logic        p3_d0_tx_valid,
  input  logic        p3_d1_rx_clk,
  input  logic        p3_d1_rx_rst_n,
  input  logic [19:0] p3_d1_rx_data,
  input  logic        p3_d1_rx_valid,
  output logic [19:0] p3_d1_tx_data,
  output logic        p3_d1_tx_valid,
  input  logic        p0_sbh_rx,
  output logic        p0_sbh_tx,
  input  logic        p0_sbd_rx,
  output logic        p0_sbd_tx,
  input  logic        p1_sbh_rx,
  output logic        p1_sbh_tx,
  input  logic        p1_sbd_rx,
  output logic        p1_sbd_tx,
  input  logic        p2_sbh_rx,
  output logic        p2_sbh_tx,
  input  logic        p2_sbd_rx,
  output logic        p2_sbd_tx,
  input  logic        p3_sbh_rx,
  output logic        p3_sbh_tx,
  input  logic        p3_sbd_rx,
  output logic        p3_sbd_tx,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic [38:0] scan_in,
  output logic [38:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_sync_rst_n;

  rtmr_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partitions and register ring
  // ---------------------------------------------------------------------------

  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_valid;
  logic [3:0][31:0] link_up_data;
  logic [3:0]       link_up_valid;
  logic [3:0]       link_up_ready;
  logic [3:0][31:0] link_dn_data;
  logic [3:0]       link_dn_valid;
  logic [3:0]       link_dn_ready;

  // The chains of the top's own logic (36 to 38) are stitched by scan insertion
  assign scan_out[38:36] = '0;

  rtmr_port u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .h0_rx_clk      (p0_h0_rx_clk),
    .h0_rx_rst_n    (p0_h0_rx_rst_n),
    .h0_rx_data     (p0_h0_rx_data),
    .h0_rx_valid    (p0_h0_rx_valid),
    .h0_tx_data     (p0_h0_tx_data),
    .h0_tx_valid    (p0_h0_tx_valid),
    .h1_rx_clk      (p0_h1_rx_clk),
    .h1_rx_rst_n    (p0_h1_rx_rst_n),
    .h1_rx_data     (p0_h1_rx_data),
    .h1_rx_valid    (p0_h1_rx_valid),
    .h1_tx_data     (p0_h1_tx_data),
    .h1_tx_valid    (p0_h1_tx_valid),
    .d0_rx_clk      (p0_d0_rx_clk),
    .d0_rx_rst_n    (p0_d0_rx_rst_n),
    .d0_rx_data     (p0_d0_rx_data),
    .d0_rx_valid    (p0_d0_rx_valid),
    .d0_tx_data     (p0_d0_tx_data),
    .d0_tx_valid    (p0_d0_tx_valid),
    .d1_rx_clk      (p0_d1_rx_clk),
    .d1_rx_rst_n    (p0_d1_rx_rst_n),
    .d1_rx_data     (p0_d1_rx_data),
    .d1_rx_valid    (p0_d1_rx_valid),
    .d1_tx_data     (p0_d1_tx_data),
    .d1_tx_valid    (p0_d1_tx_valid),
    .link_up_data   (link_up_data[0]),
    .link_up_valid  (link_up_valid[0]),
    .link_up_ready  (link_up_ready[0]),
    .link_dn_data   (link_dn_data[0]),
    .link_dn_valid  (link_dn_valid[0]),
    .link_dn_ready  (link_dn_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_out[8:0])
  );

  rtmr_port u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .h0_rx_clk      (p1_h0_rx_clk),
    .h0_rx_rst_n    (p1_h0_rx_rst_n),
    .h0_rx_data     (p1_h0_rx_data),
    .h0_rx_valid    (p1_h0_rx_valid),
    .h0_tx_data     (p1_h0_tx_data),
    .h0_tx_valid    (p1_h0_tx_valid),
    .h1_rx_clk      (p1_h1_rx_clk),
    .h1_rx_rst_n    (p1_h1_rx_rst_n),
    .h1_rx_data     (p1_h1_rx_data),
    .h1_rx_valid    (p1_h1_rx_valid),
    .h1_tx_data     (p1_h1_tx_data),
    .h1_tx_valid    (p1_h1_tx_valid),
    .d0_rx_clk      (p1_d0_rx_clk),
    .d0_rx_rst_n    (p1_d0_rx_rst_n),
    .d0_rx_data     (p1_d0_rx_data),
    .d0_rx_valid    (p1_d0_rx_valid),
    .d0_tx_data     (p1_d0_tx_data),
    .d0_tx_valid    (p1_d0_tx_valid),
    .d1_rx_clk      (p1_d1_rx_clk),
    .d1_rx_rst_n    (p1_d1_rx_rst_n),
    .d1_rx_data     (p1_d1_rx_data),
    .d1_rx_valid    (p1_d1_rx_valid),
    .d1_tx_data     (p1_d1_tx_data),
    .d1_tx_valid    (p1_d1_tx_valid),
    .link_up_data   (link_up_data[1]),
    .link_up_valid  (link_up_valid[1]),
    .link_up_ready  (link_up_ready[1]),
    .link_dn_data   (link_dn_data[1]),
    .link_dn_valid  (link_dn_valid[1]),
    .link_dn_ready  (link_dn_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:9]),
    .scan_out       (scan_out[17:9])
  );

  rtmr_port u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .h0_rx_clk      (p2_h0_rx_clk),
    .h0_rx_rst_n    (p2_h0_rx_rst_n),
    .h0_rx_data     (p2_h0_rx_data),
    .h0_rx_valid    (p2_h0_rx_valid),
    .h0_tx_data     (p2_h0_tx_data),
    .h0_tx_valid    (p2_h0_tx_valid),
    .h1_rx_clk      (p2_h1_rx_clk),
    .h1_rx_rst_n    (p2_h1_rx_rst_n),
    .h1_rx_data     (p2_h1_rx_data),
    .h1_rx_valid    (p2_h1_rx_valid),
    .h1_tx_data     (p2_h1_tx_data),
    .h1_tx_valid    (p2_h1_tx_valid),
    .d0_rx_clk      (p2_d0_rx_clk),
    .d0_rx_rst_n    (p2_d0_rx_rst_n),
    .d0_rx_data     (p2_d0_rx_data),
    .d0_rx_valid    (p2_d0_rx_valid),
    .d0_tx_data     (p2_d0_tx_data),
    .d0_tx_valid    (p2_d0_tx_valid),
    .d1_rx_clk      (p2_d1_rx_clk),
    .d1_rx_rst_n    (p2_d1_rx_rst_n),
    .d1_rx_data     (p2_d1_rx_data),
    .d1_rx_valid    (p2_d1_rx_valid),
    .d1_tx_data     (p2_d1_tx_data),
    .d1_tx_valid    (p2_d1_tx_valid),
    .link_up_data   (link_up_data[2]),
    .link_up_valid  (link_up_valid[2]),
    .link_up_ready  (link_up_ready[2]),
    .link_dn_data   (link_dn_data[2]),
    .link_dn_valid  (link_dn_valid[2]),
    .link_dn_ready  (link_dn_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[26:18]),
    .scan_out       (scan_out[26:18])
  );

  rtmr_port u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .h0_rx_clk      (p3_h0_rx_clk),
    .h0_rx_rst_n    (p3_h0_rx_rst_n),
    .h0_rx_data     (p3_h0_rx_data),
    .h0_rx_valid    (p3_h0_rx_valid),
    .h0_tx_data     (p3_h0_tx_data),
    .h0_tx_valid    (p3_h0_tx_valid),
    .h1_rx_clk      (p3_h1_rx_clk),
    .h1_rx_rst_n    (p3_h1_rx_rst_n),
    .h1_rx_data     (p3_h1_rx_data),
    .h1_rx_valid    (p3_h1_rx_valid),
    .h1_tx_data     (p3_h1_tx_data),
    .h1_tx_valid    (p3_h1_tx_valid),
    .d0_rx_clk      (p3_d0_rx_clk),
    .d0_rx_rst_n    (p3_d0_rx_rst_n),
    .d0_rx_data     (p3_d0_rx_data),
    .d0_rx_valid    (p3_d0_rx_valid),
    .d0_tx_data     (p3_d0_tx_data),
    .d0_tx_valid    (p3_d0_tx_valid),
    .d1_rx_clk      (p3_d1_rx_clk),
    .d1_rx_rst_n    (p3_d1_rx_rst_n),
    .d1_rx_data     (p3_d1_rx_data),
    .d1_rx_valid    (p3_d1_rx_valid),
    .d1_tx_data     (p3_d1_tx_data),
    .d1_tx_valid    (p3_d1_tx_valid),
    .link_up_data   (link_up_data[3]),
    .link_up_valid  (link_up_valid[3]),
    .link_up_ready  (link_up_ready[3]),
    .link_dn_data   (link_dn_data[3]),
    .link_dn_valid  (link_dn_valid[3]),
    .link_dn_ready  (link_dn_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:27]),
    .scan_out       (scan_out[35:27])
  );

  assign ring_out_data  = ring_data[4];
  assign ring_out_valid = ring_valid[4];

  // ---------------------------------------------------------------------------
  // Link ends and sideband engines
  // ---------------------------------------------------------------------------

  logic [15:0]      sb_divisor;
  logic [3:0]       sbh_rx;
  logic [3:0]       sbh_tx;
  logic [3:0]       sbd_rx;
  logic [3:0]       sbd_tx;
  logic [3:0][31:0] command_data;
  logic [3:0]       command_valid;
  logic [3:0]       command_ready;
  logic [3:0][31:0] status_data;
  logic [3:0]       status_valid;
  logic [3:0]       rs_request;
  logic [3:0]       rs_write;
  logic [3:0][5:0]  rs_address;
  logic [3:0][31:0] rs_write_data;
  logic [3:0]       rs_grant;
  logic [3:0]       rs_read_valid;
  logic [31:0]      rs_read_data;
  logic [3:0]       link_event_valid;
  logic [3:0][7:0]  link_event_code;
  logic [3:0][11:0] link_event_data;
  logic [3:0]       sideband_event_valid;
  logic [3:0][7:0]  sideband_event_code;
  logic [3:0][11:0] sideband_event_data;

  assign sbh_rx = {p3_sbh_rx, p2_sbh_rx, p1_sbh_rx, p0_sbh_rx};
  assign sbd_rx = {p3_sbd_rx, p2_sbd_rx, p1_sbd_rx, p0_sbd_rx};

  assign {p3_sbh_tx, p2_sbh_tx, p1_sbh_tx, p0_sbh_tx} = sbh_tx;
  assign {p3_sbd_tx, p2_sbd_tx, p1_sbd_tx, p0_sbd_tx} = sbd_tx;

  rtmr_top_link #(
    .SEND_FIXED_MASK  (LDN_FIXED_MASK),
    .SEND_FIXED_VALUE (LDN_FIXED_VALUE)
  ) u_link0 (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .send_data     (command_data[0]),
    .send_valid    (command_valid[0]),
    .send_ready    (command_ready[0]),
    .receive_data  (status_data[0]),
    .receive_valid (status_valid[0]),
    .receive_ready (1'b1),
    .out_data      (link_dn_data[0]),
    .out_valid     (link_dn_valid[0]),
    .out_ready     (link_dn_ready[0]),
    .in_data       (link_up_data[0]),
    .in_valid      (link_up_valid[0]),
    .in_ready      (link_up_ready[0])
  );

  rtmr_sideband u_sideband0 (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .divisor            (sb_divisor),
    .sbh_rx             (sbh_rx[0]),
    .sbh_tx             (sbh_tx[0]),
    .sbd_rx             (sbd_rx[0]),
    .sbd_tx             (sbd_tx[0]),
    .rs_request         (rs_request[0]),
    .rs_write           (rs_write[0]),
    .rs_address         (rs_address[0]),
    .rs_write_data      (rs_write_data[0]),
    .rs_grant           (rs_grant[0]),
    .rs_read_valid      (rs_read_valid[0]),
    .rs_read_data       (rs_read_data),
    .link_send_valid    (command_valid[0]),
    .link_send_data     (command_data[0]),
    .link_send_ready    (command_ready[0]),
    .link_receive_valid (status_valid[0]),
    .link_receive_data  (status_data[0]),
    .event_valid        (sideband_event_valid[0]),
    .event_code         (sideband_event_code[0]),
    .event_data         (sideband_event_data[0])
  );

  rtmr_top_link #(
    .SEND_FIXED_MASK  (LDN_FIXED_MASK),
    .SEND_FIXED_VALUE (LDN_FIXED_VALUE)
  ) u_link1 (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .send_data     (command_data[1]),
    .send_valid    (command_valid[1]),
    .send_ready    (command_ready[1]),
    .receive_data  (status_data[1]),
    .receive_valid (status_valid[1]),
    .receive_ready (1'b1),
    .out_data      (link_dn_data[1]),
    .out_valid     (link_dn_valid[1]),
    .out_ready     (link_dn_ready[1]),
    .in_data       (link_up_data[1]),
    .in_valid      (link_up_valid[1]),
    .in_ready      (link_up_ready[1])
  );

  rtmr_sideband u_sideband1 (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .divisor            (sb_divisor),
    .sbh_rx             (sbh_rx[1]),
    .sbh_tx             (sbh_tx[1]),
    .sbd_rx             (sbd_rx[1]),
    .sbd_tx             (sbd_tx[1]),
    .rs_request         (rs_request[1]),
    .rs_write           (rs_write[1]),
    .rs_address         (rs_address[1]),
    .rs_write_data      (rs_write_data[1]),
    .rs_grant           (rs_grant[1]),
    .rs_read_valid      (rs_read_valid[1]),
    .rs_read_data       (rs_read_data),
    .link_send_valid    (command_valid[1]),
    .link_send_data     (command_data[1]),
    .link_send_ready    (command_ready[1]),
    .link_receive_valid (status_valid[1]),
    .link_receive_data  (status_data[1]),
    .event_valid        (sideband_event_valid[1]),
    .event_code         (sideband_event_code[1]),
    .event_data         (sideband_event_data[1])
  );

  rtmr_top_link #(
    .SEND_FIXED_MASK  (LDN_FIXED_MASK),
    .SEND_FIXED_VALUE (LDN_FIXED_VALUE)
  ) u_link2 (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .send_data     (command_data[2]),
    .send_valid    (command_valid[2]),
    .send_ready    (command_ready[2]),
    .receive_data  (status_data[2]),
    .receive_valid (status_valid[2]),
    .receive_ready (1'b1),
    .out_data      (link_dn_data[2]),
    .out_valid     (link_dn_valid[2]),
    .out_ready     (link_dn_ready[2]),
    .in_data       (link_up_data[2]),
    .in_valid      (link_up_valid[2]),
    .in_ready      (link_up_ready[2])
  );

  rtmr_sideband u_sideband2 (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .divisor            (sb_divisor),
    .sbh_rx             (sbh_rx[2]),
    .sbh_tx             (sbh_tx[2]),
    .sbd_rx             (sbd_rx[2]),
    .sbd_tx             (sbd_tx[2]),
    .rs_request         (rs_request[2]),
    .rs_write           (rs_write[2]),
    .rs_address         (rs_address[2]),
    .rs_write_data      (rs_write_data[2]),
    .rs_grant           (rs_grant[2]),
    .rs_read_valid      (rs_read_valid[2]),
    .rs_read_data       (rs_read_data),
    .link_send_valid    (command_valid[2]),
    .link_send_data     (command_data[2]),
    .link_send_ready    (command_ready[2]),
    .link_receive_valid (status_valid[2]),
    .link_receive_data  (status_data[2]),
    .event_valid        (sideband_event_valid[2]),
    .event_code         (sideband_event_code[2]),
    .event_data         (sideband_event_data[2])
  );

  rtmr_top_link #(
    .SEND_FIXED_MASK  (LDN_FIXED_MASK),
    .SEND_FIXED_VALUE (LDN_FIXED_VALUE)
  ) u_link3 (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .send_data     (command_data[3]),
    .send_valid    (command_valid[3]),
    .send_ready    (command_ready[3]),
    .receive_data  (status_data[3]),
    .receive_valid (status_valid[3]),
    .receive_ready (1'b1),
    .out_data      (link_dn_data[3]),
    .out_valid     (link_dn_valid[3]),
    .out_ready     (link_dn_ready[3]),
    .in_data       (link_up_data[3]),
    .in_valid      (link_up_valid[3]),
    .in_ready      (link_up_ready[3])
  );

  rtmr_sideband u_sideband3 (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .divisor            (sb_divisor),
    .sbh_rx             (sbh_rx[3]),
    .sbh_tx             (sbh_tx[3]),
    .sbd_rx             (sbd_rx[3]),
    .sbd_tx             (sbd_tx[3]),
    .rs_request         (rs_request[3]),
    .rs_write           (rs_write[3]),
    .rs_address         (rs_address[3]),
    .rs_write_data      (rs_write_data[3]),
    .rs_grant           (rs_grant[3]),
    .rs_read_valid      (rs_read_valid[3]),
    .rs_read_data       (rs_read_data),
    .link_send_valid    (command_valid[3]),
    .link_send_data     (command_data[3]),
    .link_send_ready    (command_ready[3]),
    .link_receive_valid (status_valid[3]),
    .link_receive_data  (status_data[3]),
    .event_valid        (sideband_event_valid[3]),
    .event_code         (sideband_event_code[3]),
    .event_data         (sideband_event_data[3])
  );

  // Link events are logged with the lane above the low data byte
  for (genvar n = 0; n < 4; n++) begin : g_link_event
    assign link_event_valid[n] = status_valid[n] && (status_data[n][31:28] == LUP_EVENT);
    assign link_event_code[n]  = status_data[n][27:20];
    assign link_event_data[n]  = {status_data[n][19:16], status_data[n][7:0]};
  end

  // ---------------------------------------------------------------------------
  // Register space, event log and ring entry
  // ---------------------------------------------------------------------------

  logic        ring_rs_request;
  logic        ring_rs_write;
  logic [7:0]  ring_rs_address;
  logic [31:0] ring_rs_write_data;
  logic        ring_rs_grant;
  logic        ring_rs_read_valid;
  logic        log_read_request;
  logic [7:0]  log_read_address;
  logic        log_read_done;
  logic [63:0] log_read_data;
  logic [15:0] log_count;
  logic [15:0] log_dropped;
  logic [39:0] timestamp;

  rtmr_regspace u_regspace (
    .clk               (core_clk),
    .rst_n             (core_sync_rst_n),
    .ring_request      (ring_rs_request),
    .ring_write        (ring_rs_write),
    .ring_address      (ring_rs_address),
    .ring_write_data   (ring_rs_write_data),
    .ring_grant        (ring_rs_grant),
    .ring_read_valid   (ring_rs_read_valid),
    .engine_request    (rs_request),
    .engine_write      (rs_write),
    .engine_address    (rs_address),
    .engine_write_data (rs_write_data),
    .engine_grant      (rs_grant),
    .engine_read_valid (rs_read_valid),
    .read_data         (rs_read_data)
  );

  rtmr_event_log u_event_log (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .source_valid ({sideband_event_valid, link_event_valid}),
    .source_code  ({sideband_event_code, link_event_code}),
    .source_data  ({sideband_event_data, link_event_data}),
    .read_request (log_read_request),
    .read_address (log_read_address),
    .read_done    (log_read_done),
    .read_data    (log_read_data),
    .log_count    (log_count),
    .log_dropped  (log_dropped),
    .timestamp    (timestamp)
  );

  rtmr_ring_entry u_ring_entry (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_data[0]),
    .ring_out_valid   (ring_valid[0]),
    .sb_divisor       (sb_divisor),
    .log_read_request (log_read_request),
    .log_read_address (log_read_address),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data),
    .log_count        (log_count),
    .log_dropped      (log_dropped),
    .timestamp        (timestamp[31:0]),
    .rs_request       (ring_rs_request),
    .rs_write         (ring_rs_write),
    .rs_address       (ring_rs_address),
    .rs_write_data    (ring_rs_write_data),
    .rs_grant         (ring_rs_grant),
    .rs_read_valid    (ring_rs_read_valid),
    .rs_read_data     (rs_read_data)
  );

endmodule
