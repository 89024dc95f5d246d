// =============================================================================
// rtmr_sb_frame_tx.sv - sideband frame transmit with CRC generation
// =============================================================================

module rtmr_sb_frame_tx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  dest,
  input  logic [7:0]  cmd,
  input  logic [7:0]  addr,
  input  logic [2:0]  len,
  input  logic [31:0] data,
  output logic        busy,
  output logic        done,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  input  logic        byte_ready
);

  typedef enum logic [3:0] {
    FT_IDLE,
    FT_SOF,
    FT_DEST,
    FT_CMD,
    FT_ADDR,
    FT_LEN,
    FT_DATA,
    FT_CRC_LO,
    FT_CRC_HI
  } frame_state_t;

  frame_state_t state_q;
  logic [1:0]   index_q;
  logic         accept;
  logic         crc_update;
  logic [15:0]  crc;

  assign busy       = (state_q != FT_IDLE);
  assign byte_valid = busy;
  assign accept     = byte_valid && byte_ready;
  assign done       = accept && (state_q == FT_CRC_HI);

  // CRC over DEST to the last data byte, as the bytes are handed over
  assign crc_update = accept && ((state_q == FT_DEST) || (state_q == FT_CMD) || (state_q == FT_ADDR) ||
                                 (state_q == FT_LEN) || (state_q == FT_DATA));

  rtmr_sb_crc u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (start),
    .update (crc_update),
    .data   (byte_data),
    .crc    (crc)
  );

  // Byte select
  always_comb begin
    case (state_q)
      FT_SOF:    byte_data = SB_SOF;
      FT_DEST:   byte_data = dest;
      FT_CMD:    byte_data = cmd;
      FT_ADDR:   byte_data = addr;
      FT_LEN:    byte_data = {5'd0, len};
      FT_DATA:   byte_data = data[8*index_q +: 8];
      FT_CRC_LO: byte_data = crc[7:0];
      FT_CRC_HI: byte_data = crc[15:8];
      default:   byte_data = 8'hFF;
    endcase
  end

  // Frame sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FT_IDLE;
      index_q <= '0;
    end else if (state_q == FT_IDLE) begin
      if (start)
        state_q <= FT_SOF;
    end else if (accept) begin
      case (state_q)
        FT_SOF:  state_q <= FT_DEST;
        FT_DEST: state_q <= FT_CMD;
        FT_CMD:  state_q <= FT_ADDR;
        FT_ADDR: state_q <= FT_LEN;
        FT_LEN: begin
          index_q <= '0;
          if (len == 3'd0)
            state_q <= FT_CRC_LO;
          else
            state_q <= FT_DATA;
        end
        FT_DATA: begin
          index_q <= index_q + 2'd1;
          if ({1'b0, index_q} == len - 3'd1)
            state_q <= FT_CRC_LO;
        end
        FT_CRC_LO: state_q <= FT_CRC_HI;
        default:   state_q <= FT_IDLE;
      endcase
    end
  end

endmodule
