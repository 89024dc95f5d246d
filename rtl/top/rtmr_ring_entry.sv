// =============================================================================
// rtmr_ring_entry.sv - register ring entry node of the top
// =============================================================================

module rtmr_ring_entry (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [15:0] sb_divisor,

  // Event log
  output logic        log_read_request,
  output logic [7:0]  log_read_address,
  input  logic        log_read_done,
  input  logic [63:0] log_read_data,
  input  logic [15:0] log_count,
  input  logic [15:0] log_dropped,
  input  logic [31:0] timestamp,

  // Register space
  output logic        rs_request,
  output logic        rs_write,
  output logic [7:0]  rs_address,
  output logic [31:0] rs_write_data,
  input  logic        rs_grant,
  input  logic        rs_read_valid,
  input  logic [31:0] rs_read_data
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

  rtmr_ring_hop u_hop (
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

  rtmr_top_regs u_regs (
    .clk              (core_clk),
    .rst_n            (!core_reset),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .reg_refused      (reg_refused),
    .sb_divisor       (sb_divisor),
    .log_read_request (log_read_request),
    .log_read_address (log_read_address),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data),
    .log_count        (log_count),
    .log_dropped      (log_dropped),
    .timestamp        (timestamp),
    .rs_request       (rs_request),
    .rs_write         (rs_write),
    .rs_address       (rs_address),
    .rs_write_data    (rs_write_data),
    .rs_grant         (rs_grant),
    .rs_read_valid    (rs_read_valid),
    .rs_read_data     (rs_read_data)
  );

endmodule
