// =============================================================================
// rtmr_sb_local.sv - sideband local register access and response
// =============================================================================

module rtmr_sb_local
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Request from the host-side frame receiver
  input  logic        request_valid,
  input  logic [7:0]  request_cmd,
  input  logic [7:0]  request_addr,
  input  logic [2:0]  request_len,
  input  logic [31:0] request_data,
  output logic        busy,
  input  logic [7:0]  link_status,

  // Register space, the port's own 64 words
  output logic        rs_request,
  output logic        rs_write,
  output logic [5:0]  rs_address,
  output logic [31:0] rs_write_data,
  input  logic        rs_grant,
  input  logic        rs_read_valid,
  input  logic [31:0] rs_read_data,

  // Link command toward the partition
  output logic        link_valid,
  output logic [31:0] link_data,
  input  logic        link_ready,

  // Response frame
  output logic        response_valid,
  output logic        response_enter,
  output logic [7:0]  response_cmd,
  output logic [7:0]  response_addr,
  output logic [2:0]  response_len,
  output logic [31:0] response_data,
  input  logic        response_sent
);

  typedef enum logic [2:0] {
    LC_IDLE,
    LC_ACCESS,
    LC_READ,
    LC_LINK,
    LC_RESPOND
  } local_state_t;

  local_state_t state_q;
  local_state_t state_next;
  logic         write_q;
  logic [7:0]   cmd_q;
  logic [7:0]   addr_q;
  logic [2:0]   len_q;
  logic [31:0]  data_q;
  logic         is_read;
  logic         is_write;
  logic         reads_memory;
  logic         reads_status;
  logic         writes_memory;

  // Request decode
  assign is_read       = (request_cmd == SB_CMD_READ) && (request_len == 3'd0);
  assign is_write      = (request_cmd == SB_CMD_WRITE) && (request_len == 3'(SB_MAX_LEN));
  assign reads_memory  = is_read && (request_addr <= {2'b00, SB_LINK_CONTROL});
  assign reads_status  = is_read && (request_addr == {2'b00, SB_LINK_STATUS});
  assign writes_memory = is_write && (request_addr <= {2'b00, SB_LINK_CONTROL});

  // Next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      LC_IDLE: begin
        if (request_valid && (reads_memory || writes_memory))
          state_next = LC_ACCESS;
        else if (request_valid)
          state_next = LC_RESPOND;
      end
      LC_ACCESS: begin
        if (rs_grant && !write_q)
          state_next = LC_READ;
        else if (rs_grant && (addr_q[5:0] == SB_LINK_CONTROL))
          state_next = LC_LINK;
        else if (rs_grant)
          state_next = LC_RESPOND;
      end
      LC_READ: begin
        if (rs_read_valid)
          state_next = LC_RESPOND;
      end
      LC_LINK: begin
        if (link_ready)
          state_next = LC_RESPOND;
      end
      LC_RESPOND: begin
        if (response_sent)
          state_next = LC_IDLE;
      end
      default: begin
        state_next = LC_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LC_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Response fields
  always_ff @(posedge clk) begin
    if (state_q == LC_IDLE && request_valid) begin
      addr_q  <= request_addr;
      write_q <= writes_memory;
      data_q  <= reads_status ? {24'd0, link_status} : request_data;
      if (reads_memory || reads_status || writes_memory) begin
        cmd_q <= request_cmd | SB_RESPONSE;
        len_q <= 3'(SB_MAX_LEN);
      end else begin
        cmd_q <= request_cmd | SB_RESPONSE | SB_ERROR;
        len_q <= 3'd0;
      end
    end else if (state_q == LC_READ && rs_read_valid) begin
      data_q <= rs_read_data;
    end
  end

  assign busy           = (state_q != LC_IDLE);
  assign rs_request     = (state_q == LC_ACCESS);
  assign rs_write       = write_q;
  assign rs_address     = addr_q[5:0];
  assign rs_write_data  = data_q;
  assign link_valid     = (state_q == LC_LINK);
  assign link_data      = {LDN_CMD, 18'd0, data_q[9:0]};
  assign response_valid = (state_q == LC_RESPOND);
  assign response_enter = (state_next == LC_RESPOND) && (state_q != LC_RESPOND);
  assign response_cmd   = cmd_q;
  assign response_addr  = addr_q;
  assign response_len   = len_q;
  assign response_data  = data_q;

endmodule
