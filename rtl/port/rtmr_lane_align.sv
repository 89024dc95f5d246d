// =============================================================================
// rtmr_lane_align.sv - joint SKIP adjustment for the two lanes of a direction
// =============================================================================

module rtmr_lane_align
  import rtmr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic [1:0]      rate,
  input  logic [5:0]      eb_low,
  input  logic [5:0]      eb_high,
  input  logic [1:0]      lane_reset,
  input  logic [1:0]      locked,
  input  logic [1:0]      read_running,
  input  logic [1:0][6:0] fill,
  input  logic [1:0]      os_pass,
  input  logic [1:0][1:0] os_pass_action,
  input  logic [1:0]      minimum,
  input  logic [1:0]      armed_remove,
  output logic [1:0][1:0] adjust,
  output logic [1:0]      adjust_arm,
  output logic [1:0]      withhold_removal,
  output logic            insert_instead,
  output logic            paired
);

  localparam int WINDOW_BITS = $clog2(PAIR_WINDOW + 1);

  // ---------------------------------------------------------------------------
  // Lane health and mode
  // ---------------------------------------------------------------------------

  logic [1:0] lane_up;
  logic [1:0] pass;
  logic       pair_mode;
  logic       pair_mode_q;
  logic       pair_mode_entry;

  assign lane_up         = locked & ~lane_reset & read_running;
  assign pass            = os_pass & lane_up;
  assign pair_mode       = enable && (lane_up == 2'b11);
  assign pair_mode_entry = pair_mode && !pair_mode_q;

  // ---------------------------------------------------------------------------
  // Pairing of ordered-set passes
  // ---------------------------------------------------------------------------

  logic [1:0]             pending_q;
  logic [WINDOW_BITS-1:0] window_q;
  logic                   paired_q;
  logic                   decide_q;
  logic                   pair_event;
  logic                   repeat_pass;
  logic                   window_expired;
  logic                   pair_lost;

  assign pair_event     = (pass[0] && pass[1]) || (pass[0] && pending_q[1]) ||
                          (pass[1] && pending_q[0]);
  assign repeat_pass    = |(pass & pending_q);
  assign window_expired = |pending_q && (window_q == WINDOW_BITS'(PAIR_WINDOW));
  assign pair_lost      = !pair_event && (window_expired || repeat_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_mode_q <= 1'b0;
      pending_q   <= '0;
      window_q    <= '0;
      paired_q    <= 1'b0;
      decide_q    <= 1'b0;
    end else begin
      pair_mode_q <= pair_mode;
      decide_q    <= 1'b0;
      if (!pair_mode || pair_mode_entry) begin
        pending_q <= '0;
        paired_q  <= 1'b0;
      end else if (pair_event) begin
        pending_q <= '0;
        paired_q  <= 1'b1;
        decide_q  <= 1'b1;
      end else begin
        if (pair_lost)
          paired_q <= 1'b0;
        if (pair_lost || (pass != 2'b00 && pending_q == 2'b00)) begin
          pending_q <= pass;
          window_q  <= WINDOW_BITS'(1);
        end else if (pending_q != 2'b00) begin
          window_q <= window_q + 1'b1;
        end
      end
    end
  end

  assign paired = paired_q;

  // ---------------------------------------------------------------------------
  // Fills of a pair
  // ---------------------------------------------------------------------------

  // Both fills are sampled in one cycle at the first pass of a set, and each
  // sample then moves by the block that its lane adds or removes at its own
  // pass. Fills read after the second pass would hold the later lane's
  // insertion only in part, while its generated block is still being issued.
  logic            sample_both;
  logic [7:0]      block_step;
  logic [1:0][7:0] sample_step;
  logic [1:0][7:0] fill_moved;
  logic [1:0][7:0] sample_moved;
  logic [1:0][7:0] sample_next;
  logic [1:0][6:0] pair_fill_q;
  logic [3:0]      pair_age_q;
  logic            young_q;

  assign sample_both = pass != 2'b00 && (!pair_event || pass == 2'b11);
  assign block_step  = (rate == RATE_GEN3_20G) ? 8'd7 : 8'd3;

  // A lane that has just started beside its partner reads a fill up to five
  // symbols high for about seven cycles, while its realignment buffer primes.
  // A pair whose first pass falls in the first 15 cycles of paired mode
  // therefore takes no part in fill matching.
  always_ff @(posedge clk) begin
    if (!rst_n || !pair_mode)
      pair_age_q <= '0;
    else if (pair_age_q != 4'hF)
      pair_age_q <= 4'(pair_age_q + 4'd1);
  end

  // Both sums come from registers, and the pass only selects. The select is
  // written as AND-OR, so that synthesis keeps the two adders apart.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (os_pass_action[lane] == ADJUST_INSERT)
        sample_step[lane] = block_step;
      else if (os_pass_action[lane] == ADJUST_REMOVE)
        sample_step[lane] = 8'(-block_step);
      else
        sample_step[lane] = 8'd0;
      fill_moved[lane]   = 8'({1'b0, fill[lane]} + sample_step[lane]);
      sample_moved[lane] = 8'({1'b0, pair_fill_q[lane]} + sample_step[lane]);
      sample_next[lane]  = ({8{!pass[lane]}} & {1'b0, fill[lane]}) |
                           ({8{pass[lane] && sample_both}} & fill_moved[lane]) |
                           ({8{pass[lane] && !sample_both}} & sample_moved[lane]);
    end
  end

  // Clamped at zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_fill_q <= '0;
      young_q     <= 1'b1;
    end else begin
      if (sample_both || pass[0])
        pair_fill_q[0] <= sample_next[0][7] ? 7'd0 : sample_next[0][6:0];
      if (sample_both || pass[1])
        pair_fill_q[1] <= sample_next[1][7] ? 7'd0 : sample_next[1][6:0];
      if (sample_both)
        young_q <= pair_age_q != 4'hF;
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic [1:0][6:0] judged_fill;
  logic [1:0]      above_high;
  logic [1:0]      below_low;
  logic [1:0][1:0] own_decision;
  logic [1:0]      common_decision;
  logic [7:0]      block_symbols;
  logic [1:0]      fuller_by_block;
  logic [1:0][1:0] paired_decision;

  assign block_symbols = (rate == RATE_GEN3_20G) ? 8'd7 : 8'd4;

  // The fills of the pair are judged only in the cycle after a pair, in which
  // no lane passes, so a lane deciding alone always sees its live fill
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      judged_fill[lane] = decide_q ? pair_fill_q[lane] : fill[lane];
      above_high[lane]  = (judged_fill[lane] > {1'b0, eb_high});
      below_low[lane]   = (judged_fill[lane] < {1'b0, eb_low});
      if (above_high[lane]) begin
        own_decision[lane] = ADJUST_REMOVE;
      end else if (below_low[lane]) begin
        own_decision[lane] = ADJUST_INSERT;
      end else begin
        own_decision[lane] = ADJUST_NONE;
      end
    end
  end

  always_comb begin
    if (|above_high) begin
      common_decision = ADJUST_REMOVE;
    end else if (|below_low) begin
      common_decision = ADJUST_INSERT;
    end else begin
      common_decision = ADJUST_NONE;
    end
  end

  assign fuller_by_block[0] = !young_q && ({1'b0, pair_fill_q[0]} > ({1'b0, pair_fill_q[1]} + block_symbols));
  assign fuller_by_block[1] = !young_q && ({1'b0, pair_fill_q[1]} > ({1'b0, pair_fill_q[0]} + block_symbols));

  // Fills apart by more than one block: only one lane adjusts, toward the other
  always_comb begin
    paired_decision[0] = common_decision;
    paired_decision[1] = common_decision;
    if (|fuller_by_block) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (common_decision == ADJUST_INSERT) begin
          paired_decision[lane] = fuller_by_block[1 - lane] ? ADJUST_INSERT : ADJUST_NONE;
        end else begin
          paired_decision[lane] = fuller_by_block[lane] ? ADJUST_REMOVE : ADJUST_NONE;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arming
  // ---------------------------------------------------------------------------

  logic [1:0][1:0] adjust_next;
  logic [1:0]      arm_next;
  logic [1:0][1:0] adjust_q;
  logic [1:0]      arm_q;

  // An unpaired pass disarms the other lane too, so that the two lanes never
  // apply one decision to different ordered sets.
  always_comb begin
    adjust_next = '0;
    arm_next    = '0;
    if (pair_mode) begin
      if (pair_mode_entry || pair_lost) begin
        arm_next = 2'b11;
      end else if (decide_q) begin
        arm_next    = 2'b11;
        adjust_next = paired_decision;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (pass[lane]) begin
          arm_next[lane]    = 1'b1;
          adjust_next[lane] = own_decision[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adjust_q <= '0;
      arm_q    <= '0;
    end else begin
      adjust_q <= adjust_next;
      arm_q    <= arm_next;
    end
  end

  assign adjust     = adjust_q;
  assign adjust_arm = arm_q;

  // ---------------------------------------------------------------------------
  // Removal withheld at minimum-count sets
  // ---------------------------------------------------------------------------

  logic [1:0] below_guard;
  logic [1:0] own_withhold;
  logic       withhold_common;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      below_guard[lane]  = fill[lane] < DEFER_GUARD;
      own_withhold[lane] = minimum[lane] && below_guard[lane];
    end
  end

  // The term reaches the align stage of the lane that reads the set first in
  // the same cycle, so it is never registered. From that lane's pass until
  // the partner passes the same set, the pass and then the pending pass hold
  // it false, so the partner applies the action already in its armed
  // register. The two pending bits are never set together, and their XOR
  // stands for their OR.
  assign withhold_common  = |minimum && &below_guard && os_pass == 2'b00 && !(pending_q[0] ^ pending_q[1]);
  assign withhold_removal = paired_q ? {2{withhold_common}} : own_withhold;

  // Under fill matching only the fuller lane is armed REMOVE, and withheld it
  // becomes an insertion on the emptier lane. The armed bits come from the
  // registers, so the insertion never loops back through the lane it changes.
  assign insert_instead = paired_q && withhold_common && armed_remove[0] != armed_remove[1];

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
    if (rst_n && checks_armed_q && pair_mode) begin
      assert (arm_next[0] == arm_next[1])
        else $error("rtmr_lane_align: lanes armed in different cycles while paired");
    end
  end

  // Actions of the two passes of a pair. A pass in the first three cycles of
  // paired mode still carries the action that its lane armed alone, so a pair
  // that holds one is not compared.
  logic [2:0] pair_mode_history_q;
  logic       settled;
  logic [1:0] first_action_q;
  logic       first_settled_q;
  logic       matching_q;
  logic       compared;
  logic [1:0] earlier_action;
  logic [1:0] later_action;

  assign settled = pair_mode && pair_mode_history_q == 3'b111;

  always_ff @(posedge clk) begin
    pair_mode_history_q <= {pair_mode_history_q[1:0], pair_mode};
    if (pass[0]) begin
      first_action_q  <= os_pass_action[0];
      first_settled_q <= settled;
    end else if (pass[1]) begin
      first_action_q  <= os_pass_action[1];
      first_settled_q <= settled;
    end
    if (arm_next == 2'b11)
      matching_q <= adjust_next[0] != adjust_next[1];
  end

  assign compared       = pair_event && settled && (pass == 2'b11 || first_settled_q);
  assign earlier_action = pass == 2'b11 ? os_pass_action[0] : first_action_q;
  assign later_action   = pass[1] ? os_pass_action[1] : os_pass_action[0];

  // Under fill matching one lane adjusts and the other passes NONE
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q && compared) begin
      assert (earlier_action == later_action ||
              (matching_q && (earlier_action == ADJUST_NONE || later_action == ADJUST_NONE)))
        else $error("rtmr_lane_align: the passes of one pair applied different actions");
    end
  end

endmodule
