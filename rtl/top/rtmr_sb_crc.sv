// =============================================================================
// rtmr_sb_crc.sv - sideband CRC-16/CCITT-FALSE, one byte per cycle
// =============================================================================

module rtmr_sb_crc
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic [7:0]  data,
  output logic [15:0] crc
);

  logic [15:0] crc_q;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic        feedback;

  // Byte update, most significant bit first
  always_comb begin
    crc_start = clear ? SB_CRC_INIT : crc_q;
    crc_next  = crc_start;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc_next[15] ^ data[i];
      crc_next = {crc_next[14:0], 1'b0};
      if (feedback)
        crc_next = crc_next ^ SB_CRC_POLY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_q <= SB_CRC_INIT;
    else if (update)
      crc_q <= crc_next;
    else if (clear)
      crc_q <= SB_CRC_INIT;
  end

  assign crc = crc_q;

endmodule
