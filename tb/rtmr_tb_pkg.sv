// =============================================================================
// rtmr_tb_pkg.sv - reference model of the retimer
// =============================================================================

package rtmr_tb_pkg;

  import rtmr_pkg::*;

  // ---------------------------------------------------------------------------
  // Lane rates and cadence
  // ---------------------------------------------------------------------------

  function automatic bit rate_is_gen3(logic [1:0] rate);
    return rate == RATE_GEN3_20G;
  endfunction

  function automatic int block_bits(logic [1:0] rate);
    return rate_is_gen3(rate) ? 132 : 66;
  endfunction

  // Symbols that one SKIP block moves the fill by, rounded up
  function automatic int skip_block_symbols(logic [1:0] rate);
    return rate_is_gen3(rate) ? 7 : 4;
  endfunction

  function automatic real rx_period_ns(logic [1:0] rate);
    case (rate)
      RATE_TB3_20G:  return 1.0 / 1.03125;
      RATE_GEN3_20G: return 1.0;
      RATE_TB3_10G:  return 2.0 / 1.03125;
      default:       return 2.0;
    endcase
  endfunction

  function automatic real lane_gbps(logic [1:0] rate);
    case (rate)
      RATE_TB3_20G:  return 20.625;
      RATE_GEN3_20G: return 20.0;
      RATE_TB3_10G:  return 10.3125;
      default:       return 10.0;
    endcase
  endfunction

  function automatic int cadence_num(logic [1:0] rate);
    case (rate)
      RATE_TB3_20G:  return 33;
      RATE_GEN3_20G: return 16;
      RATE_TB3_10G:  return 33;
      default:       return 8;
    endcase
  endfunction

  function automatic int cadence_den(logic [1:0] rate);
    case (rate)
      RATE_TB3_20G:  return 34;
      RATE_GEN3_20G: return 17;
      RATE_TB3_10G:  return 68;
      default:       return 17;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Line coding
  // ---------------------------------------------------------------------------

  // Bit 0 is first on the line, and bits above the block length are 0
  typedef logic [131:0] block_t;

  typedef enum logic [2:0] {
    KIND_DATA,
    KIND_SKIP,
    KIND_SLOS,
    KIND_TS1,
    KIND_TS2,
    KIND_IDLE,
    KIND_CONTROL,
    KIND_INVALID
  } kind_t;

  function automatic block_t block_mask(logic [1:0] rate);
    return rate_is_gen3(rate) ? {132{1'b1}} : block_t'({66{1'b1}});
  endfunction

  function automatic block_t control_block(logic [1:0] rate, logic [7:0] block_type, logic [7:0] field);
    block_t block;
    block = '0;
    if (rate_is_gen3(rate)) begin
      block[3:0]   = HDR132_CONTROL;
      block[11:4]  = block_type;
      block[19:12] = field;
    end else begin
      block[1:0]   = HDR66_CONTROL;
      block[9:2]   = block_type;
      block[17:10] = field;
    end
    return block;
  endfunction

  // Data payloads look random at every bit position, as scrambled data would,
  // so that no bit offset inside them can hold a false block lock
  function automatic logic [31:0] index_mix(int unsigned block_index);
    logic [31:0] mixed;
    mixed = block_index * 32'h9E37_79B1;
    return mixed ^ (mixed >> 16);
  endfunction

  function automatic int unsigned index_unmix(logic [31:0] mixed);
    logic [31:0] product;
    product = mixed ^ (mixed >> 16);
    return product * 32'h0E8B_2F51;
  endfunction

  function automatic logic [31:0] data_hash(int lane, int unsigned block_index, int part);
    logic [31:0] hash;
    hash = block_index ^ (32'(lane) << 24) ^ (32'(part) * 32'h85EB_CA6B);
    hash = (hash ^ (hash >> 16)) * 32'h7FEB_352D;
    hash = (hash ^ (hash >> 15)) * 32'h846C_A68B;
    return hash ^ (hash >> 16);
  endfunction

  // Data blocks carry their lane and block index, so a monitor can place them
  function automatic block_t data_block(logic [1:0] rate, int lane, int unsigned block_index);
    block_t block;
    block = '0;
    if (rate_is_gen3(rate)) begin
      block[3:0]    = HDR132_DATA;
      block[131:4]  = {data_hash(lane, block_index, 2), data_hash(lane, block_index, 1),
                       data_hash(lane, block_index, 0), index_mix(block_index)};
    end else begin
      block[1:0]    = HDR66_DATA;
      block[65:2]   = {data_hash(lane, block_index, 0), index_mix(block_index)};
    end
    return block;
  endfunction

  function automatic logic [127:0] block_payload(logic [1:0] rate, block_t block);
    return rate_is_gen3(rate) ? block[131:4] : {64'h0, block[65:2]};
  endfunction

  function automatic logic [3:0] block_header(logic [1:0] rate, block_t block);
    return rate_is_gen3(rate) ? block[3:0] : {2'b00, block[1:0]};
  endfunction

  function automatic kind_t block_kind(logic [1:0] rate, block_t block);
    logic [3:0]   header;
    logic [127:0] payload;
    header  = block_header(rate, block);
    payload = block_payload(rate, block);
    if (header == (rate_is_gen3(rate) ? HDR132_DATA : {2'b00, HDR66_DATA}))
      return KIND_DATA;
    if (header != (rate_is_gen3(rate) ? HDR132_CONTROL : {2'b00, HDR66_CONTROL}))
      return KIND_INVALID;
    case (payload[7:0])
      BLOCK_SKIP: return KIND_SKIP;
      BLOCK_SLOS: return KIND_SLOS;
      BLOCK_TS1:  return KIND_TS1;
      BLOCK_TS2:  return KIND_TS2;
      BLOCK_IDLE: return KIND_IDLE;
      default:    return KIND_CONTROL;
    endcase
  endfunction

  function automatic logic [7:0] skip_count_field(logic [1:0] rate, block_t block);
    return block_payload(rate, block) >> 8;
  endfunction

  // A SKIP block with nothing set but its count
  function automatic bit is_skip_block(logic [1:0] rate, block_t block);
    return block == control_block(rate, BLOCK_SKIP, skip_count_field(rate, block));
  endfunction

  function automatic bit is_generated_block(logic [1:0] rate, block_t block, logic [7:0] block_type);
    return block == control_block(rate, block_type, 8'h00);
  endfunction

  // A data block of this lane, and its index
  function automatic bit data_block_index(logic [1:0] rate, int lane, block_t block, output int unsigned block_index);
    logic [127:0] payload;
    payload     = block_payload(rate, block);
    block_index = index_unmix(payload[31:0]);
    if (block_kind(rate, block) != KIND_DATA || payload[63:32] != data_hash(lane, block_index, 0))
      return 1'b0;
    return block == data_block(rate, lane, block_index);
  endfunction

  // ---------------------------------------------------------------------------
  // SKIP ordered sets
  // ---------------------------------------------------------------------------

  // Counts of the blocks of one set, first block in entry 0. The list is a
  // packed value, because a queue local to a function that a clocked block
  // calls would be built and freed in every cycle of the simulation.
  localparam int SET_BLOCKS_MAX = 8;

  typedef struct packed {
    logic [3:0]                     length;
    logic [SET_BLOCKS_MAX-1:0][7:0] counts;
  } count_list_t;

  // Entries beyond the list's length stay 0, so that two lists compare whole
  function automatic count_list_t count_push(count_list_t list, logic [7:0] count);
    if (int'(list.length) < SET_BLOCKS_MAX)
      list.counts[list.length] = count;
    if (list.length != 4'hF)
      list.length = list.length + 4'd1;
    return list;
  endfunction

  function automatic string count_text(count_list_t list);
    string text;
    text = "";
    for (int i = 0; i < int'(list.length) && i < SET_BLOCKS_MAX; i++)
      text = {text, $sformatf(" %0d", list.counts[i])};
    return int'(list.length) > SET_BLOCKS_MAX ? {text, " ..."} : text;
  endfunction

  // Set for the ECO'd revision. A set whose first block carries C of 2 or
  // less is then not shortened while the count is in time and both fills are
  // below the deferral guard, and every lane's default set is three blocks
  // with C = 3, so that the earlier runs still see removals.
  localparam bit DEFER_MIN_COUNT_REMOVAL = 1'b1;
  localparam int SKIP_SET_BLOCKS         = DEFER_MIN_COUNT_REMOVAL ? 3 : 2;
  localparam int DEFER_GUARD_SYMBOLS     = 44;

  localparam int SKIP_SET_UNCHANGED = 0;
  localparam int SKIP_SET_INSERTED  = 1;
  localparam int SKIP_SET_REMOVED   = 2;
  localparam int SKIP_SET_ILLEGAL   = 3;

  // A retimer may pass a set, drop its first block, or add a block with
  // C = 0 after its first block. It never rewrites C.
  function automatic int skip_set_outcome(count_list_t sent, count_list_t seen);
    count_list_t removed;
    count_list_t inserted;
    if (seen == sent)
      return SKIP_SET_UNCHANGED;
    if (sent.length == 0 || int'(sent.length) > SET_BLOCKS_MAX)
      return SKIP_SET_ILLEGAL;
    removed  = '0;
    inserted = count_push('0, sent.counts[0]);
    inserted = count_push(inserted, 8'h00);
    for (int i = 1; i < int'(sent.length); i++) begin
      removed  = count_push(removed, sent.counts[i]);
      inserted = count_push(inserted, sent.counts[i]);
    end
    if (seen == removed)
      return SKIP_SET_REMOVED;
    if (seen == inserted)
      return SKIP_SET_INSERTED;
    return SKIP_SET_ILLEGAL;
  endfunction

  // C below 2 is a generated or malformed first block, also minimum
  function automatic bit minimum_count(logic [7:0] count);
    return count <= 8'(SKIP_MIN_COUNT);
  endfunction

  // Smallest EB_HIGH at which a minimum count on the later lane is in time
  // for every skew that pairs
  function automatic int timely_eb_high(logic [1:0] rate);
    case (rate)
      RATE_TB3_20G:  return 38;
      RATE_GEN3_20G: return 40;
      RATE_TB3_10G:  return 22;
      default:       return 21;
    endcase
  endfunction

  // A removal at a set that carries the minimum count stands only when the
  // count came too late or a lane held at least the guard
  function automatic bit min_count_removal_allowed(bit minimum, bit in_time, bit guard_reached);
    return !DEFER_MIN_COUNT_REMOVAL || !minimum || !in_time || guard_reached;
  endfunction

  // Largest receive clock offset of the specification, and the drift rule that
  // allows at most half a block of drift between two SKIP ordered sets
  localparam real OFFSET_LIMIT_PPM = 10000.0;
  localparam real DRIFT_LIMIT      = 0.5;

  function automatic int longest_skip_interval(real ppm);
    return int'($floor(DRIFT_LIMIT / (ppm * 1.0e-6) + 1.0e-6));
  endfunction

  // ---------------------------------------------------------------------------
  // PRBS
  // ---------------------------------------------------------------------------

  // History bit 0 is the latest bit
  function automatic logic prbs_feedback(logic [1:0] pattern, logic [30:0] history);
    case (pattern)
      PRBS7:   return history[5] ^ history[6];
      PRBS15:  return history[13] ^ history[14];
      default: return history[27] ^ history[30];
    endcase
  endfunction

  function automatic string prbs_name(logic [1:0] pattern);
    case (pattern)
      PRBS7:   return "PRBS7";
      PRBS15:  return "PRBS15";
      default: return "PRBS31";
    endcase
  endfunction

  function automatic logic [50:0] prbs_word(logic [1:0] pattern, logic [30:0] history);
    logic [19:0] word;
    for (int i = 0; i < 20; i++) begin
      word[i] = prbs_feedback(pattern, history);
      history = {history[29:0], word[i]};
    end
    return {history, word};
  endfunction

  // ---------------------------------------------------------------------------
  // Sideband frames
  // ---------------------------------------------------------------------------

  typedef logic [7:0] byte_list_t[$];

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] value);
    crc = crc ^ {value, 8'h00};
    for (int k = 0; k < 8; k++)
      crc = crc[15] ? ((crc << 1) ^ SB_CRC_POLY) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] crc16(byte_list_t bytes);
    logic [15:0] crc;
    crc = SB_CRC_INIT;
    foreach (bytes[i])
      crc = crc16_step(crc, bytes[i]);
    return crc;
  endfunction

  function automatic byte_list_t sb_frame(logic [7:0] dest, logic [7:0] command, logic [7:0] address,
                                          int length, logic [31:0] data);
    byte_list_t body;
    byte_list_t frame;
    logic [15:0] crc;
    body = {dest, command, address, 8'(length)};
    for (int i = 0; i < length; i++)
      body.push_back(data[8*i +: 8]);
    crc = crc16(body);
    frame = {SB_SOF, body, crc[7:0], crc[15:8]};
    return frame;
  endfunction

  // Frame length from its LEN byte, or 0 while LEN is not yet known
  function automatic int sb_frame_length(byte_list_t frame);
    if (frame.size() < 5)
      return 0;
    return 7 + int'(frame[4]);
  endfunction

  function automatic bit sb_frame_valid(byte_list_t frame);
    byte_list_t body;
    logic [15:0] crc;
    if (frame.size() < 7 || frame[0] != SB_SOF || frame[4] > 8'(SB_MAX_LEN))
      return 1'b0;
    if (frame.size() != sb_frame_length(frame))
      return 1'b0;
    body = frame[1:frame.size()-3];
    crc  = crc16(body);
    return frame[frame.size()-2] == crc[7:0] && frame[frame.size()-1] == crc[15:8];
  endfunction

  function automatic logic [31:0] sb_frame_data(byte_list_t frame);
    logic [31:0] data;
    data = '0;
    for (int i = 0; i < int'(frame[4]) && i < 4; i++)
      data[8*i +: 8] = frame[5+i];
    return data;
  endfunction

  // Relay toward the device side decrements DEST and regenerates the CRC
  function automatic byte_list_t sb_relay_down(byte_list_t frame);
    return sb_frame(frame[1] - 8'd1, frame[2], frame[3], int'(frame[4]), sb_frame_data(frame));
  endfunction

  function automatic string sb_frame_text(byte_list_t frame);
    string text;
    text = "";
    foreach (frame[i])
      text = {text, $sformatf(" %02h", frame[i])};
    return text;
  endfunction

  // LINK_CONTROL data that becomes the LDN_CMD word
  function automatic logic [31:0] link_control_word(logic [3:0] command, logic [1:0] rate, logic [1:0] pattern);
    return {22'h0, pattern, 2'b00, rate, command};
  endfunction

  function automatic logic [31:0] link_status_word(logic [3:0] locks, logic [1:0] rate, logic [1:0] state);
    return {24'h0, locks, rate, state};
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  // Byte k of a frame is bits [8k+7:8k]
  typedef logic [63:0] ring_frame_t;

  function automatic ring_frame_t ring_request(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                                               logic [31:0] data);
    return {8'h00, data, address, command, hop};
  endfunction

  // Frame as it leaves the last node of the chain
  function automatic ring_frame_t ring_response(ring_frame_t request, logic [31:0] data, logic [7:0] status);
    return {status, data, request[23:8], RING_HOP_DONE};
  endfunction

  function automatic ring_frame_t ring_passed(ring_frame_t request, int nodes);
    ring_frame_t frame;
    frame = request;
    if (frame[7:0] != RING_HOP_DONE)
      frame[7:0] = frame[7:0] - 8'(nodes);
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Register maps
  // ---------------------------------------------------------------------------

  localparam int RING_NODES = 5;
  localparam int TOP_HOP    = 0;

  localparam logic [31:0] EB_THRESH_DEFAULT = {10'h0, EB_START_DEFAULT, 2'b00, EB_HIGH_DEFAULT, 2'b00, EB_LOW_DEFAULT};

  localparam logic [7:0] RING_ERR_VALUE = 8'h04;

  // EB_THRESH range. Release 1.1 also keeps EB_START at least four symbols
  // above EB_LOW.
  localparam int EB_LOW_MIN        = 12;
  localparam int EB_BAND_MIN       = 13;
  localparam int EB_HIGH_LIMIT     = DEFER_MIN_COUNT_REMOVAL ? 40 : 43;
  localparam int START_LOW_MARGIN  = 4;
  localparam int START_HIGH_MARGIN = 0;

  function automatic logic [31:0] eb_thresh_word(int low, int high, int start);
    return {10'h0, 6'(start), 2'b00, 6'(high), 2'b00, 6'(low)};
  endfunction

  function automatic bit eb_thresh_in_range(logic [31:0] value);
    int low;
    int high;
    int start;
    low   = int'(value[5:0]);
    high  = int'(value[13:8]);
    start = int'(value[21:16]);
    return EB_LOW_MIN <= low && low + EB_BAND_MIN <= high && high <= EB_HIGH_LIMIT &&
           low + START_LOW_MARGIN <= start && start <= high - START_HIGH_MARGIN;
  endfunction

  // Start values and bands that the range accepts, searched from the rules
  // above so that they follow their constants. -1 where there is none. The
  // searches are while loops, because Verilator unrolls constant for loops.
  function automatic int start_lowest(int low, int high);
    int start;
    start = 0;
    while (start < 64 && !eb_thresh_in_range(eb_thresh_word(low, high, start)))
      start++;
    return start < 64 ? start : -1;
  endfunction

  function automatic int start_highest(int low, int high);
    int start;
    start = 63;
    while (start >= 0 && !eb_thresh_in_range(eb_thresh_word(low, high, start)))
      start--;
    return start;
  endfunction

  function automatic int narrowest_high(int low);
    int high;
    high = low;
    while (high < 64 && start_lowest(low, high) < 0)
      high++;
    return high < 64 ? high : -1;
  endfunction

  function automatic int lowest_low(int high);
    int low;
    low = 0;
    while (low <= high && start_lowest(low, high) < 0)
      low++;
    return low <= high ? low : -1;
  endfunction

  // Lowest band: the lowest EB_LOW accepted, with the narrowest EB_HIGH
  function automatic void band_lowest(output int low, output int high);
    low = 0;
    while (low < 64 && narrowest_high(low) < 0)
      low++;
    high = narrowest_high(low);
  endfunction

  // Highest band: EB_HIGH at its limit, with the lowest EB_LOW accepted
  function automatic void band_highest(output int low, output int high);
    high = 63;
    while (high >= 0 && lowest_low(high) < 0)
      high--;
    low = lowest_low(high);
  endfunction

  // A write of EB_THRESH outside its range is refused, and the register keeps
  // its value
  function automatic logic [7:0] port_write_status(logic [7:0] address, logic [31:0] value);
    if (address == PREG_EB_THRESH && !eb_thresh_in_range(value))
      return RING_ERR_VALUE;
    return RING_OK;
  endfunction

  // Bits that a write changes and a read returns
  function automatic logic [31:0] port_write_mask(logic [7:0] address);
    case (address)
      PREG_CONTROL:   return 32'h0000_0001;
      PREG_EB_THRESH: return 32'h003F_3F3F;
      PREG_SCRATCH:   return 32'hFFFF_FFFF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] port_reset_value(logic [7:0] address);
    case (address)
      PREG_ID:         return PORT_ID_VALUE;
      PREG_CONTROL:    return 32'h0000_0001;
      PREG_EB_THRESH:  return EB_THRESH_DEFAULT;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] top_write_mask(logic [7:0] address);
    case (address)
      TREG_SB_DIVISOR: return 32'h0000_FFFF;
      TREG_LOG_RADDR:  return 32'h0000_00FF;
      TREG_RS_ADDR:    return 32'h0000_00FF;
      TREG_SCRATCH:    return 32'hFFFF_FFFF;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] top_reset_value(logic [7:0] address);
    case (address)
      TREG_ID:         return TOP_ID_VALUE;
      TREG_SB_DIVISOR: return {16'h0, SB_DIVISOR_DEFAULT};
      default:         return 32'h0000_0000;
    endcase
  endfunction

  // Lane status fields
  localparam int LS_LOCKED    = 0;
  localparam int LS_GEN3      = 1;
  localparam int LS_OVERFLOW  = 2;
  localparam int LS_UNDERRUN  = 3;
  localparam int LS_PAIRED    = 4;
  localparam int LS_MIN_COUNT = 24;

  // ---------------------------------------------------------------------------
  // Events and the log
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [39:0] timestamp;
    logic [3:0]  source;
    logic [7:0]  code;
    logic [11:0] data;
  } log_entry_t;

  // Port events keep the lane and the low byte of the link word data
  function automatic logic [11:0] port_event_data(int lane, logic [7:0] data);
    return {4'(lane), data};
  endfunction

  function automatic logic [7:0] state_event_data(logic [1:0] state, logic [1:0] rate);
    return {4'h0, rate, state};
  endfunction

  localparam int PORT_EVENT_LANE = 15;

  // ---------------------------------------------------------------------------
  // Lane numbering
  // ---------------------------------------------------------------------------

  // Lane 4N+i of the bench is datapath i of port N
  function automatic string lane_name(int lane);
    string rx_side;
    string tx_side;
    int    index;
    index   = lane % 4;
    rx_side = index < 2 ? "h" : "d";
    tx_side = index < 2 ? "d" : "h";
    return $sformatf("p%0d_%s%0d_rx->p%0d_%s%0d_tx", lane / 4, rx_side, index % 2, lane / 4, tx_side, index % 2);
  endfunction

endpackage
