// =============================================================================
// rtmr_sb_uart_tx.sv - sideband UART transmitter, 8N1
// =============================================================================

module rtmr_sb_uart_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] divisor,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_ready,
  output logic        tx_line
);

  logic        busy_q;
  logic        line_q;
  logic [8:0]  shift_q;
  logic [3:0]  remaining_q;
  logic [15:0] count_q;
  logic        tick;

  // Bit timer, loaded with the divisor and expiring at 1
  assign tick       = (count_q == 16'd1);
  assign byte_ready = !busy_q;

  // Start bit on accept, then data bits and the stop bit from the shift register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      line_q      <= 1'b1;
      remaining_q <= '0;
      count_q     <= 16'd1;
    end else if (!busy_q) begin
      if (byte_valid) begin
        busy_q      <= 1'b1;
        line_q      <= 1'b0;
        shift_q     <= {1'b1, byte_data};
        remaining_q <= 4'd9;
        count_q     <= divisor;
      end
    end else if (!tick) begin
      count_q <= count_q - 16'd1;
    end else if (remaining_q == 4'd0) begin
      busy_q <= 1'b0;
    end else begin
      line_q      <= shift_q[0];
      shift_q     <= {1'b1, shift_q[8:1]};
      remaining_q <= remaining_q - 4'd1;
      count_q     <= divisor;
    end
  end

  assign tx_line = line_q;

endmodule
