// =============================================================================
// rtmr_os_detect.sv - block type decode and SKIP ordered-set marking
// =============================================================================

module rtmr_os_detect
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        framing_132,
  input  logic        block_valid,
  input  logic [19:0] block_symbol,
  input  logic        block_here,
  input  logic [4:0]  block_offset,
  input  logic [19:0] block_bits,
  input  logic        header_ok,
  input  logic        locked,
  output logic        mark_valid,
  output logic [19:0] mark_symbol,
  output logic        mark_here,
  output logic [4:0]  mark_offset,
  output logic        mark_os_start,
  output logic        mark_locked,
  output logic        ts1_toggle,
  output logic        ts2_toggle,
  output logic        slos_toggle,
  output logic        skip_toggle,
  output logic [7:0]  skip_count
);

  logic       control;
  logic [7:0] block_type;
  logic [7:0] count;
  logic       examine;
  logic       skip;
  logic       previous_skip_q;

  logic       ts1_q;
  logic       ts2_q;
  logic       slos_q;
  logic       skip_toggle_q;
  logic [7:0] skip_count_q;

  // ---------------------------------------------------------------------------
  // Block decode
  // ---------------------------------------------------------------------------

  always_comb begin
    if (framing_132) begin
      control    = block_bits[3:0] == HDR132_CONTROL;
      block_type = block_bits[11:4];
      count      = block_bits[19:12];
    end else begin
      control    = block_bits[1:0] == HDR66_CONTROL;
      block_type = block_bits[9:2];
      count      = block_bits[17:10];
    end
  end

  assign examine = block_valid && block_here && locked && header_ok;
  assign skip    = control && block_type == BLOCK_SKIP;

  // ---------------------------------------------------------------------------
  // Events toward the core
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_skip_q <= 1'b0;
      ts1_q           <= 1'b0;
      ts2_q           <= 1'b0;
      slos_q          <= 1'b0;
      skip_toggle_q   <= 1'b0;
      skip_count_q    <= '0;
    end else begin
      if (block_valid && block_here)
        previous_skip_q <= examine && skip;
      if (examine && control && block_type == BLOCK_TS1)
        ts1_q <= !ts1_q;
      if (examine && control && block_type == BLOCK_TS2)
        ts2_q <= !ts2_q;
      if (examine && control && block_type == BLOCK_SLOS)
        slos_q <= !slos_q;
      if (examine && skip && !previous_skip_q) begin
        skip_toggle_q <= !skip_toggle_q;
        skip_count_q  <= count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol marks for the packer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid    <= 1'b0;
      mark_symbol   <= '0;
      mark_here     <= 1'b0;
      mark_offset   <= '0;
      mark_os_start <= 1'b0;
      mark_locked   <= 1'b0;
    end else begin
      mark_valid <= block_valid;
      if (block_valid) begin
        mark_symbol   <= block_symbol;
        mark_here     <= block_here && locked;
        mark_offset   <= block_offset;
        mark_os_start <= examine && skip && !previous_skip_q;
        mark_locked   <= locked;
      end
    end
  end

  assign ts1_toggle  = ts1_q;
  assign ts2_toggle  = ts2_q;
  assign slos_toggle = slos_q;
  assign skip_toggle = skip_toggle_q;
  assign skip_count  = skip_count_q;

endmodule
