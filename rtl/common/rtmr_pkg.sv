// =============================================================================
// rtmr_pkg.sv - shared codes, formats and defaults
// =============================================================================

package rtmr_pkg;

  // ---------------------------------------------------------------------------
  // Line coding
  // ---------------------------------------------------------------------------

  localparam logic [1:0] HDR66_DATA     = 2'b10;
  localparam logic [1:0] HDR66_CONTROL  = 2'b01;
  localparam logic [3:0] HDR132_DATA    = 4'b1100;
  localparam logic [3:0] HDR132_CONTROL = 4'b0011;

  localparam logic [7:0] BLOCK_SKIP = 8'hE1;
  localparam logic [7:0] BLOCK_SLOS = 8'h2D;
  localparam logic [7:0] BLOCK_TS1  = 8'h4B;
  localparam logic [7:0] BLOCK_TS2  = 8'h78;
  localparam logic [7:0] BLOCK_IDLE = 8'h87;

  localparam int SKIP_MIN_COUNT = 2;
  localparam logic [6:0] DEFER_GUARD = 7'd44;

  localparam int LOCK_GOOD_HEADERS  = 64;
  localparam int UNLOCK_BAD_HEADERS = 16;
  localparam int UNLOCK_WINDOW      = 64;

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------

  localparam int EB_WORDS      = 32;
  localparam int EB_SYMBOLS    = 64;
  localparam int EB_WORD_BITS  = 46;
  localparam int EB_PTR_BITS   = 6;

  localparam logic [5:0] TAG_OS_BASE     = 6'd0;
  localparam logic [5:0] TAG_OS_MIN_BASE = 6'd20;
  localparam logic [5:0] TAG_LOCKED      = 6'd62;
  localparam logic [5:0] TAG_UNLOCKED    = 6'd63;

  localparam logic [5:0] EB_LOW_DEFAULT   = 6'd24;
  localparam logic [5:0] EB_HIGH_DEFAULT  = 6'd40;
  localparam logic [5:0] EB_START_DEFAULT = 6'd32;
  localparam logic [5:0] EB_LOW_MIN       = 6'd12;
  localparam logic [6:0] EB_BAND_MIN      = 7'd13;
  localparam logic [5:0] EB_HIGH_MAX      = 6'd40;
  localparam logic [5:0] EB_START_MARGIN  = 6'd4;

  localparam int MAX_LATENCY = 7;
  // The two passes of one set can lie apart by the receive skew, one block
  // of lone adjustment, one EB word of pass movement and one cycle of start
  // error. At 10 Gb/s with the allowance of 30 ns less one block that is up
  // to 38 cycles.
  localparam int PAIR_WINDOW = 40;

  // ---------------------------------------------------------------------------
  // Lane rates and transmit sources
  // ---------------------------------------------------------------------------

  localparam logic [1:0] RATE_TB3_20G  = 2'd0;
  localparam logic [1:0] RATE_GEN3_20G = 2'd1;
  localparam logic [1:0] RATE_TB3_10G  = 2'd2;
  localparam logic [1:0] RATE_GEN2_10G = 2'd3;

  localparam logic [1:0] SRC_IDLE    = 2'd0;
  localparam logic [1:0] SRC_SLOS    = 2'd1;
  localparam logic [1:0] SRC_FORWARD = 2'd2;
  localparam logic [1:0] SRC_PRBS    = 2'd3;

  localparam logic [1:0] PRBS7  = 2'd0;
  localparam logic [1:0] PRBS15 = 2'd1;
  localparam logic [1:0] PRBS31 = 2'd2;

  localparam logic [1:0] ADJUST_NONE   = 2'd0;
  localparam logic [1:0] ADJUST_INSERT = 2'd1;
  localparam logic [1:0] ADJUST_REMOVE = 2'd2;

  // ---------------------------------------------------------------------------
  // Link training
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATE_DISABLED   = 2'd0;
  localparam logic [1:0] STATE_TRAINING   = 2'd1;
  localparam logic [1:0] STATE_ACTIVE     = 2'd2;
  localparam logic [1:0] STATE_COMPLIANCE = 2'd3;

  // ---------------------------------------------------------------------------
  // Top link words
  // ---------------------------------------------------------------------------

  localparam int LINK_FIFO_DEPTH = 8;
  localparam int LINK_READY_FREE = 4;

  localparam logic [3:0] LDN_CMD  = 4'h1;
  localparam logic [3:0] LDN_PING = 4'h2;
  localparam logic [3:0] LUP_EVENT = 4'h1;
  localparam logic [3:0] LUP_PONG  = 4'h2;

  // Bits that every word of one direction holds at a fixed value. The sender
  // drives them as constants instead of registering them, so the register
  // never shows a stale value before the first word.
  localparam logic [31:0] LUP_FIXED_MASK  = 32'hC000_0000;
  localparam logic [31:0] LUP_FIXED_VALUE = 32'h0000_0000;
  localparam logic [31:0] LDN_FIXED_MASK  = 32'hFFFF_FC00;
  localparam logic [31:0] LDN_FIXED_VALUE = {LDN_CMD, 28'd0};

  localparam logic [3:0] CMD_DISABLE    = 4'd0;
  localparam logic [3:0] CMD_ENABLE     = 4'd1;
  localparam logic [3:0] CMD_COMPLIANCE = 4'd2;

  localparam logic [7:0] EV_STATE     = 8'h01;
  localparam logic [7:0] EV_LOCK      = 8'h02;
  localparam logic [7:0] EV_TS2       = 8'h03;
  localparam logic [7:0] EV_OVERFLOW  = 8'h04;
  localparam logic [7:0] EV_UNDERRUN  = 8'h05;
  localparam logic [7:0] EV_SB_LOCAL    = 8'h10;
  localparam logic [7:0] EV_SB_RELAY_DN = 8'h11;
  localparam logic [7:0] EV_SB_RELAY_UP = 8'h12;
  localparam logic [7:0] EV_SB_DROP     = 8'h13;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam int RING_FRAME_BYTES = 8;

  localparam logic [7:0] RING_HOP_DONE  = 8'hFF;
  localparam logic [7:0] RING_CMD_READ  = 8'h01;
  localparam logic [7:0] RING_CMD_WRITE = 8'h02;
  localparam logic [7:0] RING_OK        = 8'h01;
  localparam logic [7:0] RING_ERR_RESET = 8'h02;
  localparam logic [7:0] RING_ERR_ADDR  = 8'h03;
  localparam logic [7:0] RING_ERR_VALUE = 8'h04;

  localparam logic [7:0] PREG_ID            = 8'h00;
  localparam logic [7:0] PREG_CONTROL       = 8'h01;
  localparam logic [7:0] PREG_EB_THRESH     = 8'h02;
  localparam logic [7:0] PREG_LINK_STATE    = 8'h03;
  localparam logic [7:0] PREG_LANE_STATUS   = 8'h04;
  localparam logic [7:0] PREG_PRBS_ERRORS   = 8'h08;
  localparam logic [7:0] PREG_SKIP_COUNT    = 8'h0C;
  localparam logic [7:0] PREG_SCRATCH       = 8'h10;
  localparam int         LANE_STATUS_MIN_COUNT = 24;
  localparam logic [31:0] PORT_ID_VALUE     = 32'h5254_0001;

  localparam logic [7:0] TREG_ID           = 8'h00;
  localparam logic [7:0] TREG_SB_DIVISOR   = 8'h01;
  localparam logic [7:0] TREG_LOG_COUNT    = 8'h02;
  localparam logic [7:0] TREG_LOG_RADDR    = 8'h03;
  localparam logic [7:0] TREG_LOG_RDATA_LO = 8'h04;
  localparam logic [7:0] TREG_LOG_RDATA_HI = 8'h05;
  localparam logic [7:0] TREG_RS_ADDR      = 8'h06;
  localparam logic [7:0] TREG_RS_DATA      = 8'h07;
  localparam logic [7:0] TREG_SCRATCH      = 8'h08;
  localparam logic [7:0] TREG_TIMESTAMP    = 8'h09;
  localparam logic [7:0] TREG_LOG_DROPPED  = 8'h0A;
  localparam logic [31:0] TOP_ID_VALUE     = 32'h5254_0100;
  localparam logic [15:0] SB_DIVISOR_DEFAULT = 16'd1062;
  localparam logic [15:0] SB_DIVISOR_MIN     = 16'd4;

  // ---------------------------------------------------------------------------
  // Sideband
  // ---------------------------------------------------------------------------

  localparam logic [7:0] SB_SOF        = 8'hA5;
  localparam logic [7:0] SB_CMD_READ   = 8'h01;
  localparam logic [7:0] SB_CMD_WRITE  = 8'h02;
  localparam logic [7:0] SB_RESPONSE   = 8'h80;
  localparam logic [7:0] SB_ERROR      = 8'h40;
  localparam logic [5:0] SB_LINK_CONTROL = 6'h30;
  localparam logic [5:0] SB_LINK_STATUS  = 6'h31;
  localparam int         SB_MAX_LEN      = 4;
  localparam logic [15:0] SB_CRC_INIT    = 16'hFFFF;
  localparam logic [15:0] SB_CRC_POLY    = 16'h1021;

endpackage
