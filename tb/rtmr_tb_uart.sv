// =============================================================================
// rtmr_tb_uart.sv - sideband line driver and monitor
// =============================================================================

module rtmr_tb_uart #(
  parameter int LINE = 0
) (
  input  logic core_clk,
  output logic to_dut,
  input  logic from_dut
);

  import rtmr_pkg::*;
  import rtmr_tb_pkg::*;
  import rtmr_tb_env_pkg::*;

  // ---------------------------------------------------------------------------
  // Driver, 8N1 with bits aligned to core_clk
  // ---------------------------------------------------------------------------

  sb_record_t  send_record   = '0;
  int          send_position = 0;
  logic [9:0]  send_shift    = '1;
  int          send_bits     = 0;
  int          send_timer    = 0;

  initial
    to_dut = 1'b1;

  always @(negedge core_clk) begin
    if (send_timer > 0) begin
      send_timer--;
    end else begin
      if (send_bits == 0 && send_position >= int'(send_record.length) && sb_send_q[LINE].size() > 0) begin
        send_record   = sb_send_q[LINE].pop_front();
        send_position = 0;
      end
      if (send_bits == 0 && send_position < int'(send_record.length)) begin
        send_shift    = {1'b1, send_record.bytes[send_position], 1'b0};
        send_bits     = 10;
        send_position = send_position + 1;
      end
      if (send_bits > 0) begin
        to_dut     <= send_shift[0];
        send_shift  = send_shift >> 1;
        send_bits   = send_bits - 1;
        send_timer  = sb_divisor - 1;
      end else begin
        to_dut <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor, sampling at mid-bit
  // ---------------------------------------------------------------------------

  sb_record_t  receive_record = '0;
  bit          receive_busy  = 1'b0;
  int          receive_timer = 0;
  int          receive_bit   = 0;
  logic [7:0]  receive_byte  = '0;

  function automatic void byte_received(logic [7:0] value);
    int length;
    length = int'(receive_record.length);
    receive_record.bytes[length] = value;
    receive_record.length        = 5'(length + 1);
    length                       = length + 1;
    if (receive_record.bytes[0] != SB_SOF) begin
      fail($sformatf("sideband line %0d: byte %02h outside a frame", LINE, value));
      receive_record = '0;
      return;
    end
    if (length == 5 && value > 8'(SB_MAX_LEN)) begin
      fail($sformatf("sideband line %0d: frame with LEN %0d", LINE, value));
      receive_record = '0;
      return;
    end
    if (length >= 5 && length == 7 + int'(receive_record.bytes[4])) begin
      if (!sb_record_valid(receive_record))
        fail($sformatf("sideband line %0d: frame with a bad CRC:%s", LINE, sb_record_text(receive_record)));
      else
        sb_receive_q[LINE].push_back(receive_record);
      receive_record = '0;
    end
  endfunction

  always @(negedge core_clk) begin
    if (sb_flush[LINE]) begin
      sb_flush[LINE] = 1'b0;
      receive_busy   = 1'b0;
      receive_record = '0;
    end
    if (!receive_busy) begin
      if (from_dut === 1'b0) begin
        receive_busy  = 1'b1;
        receive_timer = sb_divisor / 2;
        receive_bit   = 0;
      end
    end else if (receive_timer > 0) begin
      receive_timer--;
    end else begin
      if (receive_bit == 0) begin
        if (from_dut !== 1'b0)
          receive_busy = 1'b0;
      end else if (receive_bit <= 8) begin
        receive_byte[receive_bit-1] = from_dut;
      end else begin
        if (from_dut !== 1'b1)
          fail($sformatf("sideband line %0d: stop bit missing", LINE));
        receive_busy = 1'b0;
        byte_received(receive_byte);
      end
      receive_bit   = receive_bit + 1;
      receive_timer = sb_divisor - 1;
    end
  end

endmodule
