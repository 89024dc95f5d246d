// =============================================================================
// rtmr_cadence.sv - transmit slot cadence with eight-cycle lookahead
// =============================================================================

module rtmr_cadence
  import rtmr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [1:0] rate,
  output logic [7:0] slot_ahead
);

  logic [6:0] numerator;
  logic [6:0] denominator;
  logic [6:0] accumulator_q;
  logic [7:0] sum;
  logic       active;
  logic [1:0] rate_q;
  logic [7:0] ahead_q;

  // Slots per period
  always_comb begin
    case (rate)
      RATE_TB3_20G:  begin numerator = 7'd33; denominator = 7'd34; end
      RATE_GEN3_20G: begin numerator = 7'd16; denominator = 7'd17; end
      RATE_TB3_10G:  begin numerator = 7'd33; denominator = 7'd68; end
      default:       begin numerator = 7'd8;  denominator = 7'd17; end
    endcase
  end

  assign sum    = {1'b0, accumulator_q} + {1'b0, numerator};
  assign active = sum >= {1'b0, denominator};

  // Bit 7 is computed seven cycles ahead of bit 0, and the register shifts toward
  // bit 0, so a restart gives eight idle cycles before the first slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_q <= '0;
      rate_q        <= RATE_TB3_20G;
      ahead_q       <= '0;
    end else if (!run || rate != rate_q) begin
      accumulator_q <= '0;
      rate_q        <= rate;
      ahead_q       <= '0;
    end else begin
      accumulator_q <= active ? 7'(sum - {1'b0, denominator}) : sum[6:0];
      ahead_q       <= {active, ahead_q[7:1]};
    end
  end

  assign slot_ahead = ahead_q;

endmodule
