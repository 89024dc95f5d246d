// =============================================================================
// rtmr_ring_node.sv - partition ring node with its registers
// =============================================================================

module rtmr_ring_node (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,
  output logic             lane_align_enable,
  output logic [5:0]       eb_low,
  output logic [5:0]       eb_high,
  output logic [5:0]       eb_start,
  input  logic [1:0]       link_state,
  input  logic [1:0]       link_rate,
  input  logic [1:0]       link_prbs_pattern,
  input  logic [3:0]       lane_locked,
  input  logic [3:0]       lane_paired,
  input  logic [3:0][6:0]  lane_fill,
  input  logic [3:0][7:0]  lane_skip_count,
  input  logic [3:0]       lane_overflow_event,
  input  logic [3:0]       lane_underrun_event,
  input  logic [3:0]       lane_os_pass,
  input  logic [3:0][1:0]  lane_os_pass_action,
  input  logic [3:0][31:0] lane_prbs_errors,
  input  logic [3:0]       lane_min_count,
  output logic [3:0]       lane_prbs_clear,
  output logic [3:0]       lane_min_count_clear
);

  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        reg_refused;
  logic        core_reset;

  rtmr_ring_hop u_ring_hop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .reg_refused    (reg_refused),
    .core_reset     (core_reset)
  );

  rtmr_port_regs u_port_regs (
    .clk                  (core_clk),
    .rst_n                (!core_reset),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_done             (reg_done),
    .reg_read_data        (reg_read_data),
    .reg_error            (reg_error),
    .reg_refused          (reg_refused),
    .lane_align_enable    (lane_align_enable),
    .eb_low               (eb_low),
    .eb_high              (eb_high),
    .eb_start             (eb_start),
    .link_state           (link_state),
    .link_rate            (link_rate),
    .link_prbs_pattern    (link_prbs_pattern),
    .lane_locked          (lane_locked),
    .lane_paired          (lane_paired),
    .lane_fill            (lane_fill),
    .lane_skip_count      (lane_skip_count),
    .lane_overflow_event  (lane_overflow_event),
    .lane_underrun_event  (lane_underrun_event),
    .lane_os_pass         (lane_os_pass),
    .lane_os_pass_action  (lane_os_pass_action),
    .lane_prbs_errors     (lane_prbs_errors),
    .lane_min_count       (lane_min_count),
    .lane_prbs_clear      (lane_prbs_clear),
    .lane_min_count_clear (lane_min_count_clear)
  );

endmodule
