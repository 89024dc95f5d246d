// =============================================================================
// rtmr_event_queue.sv - four-entry event queue of one log source
// =============================================================================

module rtmr_event_queue #(
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [2:0]       count,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] next_data,
  output logic             full
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [2:0]                  count_q;
  logic                        accept;
  logic [2:0]                  write_index;

  // A push into a full queue is refused even when the head leaves in that cycle
  assign full        = (count_q == 3'(DEPTH));
  assign count       = count_q;
  assign head_data   = entry_q[0];
  assign next_data   = entry_q[1];
  assign accept      = push && !full;
  assign write_index = pop ? count_q - 3'd1 : count_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else if (accept && !pop)
      count_q <= count_q + 3'd1;
    else if (pop && !accept)
      count_q <= count_q - 3'd1;
  end

  // Entry 0 is the head, so the entries shift on a pop
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (accept && (write_index == 3'(k)))
        entry_q[k] <= push_data;
      else if (pop && (k < DEPTH - 1))
        entry_q[k] <= entry_q[k + 1];
    end
  end

endmodule
