// =============================================================================
// rtmr_port.sv - one USB4 port partition, four lanes
// =============================================================================

module rtmr_port
  import rtmr_pkg::*;
#(
  parameter int TX_REALIGN_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        h0_rx_clk,
  input  logic        h0_rx_rst_n,
  input  logic [19:0] h0_rx_data,
  input  logic        h0_rx_valid,
  output logic [19:0] h0_tx_data,
  output logic        h0_tx_valid,
  input  logic        h1_rx_clk,
  input  logic        h1_rx_rst_n,
  input  logic [19:0] h1_rx_data,
  input  logic        h1_rx_valid,
  output logic [19:0] h1_tx_data,
  output logic        h1_tx_valid,
  input  logic        d0_rx_clk,
  input  logic        d0_rx_rst_n,
  input  logic [19:0] d0_rx_data,
  input  logic        d0_rx_valid,
  output logic [19:0] d0_tx_data,
  output logic        d0_tx_valid,
  input  logic        d1_rx_clk,
  input  logic        d1_rx_rst_n,
  input  logic [19:0] d1_rx_data,
  input  logic        d1_rx_valid,
  output logic [19:0] d1_tx_data,
  output logic        d1_tx_valid,
  output logic [31:0] link_up_data,
  output logic        link_up_valid,
  input  logic        link_up_ready,
  input  logic [31:0] link_dn_data,
  input  logic        link_dn_valid,
  output logic        link_dn_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched by scan insertion
  assign scan_out = '0;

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
  // Lane pins by lane index
  // ---------------------------------------------------------------------------

  // Lanes 0 and 1 run host to device, lanes 2 and 3 device to host
  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0][19:0] rx_data;
  logic [3:0]       rx_valid;
  logic [3:0][19:0] tx_data;
  logic [3:0]       tx_valid;

  assign rx_clk   = {d1_rx_clk,   d0_rx_clk,   h1_rx_clk,   h0_rx_clk};
  assign rx_rst_n = {d1_rx_rst_n, d0_rx_rst_n, h1_rx_rst_n, h0_rx_rst_n};
  assign rx_data  = {d1_rx_data,  d0_rx_data,  h1_rx_data,  h0_rx_data};
  assign rx_valid = {d1_rx_valid, d0_rx_valid, h1_rx_valid, h0_rx_valid};

  assign d0_tx_data  = tx_data[0];
  assign d0_tx_valid = tx_valid[0];
  assign d1_tx_data  = tx_data[1];
  assign d1_tx_valid = tx_valid[1];
  assign h0_tx_data  = tx_data[2];
  assign h0_tx_valid = tx_valid[2];
  assign h1_tx_data  = tx_data[3];
  assign h1_tx_valid = tx_valid[3];

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  logic [1:0]       link_state;
  logic [1:0]       link_rate;
  logic [1:0]       prbs_pattern;
  logic             tx_enable;
  logic             compliance;
  logic             compliance_restart;
  logic             cadence_run;
  logic [3:0][1:0]  tx_source;
  logic             lane_align_enable;
  logic [5:0]       eb_low;
  logic [5:0]       eb_high;
  logic [5:0]       eb_start;

  logic [1:0][7:0]  slot_ahead;
  logic [3:0][1:0]  adjust;
  logic [3:0]       adjust_arm;
  logic [1:0]       direction_paired;
  logic [3:0]       prbs_clear;

  logic [3:0]       lane_reset;
  logic [3:0]       locked;
  logic [3:0]       read_running;
  logic [3:0][6:0]  fill;
  logic [3:0]       os_pass;
  logic [3:0][1:0]  os_pass_action;
  logic [3:0]       ts2_event;
  logic [3:0][7:0]  skip_count;
  logic [3:0]       overflow_event;
  logic [3:0]       underrun_event;
  logic [3:0][31:0] prbs_errors;
  logic [3:0][6:0]  write_symbol;
  logic [3:0][6:0]  tx_head;
  logic [3:0][3:0]  tx_head_dibit;
  logic [3:0]       steady;
  logic [3:0]       minimum;
  logic [3:0]       armed_remove;
  logic [3:0]       withhold_removal;
  logic [1:0]       insert_instead;
  logic [3:0]       min_count;
  logic [3:0]       min_count_clear;

  // ---------------------------------------------------------------------------
  // Transmit cadence and lane alignment, one per direction
  // ---------------------------------------------------------------------------

  for (genvar direction = 0; direction < 2; direction++) begin : g_direction
    rtmr_cadence u_cadence (
      .clk        (core_clk),
      .rst_n      (core_sync_rst_n),
      .run        (cadence_run),
      .rate       (link_rate),
      .slot_ahead (slot_ahead[direction])
    );

    rtmr_lane_align u_lane_align (
      .clk              (core_clk),
      .rst_n            (core_sync_rst_n),
      .enable           (lane_align_enable),
      .rate             (link_rate),
      .eb_low           (eb_low),
      .eb_high          (eb_high),
      .lane_reset       (lane_reset[2*direction +: 2]),
      .locked           (locked[2*direction +: 2]),
      .read_running     (read_running[2*direction +: 2]),
      .fill             (fill[2*direction +: 2]),
      .os_pass          (os_pass[2*direction +: 2]),
      .os_pass_action   (os_pass_action[2*direction +: 2]),
      .minimum          (minimum[2*direction +: 2]),
      .armed_remove     (armed_remove[2*direction +: 2]),
      .adjust           (adjust[2*direction +: 2]),
      .adjust_arm       (adjust_arm[2*direction +: 2]),
      .withhold_removal (withhold_removal[2*direction +: 2]),
      .insert_instead   (insert_instead[direction]),
      .paired           (direction_paired[direction])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane datapaths
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rtmr_lane #(
      .TX_REALIGN_DEPTH (TX_REALIGN_DEPTH)
    ) u_lane (
      .rx_clk                (rx_clk[lane]),
      .rx_rst_n              (rx_rst_n[lane]),
      .rx_data               (rx_data[lane]),
      .rx_valid              (rx_valid[lane]),
      .core_clk              (core_clk),
      .core_rst_n            (core_rst_n),
      .scan_en               (scan_en),
      .slot_ahead            (slot_ahead[lane / 2]),
      .rate                  (link_rate),
      .tx_source             (tx_source[lane]),
      .tx_enable             (tx_enable),
      .compliance            (compliance),
      .compliance_restart    (compliance_restart),
      .prbs_pattern          (prbs_pattern),
      .eb_start              (eb_start),
      .adjust                (adjust[lane]),
      .adjust_arm            (adjust_arm[lane]),
      .prbs_clear            (prbs_clear[lane]),
      .lane_second           (1'(lane % 2)),
      .partner_running       (read_running[lane ^ 1]),
      .partner_fill          (fill[lane ^ 1]),
      .partner_symbol        (write_symbol[lane ^ 1]),
      .partner_tx_head       (tx_head[lane ^ 1]),
      .partner_tx_head_dibit (tx_head_dibit[lane ^ 1]),
      .partner_steady        (steady[lane ^ 1]),
      .withhold_removal      (withhold_removal[lane]),
      .insert_instead        (insert_instead[lane / 2]),
      .min_count_clear       (min_count_clear[lane]),
      .tx_data               (tx_data[lane]),
      .tx_valid              (tx_valid[lane]),
      .lane_reset            (lane_reset[lane]),
      .locked                (locked[lane]),
      .read_running          (read_running[lane]),
      .fill                  (fill[lane]),
      .os_pass               (os_pass[lane]),
      .os_pass_action        (os_pass_action[lane]),
      .ts1_event             (),
      .ts2_event             (ts2_event[lane]),
      .slos_event            (),
      .skip_count            (skip_count[lane]),
      .overflow_event        (overflow_event[lane]),
      .underrun_event        (underrun_event[lane]),
      .prbs_errors           (prbs_errors[lane]),
      .symbol                (write_symbol[lane]),
      .tx_head               (tx_head[lane]),
      .tx_head_dibit         (tx_head_dibit[lane]),
      .steady                (steady[lane]),
      .minimum               (minimum[lane]),
      .armed_remove          (armed_remove[lane]),
      .min_count             (min_count[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Link training and top link
  // ---------------------------------------------------------------------------

  logic [31:0] command_data;
  logic        command_valid;
  logic        command_ready;
  logic [31:0] event_data;
  logic        event_valid;
  logic        event_ready;

  rtmr_link_train u_link_train (
    .clk                 (core_clk),
    .rst_n               (core_sync_rst_n),
    .command_data        (command_data),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .event_data          (event_data),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .lane_locked         (locked),
    .lane_ts2_event      (ts2_event),
    .lane_overflow_event (overflow_event),
    .lane_underrun_event (underrun_event),
    .state               (link_state),
    .rate                (link_rate),
    .prbs_pattern        (prbs_pattern),
    .tx_enable           (tx_enable),
    .compliance          (compliance),
    .compliance_restart  (compliance_restart),
    .cadence_run         (cadence_run),
    .tx_source           (tx_source)
  );

  rtmr_top_link #(
    .SEND_FIXED_MASK  (LUP_FIXED_MASK),
    .SEND_FIXED_VALUE (LUP_FIXED_VALUE)
  ) u_top_link (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .send_data     (event_data),
    .send_valid    (event_valid),
    .send_ready    (event_ready),
    .receive_data  (command_data),
    .receive_valid (command_valid),
    .receive_ready (command_ready),
    .out_data      (link_up_data),
    .out_valid     (link_up_valid),
    .out_ready     (link_up_ready),
    .in_data       (link_dn_data),
    .in_valid      (link_dn_valid),
    .in_ready      (link_dn_ready)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  rtmr_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .lane_align_enable    (lane_align_enable),
    .eb_low               (eb_low),
    .eb_high              (eb_high),
    .eb_start             (eb_start),
    .link_state           (link_state),
    .link_rate            (link_rate),
    .link_prbs_pattern    (prbs_pattern),
    .lane_locked          (locked),
    .lane_paired          ({{2{direction_paired[1]}}, {2{direction_paired[0]}}}),
    .lane_fill            (fill),
    .lane_skip_count      (skip_count),
    .lane_overflow_event  (overflow_event),
    .lane_underrun_event  (underrun_event),
    .lane_os_pass         (os_pass),
    .lane_os_pass_action  (os_pass_action),
    .lane_prbs_errors     (prbs_errors),
    .lane_min_count       (min_count),
    .lane_prbs_clear      (prbs_clear),
    .lane_min_count_clear (min_count_clear)
  );

endmodule
