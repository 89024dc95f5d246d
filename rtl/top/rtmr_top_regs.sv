// =============================================================================
// rtmr_top_regs.sv - top register block behind the ring entry
// =============================================================================

module rtmr_top_regs
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ring access
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_error,
  output logic        reg_refused,

  output logic [15:0] sb_divisor,

  // Event log
  output logic        log_read_request,
  output logic [7:0]  log_read_address,
  input  logic        log_read_done,
  input  logic [63:0] log_read_data,
  input  logic [15:0] log_count,
  input  logic [15:0] log_dropped,
  input  logic [31:0] timestamp,

  // Register space
  output logic        rs_request,
  output logic        rs_write,
  output logic [7:0]  rs_address,
  output logic [31:0] rs_write_data,
  input  logic        rs_grant,
  input  logic        rs_read_valid,
  input  logic [31:0] rs_read_data
);

  typedef enum logic [2:0] {
    TR_IDLE,
    TR_LOG_READ,
    TR_LOG_WAIT,
    TR_RS_ACCESS,
    TR_RS_WAIT,
    TR_DONE
  } regs_state_t;

  regs_state_t state_q;
  logic [15:0] divisor_q;
  logic [7:0]  log_address_q;
  logic [7:0]  rs_address_q;
  logic [31:0] rs_data_q;
  logic [31:0] scratch_q;
  logic        rs_write_q;
  logic        address_known;
  logic        write_access;
  logic        refused;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  assign address_known = (reg_address <= TREG_TIMESTAMP) || (reg_address == TREG_LOG_DROPPED);
  assign write_access  = reg_request && reg_write && !refused;

  // A divisor below the minimum leaves the receiver no middle sample of a bit,
  // so such a write is refused. The ring node holds the access until reg_done.
  assign refused = reg_write && reg_address == TREG_SB_DIVISOR && reg_write_data[15:0] < SB_DIVISOR_MIN;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divisor_q     <= SB_DIVISOR_DEFAULT;
      log_address_q <= '0;
      rs_address_q  <= '0;
      rs_data_q     <= '0;
      scratch_q     <= '0;
    end else begin
      if (write_access && (reg_address == TREG_SB_DIVISOR))
        divisor_q <= reg_write_data[15:0];
      if (write_access && (reg_address == TREG_LOG_RADDR))
        log_address_q <= reg_write_data[7:0];
      if (write_access && (reg_address == TREG_RS_ADDR))
        rs_address_q <= reg_write_data[7:0];
      if (write_access && (reg_address == TREG_SCRATCH))
        scratch_q <= reg_write_data;
      if (write_access && (reg_address == TREG_RS_DATA))
        rs_data_q <= reg_write_data;
      else if (state_q == TR_RS_WAIT && rs_read_valid)
        rs_data_q <= rs_read_data;
    end
  end

  assign sb_divisor = divisor_q;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // Writes to LOG_RADDR, RS_ADDR and RS_DATA complete when their SRAM access does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= TR_IDLE;
      rs_write_q <= 1'b0;
    end else begin
      case (state_q)
        TR_IDLE: begin
          if (write_access && (reg_address == TREG_LOG_RADDR)) begin
            state_q <= TR_LOG_READ;
          end else if (write_access && (reg_address == TREG_RS_ADDR)) begin
            state_q    <= TR_RS_ACCESS;
            rs_write_q <= 1'b0;
          end else if (write_access && (reg_address == TREG_RS_DATA)) begin
            state_q    <= TR_RS_ACCESS;
            rs_write_q <= 1'b1;
          end else if (reg_request) begin
            state_q <= TR_DONE;
          end
        end

        TR_LOG_READ: begin
          state_q <= TR_LOG_WAIT;
        end

        TR_LOG_WAIT: begin
          if (log_read_done)
            state_q <= TR_DONE;
        end

        TR_RS_ACCESS: begin
          if (rs_grant && rs_write_q)
            state_q <= TR_DONE;
          else if (rs_grant)
            state_q <= TR_RS_WAIT;
        end

        TR_RS_WAIT: begin
          if (rs_read_valid)
            state_q <= TR_DONE;
        end

        default: begin
          state_q <= TR_IDLE;
        end
      endcase
    end
  end

  assign log_read_request = (state_q == TR_LOG_READ);
  assign log_read_address = log_address_q;
  assign rs_request       = (state_q == TR_RS_ACCESS);
  assign rs_write         = rs_write_q;
  assign rs_address       = rs_address_q;
  assign rs_write_data    = rs_data_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The address is held by the ring node until reg_done
  always_comb begin
    case (reg_address)
      TREG_ID:           reg_read_data = TOP_ID_VALUE;
      TREG_SB_DIVISOR:   reg_read_data = {16'd0, divisor_q};
      TREG_LOG_COUNT:    reg_read_data = {16'd0, log_count};
      TREG_LOG_RADDR:    reg_read_data = {24'd0, log_address_q};
      TREG_LOG_RDATA_LO: reg_read_data = log_read_data[31:0];
      TREG_LOG_RDATA_HI: reg_read_data = log_read_data[63:32];
      TREG_RS_ADDR:      reg_read_data = {24'd0, rs_address_q};
      TREG_RS_DATA:      reg_read_data = rs_data_q;
      TREG_SCRATCH:      reg_read_data = scratch_q;
      TREG_TIMESTAMP:    reg_read_data = timestamp;
      TREG_LOG_DROPPED:  reg_read_data = {16'd0, log_dropped};
      default:           reg_read_data = '0;
    endcase
  end

  assign reg_done    = (state_q == TR_DONE);
  assign reg_error   = !address_known;
  assign reg_refused = refused;

endmodule
