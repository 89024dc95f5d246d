// =============================================================================
// rtmr_link_train.sv - link training relay and port event reporting
// =============================================================================

module rtmr_link_train
  import rtmr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [31:0]     command_data,
  input  logic            command_valid,
  output logic            command_ready,
  output logic [31:0]     event_data,
  output logic            event_valid,
  input  logic            event_ready,
  input  logic [3:0]      lane_locked,
  input  logic [3:0]      lane_ts2_event,
  input  logic [3:0]      lane_overflow_event,
  input  logic [3:0]      lane_underrun_event,
  output logic [1:0]      state,
  output logic [1:0]      rate,
  output logic [1:0]      prbs_pattern,
  output logic            tx_enable,
  output logic            compliance,
  output logic            compliance_restart,
  output logic            cadence_run,
  output logic [3:0][1:0] tx_source
);

  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);
  localparam int EVENT_COUNT = 17;

  // One queue entry holds every event of one cycle, or one ping reply
  typedef struct packed {
    logic [3:0] underrun;
    logic [3:0] overflow;
    logic [3:0] ts2;
    logic [3:0] lock_changed;
    logic       state_changed;
    logic [3:0] lock_value;
    logic [1:0] rate;
    logic [1:0] state;
  } event_group_t;

  typedef struct packed {
    logic        pong;
    logic [27:0] body;
  } queue_entry_t;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic [INDEX_BITS:0] count_q;
  logic                command_accept;
  logic                command_word;
  logic                ping_word;
  logic [3:0]          command_code;

  assign command_ready  = (count_q <= (INDEX_BITS + 1)'(QUEUE_DEPTH - 2));
  assign command_accept = command_valid && command_ready;
  assign command_word   = command_accept && (command_data[31:28] == LDN_CMD);
  assign ping_word      = command_accept && (command_data[31:28] == LDN_PING);
  assign command_code   = command_data[3:0];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [1:0] state_q;
  logic [1:0] rate_q;
  logic [1:0] prbs_q;
  logic [3:0] ts2_seen_q;
  logic [3:0] locked_q;
  logic [1:0] state_next;
  logic [1:0] rate_next;
  logic [1:0] prbs_next;
  logic       state_entered;
  logic [3:0] first_ts2;

  // A command outranks an automatic transition in the same cycle. Entering a
  // state always reports it, also when the state is entered again.
  always_comb begin
    state_next    = state_q;
    rate_next     = rate_q;
    prbs_next     = prbs_q;
    state_entered = 1'b0;
    if (command_word && command_code == CMD_DISABLE) begin
      state_next    = STATE_DISABLED;
      state_entered = 1'b1;
    end else if (command_word && command_code == CMD_ENABLE) begin
      state_next    = STATE_TRAINING;
      rate_next     = command_data[5:4];
      state_entered = 1'b1;
    end else if (command_word && command_code == CMD_COMPLIANCE) begin
      state_next    = STATE_COMPLIANCE;
      rate_next     = command_data[5:4];
      prbs_next     = command_data[9:8];
      state_entered = 1'b1;
    end else if (state_q == STATE_TRAINING && lane_locked == 4'hF && ts2_seen_q == 4'hF) begin
      state_next    = STATE_ACTIVE;
      state_entered = 1'b1;
    end else if (state_q == STATE_ACTIVE && lane_locked != 4'hF) begin
      state_next    = STATE_TRAINING;
      state_entered = 1'b1;
    end
  end

  assign first_ts2 = (state_q == STATE_TRAINING) ? (lane_ts2_event & ~ts2_seen_q) : 4'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= STATE_DISABLED;
      rate_q     <= RATE_TB3_20G;
      prbs_q     <= PRBS7;
      ts2_seen_q <= '0;
      locked_q   <= '0;
    end else begin
      state_q  <= state_next;
      rate_q   <= rate_next;
      prbs_q   <= prbs_next;
      locked_q <= lane_locked;
      if (state_entered && state_next == STATE_TRAINING) begin
        ts2_seen_q <= '0;
      end else begin
        ts2_seen_q <= ts2_seen_q | first_ts2;
      end
    end
  end

  assign state        = state_q;
  assign rate         = rate_q;
  assign prbs_pattern = prbs_q;

  // ---------------------------------------------------------------------------
  // Lane controls
  // ---------------------------------------------------------------------------

  logic            tx_enable_q;
  logic            compliance_q;
  logic            restart_q;
  logic [3:0][1:0] tx_source_q;

  // LINK_COMPLIANCE accepted in COMPLIANCE leaves compliance at 1, so the
  // lanes get a one-cycle restart in the cycle in which the new rate and
  // pattern appear, to seed their PRBS units and wait again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_enable_q  <= 1'b0;
      compliance_q <= 1'b0;
      restart_q    <= 1'b0;
      tx_source_q  <= {4{SRC_IDLE}};
    end else begin
      tx_enable_q  <= (state_q != STATE_DISABLED);
      compliance_q <= (state_q == STATE_COMPLIANCE);
      restart_q    <= command_word && command_code == CMD_COMPLIANCE && state_q == STATE_COMPLIANCE;
      for (int lane = 0; lane < 4; lane++) begin
        case (state_q)
          STATE_TRAINING:   tx_source_q[lane] <= lane_locked[lane] ? SRC_FORWARD : SRC_SLOS;
          STATE_ACTIVE:     tx_source_q[lane] <= SRC_FORWARD;
          STATE_COMPLIANCE: tx_source_q[lane] <= SRC_PRBS;
          default:          tx_source_q[lane] <= SRC_IDLE;
        endcase
      end
    end
  end

  assign tx_enable          = tx_enable_q;
  assign cadence_run        = tx_enable_q;
  assign compliance         = compliance_q;
  assign compliance_restart = restart_q;
  assign tx_source          = tx_source_q;

  // ---------------------------------------------------------------------------
  // Event capture
  // ---------------------------------------------------------------------------

  logic [3:0]   overflow_outstanding_q;
  logic [3:0]   underrun_outstanding_q;
  event_group_t group;
  logic         group_push;
  logic         group_fits;
  logic [3:0]   overflow_sent;
  logic [3:0]   underrun_sent;
  logic [3:0]   overflow_queued;
  logic [3:0]   underrun_queued;

  // Overflow and underrun repeat while their cause lasts. A new one is queued only
  // after the last one of its lane has gone up the link.
  always_comb begin
    group.underrun      = lane_underrun_event & ~underrun_outstanding_q;
    group.overflow      = lane_overflow_event & ~overflow_outstanding_q;
    group.ts2           = first_ts2;
    group.lock_changed  = lane_locked ^ locked_q;
    group.state_changed = state_entered;
    group.lock_value    = lane_locked;
    group.rate          = rate_next;
    group.state         = state_next;
  end

  assign group_push = group.state_changed || (group.lock_changed != '0) || (group.ts2 != '0) ||
                      (group.overflow != '0) || (group.underrun != '0);
  assign group_fits = (count_q != (INDEX_BITS + 1)'(QUEUE_DEPTH));

  assign overflow_queued = (group_push && group_fits) ? group.overflow : 4'h0;
  assign underrun_queued = (group_push && group_fits) ? group.underrun : 4'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_outstanding_q <= '0;
      underrun_outstanding_q <= '0;
    end else begin
      overflow_outstanding_q <= (overflow_outstanding_q & ~overflow_sent) | overflow_queued;
      underrun_outstanding_q <= (underrun_outstanding_q & ~underrun_sent) | underrun_queued;
    end
  end

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  queue_entry_t          entry_q [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS-1:0] pong_index;
  logic                  push_group;
  logic                  push_pong;
  logic                  pop;
  queue_entry_t          group_entry;
  queue_entry_t          pong_entry;

  assign push_group  = group_push && group_fits;
  assign push_pong   = ping_word;
  assign pong_index  = write_index_q + INDEX_BITS'(push_group);
  assign group_entry = {1'b0, 28'(group)};
  assign pong_entry  = {1'b1, command_data[27:0]};

  // The events of a cycle go ahead of a ping reply from the same cycle
  always_ff @(posedge clk) begin
    if (push_group) begin
      entry_q[write_index_q] <= group_entry;
    end
    if (push_pong) begin
      entry_q[pong_index] <= pong_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      write_index_q <= write_index_q + INDEX_BITS'(push_group) + INDEX_BITS'(push_pong);
      read_index_q  <= read_index_q + INDEX_BITS'(pop);
      count_q       <= count_q + (INDEX_BITS + 1)'(push_group) + (INDEX_BITS + 1)'(push_pong) -
                       (INDEX_BITS + 1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Event serializer
  // ---------------------------------------------------------------------------

  logic                   current_valid_q;
  logic                   current_pong_q;
  logic [27:0]            current_body_q;
  logic [EVENT_COUNT-1:0] pending_q;
  event_group_t           current_group;
  logic [3:0]             current_lock_value;
  logic [EVENT_COUNT-1:0] pending_lowest;
  logic [EVENT_COUNT-1:0] pending_rest;
  logic [7:0]             event_code;
  logic [3:0]             event_lane;
  logic [15:0]            event_field;
  logic                   send;
  logic                   current_done;
  queue_entry_t           head;
  event_group_t           head_group;

  assign current_group      = event_group_t'(current_body_q[$bits(event_group_t)-1:0]);
  assign current_lock_value = current_group.lock_value;
  assign pending_lowest     = pending_q & (~pending_q + 1'b1);
  assign pending_rest       = pending_q & ~pending_lowest;

  // Pending bits run from the state change through lock, TS2, overflow and
  // underrun, lane 0 first within each, which is the order of their codes.
  always_comb begin
    event_code  = EV_STATE;
    event_lane  = 4'hF;
    event_field = {12'h000, current_group.rate, current_group.state};
    for (int lane = 0; lane < 4; lane++) begin
      if (pending_lowest[1 + lane]) begin
        event_code  = EV_LOCK;
        event_lane  = 4'(lane);
        event_field = {15'h0000, current_lock_value[lane]};
      end
      if (pending_lowest[5 + lane]) begin
        event_code  = EV_TS2;
        event_lane  = 4'(lane);
        event_field = '0;
      end
      if (pending_lowest[9 + lane]) begin
        event_code  = EV_OVERFLOW;
        event_lane  = 4'(lane);
        event_field = '0;
      end
      if (pending_lowest[13 + lane]) begin
        event_code  = EV_UNDERRUN;
        event_lane  = 4'(lane);
        event_field = '0;
      end
    end
  end

  assign event_valid = current_valid_q;
  assign event_data  = current_pong_q ? {LUP_PONG, current_body_q} :
                                        {LUP_EVENT, event_code, event_lane, event_field};

  assign send          = event_valid && event_ready;
  assign current_done  = current_pong_q || (pending_rest == '0);
  assign pop           = (count_q != '0) && (!current_valid_q || (send && current_done));
  assign head          = entry_q[read_index_q];
  assign head_group    = event_group_t'(head.body[$bits(event_group_t)-1:0]);
  assign overflow_sent = (send && !current_pong_q) ? pending_lowest[12:9]  : 4'h0;
  assign underrun_sent = (send && !current_pong_q) ? pending_lowest[16:13] : 4'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
    end else if (pop) begin
      current_valid_q <= 1'b1;
    end else if (send && current_done) begin
      current_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_pong_q <= head.pong;
      current_body_q <= head.body;
      pending_q      <= {head_group.underrun, head_group.overflow, head_group.ts2,
                         head_group.lock_changed, head_group.state_changed};
    end else if (send) begin
      pending_q <= pending_rest;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks start once the reset has been seen on two edges in a row. A run
  // from a random state can show a random synchronizer output on the first two
  // edges, and the logic behind it is settled only after a real reset. Only
  // the assertions read these flags, so synthesis removes them.
  logic reset_seen_q   = 1'b0;
  logic checks_armed_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen_q <= !rst_n;
    if (!rst_n && reset_seen_q)
      checks_armed_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q) begin
      assert (!(group_push && !group_fits))
        else $error("rtmr_link_train: event queue full, events of one cycle lost");
    end
  end

endmodule
