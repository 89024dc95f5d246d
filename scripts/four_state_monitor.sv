// =============================================================================
// four_state_monitor.sv - counts unknown bits of one output
// =============================================================================

`timescale 1ns / 1fs

module four_state_monitor #(
  parameter     NAME    = "output",
  parameter int WIDTH   = 1,
  parameter bit CONTROL = 1'b1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output int               ever,
  output int               now
);

  logic [WIDTH-1:0] seen = '0;

  initial begin
    ever = 0;
    now  = 0;
  end

  // Sampled mid-cycle, after every output has settled
  always @(negedge clk) begin
    if (enable) begin
      now = 0;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          now++;
          if (!seen[bit_index]) begin
            seen[bit_index] = 1'b1;
            ever++;
            if (CONTROL)
              $display("%t  unknown control output %0s[%0d] = %b", $realtime, NAME, bit_index, value[bit_index]);
          end
        end
      end
    end
  end

  always @(posedge report) begin
    $display("  %-22s %-8s %6d %8d %8d", NAME, CONTROL ? "control" : "data", WIDTH, ever, now);
  end

endmodule
