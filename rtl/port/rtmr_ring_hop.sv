// =============================================================================
// rtmr_ring_hop.sv - register ring node byte path and handshake
// =============================================================================

module rtmr_ring_hop
  import rtmr_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        reg_refused,
  output logic        core_reset
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The byte path restarts on ring_rst_n alone and keeps forwarding frames while
  // the core side is in reset. Both ends of the handshake restart on either pin,
  // and the registers only on core_rst_n.
  logic both_rst_n;
  logic ring_byte_rst_n;
  logic ring_handshake_rst_n;
  logic core_handshake_rst_n;
  logic core_register_rst_n;

  assign both_rst_n = ring_rst_n & core_rst_n;

  rtmr_reset_sync u_ring_byte_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_byte_rst_n)
  );

  rtmr_reset_sync u_ring_handshake_reset (
    .clk    (ring_clk),
    .arst_n (both_rst_n),
    .rst_n  (ring_handshake_rst_n)
  );

  rtmr_reset_sync u_core_handshake_reset (
    .clk    (core_clk),
    .arst_n (both_rst_n),
    .rst_n  (core_handshake_rst_n)
  );

  rtmr_reset_sync u_core_register_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_register_rst_n)
  );

  assign core_reset = !core_register_rst_n;

  // ---------------------------------------------------------------------------
  // Frame receive
  // ---------------------------------------------------------------------------

  logic [7:0] in_data_q;
  logic       in_valid_q;
  logic [2:0] receive_count_q;
  logic [7:0] receive_byte_q [RING_FRAME_BYTES-1];
  logic       frame_complete;

  always_ff @(posedge ring_clk) begin
    if (!ring_byte_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_data_q <= ring_in_data;
    end
  end

  assign frame_complete = in_valid_q && (receive_count_q == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (!ring_byte_rst_n) begin
      receive_count_q <= '0;
    end else if (in_valid_q) begin
      receive_count_q <= receive_count_q + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid_q && !frame_complete) begin
      receive_byte_q[receive_count_q] <= in_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Hop handling and access
  // ---------------------------------------------------------------------------

  logic [7:0] hold_byte_q [RING_FRAME_BYTES];
  logic       hold_full_q;
  logic       hold_access_q;
  logic       request_q;
  logic       acknowledge_seen;
  logic       hold_move;
  logic       hold_load;
  logic [7:0] arriving_hop;
  logic [7:0] arriving_command;
  logic       arriving_here;
  logic       arriving_command_valid;

  logic [31:0] response_data_q;
  logic [1:0]  response_error_q;

  assign arriving_hop           = receive_byte_q[0];
  assign arriving_command       = receive_byte_q[1];
  assign arriving_here          = (arriving_hop == 8'h00);
  assign arriving_command_valid = (arriving_command == RING_CMD_READ) ||
                                  (arriving_command == RING_CMD_WRITE);

  assign hold_load = frame_complete && (!hold_full_q || hold_move);

  always_ff @(posedge ring_clk) begin
    if (!ring_byte_rst_n) begin
      hold_full_q   <= 1'b0;
      hold_access_q <= 1'b0;
    end else if (hold_load) begin
      hold_full_q   <= 1'b1;
      hold_access_q <= arriving_here && arriving_command_valid && ring_handshake_rst_n;
    end else if (hold_move) begin
      hold_full_q <= 1'b0;
    end else if (hold_access_q && (!ring_handshake_rst_n || (request_q && acknowledge_seen))) begin
      hold_access_q <= 1'b0;
    end
  end

  // Frame bytes, with B0 and B7 settled at load unless the access answers later
  always_ff @(posedge ring_clk) begin
    if (hold_load) begin
      for (int index = 1; index < RING_FRAME_BYTES - 1; index++) begin
        hold_byte_q[index] <= receive_byte_q[index];
      end
      if (arriving_hop == 8'h00 || arriving_hop == RING_HOP_DONE) begin
        hold_byte_q[0] <= RING_HOP_DONE;
      end else begin
        hold_byte_q[0] <= arriving_hop - 8'd1;
      end
      if (!arriving_here) begin
        hold_byte_q[7] <= in_data_q;
      end else if (!arriving_command_valid) begin
        hold_byte_q[7] <= RING_ERR_ADDR;
      end else begin
        hold_byte_q[7] <= RING_ERR_RESET;
      end
    end else if (hold_access_q && ring_handshake_rst_n && request_q && acknowledge_seen) begin
      hold_byte_q[3] <= response_data_q[7:0];
      hold_byte_q[4] <= response_data_q[15:8];
      hold_byte_q[5] <= response_data_q[23:16];
      hold_byte_q[6] <= response_data_q[31:24];
      if (response_error_q[0])
        hold_byte_q[7] <= RING_ERR_ADDR;
      else if (response_error_q[1])
        hold_byte_q[7] <= RING_ERR_VALUE;
      else
        hold_byte_q[7] <= RING_OK;
    end
  end

  // Request and acknowledge are levels rather than toggles. A reset of either side
  // drops its level to 0, which the other side reads as no request or no answer,
  // and neither replays nor invents an access.
  always_ff @(posedge ring_clk) begin
    if (!ring_handshake_rst_n) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      request_q <= !acknowledge_seen;
    end else begin
      request_q <= hold_access_q && !acknowledge_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame transmit
  // ---------------------------------------------------------------------------

  logic [7:0] out_data_q;
  logic       out_valid_q;
  logic [7:0] send_byte_q [RING_FRAME_BYTES-1];
  logic [2:0] send_remaining_q;

  assign hold_move = hold_full_q && !hold_access_q && (send_remaining_q == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_byte_rst_n) begin
      out_valid_q      <= 1'b0;
      send_remaining_q <= '0;
    end else if (hold_move) begin
      out_valid_q      <= 1'b1;
      send_remaining_q <= 3'd7;
    end else if (send_remaining_q != 3'd0) begin
      out_valid_q      <= 1'b1;
      send_remaining_q <= send_remaining_q - 3'd1;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hold_move) begin
      out_data_q <= hold_byte_q[0];
      for (int index = 0; index < RING_FRAME_BYTES - 1; index++) begin
        send_byte_q[index] <= hold_byte_q[index + 1];
      end
    end else if (send_remaining_q != 3'd0) begin
      out_data_q <= send_byte_q[0];
      for (int index = 0; index < RING_FRAME_BYTES - 2; index++) begin
        send_byte_q[index] <= send_byte_q[index + 1];
      end
    end
  end

  assign ring_out_data  = out_data_q;
  assign ring_out_valid = out_valid_q;

  // ---------------------------------------------------------------------------
  // Core side of the handshake
  // ---------------------------------------------------------------------------

  logic        request_seen;
  logic        busy_q;
  logic        acknowledge_q;
  logic        reg_request_q;
  logic        reg_write_q;
  logic [7:0]  reg_address_q;
  logic [31:0] reg_write_data_q;

  rtmr_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_handshake_rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // The held frame bytes are stable while the request is high. They are captured
  // in the first cycle that the synchronized request is seen.
  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      busy_q        <= 1'b0;
      acknowledge_q <= 1'b0;
      reg_request_q <= 1'b0;
    end else begin
      reg_request_q <= request_seen && !acknowledge_q && !busy_q;
      if (request_seen && !acknowledge_q && !busy_q) begin
        busy_q <= 1'b1;
      end else if (busy_q && reg_done) begin
        busy_q        <= 1'b0;
        acknowledge_q <= 1'b1;
      end else if (acknowledge_q && !request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_seen && !acknowledge_q && !busy_q) begin
      reg_write_q      <= (hold_byte_q[1] == RING_CMD_WRITE);
      reg_address_q    <= hold_byte_q[2];
      reg_write_data_q <= {hold_byte_q[6], hold_byte_q[5], hold_byte_q[4], hold_byte_q[3]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy_q && reg_done) begin
      response_data_q  <= reg_write_q ? reg_write_data_q : reg_read_data;
      response_error_q <= {reg_refused, reg_error};
    end
  end

  assign reg_request    = reg_request_q;
  assign reg_write      = reg_write_q;
  assign reg_address    = reg_address_q;
  assign reg_write_data = reg_write_data_q;

  rtmr_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_handshake_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks of each domain start once its reset has been seen on two edges
  // in a row. A run from a random state can show a random synchronizer output
  // on the first two edges, and the logic behind it is settled only after a
  // real reset. Only the assertions read these flags, so synthesis removes them.
  logic ring_reset_seen_q   = 1'b0;
  logic ring_checks_armed_q = 1'b0;
  logic core_reset_seen_q   = 1'b0;
  logic core_checks_armed_q = 1'b0;

  always_ff @(posedge ring_clk) begin
    ring_reset_seen_q <= !ring_byte_rst_n;
    if (!ring_byte_rst_n && ring_reset_seen_q)
      ring_checks_armed_q <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    core_reset_seen_q <= !core_handshake_rst_n;
    if (!core_handshake_rst_n && core_reset_seen_q)
      core_checks_armed_q <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_byte_rst_n && ring_checks_armed_q) begin
      assert (!(frame_complete && !hold_load))
        else $error("rtmr_ring_hop: frame arrived while the previous one was held");
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_handshake_rst_n && core_checks_armed_q) begin
      assert (!(reg_done && !busy_q))
        else $error("rtmr_ring_hop: register done without a request");
    end
  end

endmodule
