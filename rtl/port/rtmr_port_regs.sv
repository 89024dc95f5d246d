// =============================================================================
// rtmr_port_regs.sv - partition register map on the core clock
// =============================================================================

module rtmr_port_regs
  import rtmr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_done,
  output logic [31:0]      reg_read_data,
  output logic             reg_error,
  output logic             reg_refused,
  output logic             lane_align_enable,
  output logic [5:0]       eb_low,
  output logic [5:0]       eb_high,
  output logic [5:0]       eb_start,
  input  logic [1:0]       link_state,
  input  logic [1:0]       link_rate,
  input  logic [1:0]       link_prbs_pattern,
  input  logic [3:0]       lane_locked,
  input  logic [3:0]       lane_paired,
  input  logic [3:0][6:0]  lane_fill,
  input  logic [3:0][7:0]  lane_skip_count,
  input  logic [3:0]       lane_overflow_event,
  input  logic [3:0]       lane_underrun_event,
  input  logic [3:0]       lane_os_pass,
  input  logic [3:0][1:0]  lane_os_pass_action,
  input  logic [3:0][31:0] lane_prbs_errors,
  input  logic [3:0]       lane_min_count,
  output logic [3:0]       lane_prbs_clear,
  output logic [3:0]       lane_min_count_clear
);

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic       write_access;
  logic       address_known;
  logic       thresh_in_range;
  logic       refused;
  logic [1:0] lane_select;
  logic       hit_control;
  logic       hit_thresh;
  logic       hit_lane_status;
  logic       hit_prbs_errors;
  logic       hit_skip_count;
  logic       hit_scratch;

  assign lane_select     = reg_address[1:0];
  assign hit_control     = (reg_address == PREG_CONTROL);
  assign hit_thresh      = (reg_address == PREG_EB_THRESH);
  assign hit_lane_status = (reg_address[7:2] == PREG_LANE_STATUS[7:2]);
  assign hit_prbs_errors = (reg_address[7:2] == PREG_PRBS_ERRORS[7:2]);
  assign hit_skip_count  = (reg_address[7:2] == PREG_SKIP_COUNT[7:2]);
  assign hit_scratch     = (reg_address == PREG_SCRATCH);
  assign address_known   = (reg_address == PREG_ID) || hit_control || hit_thresh ||
                           (reg_address == PREG_LINK_STATE) || hit_lane_status ||
                           hit_prbs_errors || hit_skip_count || hit_scratch;
  assign write_access    = reg_request && reg_write && address_known && !refused;

  // Thresholds outside the band of the specification are refused whole. The
  // start sum is kept to six bits, because an EB_LOW that carries out of it
  // already breaks the band rule.
  assign thresh_in_range = reg_write_data[5:0] >= EB_LOW_MIN &&
                           {1'b0, reg_write_data[5:0]} + EB_BAND_MIN <= {1'b0, reg_write_data[13:8]} &&
                           reg_write_data[13:8] <= EB_HIGH_MAX &&
                           6'(reg_write_data[5:0] + EB_START_MARGIN) <= reg_write_data[21:16] &&
                           reg_write_data[21:16] <= reg_write_data[13:8];
  assign refused         = reg_write && hit_thresh && !thresh_in_range;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic        align_enable_q;
  logic [5:0]  eb_low_q;
  logic [5:0]  eb_high_q;
  logic [5:0]  eb_start_q;
  logic [31:0] scratch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_enable_q <= 1'b1;
      eb_low_q       <= EB_LOW_DEFAULT;
      eb_high_q      <= EB_HIGH_DEFAULT;
      eb_start_q     <= EB_START_DEFAULT;
      scratch_q      <= '0;
    end else if (write_access) begin
      if (hit_control) begin
        align_enable_q <= reg_write_data[0];
      end
      if (hit_thresh) begin
        eb_low_q   <= reg_write_data[5:0];
        eb_high_q  <= reg_write_data[13:8];
        eb_start_q <= reg_write_data[21:16];
      end
      if (hit_scratch) begin
        scratch_q <= reg_write_data;
      end
    end
  end

  assign lane_align_enable = align_enable_q;
  assign eb_low            = eb_low_q;
  assign eb_high           = eb_high_q;
  assign eb_start          = eb_start_q;

  // ---------------------------------------------------------------------------
  // Lane status and counters
  // ---------------------------------------------------------------------------

  logic [3:0]       overflow_q;
  logic [3:0]       underrun_q;
  logic [3:0][15:0] insert_count_q;
  logic [3:0][15:0] remove_count_q;
  logic [3:0]       prbs_clear_q;

  logic [3:0] lane_write;
  logic [3:0] lane_inserted;
  logic [3:0] lane_removed;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_write[lane]    = write_access && (lane_select == lane[1:0]);
      lane_inserted[lane] = lane_os_pass[lane] && (lane_os_pass_action[lane] == ADJUST_INSERT);
      lane_removed[lane]  = lane_os_pass[lane] && (lane_os_pass_action[lane] == ADJUST_REMOVE);
    end
  end

  // An event in the cycle of a clearing write wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q     <= '0;
      underrun_q     <= '0;
      insert_count_q <= '0;
      remove_count_q <= '0;
      prbs_clear_q   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_overflow_event[lane]) begin
          overflow_q[lane] <= 1'b1;
        end else if (lane_write[lane] && hit_lane_status && reg_write_data[2]) begin
          overflow_q[lane] <= 1'b0;
        end

        if (lane_underrun_event[lane]) begin
          underrun_q[lane] <= 1'b1;
        end else if (lane_write[lane] && hit_lane_status && reg_write_data[3]) begin
          underrun_q[lane] <= 1'b0;
        end

        if (lane_write[lane] && hit_skip_count) begin
          insert_count_q[lane] <= '0;
          remove_count_q[lane] <= '0;
        end else begin
          if (lane_inserted[lane] && insert_count_q[lane] != 16'hFFFF) begin
            insert_count_q[lane] <= insert_count_q[lane] + 16'd1;
          end
          if (lane_removed[lane] && remove_count_q[lane] != 16'hFFFF) begin
            remove_count_q[lane] <= remove_count_q[lane] + 16'd1;
          end
        end

        prbs_clear_q[lane] <= lane_write[lane] && hit_prbs_errors;
      end
    end
  end

  assign lane_prbs_clear = prbs_clear_q;

  // The sticky minimum-count bit is kept in its lane, where a pass sets it
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_min_count_clear[lane] = lane_write[lane] && hit_lane_status &&
                                   reg_write_data[LANE_STATUS_MIN_COUNT];
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] lane_status_word;
  logic [31:0] read_word;
  logic        reg_done_q;
  logic        reg_error_q;
  logic        reg_refused_q;
  logic [31:0] reg_read_data_q;

  always_comb begin
    lane_status_word        = '0;
    lane_status_word[0]     = lane_locked[lane_select];
    lane_status_word[1]     = (link_rate == RATE_GEN3_20G);
    lane_status_word[2]     = overflow_q[lane_select];
    lane_status_word[3]     = underrun_q[lane_select];
    lane_status_word[4]     = lane_paired[lane_select];
    lane_status_word[14:8]  = lane_fill[lane_select];
    lane_status_word[23:16] = lane_skip_count[lane_select];
    lane_status_word[LANE_STATUS_MIN_COUNT] = lane_min_count[lane_select];
  end

  always_comb begin
    read_word = '0;
    if (reg_address == PREG_ID) begin
      read_word = PORT_ID_VALUE;
    end
    if (hit_control) begin
      read_word[0] = align_enable_q;
    end
    if (hit_thresh) begin
      read_word[5:0]   = eb_low_q;
      read_word[13:8]  = eb_high_q;
      read_word[21:16] = eb_start_q;
    end
    if (reg_address == PREG_LINK_STATE) begin
      read_word[1:0] = link_state;
      read_word[3:2] = link_rate;
      read_word[5:4] = link_prbs_pattern;
    end
    if (hit_lane_status) begin
      read_word = lane_status_word;
    end
    if (hit_prbs_errors) begin
      read_word = lane_prbs_errors[lane_select];
    end
    if (hit_skip_count) begin
      read_word = {remove_count_q[lane_select], insert_count_q[lane_select]};
    end
    if (hit_scratch) begin
      read_word = scratch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done_q <= 1'b0;
    end else begin
      reg_done_q <= reg_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      reg_read_data_q <= read_word;
      reg_error_q     <= !address_known;
      reg_refused_q   <= refused;
    end
  end

  assign reg_done      = reg_done_q;
  assign reg_read_data = reg_read_data_q;
  assign reg_error     = reg_error_q;
  assign reg_refused   = reg_refused_q;

endmodule
