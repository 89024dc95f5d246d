// =============================================================================
// rtmr_eb_write.sv - even-offset slip, word packer and EB write port
// =============================================================================

module rtmr_eb_write
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mark_valid,
  input  logic [19:0] mark_symbol,
  input  logic        mark_here,
  input  logic [4:0]  mark_offset,
  input  logic        mark_os_start,
  input  logic        mark_locked,
  input  logic [5:0]  read_pointer,
  output logic [5:0]  write_pointer,
  output logic        write_half,
  output logic        ram_wen,
  output logic [4:0]  ram_waddr,
  output logic [45:0] ram_wdata,
  output logic        overflow_toggle
);

  logic        delay_q;
  logic        delay;
  logic        last_bit_q;
  logic        carry_q;
  logic [5:0]  start_position;
  logic [19:0] slipped;
  logic        os_here;
  logic [3:0]  os_pair;

  logic        slip_valid_q;
  logic [19:0] slip_symbol_q;
  logic        slip_os_q;
  logic [3:0]  slip_pair_q;
  logic        slip_locked_q;

  logic        phase_q;
  logic        half_q;
  logic [19:0] first_symbol_q;
  logic        first_os_q;
  logic [3:0]  first_pair_q;
  logic        first_locked_q;
  logic [5:0]  tag;

  logic        word_valid_q;
  logic [45:0] word_q;
  logic [5:0]  write_q;
  logic        full;
  logic        overflow_q;

  // ---------------------------------------------------------------------------
  // One-bit slip to even block offsets
  // ---------------------------------------------------------------------------

  // The delay follows the parity of every locked block start. Starts keep their
  // parity while locked, so it changes only when lock is acquired.
  assign delay          = mark_here ? mark_offset[0] : delay_q;
  assign slipped        = delay ? {mark_symbol[18:0], last_bit_q} : mark_symbol;
  assign start_position = {1'b0, mark_offset} + {5'd0, delay};
  assign os_here        = (mark_os_start && start_position < 6'd20) || carry_q;
  assign os_pair        = carry_q ? 4'd0 : start_position[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q       <= 1'b0;
      last_bit_q    <= 1'b0;
      carry_q       <= 1'b0;
      slip_valid_q  <= 1'b0;
      slip_symbol_q <= '0;
      slip_os_q     <= 1'b0;
      slip_pair_q   <= '0;
      slip_locked_q <= 1'b0;
    end else begin
      slip_valid_q <= mark_valid;
      if (mark_valid) begin
        delay_q       <= delay;
        last_bit_q    <= mark_symbol[19];
        carry_q       <= mark_os_start && start_position == 6'd20;
        slip_symbol_q <= slipped;
        slip_os_q     <= os_here;
        slip_pair_q   <= os_pair;
        slip_locked_q <= mark_locked;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pack two symbols and their tag
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first_locked_q || !slip_locked_q)
      tag = TAG_UNLOCKED;
    else if (first_os_q)
      tag = TAG_OS_BASE + {2'd0, first_pair_q};
    else if (slip_os_q)
      tag = TAG_OS_BASE + 6'd10 + {2'd0, slip_pair_q};
    else
      tag = TAG_LOCKED;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q        <= 1'b0;
      first_symbol_q <= '0;
      first_os_q     <= 1'b0;
      first_pair_q   <= '0;
      first_locked_q <= 1'b0;
      word_valid_q   <= 1'b0;
      word_q         <= '0;
    end else begin
      word_valid_q <= slip_valid_q && phase_q;
      if (slip_valid_q) begin
        phase_q <= !phase_q;
        if (!phase_q) begin
          first_symbol_q <= slip_symbol_q;
          first_os_q     <= slip_os_q;
          first_pair_q   <= slip_pair_q;
          first_locked_q <= slip_locked_q;
        end else begin
          word_q <= {tag, slip_symbol_q, first_symbol_q};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write port and pointer
  // ---------------------------------------------------------------------------

  assign full = 6'(write_q - read_pointer) >= 6'(EB_WORDS);

  // The held first symbol is counted one cycle after capture, which makes
  // {write_q, half_q} a symbol count that steps by one, as its Gray code must.
  always_ff @(posedge clk) begin
    if (!rst_n)
      half_q <= 1'b0;
    else
      half_q <= phase_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q    <= '0;
      overflow_q <= 1'b0;
    end else if (word_valid_q) begin
      if (full)
        overflow_q <= !overflow_q;
      else
        write_q <= 6'(write_q + 6'd1);
    end
  end

  assign ram_wen         = word_valid_q && !full;
  assign ram_waddr       = write_q[4:0];
  assign ram_wdata       = word_q;
  assign write_pointer   = write_q;
  assign write_half      = half_q;
  assign overflow_toggle = overflow_q;

endmodule
