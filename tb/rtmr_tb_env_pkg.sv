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
  int          skip_length      [LANES] = '{default: 2};
  int          skip_count_value [LANES] = '{default: 0};
  int unsigned skip_stop_at     [LANES] = '{default: 32'hFFFF_FFFF};
  int unsigned skip_resume_at   [LANES] = '{default: 32'hFFFF_FFFF};
  bit          rx_clock_stopped [LANES] = '{default: 1'b0};
  int          rx_stop_after    [LANES] = '{default: 0};
  int          ts_interval      [LANES] = '{default: 192};
  logic [7:0]  ts_type          [LANES] = '{default: BLOCK_TS2};
  int          corrupt_request  [LANES] = '{default: CORRUPT_NONE};
  int          skew_bits        [LANES] = '{default: 0};
  int          lag_blocks       [LANES] = '{default: 0};
  logic [1:0]  prbs_pattern     [LANES] = '{default: PRBS7};
  int          prbs_inject      [LANES] = '{default: 0};
  int          prbs_injected    [LANES] = '{default: 0};
  int          rx_gap_interval  [LANES] = '{default: 0};

  // Mode change at a block index common to both lanes of a direction
  function automatic void set_drive(int lane, drive_mode_t mode, int unsigned at_block);
    drive_next_mode[lane] = mode;
    drive_switch_at[lane] = at_block;
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit monitors
  // ---------------------------------------------------------------------------

  typedef enum int {
    MON_OFF,
    MON_FORWARD,
    MON_PRBS
  } monitor_mode_t;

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
  int            mon_first_kind  [LANES] = '{default: SKIP_SET_UNCHANGED};
  int            mon_slos_blocks [LANES] = '{default: 0};
  int            mon_idle_blocks [LANES] = '{default: 0};
  int            mon_syncs       [LANES] = '{default: 0};
  int            mon_slips       [LANES] = '{default: 0};
  int            mon_slos_run    [LANES] = '{default: 0};
  bit            mon_prbs_locked [LANES] = '{default: 1'b0};
  longint        mon_prbs_bits   [LANES] = '{default: 0};
  longint        mon_words       [LANES] = '{default: 0};

  function automatic void monitor_restart(int lane, monitor_mode_t mode, int unsigned min_index);
    mon_mode[lane]      = mode;
    mon_min_index[lane] = min_index;
    mon_restart[lane]   = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane-to-lane skew per direction
  // ---------------------------------------------------------------------------

  localparam int     SKEW_SLOTS    = 1024;
  localparam int     SETTLE_BLOCKS = 32;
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

  // Zero added skew. The input skew from receive times holds whole words, the
  // bit offset of the two streams inside a word, and the phase of the two
  // receive clocks (0.053 ns, 1.06 to 1.09 bits). The phase lies inside one
  // word, and both lanes' words reach core_clk in the same cycle, so no lane
  // can pass it on. Block lock delays a lane whose block starts lie at odd bit
  // offsets by one bit. The output skew must therefore equal the whole words of
  // the input skew plus the stream offset with each start rounded up to an
  // even bit, exactly.
  function automatic longint skew_expected(longint position_odd, longint position_even, real input_bits);
    longint stream;
    longint words;
    stream = position_odd - position_even;
    words  = longint'((input_bits - real'(stream)) / 20.0);
    return 20 * words + (position_odd + (position_odd & 1)) - (position_even + (position_even & 1));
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
        input_index[partner][slot] == index) begin
      skew_input[direction]  = (input_time[direction*2+1][slot] - input_time[direction*2][slot]) /
                               (rx_period_ns(lane_rate[lane]) / 20.0);
      skew_stream[direction] = input_position[direction*2+1][slot] - input_position[direction*2][slot];
      skew_target[direction] = skew_expected(input_position[direction*2+1][slot], input_position[direction*2][slot],
                                             skew_input[direction]);
      skew_known[direction]  = 1'b1;
      if (skew == skew_target[direction])
        skew_missed[direction] = skew;
      else if (skew_exact[direction] && !skew_relaxed[direction] && skew != skew_missed[direction]) begin
        skew_missed[direction] = skew;
        fail($sformatf("direction %0d: output skew %0d bits at block %0d, input %0.2f bits (stream %0d), expected %0d",
                       direction, skew, index, skew_input[direction], skew_stream[direction],
                       skew_target[direction]));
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
