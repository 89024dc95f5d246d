// =============================================================================
// rtmr_tx_realign.sv - dibit realignment buffer with write-through
// =============================================================================

module rtmr_tx_realign
  import rtmr_pkg::*;
#(
  parameter int TX_REALIGN_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        framing_132,
  input  logic        flush,
  input  logic [39:0] ram_data,
  input  logic        align_valid,
  input  logic        align_generated,
  input  logic [4:0]  align_start,
  input  logic [6:0]  align_position,
  input  logic [4:0]  align_length,
  input  logic        slot_now,
  output logic        primed,
  output logic        pop,
  output logic        underrun,
  output logic [19:0] head
);

  localparam int DIBITS = TX_REALIGN_DEPTH * 10;
  localparam int BITS   = TX_REALIGN_DEPTH * 20;
  localparam int WIDE   = BITS + 40;
  localparam int COUNT  = $clog2(DIBITS + 21);

  logic [39:0]      chunk_q;
  logic [4:0]       chunk_length_q;
  logic [BITS-1:0]  buffer_q;
  logic [COUNT-1:0] count_q;
  logic             primed_q;

  // ---------------------------------------------------------------------------
  // Align stage
  // ---------------------------------------------------------------------------

  // The generated SKIP block is all zero past its header and type byte, so only
  // the first six dibits of it need a pattern. Dibits past the chunk length are
  // left as they come, because the buffer never reads past its count.
  logic [11:0] skip_pattern;
  logic [39:0] source;
  logic [4:0]  shift;

  assign skip_pattern = framing_132 ? {BLOCK_SKIP, HDR132_CONTROL} : {2'b00, BLOCK_SKIP, HDR66_CONTROL};

  always_comb begin
    if (!align_generated) begin
      source = ram_data;
      shift  = align_start;
    end else if (align_position < 7'd6) begin
      source = {28'd0, skip_pattern};
      shift  = align_position[4:0];
    end else begin
      source = 40'd0;
      shift  = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      chunk_q        <= '0;
      chunk_length_q <= '0;
    end else begin
      chunk_q        <= source >> {shift, 1'b0};
      chunk_length_q <= align_valid ? align_length : 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Append, pop and write-through
  // ---------------------------------------------------------------------------

  logic [COUNT-1:0] total;
  logic [WIDE-1:0]  keep_mask;
  logic [WIDE-1:0]  joined;
  logic [WIDE-1:0]  kept;
  logic [19:0]      head_chunk;
  logic [19:0]      head_mask;
  logic [COUNT-1:0] count_next;

  assign total    = count_q + COUNT'(chunk_length_q);
  assign primed   = primed_q || chunk_length_q != 5'd0;
  assign pop      = slot_now && primed && total >= COUNT'(10);
  assign underrun = slot_now && primed && total < COUNT'(10);

  assign keep_mask  = ~({WIDE{1'b1}} << {count_q, 1'b0});
  assign joined     = ({40'd0, buffer_q} & keep_mask) | ((WIDE'(chunk_q) << {count_q, 1'b0}) & ~keep_mask);
  assign kept       = pop ? joined >> 20 : joined;
  assign head_chunk = 20'(chunk_q << {count_q, 1'b0});
  assign head_mask  = keep_mask[19:0];
  assign head       = (buffer_q[19:0] & head_mask) | (head_chunk & ~head_mask);
  assign count_next = pop ? COUNT'(total - COUNT'(10)) : total;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || underrun) begin
      buffer_q <= '0;
      count_q  <= '0;
      primed_q <= 1'b0;
    end else begin
      buffer_q <= kept[BITS-1:0];
      count_q  <= count_next;
      primed_q <= primed;
    end
  end

  // ---------------------------------------------------------------------------
  // Latency and capacity checks
  // ---------------------------------------------------------------------------

  // Every dibit carries the cycle of its EB read, four bits wide, in a shadow of
  // the buffer. Only the assertions read it, so synthesis removes it.
  logic [3:0]           cycle_q;
  logic [3:0]           chunk_stamp_q;
  logic [DIBITS*4-1:0]  stamp_q;
  logic [DIBITS*4+79:0] stamp_joined;
  logic [DIBITS*4+79:0] stamp_kept;

  always_comb begin
    stamp_joined = {80'd0, stamp_q};
    for (int i = 0; i < DIBITS + 20; i++)
      if (i >= int'(count_q) && i < int'(total))
        stamp_joined[i*4 +: 4] = chunk_stamp_q;
    stamp_kept = pop ? stamp_joined >> 40 : stamp_joined;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q       <= '0;
      chunk_stamp_q <= '0;
      stamp_q       <= '0;
    end else begin
      cycle_q       <= 4'(cycle_q + 4'd1);
      chunk_stamp_q <= 4'(cycle_q - 4'd1);
      stamp_q       <= stamp_kept[DIBITS*4-1:0];
    end
  end

  // The checks start once the reset has been seen on two edges in a row. A run
  // from a random state can show a random synchronizer output on the first two
  // edges, and the logic behind it is settled only after a real reset. Only
  // the assertions read these flags, so synthesis removes them.
  logic reset_seen_q   = 1'b0;
  logic checks_armed_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen_q <= !rst_n;
    if (!rst_n && reset_seen_q)
      checks_armed_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q && !flush) begin
      assert (int'(count_next) <= DIBITS || underrun)
        else $error("rtmr_tx_realign: buffer overflow, %0d dibits", count_next);
      if (pop) begin
        for (int i = 0; i < 10; i++)
          assert (4'(cycle_q - stamp_joined[i*4 +: 4]) < 4'(MAX_LATENCY))
            else $error("rtmr_tx_realign: dibit %0d leaves %0d cycles after its read",
                        i, 4'(cycle_q - stamp_joined[i*4 +: 4]) + 4'd1);
      end
    end
  end

endmodule
