// =============================================================================
// rtmr_sb_uart_rx.sv - sideband UART receiver, 8N1, mid-bit sampling
// =============================================================================

module rtmr_sb_uart_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] divisor,
  input  logic        rx_line,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_error,
  output logic        line_idle
);

  // Bit times of high line after a stop bit that end a frame in progress
  localparam int IDLE_BITS = 20;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_START,
    RX_DATA,
    RX_STOP
  } rx_state_t;

  rx_state_t   state_q;
  logic        line;
  logic        line_q;
  logic [15:0] count_q;
  logic [2:0]  bit_index_q;
  logic [7:0]  shift_q;
  logic [4:0]  idle_bits_q;
  logic        tick;
  logic [15:0] half_bit;

  // Line synchronizer, idle high
  rtmr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_line_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_line),
    .q     (line)
  );

  // Bit timer, loaded with the divisor and expiring at 1
  assign tick     = (count_q == 16'd1);
  assign half_bit = {1'b0, divisor[15:1]};

  // Receive state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= RX_IDLE;
      line_q      <= 1'b1;
      count_q     <= 16'd1;
      bit_index_q <= '0;
      idle_bits_q <= '0;
      byte_valid  <= 1'b0;
      frame_error <= 1'b0;
      line_idle   <= 1'b0;
    end else begin
      line_q      <= line;
      byte_valid  <= 1'b0;
      frame_error <= 1'b0;
      line_idle   <= 1'b0;

      if (!tick)
        count_q <= count_q - 16'd1;

      case (state_q)
        RX_IDLE: begin
          if (line_q && !line) begin
            state_q     <= RX_START;
            count_q     <= half_bit;
            idle_bits_q <= '0;
          end else if (!line) begin
            count_q     <= divisor;
            idle_bits_q <= '0;
          end else if (tick) begin
            count_q <= divisor;
            if (idle_bits_q != 5'(IDLE_BITS))
              idle_bits_q <= idle_bits_q + 5'd1;
            if (idle_bits_q == 5'(IDLE_BITS - 1))
              line_idle <= 1'b1;
          end
        end

        RX_START: begin
          if (tick) begin
            count_q     <= divisor;
            bit_index_q <= '0;
            if (line)
              state_q <= RX_IDLE;
            else
              state_q <= RX_DATA;
          end
        end

        RX_DATA: begin
          if (tick) begin
            count_q     <= divisor;
            shift_q     <= {line, shift_q[7:1]};
            bit_index_q <= bit_index_q + 3'd1;
            if (bit_index_q == 3'd7)
              state_q <= RX_STOP;
          end
        end

        RX_STOP: begin
          if (tick) begin
            count_q     <= divisor;
            idle_bits_q <= '0;
            state_q     <= RX_IDLE;
            if (line)
              byte_valid <= 1'b1;
            else
              frame_error <= 1'b1;
          end
        end

        default: begin
          state_q <= RX_IDLE;
        end
      endcase
    end
  end

  assign byte_data = shift_q;

endmodule
