// =============================================================================
// rtmr_sideband.sv - sideband engine of one port
// =============================================================================

module rtmr_sideband
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] divisor,

  // Sideband lines
  input  logic        sbh_rx,
  output logic        sbh_tx,
  input  logic        sbd_rx,
  output logic        sbd_tx,

  // Register space, the port's own 64 words
  output logic        rs_request,
  output logic        rs_write,
  output logic [5:0]  rs_address,
  output logic [31:0] rs_write_data,
  input  logic        rs_grant,
  input  logic        rs_read_valid,
  input  logic [31:0] rs_read_data,

  // Top link of the port
  output logic        link_send_valid,
  output logic [31:0] link_send_data,
  input  logic        link_send_ready,
  input  logic        link_receive_valid,
  input  logic [31:0] link_receive_data,

  // Event log source
  output logic        event_valid,
  output logic [7:0]  event_code,
  output logic [11:0] event_data
);

  // ---------------------------------------------------------------------------
  // Receive paths
  // ---------------------------------------------------------------------------

  logic        host_byte_valid;
  logic [7:0]  host_byte;
  logic        host_byte_error;
  logic        host_line_idle;
  logic        host_good;
  logic        host_drop;
  logic [7:0]  host_dest;
  logic [7:0]  host_cmd;
  logic [7:0]  host_addr;
  logic [2:0]  host_len;
  logic [31:0] host_data;

  logic        device_byte_valid;
  logic [7:0]  device_byte;
  logic        device_byte_error;
  logic        device_line_idle;
  logic        device_good;
  logic        device_drop;
  logic [7:0]  device_dest;
  logic [7:0]  device_cmd;
  logic [7:0]  device_addr;
  logic [2:0]  device_len;
  logic [31:0] device_data;

  rtmr_sb_uart_rx u_host_uart_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .divisor     (divisor),
    .rx_line     (sbh_rx),
    .byte_valid  (host_byte_valid),
    .byte_data   (host_byte),
    .frame_error (host_byte_error),
    .line_idle   (host_line_idle)
  );

  rtmr_sb_frame_rx u_host_frame_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .byte_valid  (host_byte_valid),
    .byte_data   (host_byte),
    .frame_error (host_byte_error),
    .line_idle   (host_line_idle),
    .frame_good  (host_good),
    .frame_drop  (host_drop),
    .dest        (host_dest),
    .cmd         (host_cmd),
    .addr        (host_addr),
    .len         (host_len),
    .data        (host_data)
  );

  rtmr_sb_uart_rx u_device_uart_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .divisor     (divisor),
    .rx_line     (sbd_rx),
    .byte_valid  (device_byte_valid),
    .byte_data   (device_byte),
    .frame_error (device_byte_error),
    .line_idle   (device_line_idle)
  );

  rtmr_sb_frame_rx u_device_frame_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .byte_valid  (device_byte_valid),
    .byte_data   (device_byte),
    .frame_error (device_byte_error),
    .line_idle   (device_line_idle),
    .frame_good  (device_good),
    .frame_drop  (device_drop),
    .dest        (device_dest),
    .cmd         (device_cmd),
    .addr        (device_addr),
    .len         (device_len),
    .data        (device_data)
  );

  // ---------------------------------------------------------------------------
  // Frame dispatch
  // ---------------------------------------------------------------------------

  logic        local_busy;
  logic        host_is_local;
  logic        host_to_local;
  logic        host_to_down;
  logic        device_to_up;

  logic        down_valid_q;
  logic [7:0]  down_dest_q;
  logic [7:0]  down_cmd_q;
  logic [7:0]  down_addr_q;
  logic [2:0]  down_len_q;
  logic [31:0] down_data_q;

  logic        up_valid_q;
  logic [7:0]  up_dest_q;
  logic [7:0]  up_cmd_q;
  logic [7:0]  up_addr_q;
  logic [2:0]  up_len_q;
  logic [31:0] up_data_q;

  logic        down_sent;
  logic        up_sent;

  // A good frame whose destination is still occupied is dropped
  assign host_is_local = (host_dest == 8'd0);
  assign host_to_local = host_good && host_is_local && !local_busy;
  assign host_to_down  = host_good && !host_is_local && !down_valid_q;
  assign device_to_up  = device_good && !up_valid_q;

  // Relay slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid_q <= 1'b0;
      up_valid_q   <= 1'b0;
    end else begin
      if (host_to_down)
        down_valid_q <= 1'b1;
      else if (down_sent)
        down_valid_q <= 1'b0;

      if (device_to_up)
        up_valid_q <= 1'b1;
      else if (up_sent)
        up_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_to_down) begin
      down_dest_q <= host_dest - 8'd1;
      down_cmd_q  <= host_cmd;
      down_addr_q <= host_addr;
      down_len_q  <= host_len;
      down_data_q <= host_data;
    end
    if (device_to_up) begin
      up_dest_q <= device_dest;
      up_cmd_q  <= device_cmd;
      up_addr_q <= device_addr;
      up_len_q  <= device_len;
      up_data_q <= device_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Local response
  // ---------------------------------------------------------------------------

  logic        link_event;
  logic [7:0]  link_code;
  logic [1:0]  link_state_q;
  logic [1:0]  link_rate_q;
  logic [3:0]  lane_lock_q;
  logic [7:0]  link_status;

  logic        local_valid;
  logic        local_enter;
  logic [7:0]  local_cmd;
  logic [7:0]  local_addr;
  logic [2:0]  local_len;
  logic [31:0] local_data;
  logic        local_sent;

  // Link status from the port's events
  assign link_event = link_receive_valid && (link_receive_data[31:28] == LUP_EVENT);
  assign link_code  = link_receive_data[27:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state_q <= STATE_DISABLED;
      link_rate_q  <= RATE_TB3_20G;
      lane_lock_q  <= '0;
    end else if (link_event && (link_code == EV_STATE)) begin
      link_state_q <= link_receive_data[1:0];
      link_rate_q  <= link_receive_data[3:2];
    end else if (link_event && (link_code == EV_LOCK) && (link_receive_data[19:18] == 2'b00)) begin
      lane_lock_q[link_receive_data[17:16]] <= link_receive_data[0];
    end
  end

  assign link_status = {lane_lock_q, link_rate_q, link_state_q};

  rtmr_sb_local u_local (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (host_to_local),
    .request_cmd    (host_cmd),
    .request_addr   (host_addr),
    .request_len    (host_len),
    .request_data   (host_data),
    .busy           (local_busy),
    .link_status    (link_status),
    .rs_request     (rs_request),
    .rs_write       (rs_write),
    .rs_address     (rs_address),
    .rs_write_data  (rs_write_data),
    .rs_grant       (rs_grant),
    .rs_read_valid  (rs_read_valid),
    .rs_read_data   (rs_read_data),
    .link_valid     (link_send_valid),
    .link_data      (link_send_data),
    .link_ready     (link_send_ready),
    .response_valid (local_valid),
    .response_enter (local_enter),
    .response_cmd   (local_cmd),
    .response_addr  (local_addr),
    .response_len   (local_len),
    .response_data  (local_data),
    .response_sent  (local_sent)
  );

  // ---------------------------------------------------------------------------
  // Device-side transmit
  // ---------------------------------------------------------------------------

  logic       device_tx_busy;
  logic       device_tx_start;
  logic       device_tx_valid;
  logic [7:0] device_tx_byte;
  logic       device_tx_ready;

  assign device_tx_start = down_valid_q && !device_tx_busy;

  rtmr_sb_frame_tx u_device_frame_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (device_tx_start),
    .dest       (down_dest_q),
    .cmd        (down_cmd_q),
    .addr       (down_addr_q),
    .len        (down_len_q),
    .data       (down_data_q),
    .busy       (device_tx_busy),
    .done       (down_sent),
    .byte_valid (device_tx_valid),
    .byte_data  (device_tx_byte),
    .byte_ready (device_tx_ready)
  );

  rtmr_sb_uart_tx u_device_uart_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .divisor    (divisor),
    .byte_valid (device_tx_valid),
    .byte_data  (device_tx_byte),
    .byte_ready (device_tx_ready),
    .tx_line    (sbd_tx)
  );

  // ---------------------------------------------------------------------------
  // Host-side transmit
  // ---------------------------------------------------------------------------

  logic        local_older_q;
  logic        host_select_local_q;
  logic        host_tx_busy;
  logic        host_tx_start;
  logic        host_tx_done;
  logic        host_tx_valid;
  logic [7:0]  host_tx_byte;
  logic        host_tx_ready;
  logic [7:0]  host_tx_dest;
  logic [7:0]  host_tx_cmd;
  logic [7:0]  host_tx_addr;
  logic [2:0]  host_tx_len;
  logic [31:0] host_tx_data;

  // Completion order of the two waiting frames, the local response first on a tie
  always_ff @(posedge clk) begin
    if (!rst_n)
      local_older_q <= 1'b0;
    else if (local_enter && device_to_up)
      local_older_q <= 1'b1;
    else if (local_enter)
      local_older_q <= !up_valid_q;
    else if (device_to_up)
      local_older_q <= local_valid;
  end

  // A whole frame is sent before the other waiting frame starts
  assign host_tx_start = !host_tx_busy && (local_valid || up_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      host_select_local_q <= 1'b0;
    else if (host_tx_start)
      host_select_local_q <= local_valid && (!up_valid_q || local_older_q);
  end

  assign local_sent   = host_tx_done && host_select_local_q;
  assign up_sent      = host_tx_done && !host_select_local_q;
  assign host_tx_dest = host_select_local_q ? 8'd0       : up_dest_q;
  assign host_tx_cmd  = host_select_local_q ? local_cmd  : up_cmd_q;
  assign host_tx_addr = host_select_local_q ? local_addr : up_addr_q;
  assign host_tx_len  = host_select_local_q ? local_len  : up_len_q;
  assign host_tx_data = host_select_local_q ? local_data : up_data_q;

  rtmr_sb_frame_tx u_host_frame_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (host_tx_start),
    .dest       (host_tx_dest),
    .cmd        (host_tx_cmd),
    .addr       (host_tx_addr),
    .len        (host_tx_len),
    .data       (host_tx_data),
    .busy       (host_tx_busy),
    .done       (host_tx_done),
    .byte_valid (host_tx_valid),
    .byte_data  (host_tx_byte),
    .byte_ready (host_tx_ready)
  );

  rtmr_sb_uart_tx u_host_uart_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .divisor    (divisor),
    .byte_valid (host_tx_valid),
    .byte_data  (host_tx_byte),
    .byte_ready (host_tx_ready),
    .tx_line    (sbh_tx)
  );

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  logic        host_event_valid;
  logic [7:0]  host_event_code;
  logic [11:0] host_event_data;
  logic        device_event_valid;
  logic [7:0]  device_event_code;
  logic [11:0] device_event_data;
  logic        pending_valid_q;
  logic [7:0]  pending_code_q;
  logic [11:0] pending_data_q;

  // Event data keeps the response and error bits and the low two bits of CMD
  assign host_event_valid   = host_good || host_drop;
  assign host_event_data    = {host_cmd[7:6], host_cmd[1:0], host_addr};
  assign device_event_valid = device_good || device_drop;
  assign device_event_code  = device_to_up ? EV_SB_RELAY_UP : EV_SB_DROP;
  assign device_event_data  = {device_cmd[7:6], device_cmd[1:0], device_addr};

  always_comb begin
    if (host_to_local)
      host_event_code = EV_SB_LOCAL;
    else if (host_to_down)
      host_event_code = EV_SB_RELAY_DN;
    else
      host_event_code = EV_SB_DROP;
  end

  // Both receivers can finish in one cycle, so the device event waits one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid     <= 1'b0;
      pending_valid_q <= 1'b0;
    end else if (host_event_valid) begin
      event_valid     <= 1'b1;
      event_code      <= host_event_code;
      event_data      <= host_event_data;
      pending_valid_q <= device_event_valid;
      pending_code_q  <= device_event_code;
      pending_data_q  <= device_event_data;
    end else if (device_event_valid) begin
      event_valid <= 1'b1;
      event_code  <= device_event_code;
      event_data  <= device_event_data;
    end else if (pending_valid_q) begin
      event_valid     <= 1'b1;
      event_code      <= pending_code_q;
      event_data      <= pending_data_q;
      pending_valid_q <= 1'b0;
    end else begin
      event_valid <= 1'b0;
    end
  end

endmodule
