// =============================================================================
// rtmr_block_lock.sv - 64b/66b and 128b/132b block boundary search
// =============================================================================

module rtmr_block_lock
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        framing_132,
  input  logic        rate_epoch,
  input  logic [19:0] symbol,
  input  logic        symbol_valid,
  output logic        block_valid,
  output logic [19:0] block_symbol,
  output logic        block_here,
  output logic [4:0]  block_offset,
  output logic [19:0] block_bits,
  output logic        header_ok,
  output logic        locked,
  output logic        rate_epoch_seen
);

  logic [19:0] older_q;
  logic        have_older_q;
  logic [7:0]  start_q;
  logic        framing_q;
  logic        rate_epoch_q;
  logic        relock;
  logic [39:0] window;
  logic        here;
  logic [7:0]  block_bits_n;
  logic [7:0]  start_step;
  logic        slip;

  logic        valid_q;
  logic [19:0] symbol_q;
  logic        here_q;
  logic [4:0]  offset_q;
  logic [19:0] bits_q;

  logic        locked_q;
  logic [5:0]  good_q;
  logic [4:0]  bad_q;
  logic [5:0]  blocks_q;
  logic        examine;

  // ---------------------------------------------------------------------------
  // Window and block start offset
  // ---------------------------------------------------------------------------

  // start_q is the offset of the next block start from bit 0 of the older symbol.
  assign block_bits_n = framing_132 ? 8'd132 : 8'd66;
  assign window       = {symbol, older_q};
  assign here         = start_q < 8'd20;
  assign start_step   = here ? 8'(start_q + block_bits_n - 8'd20) : 8'(start_q - 8'd20);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q      <= '0;
      have_older_q <= 1'b0;
      start_q      <= '0;
      framing_q    <= 1'b0;
    end else begin
      framing_q <= framing_132;
      if (symbol_valid) begin
        older_q      <= symbol;
        have_older_q <= 1'b1;
      end
      if (framing_132 != framing_q)
        start_q <= '0;
      else if (symbol_valid && have_older_q)
        start_q <= 8'(start_step + {7'd0, slip});
      else if (slip)
        start_q <= 8'(start_q + 8'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Examined block, one cycle later
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      symbol_q <= '0;
      here_q   <= 1'b0;
      offset_q <= '0;
      bits_q   <= '0;
    end else begin
      valid_q <= symbol_valid && have_older_q && framing_132 == framing_q;
      if (symbol_valid) begin
        symbol_q <= older_q;
        here_q   <= here;
        offset_q <= start_q[4:0];
        bits_q   <= 20'(window >> start_q[4:0]);
      end
    end
  end

  always_comb begin
    if (framing_q)
      header_ok = bits_q[3:0] == HDR132_DATA || bits_q[3:0] == HDR132_CONTROL;
    else
      header_ok = bits_q[0] != bits_q[1];
  end

  // The next block start is at least two symbols away, so the slip may land one
  // cycle after the examined symbol has left the window.
  assign examine = valid_q && here_q;
  assign slip    = examine && !locked_q && !header_ok;

  // ---------------------------------------------------------------------------
  // Lock state
  // ---------------------------------------------------------------------------

  // Every rate change drops lock, also one that keeps the framing, so that
  // the core side never takes a lock found at the old rate. The epoch is
  // returned with the lock, and a lock seen after it is a new one.
  assign relock = framing_132 != framing_q || rate_epoch != rate_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rate_epoch_q <= 1'b0;
    else
      rate_epoch_q <= rate_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || relock) begin
      locked_q <= 1'b0;
      good_q   <= '0;
      bad_q    <= '0;
      blocks_q <= '0;
    end else if (examine) begin
      if (!locked_q) begin
        good_q   <= header_ok ? 6'(good_q + 6'd1) : 6'd0;
        locked_q <= header_ok && good_q == 6'(LOCK_GOOD_HEADERS - 1);
        bad_q    <= '0;
        blocks_q <= '0;
      end else begin
        good_q   <= '0;
        blocks_q <= 6'(blocks_q + 6'd1);
        if (!header_ok && bad_q == 5'(UNLOCK_BAD_HEADERS - 1))
          locked_q <= 1'b0;
        if (blocks_q == 6'(UNLOCK_WINDOW - 1))
          bad_q <= '0;
        else if (!header_ok)
          bad_q <= 5'(bad_q + 5'd1);
      end
    end
  end

  assign block_valid     = valid_q;
  assign block_symbol    = symbol_q;
  assign block_here      = here_q;
  assign block_offset    = offset_q;
  assign block_bits      = bits_q;
  assign locked          = locked_q;
  assign rate_epoch_seen = rate_epoch_q;

endmodule
