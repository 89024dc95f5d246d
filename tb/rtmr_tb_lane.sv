// =============================================================================
// rtmr_tb_lane.sv - receive driver and transmit monitor of one lane
// =============================================================================

module rtmr_tb_lane #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  output logic        rx_clk,
  output logic [19:0] rx_data,
  output logic        rx_valid,
  input  logic [19:0] tx_data,
  input  logic        tx_valid
);

  import rtmr_pkg::*;
  import rtmr_tb_pkg::*;
  import rtmr_tb_env_pkg::*;

  localparam int LINK_LANE = LANE % 2;

  typedef struct packed {
    block_t      bits;
    kind_t       kind;
    int unsigned index;
    longint      position;
  } sent_t;

  // Blocks on their way from the driver to the monitor
  sent_t sent_q[$];

  // Data blocks whose first word has not been driven yet
  sent_t arrival_q[$];

  // ---------------------------------------------------------------------------
  // Receive clock
  // ---------------------------------------------------------------------------

  // Edges are placed from an exact running time, so the average period keeps
  // its ppm offset although each delay is rounded to the time precision.
  realtime clock_edge    = 0.0;
  int      release_edges = 0;

  // A lane with a stop count halts its clock high at that rising edge after the
  // reset pin rose. A phase shift delays the next edge once.
  initial begin
    rx_clk     = 1'b0;
    clock_edge = 0.053 * LANE;
    forever begin
      clock_edge = clock_edge + rx_period_ns(lane_rate[LANE]) / (1.0 + lane_ppm[LANE] * 1.0e-6) / 2.0 +
                   rx_phase_shift[LANE];
      rx_phase_shift[LANE] = 0.0;
      #(clock_edge - $realtime);
      if (rx_clock_stopped[LANE] && rx_clk) begin
        while (rx_clock_stopped[LANE])
          #(10.0);
        clock_edge = $realtime;
      end
      rx_clk = ~rx_clk;
      if (rx_clk) begin
        release_edges = rx_rst_n === 1'b1 ? release_edges + 1 : 0;
        if (rx_stop_after[LANE] > 0 && release_edges == rx_stop_after[LANE])
          rx_clock_stopped[LANE] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receive driver
  // ---------------------------------------------------------------------------

  logic [263:0] stream_bits    = '0;
  int           stream_count   = 0;
  longint       stream_total   = 0;
  bit           stream_started = 1'b0;
  int unsigned  block_index    = 0;
  int           set_corruption = CORRUPT_NONE;
  logic [30:0]  drive_history  = '1;
  int           flip_position  = 0;
  logic [7:0]   set_count      = 8'h00;
  longint       received_bits  = 0;

  initial begin
    rx_data  = '0;
    rx_valid = 1'b0;
  end

  function automatic void append_block();
    logic [1:0]  rate;
    block_t      block;
    kind_t       kind;
    int          position;
    int          length;
    int unsigned set_start;
    bit          minimum;
    int          slot;

    if (drive_next_mode[LANE] != drive_mode[LANE] && block_index >= drive_switch_at[LANE]) begin
      drive_mode[LANE] = drive_next_mode[LANE];
      drive_history    = '1;
    end
    if (block_index >= rate_switch_at[LANE]) begin
      lane_rate[LANE]      = rate_next[LANE];
      rate_switch_at[LANE] = 32'hFFFF_FFFF;
    end
    rate = lane_rate[LANE];

    // Zeros that delay the rest of the stream, sent while the lane is held in
    // reset, in bits and then in blocks
    if (lag_bits[LANE] > 0) begin
      length = lag_bits[LANE] < 132 ? lag_bits[LANE] : 132;
      stream_bits[stream_count +: 132] = '0;
      stream_count   = stream_count + length;
      stream_total   = stream_total + length;
      lag_bits[LANE] = lag_bits[LANE] - length;
      return;
    end
    if (lag_blocks[LANE] > 0) begin
      stream_bits[stream_count +: 132] = '0;
      stream_count     = stream_count + block_bits(rate);
      stream_total     = stream_total + block_bits(rate);
      lag_blocks[LANE] = lag_blocks[LANE] - 1;
      return;
    end

    // PRBS has no blocks
    if (drive_mode[LANE] == DRIVE_PRBS) begin
      if (prbs_reseed[LANE]) begin
        drive_history     = '1;
        prbs_reseed[LANE] = 1'b0;
      end
      {drive_history, stream_bits[stream_count +: 20]} = prbs_word(prbs_pattern[LANE], drive_history);
      stream_count = stream_count + 20;
      stream_total = stream_total + 20;
      sent_q.delete();
      return;
    end

    block = '0;
    kind  = KIND_INVALID;
    case (drive_mode[LANE])
      DRIVE_BLOCKS: begin
        position  = int'((block_index + 32'(skip_interval[LANE] - skip_offset[LANE])) % 32'(skip_interval[LANE]));
        set_start = block_index - 32'(position);
        length    = skip_length[LANE];
        minimum   = 1'b1;
        if (set_start >= short_sets_from[LANE] && set_start < short_sets_until[LANE] &&
            (set_start / 32'(skip_interval[LANE])) % 2 == 0) begin
          length  = SKIP_MIN_COUNT;
          minimum = short_minimum[LANE];
        end
        if (set_start >= min_run_from[LANE] && set_start < min_run_until[LANE]) begin
          length  = SKIP_MIN_COUNT;
          minimum = 1'b1;
        end
        if ((block_index < skip_stop_at[LANE] || block_index >= skip_resume_at[LANE]) && position < length) begin
          if (position == 0) begin
            set_corruption         = corrupt_request[LANE];
            corrupt_request[LANE]  = CORRUPT_NONE;
            set_count              = minimum ? 8'(length) : 8'(skip_length[LANE]);
            if (skip_count_value[LANE] != 0)
              set_count = 8'(skip_count_value[LANE]);
            slot                          = int'((block_index / 32'(skip_interval[LANE])) % SET_SLOTS);
            set_arrival[LANE][slot]       = $realtime + stream_count * rx_period_ns(rate) / 20.0;
            set_arrival_index[LANE][slot] = block_index;
            set_position[LANE][slot]      = stream_total;
          end
          block = control_block(rate, BLOCK_SKIP, set_count);
          kind  = KIND_SKIP;
          if (set_corruption == CORRUPT_SET || (set_corruption == CORRUPT_FIRST && position == 0)) begin
            block = control_block(rate, BLOCK_SKIP ^ 8'h10, set_count);
            kind  = KIND_CONTROL;
          end
        end else if (ts_interval[LANE] > 0 && int'(block_index % int'(ts_interval[LANE])) == skip_length[LANE]) begin
          block = control_block(rate, ts_type[LANE], 8'(LINK_LANE));
          kind  = ts_type[LANE] == BLOCK_TS1 ? KIND_TS1 : KIND_TS2;
        end else begin
          block = data_block(rate, LANE, block_index);
          kind  = KIND_DATA;
          input_record(LANE, block_index, $realtime + stream_count * rx_period_ns(rate) / 20.0, stream_total);
          arrival_q.push_back('{bits: '0, kind: KIND_DATA, index: block_index, position: stream_total});
        end
      end
      DRIVE_BAD_HEADERS: begin
        block = data_block(rate, LANE, block_index);
        if (rate_is_gen3(rate))
          block[3:0] = 4'b0000;
        else
          block[1:0] = 2'b00;
      end
      default: ;
    endcase

    sent_q.push_back('{bits: block, kind: kind, index: block_index, position: stream_total});
    if (sent_q.size() > 2048)
      void'(sent_q.pop_front());
    stream_bits[stream_count +: 132] = block;
    stream_count      = stream_count + block_bits(rate);
    stream_total      = stream_total + block_bits(rate);
    drive_block[LANE]   = block_index;
    block_index         = block_index + 1;
    sent_position[LANE] = stream_total - block_bits(rate);
  endfunction

  int unsigned rx_cycle = 0;

  // Receive pause state
  int pause_left  = 0;
  int pause_wait  = -1;
  int pause_delay = -1;

  function automatic bit pause_due();
    int leader;
    int position;
    leader = pause_leader[LANE];
    if (pauses_left[LANE] == 0)
      return 1'b0;
    if (leader >= 0) begin
      if (pause_delay < 0 && pause_count[leader] > pause_count[LANE])
        pause_delay = pause_lag[LANE];
      if (pause_delay < 0)
        return 1'b0;
      pause_delay = pause_delay - 1;
      return pause_delay < 0;
    end
    if (pause_wait >= 0)
      return pause_wait == 0;
    position = int'((block_index - 1 + 32'(skip_interval[LANE] - skip_offset[LANE])) % 32'(skip_interval[LANE]));
    return $realtime >= pause_at[LANE] && (pause_phase[LANE] < 0 || position == pause_phase[LANE]);
  endfunction

  // Data changes on the falling edge, half a period ahead of the sampling edge.
  // A lane with a gap interval drops rx_valid for one cycle in each interval and
  // holds its data, and a pause holds it for pause_cycles.
  always @(negedge rx_clk) begin
    logic [19:0] word;
    rx_cycle = rx_cycle + 1;
    if (pause_left == 0 && pause_due()) begin
      pause_left         = pause_cycles[LANE];
      pauses_left[LANE]  = pauses_left[LANE] - 1;
      pause_wait         = pauses_left[LANE] > 0 ? pause_spacing[LANE] : -1;
      pause_count[LANE]  = pause_count[LANE] + 1;
      pause_bits[LANE]   = received_bits;
      pause_active[LANE] = 1'b1;
    end
    if (pause_left > 0) begin
      pause_left = pause_left - 1;
      rx_valid <= 1'b0;
    end else if (rx_gap_interval[LANE] > 0 && rx_cycle % rx_gap_interval[LANE] == 0) begin
      rx_valid <= 1'b0;
    end else begin
      pause_active[LANE] = 1'b0;
      if (pause_wait > 0)
        pause_wait = pause_wait - 1;
      if (!stream_started) begin
        stream_started = 1'b1;
        stream_count   = skew_bits[LANE];
        stream_total   = skew_bits[LANE];
      end
      while (stream_count < 20)
        append_block();
      rx_words[LANE]     = rx_words[LANE] + 1;
      rx_word_time[LANE] = $realtime;
      while (arrival_q.size() != 0 && arrival_q[0].position < stream_total - stream_count + 20) begin
        arrival_record(LANE, arrival_q[0].index);
        void'(arrival_q.pop_front());
      end
      word          = stream_bits[19:0];
      stream_bits   = stream_bits >> 20;
      stream_count  = stream_count - 20;
      received_bits = stream_total - stream_count;
      if (prbs_inject[LANE] > 0 && drive_mode[LANE] == DRIVE_PRBS) begin
        word[flip_position] = ~word[flip_position];
        flip_position       = (flip_position + 7) % 20;
        prbs_inject[LANE]   = prbs_inject[LANE] - 1;
        prbs_injected[LANE] = prbs_injected[LANE] + 1;
      end
      rx_data  <= word;
      rx_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit monitor
  // ---------------------------------------------------------------------------

  // Transmitted words are kept for TX_LOG words, so that a restart can be
  // traced back from the first data block found
  localparam int TX_LOG = 128;

  logic [511:0] tx_bits       = '0;
  int           tx_count      = 0;
  longint       word_count    = 0;
  bit           synced        = 1'b0;
  bit           in_skip_set   = 1'b0;
  count_list_t  set_sent      = '0;
  count_list_t  set_seen      = '0;
  int unsigned  set_index     = 0;
  int           since_sync    = 0;
  logic [30:0]  check_history = '0;
  int           check_fill    = 0;
  int           check_good    = 0;
  longint       slos_end      = -1;
  int           slos_run      = 0;
  longint       word_cycle    [TX_LOG] = '{default: 0};
  logic [19:0]  word_log      [TX_LOG] = '{default: '0};
  longint       set_load      = 0;
  longint       anchor_rx     = 0;
  longint       anchor_tx     = 0;
  longint       adjust_bits   = 0;

  function automatic void consume(int length);
    tx_bits  = tx_bits >> length;
    tx_count = tx_count - length;
  endfunction

  function automatic void lose_sync();
    synced            = 1'b0;
    mon_synced[LANE]  = 1'b0;
    in_skip_set       = 1'b0;
    mon_in_set[LANE]  = 1'b0;
  endfunction

  // Longest run of SLOS blocks, each starting where the one before ended
  function automatic void slos_seen(longint position, int length);
    slos_run = position == slos_end ? slos_run + 1 : 1;
    slos_end = position + length;
    if (slos_run > mon_slos_run[LANE])
      mon_slos_run[LANE] = slos_run;
  endfunction

  // First bit of a restarted stream. From the data block found at transmit
  // bit 'tx_position', the transmitted words are followed back while they
  // match the received stream. The forwarded stream begins at a slot
  // boundary, so the run is cut to whole words, which also drops bits of the
  // IDLE block before it that match by chance.
  function automatic void trace_back(int found, longint tx_position);
    longint rx_bit;
    longint tx_bit;
    longint oldest;
    longint first;
    int     k;
    mon_resume_bit[LANE]   = -1;
    mon_resume_cycle[LANE] = -1;
    oldest = (word_count - TX_LOG + 1) * 20;
    if (oldest < 0)
      oldest = 0;
    k      = found;
    rx_bit = sent_q[found].position;
    tx_bit = tx_position;
    forever begin
      rx_bit--;
      tx_bit--;
      if (tx_bit < oldest)
        return;
      while (k > 0 && rx_bit < sent_q[k].position)
        k--;
      if (rx_bit < sent_q[k].position || rx_bit >= sent_q[k+1].position ||
          sent_q[k].bits[rx_bit - sent_q[k].position] !== word_log[int'((tx_bit / 20 + 1) % TX_LOG)][tx_bit % 20])
        break;
    end
    first = (tx_bit + 20) / 20 * 20;
    mon_resume_bit[LANE]   = sent_q[found].position - (tx_position - first);
    mon_resume_cycle[LANE] = word_cycle[int'((first / 20 + 1) % TX_LOG)];
  endfunction

  function automatic bit find_sent(int unsigned index, longint tx_position);
    foreach (sent_q[i]) begin
      if (sent_q[i].index == index && sent_q[i].kind == KIND_DATA) begin
        trace_back(i, tx_position);
        sent_q    = sent_q[i:$];
        anchor_rx = sent_q[0].position;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Look for a data block of this lane at any bit offset, counting the
  // generated blocks met on the way
  function automatic void search(logic [1:0] rate, int length);
    int          start;
    int          drop;
    int unsigned index;
    block_t      block;
    start = 0;
    while (start + length <= tx_count) begin
      block = tx_bits[start +: 132] & block_mask(rate);
      if (data_block_index(rate, LANE, block, index) &&
          find_sent(index, word_count * 20 - longint'(tx_count) + longint'(start))) begin
        if (index < mon_min_index[LANE])
          fail($sformatf("%s: stale block %0d forwarded after a restart (first new block %0d)", lane_name(LANE),
                         index, mon_min_index[LANE]));
        consume(start);
        anchor_tx            = word_count * 20 - longint'(tx_count);
        adjust_bits          = 0;
        since_sync           = 0;
        synced               = 1'b1;
        in_skip_set          = 1'b0;
        mon_in_set[LANE]     = 1'b0;
        mon_synced[LANE]     = 1'b1;
        mon_sync_index[LANE] = index;
        mon_syncs[LANE]      = mon_syncs[LANE] + 1;
        return;
      end
      if (is_generated_block(rate, block, BLOCK_SLOS)) begin
        mon_slos_blocks[LANE] = mon_slos_blocks[LANE] + 1;
        slos_seen(word_count * 20 - longint'(tx_count) + start, length);
        start = start + length;
      end else if (is_generated_block(rate, block, BLOCK_IDLE)) begin
        mon_idle_blocks[LANE] = mon_idle_blocks[LANE] + 1;
        start = start + length;
      end else begin
        start = start + 1;
      end
    end
    drop = tx_count - (length - 1);
    if (start > drop)
      drop = start;
    if (drop > 0)
      consume(drop);
  endfunction

  function automatic void close_skip_set();
    int outcome;
    outcome = skip_set_outcome(set_sent, set_seen);
    case (outcome)
      SKIP_SET_INSERTED: begin
        mon_inserts[LANE] = mon_inserts[LANE] + 1;
        adjust_bits       = adjust_bits - block_bits(lane_rate[LANE]);
      end
      SKIP_SET_REMOVED: begin
        mon_removes[LANE] = mon_removes[LANE] + 1;
        adjust_bits       = adjust_bits + block_bits(lane_rate[LANE]);
      end
      SKIP_SET_ILLEGAL:  fail($sformatf("%s: SKIP set at block %0d sent with counts%s, forwarded as%s", lane_name(LANE),
                                        set_index, count_text(set_sent), count_text(set_seen)));
      default: ;
    endcase
    if (mon_first_kind[LANE] == SKIP_SET_UNCHANGED &&
        (outcome == SKIP_SET_INSERTED || outcome == SKIP_SET_REMOVED))
      mon_first_kind[LANE] = outcome;
    if (outcome != SKIP_SET_ILLEGAL)
      skip_set_passed(LANE, set_index, set_sent.counts[0], outcome, set_load,
                      mon_mode[LANE ^ 1] == MON_FORWARD && mon_synced[LANE ^ 1]);
    mon_skip_sets[LANE] = mon_skip_sets[LANE] + 1;
    in_skip_set = 1'b0;
    mon_in_set[LANE] = 1'b0;
  endfunction

  // The stream follows the sent one 'gap' bits on, from bit 'first'
  function automatic bit gap_follows(logic [639:0] sent, int first, int gap);
    for (int i = first; i < first + GAP_FOLLOW; i++) begin
      if (tx_bits[i] != sent[i+gap])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every block, SKIP blocks too, must arrive as sent, or after a gap of one
  // word or one block, which is recorded. The monitor then finds the stream
  // again at the next data block.
  function automatic bit gap_check(logic [1:0] rate, int length);
    logic [639:0] sent;
    int           sent_count;
    int           first;
    int           from;
    int           gap;
    int           slot;
    if ((tx_bits[131:0] & block_mask(rate)) == sent_q[0].bits) begin
      if (sent_q[0].kind == KIND_DATA)
        mon_last_index[LANE] = sent_q[0].index;
      mon_blocks[LANE] = mon_blocks[LANE] + 1;
      void'(sent_q.pop_front());
      consume(length);
      return 1'b1;
    end
    sent       = '0;
    sent_count = 0;
    for (int k = 0; k < sent_q.size() && sent_count + 132 <= 640; k++) begin
      sent[sent_count +: 132] = sent_q[k].bits;
      sent_count              = sent_count + length;
    end
    first = 0;
    while (first < length && tx_bits[first] == sent[first])
      first++;
    if (tx_count < first + GAP_FOLLOW || sent_count < first + length + GAP_FOLLOW)
      return 1'b0;
    gap = gap_follows(sent, first, 40) ? 40 : gap_follows(sent, first, length) ? length : 0;
    if (gap == 0) begin
      gap_unknown[LANE] = gap_unknown[LANE] + 1;
    end else begin
      from = first;
      while (from > 0 && tx_bits[from-1] == sent[from-1+gap])
        from--;
      slot = gap_count[LANE] % GAP_SLOTS;
      gap_low[LANE][slot]  = sent_q[0].position + from;
      gap_high[LANE][slot] = sent_q[0].position + first;
      gap_bits[LANE][slot] = gap;
      gap_count[LANE]      = gap_count[LANE] + 1;
    end
    lose_sync();
    return 1'b0;
  endfunction

  // A stream that leaves the sent blocks at some bit and then follows them one
  // bit late (+1) or one bit early (-1) has slipped. SLIP_WAIT asks for more
  // transmitted bits.
  localparam int SLIP_WAIT   = 99;
  localparam int SLIP_FOLLOW = 64;

  function automatic int slip_shift(int length);
    logic [263:0] sent;
    int           first;
    bit           late;
    bit           early;
    if (sent_q.size() < 2)
      return 0;
    sent                = '0;
    sent[131:0]         = sent_q[0].bits;
    sent[length +: 132] = sent_q[1].bits;
    first = 0;
    while (first < length && tx_bits[first] == sent[first])
      first++;
    if (tx_count < first + SLIP_FOLLOW + 1)
      return SLIP_WAIT;
    late  = 1'b1;
    early = 1'b1;
    for (int i = first; i < first + SLIP_FOLLOW; i++) begin
      if (tx_bits[i+1] != sent[i])
        late = 1'b0;
      if (tx_bits[i] != sent[i+1])
        early = 1'b0;
    end
    return late ? 1 : early ? -1 : 0;
  endfunction

  // Judge the block at the head of the stream, or return 0 to wait for the driver
  function automatic bit check_block(logic [1:0] rate, int length);
    block_t block;
    longint position;
    int     run;
    int     slip;
    if (mon_mode[LANE] == MON_DROPS)
      return sent_q.size() != 0 && gap_check(rate, length);
    block    = tx_bits[131:0] & block_mask(rate);
    position = word_count * 20 - longint'(tx_count);

    if (in_skip_set) begin
      if (is_skip_block(rate, block)) begin
        set_seen = count_push(set_seen, skip_count_field(rate, block));
        consume(length);
        mon_blocks[LANE] = mon_blocks[LANE] + 1;
        if (int'(set_seen.length) > int'(set_sent.length) + 1) begin
          fail($sformatf("%s: SKIP set at block %0d grew beyond %0d blocks", lane_name(LANE), set_index,
                         int'(set_sent.length) + 1));
          lose_sync();
        end
        return 1'b1;
      end
      close_skip_set();
    end

    if (sent_q.size() == 0)
      return 1'b0;

    // A set is judged whole, so the driver must be past its end
    if (sent_q[0].kind == KIND_SKIP) begin
      run = 0;
      while (run < sent_q.size() && sent_q[run].kind == KIND_SKIP)
        run++;
      if (run == sent_q.size())
        return 1'b0;
      set_sent  = '0;
      set_seen  = '0;
      set_index = sent_q[0].index;
      set_load  = word_cycle[int'(((position - 1) / 20 + 1) % TX_LOG)] - 1;
      for (int k = 0; k < run; k++)
        set_sent = count_push(set_sent, skip_count_field(rate, sent_q[k].bits));
      for (int k = 0; k < run; k++)
        void'(sent_q.pop_front());
      in_skip_set = 1'b1;
      mon_in_set[LANE] = 1'b1;
      return 1'b1;
    end

    // No symbol written before block lock is read after a start, and block
    // starts keep their parity through a loss of lock, so the one-bit slip of
    // block lock never reaches the transmitter
    if (block != sent_q[0].bits) begin
      slip = slip_shift(length);
      if (slip == SLIP_WAIT)
        return 1'b0;
      if (slip != 0) begin
        mon_slips[LANE] = mon_slips[LANE] + 1;
        fail($sformatf("%s: one-bit slip at block %0d (a bit %s), %0d blocks after the stream was found at block %0d",
                       lane_name(LANE), sent_q[0].index, slip > 0 ? "repeated" : "lost", since_sync,
                       mon_sync_index[LANE]));
      end else begin
        fail($sformatf("%s: block %0d (%s) expected, %s block %h forwarded", lane_name(LANE), sent_q[0].index,
                       sent_q[0].kind.name(), block_kind(rate, block).name(), block));
      end
      lose_sync();
      return 1'b0;
    end
    since_sync++;
    if (sent_q[0].kind == KIND_DATA) begin
      mon_data_blocks[LANE] = mon_data_blocks[LANE] + 1;
      mon_last_index[LANE]  = sent_q[0].index;
      skew_record(LANE, sent_q[0].index, position);
    end
    mon_blocks[LANE] = mon_blocks[LANE] + 1;
    void'(sent_q.pop_front());
    consume(length);
    return 1'b1;
  endfunction

  function automatic void forward_word(logic [19:0] word);
    logic [1:0] rate;
    int         length;
    rate   = lane_rate[LANE];
    length = block_bits(rate);
    tx_bits[tx_count +: 20] = word;
    tx_count = tx_count + 20;
    if (!synced)
      search(rate, length);
    while (synced && tx_count >= length) begin
      if (!check_block(rate, length))
        break;
    end
    if (tx_count > 480) begin
      fail($sformatf("%s: transmit stream runs ahead of the receive stream", lane_name(LANE)));
      tx_count = 0;
      lose_sync();
    end
  endfunction

  // Self-synchronizing check of the transmitted PRBS
  function automatic void prbs_check(logic [19:0] word);
    logic expected;
    for (int i = 0; i < 20; i++) begin
      if (check_fill < 31) begin
        check_history = {check_history[29:0], word[i]};
        check_fill++;
        continue;
      end
      expected = prbs_feedback(prbs_pattern[LANE], check_history);
      if (word[i] != expected) begin
        if (mon_prbs_locked[LANE])
          fail($sformatf("%s: transmitted PRBS bit error after %0d bits", lane_name(LANE), mon_prbs_bits[LANE]));
        mon_prbs_locked[LANE] = 1'b0;
        check_good = 0;
      end else if (check_history != '0) begin
        check_good++;
      end
      if (check_good >= 96)
        mon_prbs_locked[LANE] = 1'b1;
      if (mon_prbs_locked[LANE])
        mon_prbs_bits[LANE] = mon_prbs_bits[LANE] + 1;
      check_history = {check_history[29:0], word[i]};
    end
  endfunction

  // Exact check across a re-entry into compliance. The words must continue
  // the old pattern up to the command and then follow the new pattern from
  // all ones. The self-synchronizing check takes over after 32 good words.
  logic [30:0] restart_history = '0;
  int          restart_words   = 0;

  function automatic void prbs_restart_check(logic [19:0] word);
    logic [50:0] next;
    logic [50:0] old_taps;
    if (mon_restart_state[LANE] == RESTART_ARMED) begin
      restart_history         = check_history;
      mon_restart_state[LANE] = RESTART_OLD;
    end
    if (mon_restart_state[LANE] == RESTART_OLD) begin
      next = prbs_word(mon_pattern_old[LANE], restart_history);
      if (word == next[19:0]) begin
        restart_history = next[50:20];
        check_history   = next[50:20];
        return;
      end
      old_taps                = prbs_word(mon_pattern_new[LANE], restart_history);
      mon_restart_state[LANE] = RESTART_NEW;
      mon_restart_cycle[LANE] = core_cycle;
      restart_words           = 0;
      restart_history         = '1;
      next                    = prbs_word(mon_pattern_new[LANE], restart_history);
      if (word != next[19:0]) begin
        fail($sformatf("%s: first PRBS word %h after the re-entry at cycle %0d, %s from all ones begins %h%s",
                       lane_name(LANE), word, core_cycle, prbs_name(mon_pattern_new[LANE]), next[19:0],
                       word == old_taps[19:0] ? " (old history under the new taps)" : ""));
        mon_restart_state[LANE] = RESTART_WRONG;
      end
    end else begin
      next = prbs_word(mon_pattern_new[LANE], restart_history);
      if (word != next[19:0]) begin
        fail($sformatf("%s: PRBS word %0d after the re-entry %h at cycle %0d, %s from all ones gives %h",
                       lane_name(LANE), restart_words, word, core_cycle, prbs_name(mon_pattern_new[LANE]),
                       next[19:0]));
        mon_restart_state[LANE] = RESTART_WRONG;
      end
    end
    if (mon_restart_state[LANE] == RESTART_WRONG) begin
      check_fill            = 0;
      check_good            = 0;
      mon_prbs_locked[LANE] = 1'b0;
      mon_mode[LANE]        = MON_PRBS;
      return;
    end
    restart_history = next[50:20];
    restart_words++;
    if (restart_words == 32) begin
      mon_restart_state[LANE] = RESTART_SEEN;
      check_history           = restart_history;
      check_fill              = 31;
      check_good              = 96;
      mon_prbs_locked[LANE]   = 1'b1;
      mon_mode[LANE]          = MON_PRBS;
    end
  endfunction

  always @(negedge core_clk) begin
    if (mon_restart[LANE]) begin
      mon_restart[LANE]     = 1'b0;
      tx_count              = 0;
      check_fill            = 0;
      check_good            = 0;
      mon_prbs_locked[LANE] = 1'b0;
      slos_end              = -1;
      lose_sync();
      skew_forget(LANE);
    end
    // Stream positions count from the core reset, so that words shown by a
    // random start state before the reset acted give no lane an offset
    if (core_rst_n !== 1'b1) begin
      word_count = 0;
    end else if (tx_valid === 1'b1) begin
      word_count      = word_count + 1;
      mon_words[LANE] = mon_words[LANE] + 1;
      word_cycle[int'(word_count % TX_LOG)] = core_cycle;
      word_log[int'(word_count % TX_LOG)]   = tx_data;
      case (mon_mode[LANE])
        MON_FORWARD:      forward_word(tx_data);
        MON_DROPS:        forward_word(tx_data);
        MON_PRBS:         prbs_check(tx_data);
        MON_PRBS_RESTART: prbs_restart_check(tx_data);
        default: ;
      endcase
    end

    // Held symbols, rounded up
    if (synced && mon_mode[LANE] == MON_FORWARD)
      held_history[LANE][int'(core_cycle % HELD_CYCLES)] =
        int'((received_bits - anchor_rx - (word_count * 20 - anchor_tx) - adjust_bits + 19) / 20);
    else
      held_history[LANE][int'(core_cycle % HELD_CYCLES)] = HELD_NONE;
  end

endmodule
