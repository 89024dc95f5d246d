// =============================================================================
// rtmr_lane_tx.sv - transmit select, generated blocks, output register
// =============================================================================

module rtmr_lane_tx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        framing_132,
  input  logic        slot_now,
  input  logic        tx_enable,
  input  logic [1:0]  tx_source,
  input  logic        forward_ready,
  input  logic [19:0] forward_word,
  input  logic [19:0] prbs_word,
  output logic [19:0] tx_data,
  output logic        tx_valid
);

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_IDLE    = 2'd1;
  localparam logic [1:0] KIND_SLOS    = 2'd2;
  localparam logic [1:0] KIND_PRBS    = 2'd3;

  logic [1:0]  kind;
  logic [1:0]  last_kind_q;
  logic        framing_q;
  logic        restart;
  logic [7:0]  position_q;
  logic [7:0]  block_bits;
  logic [7:0]  wrap;
  logic [7:0]  block_type;
  logic [11:0] pattern;
  logic [19:0] low_part;
  logic [19:0] high_part;
  logic [19:0] continued_word;
  logic [8:0]  position_sum;
  logic [7:0]  position_next;

  logic        send;
  logic [19:0] data_q;
  logic        valid_q;

  // ---------------------------------------------------------------------------
  // Source of this slot
  // ---------------------------------------------------------------------------

  always_comb begin
    case (tx_source)
      SRC_FORWARD: kind = forward_ready ? KIND_FORWARD : KIND_IDLE;
      SRC_SLOS:    kind = KIND_SLOS;
      SRC_PRBS:    kind = KIND_PRBS;
      default:     kind = KIND_IDLE;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Generated IDLE and SLOS blocks
  // ---------------------------------------------------------------------------

  // A generated stream starts at a block boundary whenever it is newly selected.
  // The restarted word is the pattern itself, so the choice between it and the
  // continued word is the last mux before the output register, because the
  // forwarding decision arrives late from the realignment buffer.
  assign restart    = kind != last_kind_q || framing_132 != framing_q;
  assign block_bits = framing_132 ? 8'd132 : 8'd66;
  assign wrap       = 8'(block_bits - position_q);
  assign block_type = tx_source == SRC_SLOS ? BLOCK_SLOS : BLOCK_IDLE;
  assign pattern    = framing_132 ? {block_type, HDR132_CONTROL} : {2'b00, block_type, HDR66_CONTROL};

  // Only the header and type byte are non-zero, so a word sees at most the tail
  // of one block's pattern and the head of the next.
  assign low_part       = 20'({8'd0, pattern} >> position_q);
  assign high_part      = wrap < 8'd20 ? 20'({8'd0, pattern} << wrap[4:0]) : 20'd0;
  assign continued_word = low_part | high_part;
  assign position_sum   = {1'b0, position_q} + 9'd20;
  assign position_next  = position_sum >= {1'b0, block_bits} ? 8'(position_sum - {1'b0, block_bits}) :
                                                              position_sum[7:0];

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  assign send = rst_n && slot_now && tx_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_kind_q <= KIND_IDLE;
      framing_q   <= 1'b0;
      position_q  <= '0;
      valid_q     <= 1'b0;
    end else begin
      framing_q <= framing_132;
      valid_q   <= send;
      if (slot_now) begin
        last_kind_q <= kind;
        position_q  <= restart ? 8'd20 : position_next;
      end
    end
  end

  // The data register has no reset and loads only with tx_valid, so tx_data
  // holds its value while tx_valid is 0, also through a core reset.
  always_ff @(posedge clk) begin
    if (send) begin
      case (kind)
        KIND_FORWARD: data_q <= forward_word;
        KIND_PRBS:    data_q <= prbs_word;
        default:      data_q <= restart ? {8'd0, pattern} : continued_word;
      endcase
    end
  end

  assign tx_data  = data_q;
  assign tx_valid = valid_q;

endmodule
