// =============================================================================
// rtmr_lane_rx.sv - receive domain of one lane
// =============================================================================

module rtmr_lane_rx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] rx_data,
  input  logic        rx_valid,
  input  logic        framing_132,
  input  logic        rate_epoch,
  input  logic [5:0]  read_pointer_gray,
  output logic [6:0]  write_pointer_gray,
  output logic        ram_wen,
  output logic [4:0]  ram_waddr,
  output logic [45:0] ram_wdata,
  output logic        locked,
  output logic        rate_epoch_seen,
  output logic        ts1_toggle,
  output logic        ts2_toggle,
  output logic        slos_toggle,
  output logic        skip_toggle,
  output logic [7:0]  skip_count,
  output logic        overflow_toggle
);

  logic [19:0] data_q;
  logic        valid_q;
  logic        framing_sync;
  logic        rate_epoch_sync;
  logic [5:0]  read_gray_sync;
  logic [5:0]  read_pointer_q;
  logic [5:0]  write_pointer;
  logic        write_half;
  logic [6:0]  write_gray_q;

  logic        block_valid;
  logic [19:0] block_symbol;
  logic        block_here;
  logic [4:0]  block_offset;
  logic [19:0] block_bits;
  logic        header_ok;
  logic        block_locked;

  logic        mark_valid;
  logic [19:0] mark_symbol;
  logic        mark_here;
  logic [4:0]  mark_offset;
  logic        mark_os_start;
  logic        mark_locked;

  // ---------------------------------------------------------------------------
  // Input register and crossings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q  <= rx_data;
      valid_q <= rx_valid;
    end
  end

  rtmr_sync #(.WIDTH(1)) u_framing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (framing_132),
    .q     (framing_sync)
  );

  rtmr_sync #(.WIDTH(1)) u_rate_epoch_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rate_epoch),
    .q     (rate_epoch_sync)
  );

  rtmr_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_gray_q   <= '0;
    end else begin
      for (int i = 0; i < 6; i++)
        read_pointer_q[i] <= ^(read_gray_sync >> i);
      write_gray_q <= {write_pointer ^ (write_pointer >> 1), write_pointer[0] ^ write_half};
    end
  end

  // ---------------------------------------------------------------------------
  // Block lock, ordered sets, packer
  // ---------------------------------------------------------------------------

  rtmr_block_lock u_block_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .framing_132     (framing_sync),
    .rate_epoch      (rate_epoch_sync),
    .symbol          (data_q),
    .symbol_valid    (valid_q),
    .block_valid     (block_valid),
    .block_symbol    (block_symbol),
    .block_here      (block_here),
    .block_offset    (block_offset),
    .block_bits      (block_bits),
    .header_ok       (header_ok),
    .locked          (block_locked),
    .rate_epoch_seen (rate_epoch_seen)
  );

  rtmr_os_detect u_os_detect (
    .clk           (clk),
    .rst_n         (rst_n),
    .framing_132   (framing_sync),
    .block_valid   (block_valid),
    .block_symbol  (block_symbol),
    .block_here    (block_here),
    .block_offset  (block_offset),
    .block_bits    (block_bits),
    .header_ok     (header_ok),
    .locked        (block_locked),
    .mark_valid    (mark_valid),
    .mark_symbol   (mark_symbol),
    .mark_here     (mark_here),
    .mark_offset   (mark_offset),
    .mark_os_start (mark_os_start),
    .mark_locked   (mark_locked),
    .ts1_toggle    (ts1_toggle),
    .ts2_toggle    (ts2_toggle),
    .slos_toggle   (slos_toggle),
    .skip_toggle   (skip_toggle),
    .skip_count    (skip_count)
  );

  rtmr_eb_write u_eb_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .mark_valid      (mark_valid),
    .mark_symbol     (mark_symbol),
    .mark_here       (mark_here),
    .mark_offset     (mark_offset),
    .mark_os_start   (mark_os_start),
    .mark_locked     (mark_locked),
    .read_pointer    (read_pointer_q),
    .write_pointer   (write_pointer),
    .write_half      (write_half),
    .ram_wen         (ram_wen),
    .ram_waddr       (ram_waddr),
    .ram_wdata       (ram_wdata),
    .overflow_toggle (overflow_toggle)
  );

  assign write_pointer_gray = write_gray_q;
  assign locked             = block_locked;

endmodule
