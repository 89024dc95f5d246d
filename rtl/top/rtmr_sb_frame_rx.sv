// =============================================================================
// rtmr_sb_frame_rx.sv - sideband frame receive, parse and check
// =============================================================================

module rtmr_sb_frame_rx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_error,
  input  logic        line_idle,
  output logic        frame_good,
  output logic        frame_drop,
  output logic [7:0]  dest,
  output logic [7:0]  cmd,
  output logic [7:0]  addr,
  output logic [2:0]  len,
  output logic [31:0] data
);

  typedef enum logic [3:0] {
    FR_SOF,
    FR_DEST,
    FR_CMD,
    FR_ADDR,
    FR_LEN,
    FR_DATA,
    FR_CRC_LO,
    FR_CRC_HI,
    FR_DISCARD
  } frame_state_t;

  frame_state_t state_q;
  logic         in_body;
  logic         between_frames;
  logic [1:0]   index_q;
  logic         crc_low_ok_q;
  logic         crc_clear;
  logic         crc_update;
  logic [15:0]  crc;

  assign in_body        = (state_q == FR_DEST) || (state_q == FR_CMD) || (state_q == FR_ADDR) ||
                          (state_q == FR_LEN) || (state_q == FR_DATA);
  assign between_frames = (state_q == FR_SOF) || (state_q == FR_DISCARD);

  // CRC over DEST to the last data byte
  assign crc_clear  = byte_valid && (state_q == FR_SOF);
  assign crc_update = byte_valid && in_body;

  rtmr_sb_crc u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (crc_clear),
    .update (crc_update),
    .data   (byte_data),
    .crc    (crc)
  );

  // After a bad SOF, a long LEN or a framing error the rest of the frame is
  // discarded until the line has been idle, so that one bad frame gives one drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= FR_SOF;
      index_q      <= '0;
      crc_low_ok_q <= 1'b0;
      frame_good   <= 1'b0;
      frame_drop   <= 1'b0;
      cmd          <= '0;
      addr         <= '0;
      len          <= '0;
    end else begin
      frame_good <= 1'b0;
      frame_drop <= 1'b0;

      if (line_idle) begin
        state_q <= FR_SOF;
        if (!between_frames)
          frame_drop <= 1'b1;
      end else if (frame_error) begin
        state_q <= FR_DISCARD;
        if (state_q != FR_DISCARD)
          frame_drop <= 1'b1;
      end else if (byte_valid) begin
        case (state_q)
          FR_SOF: begin
            cmd <= '0;
            if (byte_data == SB_SOF) begin
              addr    <= '0;
              state_q <= FR_DEST;
            end else begin
              addr       <= byte_data;
              frame_drop <= 1'b1;
              state_q    <= FR_DISCARD;
            end
          end

          FR_DEST: begin
            dest    <= byte_data;
            state_q <= FR_CMD;
          end

          FR_CMD: begin
            cmd     <= byte_data;
            state_q <= FR_ADDR;
          end

          FR_ADDR: begin
            addr    <= byte_data;
            state_q <= FR_LEN;
          end

          FR_LEN: begin
            len     <= byte_data[2:0];
            index_q <= '0;
            if (byte_data > 8'(SB_MAX_LEN)) begin
              frame_drop <= 1'b1;
              state_q    <= FR_DISCARD;
            end else if (byte_data == 8'd0) begin
              state_q <= FR_CRC_LO;
            end else begin
              state_q <= FR_DATA;
            end
          end

          // Write each byte through a constant select. Yosys writes an indexed
          // part-select back out as a negative-index select, which Verilator
          // misreads, and a simulation of that netlist then loses bytes 1 to 3.
          FR_DATA: begin
            case (index_q)
              2'd0:    data[7:0]   <= byte_data;
              2'd1:    data[15:8]  <= byte_data;
              2'd2:    data[23:16] <= byte_data;
              default: data[31:24] <= byte_data;
            endcase
            index_q <= index_q + 2'd1;
            if ({1'b0, index_q} == len - 3'd1)
              state_q <= FR_CRC_LO;
          end

          FR_CRC_LO: begin
            crc_low_ok_q <= (byte_data == crc[7:0]);
            state_q      <= FR_CRC_HI;
          end

          FR_CRC_HI: begin
            state_q <= FR_SOF;
            if (crc_low_ok_q && (byte_data == crc[15:8]))
              frame_good <= 1'b1;
            else
              frame_drop <= 1'b1;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
