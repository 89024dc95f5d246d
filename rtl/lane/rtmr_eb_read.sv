// =============================================================================
// rtmr_eb_read.sv - EB read scheduler, SKIP step and hold, fill
// =============================================================================

module rtmr_eb_read
  import rtmr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] rate,
  input  logic       tx_enable,
  input  logic       compliance,
  input  logic [5:0] eb_start,
  input  logic [1:0] adjust,
  input  logic       adjust_arm,
  input  logic       withhold_removal,
  input  logic       insert_instead,
  input  logic       slot_now,
  input  logic [7:1] slot_ahead,
  input  logic       locked,
  output logic       rate_epoch,
  input  logic       rate_epoch_seen,
  input  logic       overflow,
  input  logic       lane_second,
  input  logic       partner_running,
  input  logic [6:0] partner_fill,
  input  logic [6:0] partner_symbol,
  input  logic [6:0] partner_tx_head,
  input  logic [3:0] partner_tx_head_dibit,
  input  logic       partner_steady,
  input  logic [6:0] write_pointer_gray,
  output logic [5:0] read_pointer_gray,
  output logic       ram_ren,
  output logic [4:0] ram_raddr,
  input  logic [5:0] ram_tag,
  input  logic       primed,
  input  logic       pop,
  input  logic       underrun,
  output logic       flush,
  output logic       align_valid,
  output logic       align_generated,
  output logic [4:0] align_start,
  output logic [6:0] align_position,
  output logic [4:0] align_length,
  output logic       check_valid,
  output logic       check_high,
  output logic       read_running,
  output logic [6:0] fill,
  output logic       os_pass,
  output logic [1:0] os_pass_action,
  output logic       armed_remove,
  output logic [6:0] symbol,
  output logic [6:0] tx_head,
  output logic [3:0] tx_head_dibit,
  output logic       steady
);

  localparam logic [4:0] WORD_DIBITS = 5'd20;
  localparam logic [5:0] CHECK_DELAY = 6'd48;

  logic       framing_132;
  logic [6:0] block_dibits;

  logic [6:0] write_gray_sync;
  logic [6:0] write_symbol_q;
  logic [5:0] write_word;
  logic [5:0] read_word_q;
  logic [4:0] read_left_q;
  logic       running_q;
  logic [1:0] rate_q;
  logic [1:0] armed_q;
  logic [6:0] fill_q;
  logic [6:0] window_q;
  logic [7:0] cap_q;

  logic       event_new_q;
  logic [2:0] settle_q;
  logic       remove_pending_q;
  logic [5:0] remove_word_q;
  logic [4:0] remove_left_q;
  logic       hold_q;
  logic       insert_pending_q;
  logic [6:0] insert_left_q;
  logic       generating_q;
  logic [6:0] generate_left_q;

  logic       launched_valid_q;
  logic       launched_generated_q;
  logic [5:0] launched_word_q;
  logic [4:0] launched_start_q;
  logic [4:0] launched_left_q;
  logic [4:0] launched_end_q;
  logic [4:0] launched_length_q;
  logic [6:0] launched_position_q;

  logic       check_valid_q;
  logic       check_high_q;
  logic       check_read;
  logic [5:0] retire_q;
  logic [5:0] read_gray_q;
  logic       os_pass_q;
  logic [1:0] os_pass_action_q;

  assign framing_132  = rate == RATE_GEN3_20G;
  assign block_dibits = framing_132 ? 7'd66 : 7'd33;
  assign write_word   = write_symbol_q[6:1];

  // ---------------------------------------------------------------------------
  // Write pointer and mode
  // ---------------------------------------------------------------------------

  rtmr_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_gray_sync)
  );

  logic       stop_forward;
  logic       start_read;
  logic       drain;
  logic       running_next;
  logic [5:0] check_wait_q;
  logic       check_armed;

  // The buffer can be full when compliance starts, after a spell without SKIP
  // ordered sets in which the write side dropped words. The read side follows
  // the write pointer for CHECK_DELAY cycles before the checker reads, so that
  // the checker seeds on words written after the last drop. The write side sees
  // room again within about 12 cycles, because the retire pointer moves from the
  // first cycle and reaches it through three receive-clock stages.
  logic       start_own;
  logic       start_partner;
  logic       partner_place;
  logic       start_fill_reached;
  logic       park_at_write;

  assign check_armed  = check_wait_q == CHECK_DELAY;
  assign stop_forward = compliance || !tx_enable || rate != rate_q;
  assign start_read   = !stop_forward && (start_own || start_partner);
  assign drain        = compliance ? !check_armed : (!tx_enable || park_at_write);
  assign running_next = running_q ? !(underrun || stop_forward) : start_read;

  always_ff @(posedge clk) begin
    if (!rst_n || !compliance)
      check_wait_q <= '0;
    else if (!check_armed)
      check_wait_q <= 6'(check_wait_q + 6'd1);
  end

  // ---------------------------------------------------------------------------
  // Lock at the current rate
  // ---------------------------------------------------------------------------

  // Lock reaches this side through two stages and the rate change reaches
  // block lock through two more, so the old rate's lock is still seen for a
  // few cycles after a change. A rate change therefore toggles the epoch, and
  // the lane counts as unlocked until one cycle after block lock has returned
  // it. Block lock drops lock in the cycle in which it takes the epoch, and
  // the two bits come back through synchronizers of their own, which can
  // differ by one cycle, so the lock seen then was found after the change.
  // Two changes that block lock never sees leave the epoch and the lock as
  // they were, and the lane goes on without waiting for a drop.
  logic rate_epoch_q;
  logic relock_q;
  logic rate_locked;

  assign rate_locked = locked && !relock_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_epoch_q <= 1'b0;
      relock_q     <= 1'b0;
    end else begin
      if (rate != rate_q)
        rate_epoch_q <= !rate_epoch_q;
      relock_q <= rate != rate_q || rate_epoch_seen != rate_epoch_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Rate of the locked stream
  // ---------------------------------------------------------------------------

  // At a change that keeps the framing, block lock can find a partner that
  // still sends the old rate, because its headers are valid at the new rate
  // too, and a stream of control blocks at 64b/66b can even pass for one at
  // 128b/132b. The lane therefore counts as locked only once a window in lock
  // has written within 16 symbols of what the cadence reads in it, 1,056 at
  // rates 0 and 2 and 1,024 at rates 1 and 3, so that any two rates lie at
  // least 32 symbols apart. The window is twice as long at the 10 Gb/s rates.
  // Windows start again at every lock, LINK_ENABLE and rate change, so that a
  // match found before the command never counts, and the last one decides.
  //
  // An rx_valid gap would make its window fail, and a read stopped by the gap
  // would then wait a window for the next match. The window therefore stands
  // still from the sixth cycle in a row without a written symbol and gives
  // back the cycles before it, so a gap is left out of the count. Every rate
  // writes a symbol at least every fourth cycle. At the 10 Gb/s rates one
  // cycle fewer is given back, because the symbol after a gap would otherwise
  // count in one cycle instead of two and each gap would raise the count by
  // half a symbol. A window ends only in a cycle that writes a symbol, so it
  // never ends inside a gap, and one that left out more than 16 gaps keeps
  // the match that it found, since the gaps' errors could then add up.
  localparam logic [11:0] RATE_MARGIN = 12'd16;
  localparam logic [2:0]  RATE_GAP    = 3'd6;
  localparam logic [4:0]  RATE_GAPS   = 5'd16;

  logic        rate_slow;
  logic [11:0] rate_window;
  logic [11:0] rate_expected;
  logic [6:0]  rate_symbol_q;
  logic [2:0]  rate_step;
  logic [11:0] rate_cycles_q;
  logic [11:0] rate_written_q;
  logic [11:0] rate_written;
  logic [11:0] rate_error;
  logic        rate_window_end;
  logic        rate_in_band;
  logic        rate_match_q;
  logic        rate_idle;
  logic [2:0]  rate_idle_q;
  logic        rate_gap_found;
  logic        rate_gap;
  logic [11:0] rate_give;
  logic [11:0] rate_cycles_back;
  logic [4:0]  rate_gaps_q;
  logic        rate_gappy;
  logic        lane_locked;

  assign rate_slow       = rate == RATE_TB3_10G || rate == RATE_GEN2_10G;
  assign rate_window     = rate_slow ? 12'd2176 : 12'd1088;
  assign rate_expected   = rate == RATE_TB3_20G || rate == RATE_TB3_10G ? 12'd1056 : 12'd1024;
  assign rate_step       = 3'(write_symbol_q - rate_symbol_q);
  assign rate_written    = 12'(rate_written_q + {9'd0, rate_step});
  assign rate_error      = 12'(rate_written - rate_expected);
  assign rate_window_end = rate_cycles_q >= 12'(rate_window - 12'd1) && !rate_idle;
  assign rate_in_band    = rate_error[11] ? rate_error >= 12'(-RATE_MARGIN) : rate_error <= RATE_MARGIN;
  assign lane_locked     = rate_locked && rate_match_q;

  assign rate_idle        = rate_step == 3'd0;
  assign rate_gap_found   = rate_idle && rate_idle_q == 3'(RATE_GAP - 3'd1);
  assign rate_gap         = rate_idle && rate_idle_q == RATE_GAP;
  assign rate_give        = rate_slow ? 12'(RATE_GAP - 3'd2) : 12'(RATE_GAP - 3'd1);
  assign rate_cycles_back = rate_cycles_q > rate_give ? 12'(rate_cycles_q - rate_give) : 12'd0;
  assign rate_gappy       = rate_gaps_q > RATE_GAPS;

  always_ff @(posedge clk) begin
    if (!rst_n || !rate_idle)
      rate_idle_q <= '0;
    else if (!rate_gap)
      rate_idle_q <= 3'(rate_idle_q + 3'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rate_symbol_q <= '0;
    else
      rate_symbol_q <= write_symbol_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rate_locked || stop_forward) begin
      rate_cycles_q  <= '0;
      rate_written_q <= '0;
      rate_gaps_q    <= '0;
      rate_match_q   <= 1'b0;
    end else if (rate_gap_found) begin
      rate_cycles_q  <= rate_cycles_back;
      if (!rate_gappy)
        rate_gaps_q <= 5'(rate_gaps_q + 5'd1);
    end else if (rate_gap) begin
      rate_cycles_q  <= rate_cycles_q;
    end else if (rate_window_end) begin
      rate_cycles_q  <= '0;
      rate_written_q <= '0;
      rate_gaps_q    <= '0;
      if (!rate_gappy)
        rate_match_q <= rate_in_band;
    end else begin
      rate_cycles_q  <= 12'(rate_cycles_q + 12'd1);
      rate_written_q <= rate_written;
    end
  end

  // ---------------------------------------------------------------------------
  // Words written since the last drop
  // ---------------------------------------------------------------------------

  // A drop leaves the symbol counts short of the stream, so a start at the
  // partner's delay is good only once neither buffer holds a word written
  // before a drop. After 40 words the retire pointer is at least 6 words past
  // the drop, which leaves room for the synchronizer lag and the RAB.
  localparam logic [5:0] CLEAN_WORDS = 6'd40;

  logic [5:0] write_word_q;
  logic [5:0] clean_words_q;
  logic       drop_free;

  assign drop_free = clean_words_q == CLEAN_WORDS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word_q  <= '0;
      clean_words_q <= CLEAN_WORDS;
    end else begin
      write_word_q <= write_word;
      if (overflow)
        clean_words_q <= '0;
      else if (!drop_free && write_word != write_word_q)
        clean_words_q <= 6'(clean_words_q + 6'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Start beside a running partner
  // ---------------------------------------------------------------------------

  // A lane that starts while its partner forwards takes the partner's delay.
  // The target is the partner's next transmitted dibit, moved by the difference
  // of the two write symbol counts, both sampled in one cycle. Positions are in
  // symbols and dibits within a symbol, so no division by 20 is needed.
  //
  // A core edge that falls after lane 0's receive edge and before lane 1's
  // sees lane 1 one symbol late. At 20 Gb/s such samples come in runs, and at
  // 10 Gb/s they can alternate with right ones in every cycle, since the core
  // period is about half the receive period. The held difference is therefore
  // the latest sample, except that a sample one symbol late is passed over
  // until four have come in a row. It is settled after four samples that stay
  // within that symbol.
  logic [6:0] difference;
  logic [6:0] difference_q;
  logic [6:0] difference_held_q;
  logic [6:0] difference_offset;
  logic       difference_late;
  logic [1:0] difference_age_q;
  logic [1:0] difference_settle_q;
  logic [1:0] difference_settle_next;
  logic       target_valid_q;
  logic [6:0] target_symbol_q;
  logic [3:0] target_dibit_q;
  logic [5:0] target_word;
  logic [4:0] target_offset;
  logic [6:0] target_lead;
  logic [5:0] target_room;
  logic       target_ahead;
  logic       target_written;
  logic       target_whole;

  assign difference             = 7'(write_symbol_q - partner_symbol);
  assign difference_offset      = 7'(difference_q - difference_held_q);
  assign difference_late        = difference_offset == (lane_second ? 7'h7F : 7'h01);
  assign difference_settle_next = difference_settle_q == 2'd3 ? 2'd3 : 2'(difference_settle_q + 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_q        <= '0;
      difference_held_q   <= '0;
      difference_age_q    <= '0;
      difference_settle_q <= '0;
      target_valid_q      <= 1'b0;
      target_symbol_q     <= '0;
      target_dibit_q      <= '0;
    end else begin
      difference_q <= difference;

      // Held difference
      if (difference_offset == 7'd0) begin
        difference_age_q    <= '0;
        difference_settle_q <= difference_settle_next;
      end else if (difference_late && difference_age_q != 2'd3) begin
        difference_age_q    <= 2'(difference_age_q + 2'd1);
        difference_settle_q <= difference_settle_next;
      end else begin
        difference_held_q   <= difference_q;
        difference_age_q    <= '0;
        difference_settle_q <= difference_late ? difference_settle_next : 2'd0;
      end

      target_valid_q  <= difference_settle_q == 2'd3 && partner_steady;
      target_symbol_q <= 7'(difference_held_q + partner_tx_head);
      target_dibit_q  <= partner_tx_head_dibit;
    end
  end

  // The target must lie between the parked read and the written words. Its
  // first chunk must fill a slot, so it starts in the first half of a word.
  // The parked read follows the target, settled or not, until the partner is
  // steady and this lane is locked, so that the buffer never fills. An
  // unlocked lane cannot take part in lane alignment, and its partner would
  // adjust alone.
  assign target_word    = target_symbol_q[6:1];
  assign target_offset  = target_symbol_q[0] ? 5'(5'd10 + {1'b0, target_dibit_q}) : {1'b0, target_dibit_q};
  assign target_lead    = 7'(target_symbol_q - {read_word_q, 1'b0});
  assign target_room    = 6'(write_word - target_word);
  assign target_ahead   = !target_lead[6];
  assign target_written = !target_room[5] && target_room[4:1] != 4'd0;
  assign target_whole   = !target_symbol_q[0] || target_dibit_q == 4'd0;

  // ---------------------------------------------------------------------------
  // Lock point
  // ---------------------------------------------------------------------------

  // Words written before lock carry the even-offset slip of block lock, so no
  // read starts on one. Lock arrives here ahead of the write pointer, and up to
  // five words written before it can follow the pointer of the last unlocked
  // cycle. The lock point is set LOCK_WORDS past that pointer. Once the writer
  // is 32 words past it, no word written before lock is left in the buffer.
  localparam logic [5:0] LOCK_WORDS = 6'd8;

  logic [5:0] lock_word_q;
  logic [5:0] lock_distance;
  logic [5:0] target_distance;
  logic       lock_reached_q;
  logic       lock_old_q;
  logic [5:0] read_distance;
  logic       read_before_lock;
  logic       target_locked;

  // Once the writer has reached the lock point, every buffered word lies less
  // than 32 words either side of it, so the sign bit tells the side
  assign lock_distance    = 6'(write_word - lock_word_q);
  assign read_distance    = 6'(read_word_q - lock_word_q);
  assign target_distance  = 6'(target_word - lock_word_q);
  assign read_before_lock = !lock_old_q && read_distance[5];
  assign target_locked    = lock_old_q || !target_distance[5];

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_locked) begin
      lock_word_q    <= 6'(write_word + LOCK_WORDS);
      lock_reached_q <= 1'b0;
      lock_old_q     <= 1'b0;
    end else begin
      if (lock_distance == 6'd0)
        lock_reached_q <= 1'b1;
      if (lock_reached_q && lock_distance[5])
        lock_old_q <= 1'b1;
    end
  end

  assign start_fill_reached = fill_q >= {1'b0, eb_start};

  assign start_own     = start_fill_reached && lane_locked && lock_reached_q && !read_before_lock &&
                         !partner_running && !(lane_second && partner_fill >= {1'b0, eb_start});
  assign start_partner = target_valid_q && partner_steady && lane_locked && lock_reached_q && target_locked &&
                         drop_free && target_ahead && target_written && target_whole;
  assign partner_place = !stop_forward && partner_running && target_ahead;

  // A stopped read parks on the write pointer when it is unlocked at EB_START,
  // because an unlocked lane cannot adjust, and from lock until both the
  // writer and the read have passed the lock point. A read left before it by
  // a partner that stopped is among those. Beside a running partner it parks
  // there while its target lies past the write pointer. A parked read left
  // behind lets the write side drop words that a later start would forward
  // around.
  assign park_at_write = !running_q && (partner_running ? target_room[5] :
                                        lane_locked ? !lock_reached_q || read_before_lock : start_fill_reached);

  // ---------------------------------------------------------------------------
  // Slot window
  // ---------------------------------------------------------------------------

  // A chunk launched now is appended two cycles later, with write-through, and
  // every dibit of it must leave by the sixth cycle from now. The window counts
  // ten dibits for each slot that will pop the buffer in that span. It is formed
  // one cycle ahead from the cadence lookahead, and the two near slots count only
  // once the buffer is primed, which errs low during a start.
  logic [2:0] window_slots;
  logic [6:0] window_next;

  always_comb begin
    window_slots = 3'(slot_ahead[3]) + 3'(slot_ahead[4]) + 3'(slot_ahead[5]) +
                   3'(slot_ahead[6]) + 3'(slot_ahead[7]);
    if (primed)
      window_slots = 3'(window_slots + 3'(slot_ahead[1]) + 3'(slot_ahead[2]));
    window_next = 7'(7'd10 * {4'd0, window_slots});
  end

  // ---------------------------------------------------------------------------
  // Read position
  // ---------------------------------------------------------------------------

  // In the cycle after an ordered set was found, the read launched one cycle
  // earlier is dropped in the align stage. A removal then continues at the end
  // of the removed block, an insertion at the start of the dropped read.
  // Positions are kept as the word and the dibits left in it, 20 down to 1, so
  // that the room in the word needs no subtraction.
  logic       jump;
  logic       rewind;
  logic [5:0] current_word;
  logic [4:0] current_left;
  logic       available;
  logic       generating;
  logic [6:0] generate_left;

  // A removal lands at most four words past the detecting read. It waits while
  // fewer than twelve symbols were buffered two cycles ago, so the landing word
  // is written and the read position never passes the write pointer.
  assign jump   = remove_pending_q && !hold_q;
  assign rewind = event_new_q && insert_pending_q && launched_valid_q;

  always_comb begin
    if (jump) begin
      current_word  = remove_word_q;
      current_left  = remove_left_q;
      available     = 1'b1;
    end else if (rewind) begin
      current_word  = launched_word_q;
      current_left  = launched_left_q;
      available     = 1'b1;
    end else begin
      current_word  = read_word_q;
      current_left  = read_left_q;
      available     = write_word != read_word_q;
    end
  end

  assign generating    = generating_q || (insert_pending_q && insert_left_q == 7'd0);
  assign generate_left = generating_q ? generate_left_q : block_dibits;

  // ---------------------------------------------------------------------------
  // Chunk size
  // ---------------------------------------------------------------------------

  logic       insert_limits;
  logic [4:0] room;
  logic [4:0] generate_room;
  logic       cap_positive;
  logic       cap_short;
  logic       generate_short;
  logic [4:0] take;
  logic [4:0] generate_take;
  logic       launch_read;
  logic       launch_generate;
  logic [4:0] chunk;

  always_comb begin
    insert_limits = insert_pending_q && insert_left_q < {2'd0, current_left};
    room          = insert_limits ? insert_left_q[4:0] : current_left;
    generate_room = generate_left < 7'(WORD_DIBITS) ? generate_left[4:0] : WORD_DIBITS;
  end

  assign cap_positive   = !cap_q[7] && cap_q != 8'd0;
  assign cap_short      = cap_q[7] || cap_q < {3'd0, room};
  assign generate_short = cap_q[7] || cap_q < {3'd0, generate_room};
  assign take           = cap_short ? cap_q[4:0] : room;
  assign generate_take  = generate_short ? cap_q[4:0] : generate_room;

  assign launch_read     = running_q && running_next && !generating && available &&
                           !(remove_pending_q && !jump) && cap_positive;
  assign launch_generate = running_q && running_next && generating && cap_positive;
  assign chunk           = launch_read ? take : (launch_generate ? generate_take : 5'd0);

  // ---------------------------------------------------------------------------
  // Align stage: ordered-set detection and clip
  // ---------------------------------------------------------------------------

  logic       tag_os;
  logic [4:0] tag_dibit;
  logic       squash;
  logic       detect;
  logic       detect_act;
  logic       detect_remove;
  logic [4:0] shortfall;
  logic [1:0] armed_effective;

  assign tag_os        = ram_tag < 6'(TAG_OS_BASE + 6'd20);
  assign tag_dibit     = ram_tag[4:0];
  assign squash        = event_new_q && !launched_generated_q;
  assign detect        = running_q && launched_valid_q && !launched_generated_q && !event_new_q &&
                         tag_os && tag_dibit >= launched_start_q && tag_dibit < launched_end_q;

  // The hole that a removal leaves is covered by a buffer that stands at its
  // cap. In the first cycles after a start it does not, so a set found then is
  // reported as passed and the armed action waits for the next one.
  assign detect_act    = detect && settle_q[2];
  assign detect_remove = detect_act && armed_effective == ADJUST_REMOVE;

  // Lane alignment can withhold an armed removal, or turn a matching removal
  // on the partner into an insertion here, up to the align stage of the set.
  // The armed register loads the changed action, so it stays in force after
  // the term falls.
  always_comb begin
    if (armed_q == ADJUST_REMOVE && withhold_removal)
      armed_effective = ADJUST_NONE;
    else if (armed_q == ADJUST_NONE && insert_instead)
      armed_effective = ADJUST_INSERT;
    else
      armed_effective = armed_q;
  end

  always_comb begin
    if (squash) begin
      align_length = 5'd0;
      shortfall    = launched_length_q;
    end else if (detect_remove) begin
      align_length = 5'(tag_dibit - launched_start_q);
      shortfall    = 5'(launched_end_q - tag_dibit);
    end else begin
      align_length = launched_length_q;
      shortfall    = 5'd0;
    end
  end

  assign align_valid     = launched_valid_q && running_q;
  assign align_generated = launched_generated_q;
  assign align_start     = launched_start_q;
  assign align_position  = launched_position_q;

  // Word and room at the end of the detected block
  logic [6:0] block_end;
  logic [5:0] remove_word_next;
  logic [4:0] remove_left_next;

  always_comb begin
    block_end = {2'd0, tag_dibit} + block_dibits;
    if (block_end >= 7'd80) begin
      remove_word_next = 6'(launched_word_q + 6'd4);
      remove_left_next = 5'(7'd100 - block_end);
    end else if (block_end >= 7'd60) begin
      remove_word_next = 6'(launched_word_q + 6'd3);
      remove_left_next = 5'(7'd80 - block_end);
    end else if (block_end >= 7'd40) begin
      remove_word_next = 6'(launched_word_q + 6'd2);
      remove_left_next = 5'(7'd60 - block_end);
    end else begin
      remove_word_next = 6'(launched_word_q + 6'd1);
      remove_left_next = 5'(7'd40 - block_end);
    end
  end

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  // The cap is kept as a register. Its next value is the new window less what
  // will then be queued. The candidates for each chunk choice are summed in
  // parallel, so that the late choice only selects, and the clip of a removal,
  // which comes from the RAM, is added last.
  logic       word_done;
  logic [4:0] advanced_left;
  logic [4:0] current_dibit;
  logic       generate_done;
  logic [7:0] cap_growth;
  logic [7:0] cap_next;

  assign word_done     = !cap_short && !insert_limits;
  assign advanced_left = cap_short ? 5'(current_left - cap_q[4:0]) : 5'(current_left - room);
  assign current_dibit = 5'(WORD_DIBITS - current_left);
  assign generate_done = launch_generate && {2'd0, generate_take} == generate_left;
  assign cap_growth    = 8'({1'b0, window_next} - {1'b0, window_q} + (pop ? 8'd10 : 8'd0));

  always_comb begin
    if (launch_read && cap_short)
      cap_next = cap_growth;
    else if (launch_read)
      cap_next = 8'(cap_q - {3'd0, room} + cap_growth);
    else if (launch_generate && generate_short)
      cap_next = cap_growth;
    else if (launch_generate)
      cap_next = 8'(cap_q - {3'd0, generate_room} + cap_growth);
    else
      cap_next = 8'(cap_q + cap_growth);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_symbol_q <= '0;
      running_q      <= 1'b0;
      rate_q         <= RATE_TB3_20G;
      window_q       <= '0;
      read_word_q    <= '0;
      read_left_q    <= WORD_DIBITS;
    end else begin
      for (int i = 0; i < 7; i++)
        write_symbol_q[i] <= ^(write_gray_sync >> i);
      running_q <= running_next;
      rate_q    <= rate;
      window_q  <= window_next;
      if (drain) begin
        read_word_q <= write_word;
        read_left_q <= WORD_DIBITS;
      end else if (compliance) begin
        read_left_q <= WORD_DIBITS;
        if (check_read)
          read_word_q <= 6'(read_word_q + 6'd1);
      end else if (running_q && running_next) begin
        if (launch_read && word_done) begin
          read_word_q <= 6'(current_word + 6'd1);
          read_left_q <= WORD_DIBITS;
        end else if (launch_read) begin
          read_word_q <= current_word;
          read_left_q <= advanced_left;
        end else begin
          read_word_q <= current_word;
          read_left_q <= current_left;
        end
      end else if (!running_q && partner_place) begin
        read_word_q <= target_word;
        read_left_q <= start_partner ? 5'(WORD_DIBITS - target_offset) : WORD_DIBITS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running_q || !running_next) begin
      cap_q              <= {1'b0, window_next};
      settle_q           <= '0;
      event_new_q        <= 1'b0;
      remove_pending_q   <= 1'b0;
      remove_word_q      <= '0;
      remove_left_q      <= '0;
      insert_pending_q   <= 1'b0;
      insert_left_q      <= '0;
      generating_q       <= 1'b0;
      generate_left_q    <= '0;
      launched_valid_q     <= 1'b0;
      launched_generated_q <= 1'b0;
      launched_word_q      <= '0;
      launched_start_q     <= '0;
      launched_left_q      <= '0;
      launched_end_q       <= '0;
      launched_length_q    <= '0;
      launched_position_q  <= '0;
    end else begin
      cap_q       <= 8'(cap_next + {3'd0, shortfall});
      settle_q    <= settle_q[2] ? settle_q : 3'(settle_q + 3'd1);
      event_new_q <= detect_act && armed_effective != ADJUST_NONE;

      if (detect_remove) begin
        remove_pending_q <= 1'b1;
        remove_word_q    <= remove_word_next;
        remove_left_q    <= remove_left_next;
      end else if (jump) begin
        remove_pending_q <= 1'b0;
      end

      if (detect_act && armed_effective == ADJUST_INSERT) begin
        insert_pending_q <= 1'b1;
        insert_left_q    <= 7'({2'd0, tag_dibit} + block_dibits - {2'd0, launched_end_q});
      end else if (generate_done) begin
        insert_pending_q <= 1'b0;
      end else if (launch_read && insert_pending_q) begin
        insert_left_q <= 7'(insert_left_q - {2'd0, take});
      end

      if (generate_done) begin
        generating_q <= 1'b0;
      end else if (launch_generate) begin
        generating_q    <= 1'b1;
        generate_left_q <= 7'(generate_left - {2'd0, generate_take});
      end

      launched_valid_q     <= chunk != 5'd0;
      launched_generated_q <= launch_generate;
      launched_word_q      <= current_word;
      launched_start_q     <= current_dibit;
      launched_left_q      <= current_left;
      launched_end_q       <= 5'(current_dibit + chunk);
      launched_length_q    <= chunk;
      launched_position_q  <= 7'(block_dibits - generate_left);
    end
  end

  // ---------------------------------------------------------------------------
  // Armed adjustment and ordered-set pass report
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q          <= ADJUST_NONE;
      os_pass_q        <= 1'b0;
      os_pass_action_q <= ADJUST_NONE;
    end else begin
      os_pass_q <= detect;
      if (detect)
        os_pass_action_q <= detect_act ? armed_effective : ADJUST_NONE;

      // A decision taken from the fills before the read stopped is stale
      // once the read restarts, so it is dropped while the read is stopped
      if (!running_q)
        armed_q <= ADJUST_NONE;
      else if (adjust_arm)
        armed_q <= adjust;
      else if (detect_act)
        armed_q <= ADJUST_NONE;
      else
        armed_q <= armed_effective;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmitted position and steadiness
  // ---------------------------------------------------------------------------

  // The head is the stream position of the next dibit to leave, in symbols and
  // dibits within a symbol. Every pop moves it one symbol, and an adjustment
  // moves it by one block, so it runs ahead of the physical head while the
  // adjusted block is in flight. The quiet count covers that time and the
  // arming that follows an ordered set.
  logic [6:0] head_symbol_q;
  logic [3:0] head_dibit_q;
  logic [3:0] quiet_q;
  logic       adjust_remove;
  logic       adjust_insert;
  logic [6:0] block_step;
  logic [4:0] dibit_step;
  logic [4:0] dibit_moved;
  logic       dibit_carry;
  logic       dibit_borrow;
  logic [6:0] symbol_step;
  logic [4:0] start_dibit;
  logic [2:0] pops_ahead;
  logic       steady_q;
  logic [6:0] head_out_q;

  // One block is 3 symbols and 3 dibits at 64b/66b, 6 and 6 at 128b/132b
  assign adjust_remove = event_new_q && remove_pending_q;
  assign adjust_insert = event_new_q && insert_pending_q;
  assign block_step    = framing_132 ? 7'd6 : 7'd3;
  assign dibit_step    = adjust_remove ? block_step[4:0] : (adjust_insert ? 5'(-block_step[4:0]) : 5'd0);
  assign dibit_moved   = 5'({1'b0, head_dibit_q} + dibit_step);
  assign dibit_carry   = !dibit_moved[4] && dibit_moved >= 5'd10;
  assign dibit_borrow  = dibit_moved[4];
  assign symbol_step   = adjust_remove ? block_step : (adjust_insert ? 7'(-block_step) : 7'd0);
  assign start_dibit   = 5'(WORD_DIBITS - read_left_q);
  assign pops_ahead    = 3'(slot_now) + 3'(slot_ahead[1]) + 3'(slot_ahead[2]) + 3'(slot_ahead[3]) +
                         3'(slot_ahead[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_symbol_q <= '0;
      head_dibit_q  <= '0;
    end else if (!running_q && start_partner) begin
      head_symbol_q <= target_symbol_q;
      head_dibit_q  <= target_dibit_q;
    end else if (!running_q) begin
      head_symbol_q <= {read_word_q, start_dibit >= 5'd10};
      head_dibit_q  <= start_dibit >= 5'd10 ? 4'(start_dibit - 5'd10) : start_dibit[3:0];
    end else begin
      head_symbol_q <= 7'(head_symbol_q + symbol_step + 7'(pop) + 7'(dibit_carry) - 7'(dibit_borrow));
      if (dibit_carry)
        head_dibit_q <= 4'(dibit_moved - 5'd10);
      else if (dibit_borrow)
        head_dibit_q <= 4'(dibit_moved + 5'd10);
      else
        head_dibit_q <= dibit_moved[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running_q || os_pass_q || event_new_q || remove_pending_q || insert_pending_q ||
        generating_q)
      quiet_q <= 4'd15;
    else if (quiet_q != 4'd0)
      quiet_q <= 4'(quiet_q - 4'd1);
  end

  // The partner reads the head as it will stand five cycles on, after the pops
  // of the slots that the cadence already shows. The dibit within the symbol
  // moves only at an adjustment, so it is passed on unregistered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steady_q   <= 1'b0;
      head_out_q <= '0;
    end else begin
      steady_q   <= running_q && running_next && primed && quiet_q == 4'd0 && armed_effective == ADJUST_NONE &&
                    lane_locked && drop_free;
      head_out_q <= 7'(head_symbol_q + {4'd0, pops_ahead});
    end
  end

  // ---------------------------------------------------------------------------
  // Fill, retire pointer, checker feed
  // ---------------------------------------------------------------------------

  // In compliance mode a word is read whenever one is written, and the checker
  // takes its two symbols in the next two cycles while the RAM holds its output.
  // Twenty bits a cycle stay ahead of the fastest lane with its clock offset.
  assign check_read = compliance && check_armed && write_word != read_word_q &&
                      (!check_valid_q || check_high_q);

  // The read pointer crosses as Gray code, so the retired word moves by at most
  // one per cycle even when the read position jumps over a removed block.
  // The read never moves back past the retired word nor past the write
  // pointer, so it lies 0 to 32 words ahead. A distance of 32 is a read that
  // jumped to the write pointer of a full buffer, and the retired word must
  // follow it, or the write side sees a full buffer for good.
  logic [5:0] retire_target;
  logic [5:0] retire_distance;
  logic       retire_step;
  logic [5:0] fill_words;

  assign retire_target   = launched_valid_q ? launched_word_q : read_word_q;
  assign retire_distance = 6'(retire_target - retire_q);
  assign retire_step     = retire_distance != 6'd0 && (!retire_distance[5] || retire_distance[4:0] == 5'd0);
  assign fill_words      = 6'(write_word - read_word_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q      <= '0;
      read_gray_q   <= '0;
      fill_q        <= '0;
      hold_q        <= 1'b1;
      check_valid_q <= 1'b0;
      check_high_q  <= 1'b0;
    end else begin
      if (retire_step)
        retire_q <= 6'(retire_q + 6'd1);
      read_gray_q   <= retire_q ^ (retire_q >> 1);
      fill_q        <= 7'({fill_words, 1'b0} - {6'd0, read_left_q <= 5'd10});
      hold_q        <= fill_q < 7'd12;
      check_valid_q <= check_read || (check_valid_q && !check_high_q);
      check_high_q  <= check_valid_q && !check_high_q;
    end
  end

  assign ram_ren           = launch_read || check_read;
  assign ram_raddr         = compliance ? read_word_q[4:0] : current_word[4:0];
  assign read_pointer_gray = read_gray_q;
  assign rate_epoch        = rate_epoch_q;
  assign flush             = !running_q;
  assign check_valid       = check_valid_q;
  assign check_high        = check_high_q;
  assign read_running      = running_q;
  assign fill              = fill_q;
  assign os_pass           = os_pass_q;
  assign os_pass_action    = os_pass_action_q;
  assign armed_remove      = armed_q == ADJUST_REMOVE;
  assign symbol            = write_symbol_q;
  assign tx_head           = head_out_q;
  assign tx_head_dibit     = head_dibit_q;
  assign steady            = steady_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [7:0] starved_history_q;
  logic       starved;

  assign starved = running_q && !generating && !cap_q[7] && cap_q != 8'd0 &&
                   (!available || (remove_pending_q && hold_q));

  always_ff @(posedge clk) begin
    if (!rst_n)
      starved_history_q <= '0;
    else
      starved_history_q <= {starved_history_q[6:0], starved};
  end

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

  // The first word that a start reads was written while locked, unless lock
  // was lost since.
  logic first_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !running_q)
      first_read_q <= 1'b1;
    else if (launched_valid_q && !launched_generated_q)
      first_read_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q && running_q && first_read_q && lock_reached_q && launched_valid_q &&
        !launched_generated_q) begin
      assert (ram_tag != TAG_UNLOCKED)
        else $error("rtmr_eb_read: read started on a word written before lock");
    end
  end

  // An empty slot is allowed only when the buffer itself ran dry.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed_q && running_q) begin
      assert (!underrun || starved_history_q != 8'd0)
        else $error("rtmr_eb_read: empty slot while the elastic buffer held data");
    end
  end

endmodule
