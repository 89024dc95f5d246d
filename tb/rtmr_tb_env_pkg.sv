// =============================================================================
// rtmr_tb_env_pkg.sv - state common to the testbench modules
// =============================================================================

package rtmr_tb_env_pkg;

  import rtmr_pkg::*;
  import rtmr_tb_pkg::*;

  localparam int LANES      = 16;
  localparam int PORTS      = 4;
  localparam int DIRECTIONS = 8;
  localparam int SB_LINES   = 8;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Receive drivers
  // ---------------------------------------------------------------------------

  typedef enum int {
    DRIVE_ZERO,
    DRIVE_BLOCKS,
    DRIVE_BAD_HEADERS,
    DRIVE_PRBS
  } drive_mode_t;

  localparam int CORRUPT_NONE  = 0;
  localparam int CORRUPT_FIRST = 1;
  localparam int CORRUPT_SET   = 2;

  logic [1:0]  lane_rate        [LANES] = '{default: RATE_TB3_20G};
  real         lane_ppm         [LANES] = '{default: 0.0};
  drive_mode_t drive_mode       [LANES] = '{default: DRIVE_ZERO};
  drive_mode_t drive_next_mode  [LANES] = '{default: DRIVE_ZERO};
  int unsigned drive_switch_at  [LANES] = '{default: 0};
  int unsigned drive_block      [LANES] = '{default: 0};
  int          skip_interval    [LANES] = '{default: 48};
  int          skip_length      [LANES] = '{default: SKIP_SET_BLOCKS};
  int          skip_count_value [LANES] = '{default: 0};
  int unsigned skip_stop_at     [LANES] = '{default: 32'hFFFF_FFFF};
  int unsigned skip_resume_at   [LANES] = '{default: 32'hFFFF_FFFF};
  bit          rx_clock_stopped [LANES] = '{default: 1'b0};
  int          rx_stop_after    [LANES] = '{default: 0};
  real         rx_phase_shift   [LANES] = '{default: 0.0};
  int          ts_interval      [LANES] = '{default: 192};
  logic [7:0]  ts_type          [LANES] = '{default: BLOCK_TS2};
  int          corrupt_request  [LANES] = '{default: CORRUPT_NONE};
  int          skew_bits        [LANES] = '{default: 0};
  int          lag_blocks       [LANES] = '{default: 0};
  int          lag_bits         [LANES] = '{default: 0};
  logic [1:0]  prbs_pattern     [LANES] = '{default: PRBS7};
  int          prbs_inject      [LANES] = '{default: 0};
  int          prbs_injected    [LANES] = '{default: 0};
  int          rx_gap_interval  [LANES] = '{default: 0};
  int unsigned short_sets_from  [LANES] = '{default: 32'hFFFF_FFFF};
  int unsigned short_sets_until [LANES] = '{default: 32'hFFFF_FFFF};
  bit          short_minimum    [LANES] = '{default: 1'b0};
  int unsigned min_run_from     [LANES] = '{default: 32'hFFFF_FFFF};
  int unsigned min_run_until    [LANES] = '{default: 32'hFFFF_FFFF};
  int          skip_offset      [LANES] = '{default: 0};
  bit          prbs_reseed      [LANES] = '{default: 1'b0};
  logic [1:0]  rate_next        [LANES] = '{default: RATE_TB3_20G};
  int unsigned rate_switch_at   [LANES] = '{default: 32'hFFFF_FFFF};

  // Receive pauses. The first one starts after pause_at, when the block being
  // driven stands at pause_phase in its SKIP interval (any block if -1), or
  // pause_lag receive cycles after each pause of the lane pause_leader. The
  // next starts after pause_spacing valid cycles. The driver records the
  // stream bit at which each pause starts.
  realtime     pause_at       [LANES] = '{default: 0.0};
  int          pause_phase    [LANES] = '{default: 0};
  int          pause_leader   [LANES] = '{default: -1};
  int          pause_lag      [LANES] = '{default: 0};
  int          pause_cycles   [LANES] = '{default: 0};
  int          pause_spacing  [LANES] = '{default: 0};
  int          pauses_left    [LANES] = '{default: 0};
  int          pause_count    [LANES] = '{default: 0};
  bit          pause_active   [LANES] = '{default: 1'b0};
  longint      pause_bits     [LANES] = '{default: 0};

  // Inside the block range every other set is two blocks long. Such a set
  // carries C = 2 on a lane with short_minimum, and C = 3 otherwise, as if an
  // upstream retimer had shortened it.
  function automatic void short_sets(int lane, int unsigned from_block, int unsigned until_block, bit minimum);
    short_sets_from[lane]  = from_block;
    short_sets_until[lane] = until_block;
    short_minimum[lane]    = minimum;
  endfunction

  // Every set that starts inside the block range is two blocks with C = 2
  function automatic void min_run(int lane, int unsigned from_block, int unsigned until_block);
    min_run_from[lane]  = from_block;
    min_run_until[lane] = until_block;
  endfunction

  // Mode change at a block index common to both lanes of a direction
  function automatic void set_drive(int lane, drive_mode_t mode, int unsigned at_block);
    drive_next_mode[lane] = mode;
    drive_switch_at[lane] = at_block;
  endfunction

  // Rate change of the partner at a block index common to the lanes of a
  // direction, so that the receive skew in time carries over
  function automatic void set_rate(int lane, logic [1:0] rate, int unsigned at_block);
    rate_next[lane]      = rate;
    rate_switch_at[lane] = at_block;
  endfunction

  // The next word of a PRBS driver starts the pattern from all ones
  function automatic void prbs_partner_restart(int lane, logic [1:0] pattern);
    prbs_pattern[lane] = pattern;
    prbs_reseed[lane]  = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit monitors
  // ---------------------------------------------------------------------------

  typedef enum int {
    MON_OFF,
    MON_FORWARD,
    MON_PRBS,
    MON_DROPS,
    MON_PRBS_RESTART
  } monitor_mode_t;

  // A transmitter that re-enters compliance sends the old pattern until the
  // command acts and then the new one from all ones, with no word between
  typedef enum int {
    RESTART_IDLE,
    RESTART_ARMED,
    RESTART_OLD,
    RESTART_NEW,
    RESTART_SEEN,
    RESTART_WRONG
  } prbs_restart_t;

  monitor_mode_t mon_mode        [LANES] = '{default: MON_OFF};
  bit            mon_restart     [LANES] = '{default: 1'b0};
  int unsigned   mon_min_index   [LANES] = '{default: 0};
  bit            mon_synced      [LANES] = '{default: 1'b0};
  int unsigned   mon_sync_index  [LANES] = '{default: 0};
  int unsigned   mon_last_index  [LANES] = '{default: 0};
  int            mon_data_blocks [LANES] = '{default: 0};
  int            mon_blocks      [LANES] = '{default: 0};
  int            mon_inserts     [LANES] = '{default: 0};
  int            mon_removes     [LANES] = '{default: 0};
  int            mon_skip_sets   [LANES] = '{default: 0};
  bit            mon_in_set      [LANES] = '{default: 1'b0};
  int            mon_first_kind  [LANES] = '{default: SKIP_SET_UNCHANGED};
  int            mon_slos_blocks [LANES] = '{default: 0};
  int            mon_idle_blocks [LANES] = '{default: 0};
  int            mon_syncs       [LANES] = '{default: 0};
  int            mon_slips       [LANES] = '{default: 0};
  int            mon_slos_run    [LANES] = '{default: 0};
  bit            mon_prbs_locked [LANES] = '{default: 1'b0};
  longint        mon_prbs_bits   [LANES] = '{default: 0};
  longint        mon_words       [LANES] = '{default: 0};
  prbs_restart_t mon_restart_state [LANES] = '{default: RESTART_IDLE};
  logic [1:0]    mon_pattern_old   [LANES] = '{default: PRBS7};
  logic [1:0]    mon_pattern_new   [LANES] = '{default: PRBS7};
  longint        mon_restart_cycle [LANES] = '{default: 0};

  // Received stream bit and core cycle of the first transmitted word of the
  // stream found at the latest sync, or -1 where it lies beyond the log
  longint        mon_resume_bit    [LANES] = '{default: -1};
  longint        mon_resume_cycle  [LANES] = '{default: -1};

  function automatic void monitor_restart(int lane, monitor_mode_t mode, int unsigned min_index);
    mon_mode[lane]      = mode;
    mon_min_index[lane] = min_index;
    mon_restart[lane]   = 1'b1;
  endfunction

  // Watch a locked PRBS monitor for the restart on 'new_pattern'
  function automatic void prbs_restart_watch(int lane, logic [1:0] old_pattern, logic [1:0] new_pattern);
    mon_pattern_old[lane]   = old_pattern;
    mon_pattern_new[lane]   = new_pattern;
    mon_restart_state[lane] = RESTART_ARMED;
    mon_mode[lane]          = MON_PRBS_RESTART;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane-to-lane skew per direction
  // ---------------------------------------------------------------------------

  localparam int     SKEW_SLOTS    = 1024;
  localparam longint SKEW_NONE     = 64'sh4000_0000_0000;

  int unsigned seen_index [LANES][SKEW_SLOTS] = '{default: '{default: 0}};
  longint      seen_bit   [LANES][SKEW_SLOTS] = '{default: '{default: 0}};
  bit          seen_valid [LANES][SKEW_SLOTS] = '{default: '{default: 1'b0}};

  realtime     input_time     [LANES][SKEW_SLOTS] = '{default: '{default: 0.0}};
  longint      input_position [LANES][SKEW_SLOTS] = '{default: '{default: 0}};
  int unsigned input_index    [LANES][SKEW_SLOTS] = '{default: '{default: 0}};
  bit          input_valid    [LANES][SKEW_SLOTS] = '{default: '{default: 1'b0}};

  bit     skew_have    [DIRECTIONS] = '{default: 1'b0};
  longint skew_ref     [DIRECTIONS] = '{default: 0};
  longint skew_last    [DIRECTIONS] = '{default: 0};
  bit     skew_relaxed [DIRECTIONS] = '{default: 1'b0};
  longint skew_limit   [DIRECTIONS] = '{default: 0};
  int     skew_samples [DIRECTIONS] = '{default: 0};
  real    skew_input   [DIRECTIONS] = '{default: 0.0};
  bit     skew_known   [DIRECTIONS] = '{default: 1'b0};
  longint skew_stream  [DIRECTIONS] = '{default: 0};
  longint skew_target  [DIRECTIONS] = '{default: 0};
  int     skew_low     [DIRECTIONS] = '{default: 0};
  int     skew_high    [DIRECTIONS] = '{default: 0};
  real    skew_phase   [DIRECTIONS] = '{default: 0.0};
  longint skew_missed  [DIRECTIONS] = '{default: SKEW_NONE};
  bit     skew_exact   [DIRECTIONS] = '{default: 1'b1};

  // Time and stream bit at which the first bit of data block 'index' entered
  // the receiver
  function automatic void input_record(int lane, int unsigned index, realtime at, longint position);
    int slot;
    slot = int'(index % SKEW_SLOTS);
    input_time[lane][slot]     = at;
    input_position[lane][slot] = position;
    input_index[lane][slot]    = index;
    input_valid[lane][slot]    = 1'b1;
  endfunction

  real         core_period_ns = 0.9411;

  // Receive word that holds the start of each data block, as the lane's
  // count of valid words
  longint      rx_words       [LANES] = '{default: 0};
  realtime     rx_word_time   [LANES] = '{default: 0.0};
  longint      arrival_word   [LANES][SKEW_SLOTS] = '{default: '{default: 0}};
  int unsigned arrival_block  [LANES][SKEW_SLOTS] = '{default: '{default: 0}};
  bit          arrival_valid  [LANES][SKEW_SLOTS] = '{default: '{default: 1'b0}};

  // Receive cycles n from lane 0 to lane 1 between the words that hold one
  // block start, and the phase of lane 1's receive clock behind lane 0's
  longint      arrival_cycles [DIRECTIONS][SKEW_SLOTS] = '{default: '{default: 0}};
  real         arrival_phase  [DIRECTIONS][SKEW_SLOTS] = '{default: '{default: 0.0}};
  int          arrival_low    [DIRECTIONS][SKEW_SLOTS] = '{default: '{default: 0}};
  int          arrival_high   [DIRECTIONS][SKEW_SLOTS] = '{default: '{default: 0}};
  int unsigned arrival_index  [DIRECTIONS][SKEW_SLOTS] = '{default: '{default: 32'hFFFF_FFFF}};

  function automatic real rx_period_actual_ns(int lane);
    return rx_period_ns(lane_rate[lane]) / (1.0 + lane_ppm[lane] * 1.0e-6);
  endfunction

  // ---------------------------------------------------------------------------
  // Skew rule of a start beside a forwarding partner
  // ---------------------------------------------------------------------------

  // Largest phase at which the start beside a partner is exact: the shortest
  // part of the receive cycle that holds four consecutive core edges. At 20
  // Gb/s that is three steps of the receive period less the core period, and
  // at 10 Gb/s, where the receive period is about two core periods, the
  // receive period less one core period.
  function automatic real exact_phase_ns(int lane);
    if (lane_gbps(lane_rate[lane]) < 15.0)
      return rx_period_actual_ns(lane) - core_period_ns;
    return 3.0 * (rx_period_actual_ns(lane) - core_period_ns);
  endfunction

  // Receive cycles that the start may take beyond n, from 'low' to 'high',
  // with lane 1's receive clock 'phase_ns' behind lane 0's. Every skew check
  // of the testbench takes its allowance from here.
  function automatic void start_cycles_allowed(int lane, real phase_ns, output int low, output int high);
    low  = 0;
    high = phase_ns < exact_phase_ns(lane) ? 0 : 1;
  endfunction

  // Called when the word that holds the start of data block 'index' is driven.
  // The later lane of a direction counts the partner's words since that block
  // and takes the phase from the partner's latest word. Receive cycles without
  // a valid word carry no symbol, so the phase is taken modulo one period.
  function automatic void arrival_record(int lane, int unsigned index);
    int     slot;
    int     partner;
    int     direction;
    real    period;
    real    since;
    real    cycles;
    longint whole;
    slot      = int'(index % SKEW_SLOTS);
    partner   = lane ^ 1;
    direction = lane / 2;
    arrival_word[lane][slot]  = rx_words[lane];
    arrival_block[lane][slot] = index;
    arrival_valid[lane][slot] = 1'b1;
    if (!arrival_valid[partner][slot] || arrival_block[partner][slot] != index)
      return;
    period = rx_period_actual_ns(lane);
    since  = $realtime - rx_word_time[partner];
    since  = since - period * $floor(since / period);
    cycles = real'(rx_words[partner] - arrival_word[partner][slot]) + since / period;
    if (lane % 2 == 0)
      cycles = -cycles;
    whole = longint'($floor(cycles));
    arrival_cycles[direction][slot] = whole;
    arrival_phase[direction][slot]  = (cycles - real'(whole)) * period;
    start_cycles_allowed(lane, arrival_phase[direction][slot], arrival_low[direction][slot],
                         arrival_high[direction][slot]);
    arrival_index[direction][slot]  = index;
  endfunction

  // Output skew at a start beside a forwarding partner: 20 * n + e1 - e0 bits,
  // where e0 and e1 are the block's bit offsets in the received words, each
  // rounded up to an even bit by the one-bit slip of block lock. n may grow
  // as start_cycles_allowed gives.
  function automatic longint skew_expected(longint position_odd, longint position_even, longint cycles);
    longint offset_odd;
    longint offset_even;
    offset_odd  = position_odd % 20;
    offset_even = position_even % 20;
    return 20 * cycles + (offset_odd + (offset_odd & 1)) - (offset_even + (offset_even & 1));
  endfunction

  function automatic bit skew_allowed(int direction, longint skew);
    for (int k = skew_low[direction]; k <= skew_high[direction]; k++) begin
      if (skew == skew_target[direction] + 20 * k)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Allowed skew nearest to 'skew'
  function automatic longint skew_nearest(int direction, longint skew);
    longint best;
    longint value;
    best = skew_target[direction] + 20 * skew_low[direction];
    for (int k = skew_low[direction] + 1; k <= skew_high[direction]; k++) begin
      value = skew_target[direction] + 20 * k;
      if ((value > skew ? value - skew : skew - value) < (best > skew ? best - skew : skew - best))
        best = value;
    end
    return best;
  endfunction

  function automatic string skew_target_text(int direction);
    string text;
    text = $sformatf("%0d", skew_target[direction] + 20 * skew_low[direction]);
    for (int k = skew_low[direction] + 1; k <= skew_high[direction]; k++)
      text = {text, k == skew_high[direction] ? " or " : ", ", $sformatf("%0d", skew_target[direction] + 20 * k)};
    return text;
  endfunction

  function automatic void skew_forget(int lane);
    for (int i = 0; i < SKEW_SLOTS; i++)
      seen_valid[lane][i] = 1'b0;
  endfunction

  // Record where data block 'index' started on a lane's transmit stream
  function automatic void skew_record(int lane, int unsigned index, longint bit_position);
    int     slot;
    int     partner;
    int     direction;
    longint skew;
    slot      = int'(index % SKEW_SLOTS);
    partner   = lane ^ 1;
    direction = lane / 2;
    seen_index[lane][slot] = index;
    seen_bit[lane][slot]   = bit_position;
    seen_valid[lane][slot] = 1'b1;
    if (!seen_valid[partner][slot] || seen_index[partner][slot] != index)
      return;
    skew = (lane % 2 == 1) ? bit_position - seen_bit[partner][slot] : seen_bit[partner][slot] - bit_position;
    skew_last[direction] = skew;
    skew_samples[direction]++;
    if (input_valid[lane][slot] && input_valid[partner][slot] && input_index[lane][slot] == index &&
        input_index[partner][slot] == index && arrival_index[direction][slot] == index) begin
      skew_input[direction]  = (input_time[direction*2+1][slot] - input_time[direction*2][slot]) /
                               (rx_period_ns(lane_rate[lane]) / 20.0);
      skew_stream[direction] = input_position[direction*2+1][slot] - input_position[direction*2][slot];
      skew_target[direction] = skew_expected(input_position[direction*2+1][slot], input_position[direction*2][slot],
                                             arrival_cycles[direction][slot]);
      skew_low[direction]    = arrival_low[direction][slot];
      skew_high[direction]   = arrival_high[direction][slot];
      skew_phase[direction]  = arrival_phase[direction][slot];
      skew_known[direction]  = 1'b1;
      if (skew_allowed(direction, skew))
        skew_missed[direction] = skew;
      else if (skew_exact[direction] && !skew_relaxed[direction] && skew != skew_missed[direction]) begin
        skew_missed[direction] = skew;
        fail($sformatf("direction %0d: output skew %0d bits at block %0d, input %0.2f bits (stream %0d), phase %0.3f ns, expected %s",
                       direction, skew, index, skew_input[direction], skew_stream[direction], skew_phase[direction],
                       skew_target_text(direction)));
      end
    end
    if (!skew_have[direction]) begin
      skew_have[direction] = 1'b1;
      skew_ref[direction]  = skew;
    end else if (!skew_relaxed[direction] && skew_limit[direction] == 0 && skew != skew_ref[direction]) begin
      fail($sformatf("direction %0d: lane-to-lane skew %0d bits at block %0d, was %0d", direction, skew, index,
                     skew_ref[direction]));
      skew_ref[direction] = skew;
    end else if (!skew_relaxed[direction] && (skew > skew_ref[direction] + skew_limit[direction] ||
                                             skew < skew_ref[direction] - skew_limit[direction])) begin
      fail($sformatf("direction %0d: lane-to-lane skew %0d bits at block %0d, more than %0d from %0d", direction,
                     skew, index, skew_limit[direction], skew_ref[direction]));
      skew_ref[direction] = skew;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Minimum-count sets
  // ---------------------------------------------------------------------------

  localparam int HELD_CYCLES = 8192;
  localparam int HELD_NONE   = 9999;
  localparam int SET_SLOTS   = 64;

  localparam int SET_LOG = 256;

  localparam int JOINT_EQUAL    = 0;
  localparam int JOINT_MATCHING = 1;
  localparam int JOINT_FREE     = 2;

  longint      core_cycle = 0;
  int          eb_high_setting [PORTS] = '{default: int'(EB_HIGH_DEFAULT)};

  // How the two lanes of a direction must treat one set, and the lowest fill
  // of the earlier lane at a late count when the stimulus bounds it (-1 for
  // the general bound, EB_HIGH + 1 less one block). Lost sets and restarts in
  // the other runs leave room for fill matching.
  int          set_joint     [DIRECTIONS] = '{default: JOINT_MATCHING};
  int          late_fill_low [DIRECTIONS] = '{default: -1};

  // Time at which the first bit of each set reached the receive pins
  realtime     set_arrival       [LANES][SET_SLOTS] = '{default: '{default: 0.0}};
  int unsigned set_arrival_index [LANES][SET_SLOTS] = '{default: '{default: 32'hFFFF_FFFF}};
  longint      set_position      [LANES][SET_SLOTS] = '{default: '{default: 0}};
  longint      sent_position     [LANES] = '{default: 0};

  // Gaps that a monitor in MON_DROPS found in the transmitted stream: a word
  // that the write side dropped (40 bits) or a removed block. The gap starts
  // at a stream position from 'low' to 'high', which the bits around it leave
  // open.
  localparam int GAP_SLOTS  = 64;
  localparam int GAP_FOLLOW = 100;

  longint      gap_low    [LANES][GAP_SLOTS] = '{default: '{default: 0}};
  longint      gap_high   [LANES][GAP_SLOTS] = '{default: '{default: 0}};
  int          gap_bits   [LANES][GAP_SLOTS] = '{default: '{default: 0}};
  int          gap_count  [LANES] = '{default: 0};
  int          gap_unknown [LANES] = '{default: 0};

  // Every set passed by each lane, in order, as seen at its transmitter
  int unsigned set_log_index   [LANES][SET_LOG] = '{default: '{default: 0}};
  logic [7:0]  set_log_count   [LANES][SET_LOG] = '{default: '{default: 8'h00}};
  int          set_log_outcome [LANES][SET_LOG] = '{default: '{default: SKIP_SET_UNCHANGED}};
  int          set_log_total   [LANES] = '{default: 0};

  // Symbols held by each lane per core cycle (H), received at the pins less
  // sent, with the blocks removed and inserted taken out. HELD_NONE while the
  // monitor is not synced.
  int          held_history [LANES][HELD_CYCLES] = '{default: '{default: HELD_NONE}};

  typedef enum int {
    SET_FREE,
    SET_CLOSED,
    SET_JUDGED
  } set_state_t;

  int unsigned set_index_at [LANES][SET_SLOTS] = '{default: '{default: 0}};
  set_state_t  set_state    [LANES][SET_SLOTS] = '{default: '{default: SET_FREE}};
  logic [7:0]  set_count    [LANES][SET_SLOTS] = '{default: '{default: 8'h00}};
  int          set_outcome  [LANES][SET_SLOTS] = '{default: '{default: SKIP_SET_UNCHANGED}};
  longint      set_load     [LANES][SET_SLOTS] = '{default: '{default: 0}};

  int          mon_min_sets    [LANES] = '{default: 0};
  int          mon_min_removes [LANES] = '{default: 0};

  function automatic bit set_logged(int lane, int unsigned index, output logic [7:0] count, output int outcome);
    for (int k = set_log_total[lane] - 1; k >= 0 && k >= set_log_total[lane] - SET_LOG; k--) begin
      if (set_log_index[lane][k % SET_LOG] == index) begin
        count   = set_log_count[lane][k % SET_LOG];
        outcome = set_log_outcome[lane][k % SET_LOG];
        return 1'b1;
      end
    end
    count   = 8'h00;
    outcome = SKIP_SET_UNCHANGED;
    return 1'b0;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      SKIP_SET_REMOVED:  return "shortened";
      SKIP_SET_INSERTED: return "lengthened";
      default:           return "kept";
    endcase
  endfunction

  // The later lane's count is in time by the bound of the decision time, with
  // the receive skew taken from the pins and rounded up by one cycle for the
  // receive-clock phase
  function automatic bit count_in_time(int first, int slot, int high);
    int     later;
    int     direction;
    real    delta;
    real    fill_low;
    real    rate_symbols;
    logic [1:0] rate;
    later     = first ^ 1;
    direction = first / 2;
    rate      = lane_rate[first];
    if (set_arrival_index[first][slot] != set_index_at[first][slot] ||
        set_arrival_index[later][slot] != set_index_at[later][slot])
      return 1'b0;
    delta        = (set_arrival[later][slot] - set_arrival[first][slot]) / core_period_ns + 1.0;
    rate_symbols = real'(cadence_num(rate)) / real'(cadence_den(rate));
    fill_low     = late_fill_low[direction] >= 0 ? real'(late_fill_low[direction]) :
                                                   real'(high + 1 - skip_block_symbols(rate));
    return delta + 5.0 <= 4.0 + (fill_low - 2.0) / rate_symbols;
  endfunction

  function automatic bit guard_reached(int lane, longint load_cycle, bit both);
    for (longint c = load_cycle - 5; c < load_cycle; c++) begin
      if (c < 0)
        continue;
      if (held_history[lane][int'(c % HELD_CYCLES)] >= DEFER_GUARD_SYMBOLS)
        return 1'b1;
      if (both && held_history[lane ^ 1][int'(c % HELD_CYCLES)] >= DEFER_GUARD_SYMBOLS)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // One decision per set and direction. In paired mode a minimum count on
  // either lane withholds the removal from both. The reference is the lane
  // that sent the last bit ahead of the set first (F), and the guard is looked
  // up in the five cycles before that load. F's own count is always in time,
  // and the later lane's is in time at an EB_HIGH of at least timely_eb_high.
  function automatic void judge_set(int lane, int slot, bit paired);
    int     partner;
    int     first;
    bit     minimum;
    bit     in_time;
    bit     guard;
    logic [1:0] rate;
    partner = lane ^ 1;
    rate    = lane_rate[lane];
    first   = lane;
    if (paired && set_load[partner][slot] < set_load[lane][slot])
      first = partner;
    minimum = minimum_count(set_count[lane][slot]) ||
              (paired && minimum_count(set_count[partner][slot]));
    in_time = minimum_count(set_count[first][slot]) || eb_high_setting[lane / 4] >= timely_eb_high(rate) ||
              (paired && count_in_time(first, slot, eb_high_setting[lane / 4]));
    guard   = guard_reached(first, set_load[first][slot], paired);

    // One decision for both lanes, or under fill matching one lane adjusts
    if (paired && set_joint[lane / 2] != JOINT_FREE && set_outcome[lane][slot] != set_outcome[partner][slot] &&
        !(set_joint[lane / 2] == JOINT_MATCHING &&
          (set_outcome[lane][slot] == SKIP_SET_UNCHANGED || set_outcome[partner][slot] == SKIP_SET_UNCHANGED)))
      fail($sformatf("%s: SKIP set at block %0d %s here and %s on %s", lane_name(lane), set_index_at[lane][slot],
                     outcome_name(set_outcome[lane][slot]), outcome_name(set_outcome[partner][slot]),
                     lane_name(partner)));
    for (int k = 0; k < (paired ? 2 : 1); k++) begin
      int g;
      g = k == 0 ? lane : partner;
      set_state[g][slot] = SET_JUDGED;
      if (!minimum || set_outcome[g][slot] != SKIP_SET_REMOVED)
        continue;
      if (!min_count_removal_allowed(minimum, in_time, guard))
        fail($sformatf("%s: SKIP set at block %0d with C = %0d on this lane and %0d on its partner shortened, H below %0d",
                       lane_name(g), set_index_at[g][slot], set_count[g][slot],
                       paired ? int'(set_count[g ^ 1][slot]) : -1, DEFER_GUARD_SYMBOLS));
      else
        mon_min_removes[g]++;
    end
  endfunction

  // A lane has passed a whole set. It is judged with its partner's pass of the
  // same set, or alone when the partner does not forward it.
  function automatic void skip_set_passed(int lane, int unsigned index, logic [7:0] count, int outcome,
                                          longint load_cycle, bit partner_forwards);
    int slot;
    int partner;
    slot    = int'((index / skip_interval[lane]) % SET_SLOTS);
    partner = lane ^ 1;
    if (minimum_count(count))
      mon_min_sets[lane]++;
    set_log_index[lane][set_log_total[lane] % SET_LOG]   = index;
    set_log_count[lane][set_log_total[lane] % SET_LOG]   = count;
    set_log_outcome[lane][set_log_total[lane] % SET_LOG] = outcome;
    set_log_total[lane]++;
    set_index_at[lane][slot] = index;
    set_state[lane][slot]    = SET_CLOSED;
    set_count[lane][slot]    = count;
    set_outcome[lane][slot]  = outcome;
    set_load[lane][slot]     = load_cycle;

    // Sets that the partner passed and this lane missed
    for (int s = 0; s < SET_SLOTS; s++) begin
      if (set_state[partner][s] == SET_CLOSED && set_index_at[partner][s] < index)
        judge_set(partner, s, 1'b0);
    end

    if (set_joint[lane / 2] == JOINT_FREE)
      judge_set(lane, slot, 1'b0);
    else if (set_state[partner][slot] == SET_CLOSED && set_index_at[partner][slot] == index)
      judge_set(lane, slot, 1'b1);
    else if (!partner_forwards)
      judge_set(lane, slot, 1'b0);
  endfunction

  // ---------------------------------------------------------------------------
  // Sideband lines
  // ---------------------------------------------------------------------------

  // Line 2N is port N's host side (sbh), 2N+1 its device side (sbd)
  typedef struct packed {
    logic [4:0]       length;
    logic [15:0][7:0] bytes;
  } sb_record_t;

  int          sb_divisor   = int'(SB_DIVISOR_DEFAULT);
  sb_record_t  sb_send_q    [SB_LINES][$];
  sb_record_t  sb_receive_q [SB_LINES][$];
  bit          sb_flush     [SB_LINES] = '{default: 1'b0};

  function automatic sb_record_t sb_pack(byte_list_t frame);
    sb_record_t record;
    record = '0;
    record.length = 5'(frame.size());
    foreach (frame[i])
      record.bytes[i] = frame[i];
    return record;
  endfunction

  function automatic byte_list_t sb_unpack(sb_record_t record);
    byte_list_t frame;
    for (int i = 0; i < int'(record.length); i++)
      frame.push_back(record.bytes[i]);
    return frame;
  endfunction

  // The line monitors check frames as records, which hold no queue
  function automatic bit sb_record_valid(sb_record_t record);
    int          length;
    logic [15:0] crc;
    length = int'(record.length);
    if (length < 7 || record.bytes[0] != SB_SOF || record.bytes[4] > 8'(SB_MAX_LEN) ||
        length != 7 + int'(record.bytes[4]))
      return 1'b0;
    crc = SB_CRC_INIT;
    for (int i = 1; i < length - 2; i++)
      crc = crc16_step(crc, record.bytes[i]);
    return record.bytes[length-2] == crc[7:0] && record.bytes[length-1] == crc[15:8];
  endfunction

  function automatic string sb_record_text(sb_record_t record);
    string text;
    text = "";
    for (int i = 0; i < int'(record.length); i++)
      text = {text, $sformatf(" %02h", record.bytes[i])};
    return text;
  endfunction

endpackage
