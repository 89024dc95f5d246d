// =============================================================================
// rtmr_tb.sv - self-checking testbench of the retimer top
// =============================================================================

module rtmr_tb;

  import rtmr_pkg::*;
  import rtmr_tb_pkg::*;
  import rtmr_tb_env_pkg::*;

  localparam int  BENCH_SB_DIVISOR = 4;
  localparam int  RING_TIMEOUT     = 400;
  localparam real CORE_RESET_MIN   = 64.0;
  localparam real RING_RESET_MIN   = 64.0;

  localparam logic [31:0] STICKY_FLAGS = (32'h1 << LS_OVERFLOW) | (32'h1 << LS_UNDERRUN);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real     core_period = 0.9411;
  real     ring_period = 8.0;
  logic    core_clk    = 1'b0;
  logic    ring_clk    = 1'b0;
  realtime core_edge   = 0.0;
  realtime ring_edge   = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      core_edge = core_edge + core_period / 2.0;
      #(core_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Ring edges start a quarter period late, so no edge meets a core edge at time 0
  initial begin
    ring_edge = 0.25 * ring_period;
    forever begin
      ring_edge = ring_edge + ring_period / 2.0;
      #(ring_edge - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rx_rst_n       [LANES];
  logic        rx_clk         [LANES];
  logic [19:0] rx_data        [LANES];
  logic        rx_valid       [LANES];
  logic [19:0] tx_data        [LANES];
  logic        tx_valid       [LANES];
  logic        sb_to_dut      [SB_LINES];
  logic        sb_from_dut    [SB_LINES];
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en        = 1'b0;
  logic [38:0] scan_in        = '0;
  logic [38:0] scan_out;

  // Seed of the pseudo-random draws (+seed=N)
  int unsigned bench_seed = 1;

  // Latest rising edge of each receive clock
  realtime     rx_rise        [LANES] = '{default: 0.0};

  initial begin
    foreach (rx_rst_n[g])
      rx_rst_n[g] = 1'b0;
  end

  rtmr_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .p0_h0_rx_clk     (rx_clk[0]),
    .p0_h0_rx_rst_n   (rx_rst_n[0]),
    .p0_h0_rx_data    (rx_data[0]),
    .p0_h0_rx_valid   (rx_valid[0]),
    .p0_h0_tx_data    (tx_data[2]),
    .p0_h0_tx_valid   (tx_valid[2]),
    .p0_h1_rx_clk     (rx_clk[1]),
    .p0_h1_rx_rst_n   (rx_rst_n[1]),
    .p0_h1_rx_data    (rx_data[1]),
    .p0_h1_rx_valid   (rx_valid[1]),
    .p0_h1_tx_data    (tx_data[3]),
    .p0_h1_tx_valid   (tx_valid[3]),
    .p0_d0_rx_clk     (rx_clk[2]),
    .p0_d0_rx_rst_n   (rx_rst_n[2]),
    .p0_d0_rx_data    (rx_data[2]),
    .p0_d0_rx_valid   (rx_valid[2]),
    .p0_d0_tx_data    (tx_data[0]),
    .p0_d0_tx_valid   (tx_valid[0]),
    .p0_d1_rx_clk     (rx_clk[3]),
    .p0_d1_rx_rst_n   (rx_rst_n[3]),
    .p0_d1_rx_data    (rx_data[3]),
    .p0_d1_rx_valid   (rx_valid[3]),
    .p0_d1_tx_data    (tx_data[1]),
    .p0_d1_tx_valid   (tx_valid[1]),
    .p1_h0_rx_clk     (rx_clk[4]),
    .p1_h0_rx_rst_n   (rx_rst_n[4]),
    .p1_h0_rx_data    (rx_data[4]),
    .p1_h0_rx_valid   (rx_valid[4]),
    .p1_h0_tx_data    (tx_data[6]),
    .p1_h0_tx_valid   (tx_valid[6]),
    .p1_h1_rx_clk     (rx_clk[5]),
    .p1_h1_rx_rst_n   (rx_rst_n[5]),
    .p1_h1_rx_data    (rx_data[5]),
    .p1_h1_rx_valid   (rx_valid[5]),
    .p1_h1_tx_data    (tx_data[7]),
    .p1_h1_tx_valid   (tx_valid[7]),
    .p1_d0_rx_clk     (rx_clk[6]),
    .p1_d0_rx_rst_n   (rx_rst_n[6]),
    .p1_d0_rx_data    (rx_data[6]),
    .p1_d0_rx_valid   (rx_valid[6]),
    .p1_d0_tx_data    (tx_data[4]),
    .p1_d0_tx_valid   (tx_valid[4]),
    .p1_d1_rx_clk     (rx_clk[7]),
    .p1_d1_rx_rst_n   (rx_rst_n[7]),
    .p1_d1_rx_data    (rx_data[7]),
    .p1_d1_rx_valid   (rx_valid[7]),
    .p1_d1_tx_data    (tx_data[5]),
    .p1_d1_tx_valid   (tx_valid[5]),
    .p2_h0_rx_clk     (rx_clk[8]),
    .p2_h0_rx_rst_n   (rx_rst_n[8]),
    .p2_h0_rx_data    (rx_data[8]),
    .p2_h0_rx_valid   (rx_valid[8]),
    .p2_h0_tx_data    (tx_data[10]),
    .p2_h0_tx_valid   (tx_valid[10]),
    .p2_h1_rx_clk     (rx_clk[9]),
    .p2_h1_rx_rst_n   (rx_rst_n[9]),
    .p2_h1_rx_data    (rx_data[9]),
    .p2_h1_rx_valid   (rx_valid[9]),
    .p2_h1_tx_data    (tx_data[11]),
    .p2_h1_tx_valid   (tx_valid[11]),
    .p2_d0_rx_clk     (rx_clk[10]),
    .p2_d0_rx_rst_n   (rx_rst_n[10]),
    .p2_d0_rx_data    (rx_data[10]),
    .p2_d0_rx_valid   (rx_valid[10]),
    .p2_d0_tx_data    (tx_data[8]),
    .p2_d0_tx_valid   (tx_valid[8]),
    .p2_d1_rx_clk     (rx_clk[11]),
    .p2_d1_rx_rst_n   (rx_rst_n[11]),
    .p2_d1_rx_data    (rx_data[11]),
    .p2_d1_rx_valid   (rx_valid[11]),
    .p2_d1_tx_data    (tx_data[9]),
    .p2_d1_tx_valid   (tx_valid[9]),
    .p3_h0_rx_clk     (rx_clk[12]),
    .p3_h0_rx_rst_n   (rx_rst_n[12]),
    .p3_h0_rx_data    (rx_data[12]),
    .p3_h0_rx_valid   (rx_valid[12]),
    .p3_h0_tx_data    (tx_data[14]),
    .p3_h0_tx_valid   (tx_valid[14]),
    .p3_h1_rx_clk     (rx_clk[13]),
    .p3_h1_rx_rst_n   (rx_rst_n[13]),
    .p3_h1_rx_data    (rx_data[13]),
    .p3_h1_rx_valid   (rx_valid[13]),
    .p3_h1_tx_data    (tx_data[15]),
    .p3_h1_tx_valid   (tx_valid[15]),
    .p3_d0_rx_clk     (rx_clk[14]),
    .p3_d0_rx_rst_n   (rx_rst_n[14]),
    .p3_d0_rx_data    (rx_data[14]),
    .p3_d0_rx_valid   (rx_valid[14]),
    .p3_d0_tx_data    (tx_data[12]),
    .p3_d0_tx_valid   (tx_valid[12]),
    .p3_d1_rx_clk     (rx_clk[15]),
    .p3_d1_rx_rst_n   (rx_rst_n[15]),
    .p3_d1_rx_data    (rx_data[15]),
    .p3_d1_rx_valid   (rx_valid[15]),
    .p3_d1_tx_data    (tx_data[13]),
    .p3_d1_tx_valid   (tx_valid[13]),
    .p0_sbh_rx        (sb_to_dut[0]),
    .p0_sbh_tx        (sb_from_dut[0]),
    .p0_sbd_rx        (sb_to_dut[1]),
    .p0_sbd_tx        (sb_from_dut[1]),
    .p1_sbh_rx        (sb_to_dut[2]),
    .p1_sbh_tx        (sb_from_dut[2]),
    .p1_sbd_rx        (sb_to_dut[3]),
    .p1_sbd_tx        (sb_from_dut[3]),
    .p2_sbh_rx        (sb_to_dut[4]),
    .p2_sbh_tx        (sb_from_dut[4]),
    .p2_sbd_rx        (sb_to_dut[5]),
    .p2_sbd_tx        (sb_from_dut[5]),
    .p3_sbh_rx        (sb_to_dut[6]),
    .p3_sbh_tx        (sb_from_dut[6]),
    .p3_sbd_rx        (sb_to_dut[7]),
    .p3_sbd_tx        (sb_from_dut[7]),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  for (genvar g = 0; g < LANES; g++) begin : lane
    rtmr_tb_lane #(
      .LANE (g)
    ) u_lane (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .rx_rst_n   (rx_rst_n[g]),
      .rx_clk     (rx_clk[g]),
      .rx_data    (rx_data[g]),
      .rx_valid   (rx_valid[g]),
      .tx_data    (tx_data[g]),
      .tx_valid   (tx_valid[g])
    );

    always @(posedge rx_clk[g])
      rx_rise[g] = $realtime;
  end

  for (genvar l = 0; l < SB_LINES; l++) begin : sideband
    rtmr_tb_uart #(
      .LINE (l)
    ) u_uart (
      .core_clk (core_clk),
      .to_dut   (sb_to_dut[l]),
      .from_dut (sb_from_dut[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Continuous checks
  // ---------------------------------------------------------------------------

  bit          outputs_known   = 1'b0;
  bit          port_quiet      [PORTS]      = '{default: 1'b0};
  bit          cadence_check   [DIRECTIONS] = '{default: 1'b0};
  int          cadence_cycles  [DIRECTIONS] = '{default: 0};
  logic [67:0] cadence_history [DIRECTIONS] = '{default: '0};

  function automatic logic [67:0] window_mask(int length);
    return (68'h1 << length) - 68'h1;
  endfunction

  always @(negedge core_clk) begin
    int direction_lane;
    int window;

    // Both lanes of a direction share one cadence
    for (int d = 0; d < DIRECTIONS; d++) begin
      direction_lane = 2 * d;
      if (outputs_known && tx_valid[direction_lane] !== tx_valid[direction_lane+1])
        fail($sformatf("%s and %s: tx_valid differs", lane_name(direction_lane), lane_name(direction_lane + 1)));
      cadence_history[d] = {cadence_history[d][66:0], tx_valid[direction_lane] === 1'b1};
      if (cadence_check[d]) begin
        window = cadence_den(lane_rate[direction_lane]);
        cadence_cycles[d]++;
        if (cadence_cycles[d] >= window &&
            $countones(cadence_history[d] & window_mask(window)) != cadence_num(lane_rate[direction_lane])) begin
          fail($sformatf("%s: %0d words in %0d cycles, cadence needs %0d", lane_name(direction_lane),
                         $countones(cadence_history[d] & window_mask(window)), window,
                         cadence_num(lane_rate[direction_lane])));
          cadence_cycles[d] = 0;
        end
      end else begin
        cadence_cycles[d] = 0;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (port_quiet[p] && tx_valid[4*p+i] !== 1'b0)
          fail($sformatf("%s: tx_valid is %b while the link is disabled or in reset", lane_name(4 * p + i),
                         tx_valid[4*p+i]));
      end
    end

    if (outputs_known) begin
      foreach (tx_valid[g]) begin
        if ($isunknown(tx_valid[g]) || (tx_valid[g] === 1'b1 && $isunknown(tx_data[g])))
          fail($sformatf("%s: unknown transmit output", lane_name(g)));
      end
      foreach (sb_from_dut[l]) begin
        if ($isunknown(sb_from_dut[l]))
          fail($sformatf("sideband line %0d: unknown output", l));
      end
    end

    if (error_count > 60)
      finish_run();
  end

  // tx_data holds its value while tx_valid is 0. Samples in a core reset and
  // the first one after it are skipped, because the reset clears the output
  // register. Each lane reports its first change only.
  logic [19:0] tx_data_last   [LANES];
  bit          tx_hold_armed  = 1'b0;
  bit          tx_hold_failed [LANES] = '{default: 1'b0};

  always @(negedge core_clk) begin
    if (outputs_known && tx_hold_armed && core_rst_n === 1'b1) begin
      foreach (tx_data[g]) begin
        if (tx_valid[g] === 1'b0 && tx_data[g] !== tx_data_last[g] && !tx_hold_failed[g]) begin
          fail($sformatf("%s: tx_data changed from %h to %h at cycle %0d while tx_valid is 0", lane_name(g),
                         tx_data_last[g], tx_data[g], core_cycle));
          tx_hold_failed[g] = 1'b1;
        end
      end
    end
    tx_data_last  = tx_data;
    tx_hold_armed = core_rst_n === 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  ring_frame_t ring_out_q[$];
  ring_frame_t ring_collect       = '0;
  int          ring_collect_count = 0;
  bit          ring_gap_allowed   = 1'b0;
  int          ring_timeout       = RING_TIMEOUT;

  always @(negedge ring_clk) begin
    if (outputs_known && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (!outputs_known) begin
      ring_collect_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_collect[8*ring_collect_count +: 8] = ring_out_data;
      ring_collect_count++;
      if (ring_collect_count == RING_FRAME_BYTES) begin
        ring_out_q.push_back(ring_collect);
        ring_collect_count = 0;
      end
    end else if (ring_collect_count != 0) begin
      if (!ring_gap_allowed)
        fail($sformatf("ring output frame broken after %0d bytes", ring_collect_count));
      ring_collect_count = 0;
    end
  end

  function automatic int port_hop(int port);
    return port + 1;
  endfunction

  task automatic ring_send(ring_frame_t frame);
    for (int i = 0; i < RING_FRAME_BYTES; i++) begin
      @(negedge ring_clk);
      ring_in_data  <= frame[8*i +: 8];
      ring_in_valid <= 1'b1;
    end
    @(negedge ring_clk);
    ring_in_data  <= '0;
    ring_in_valid <= 1'b0;
  endtask

  int ring_ticket_next   = 0;
  int ring_ticket_served = 0;

  task automatic ring_access(input int hop, input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data, output logic [7:0] status, output logic [31:0] read_data,
                             output bit lost);
    ring_frame_t request;
    ring_frame_t response;
    int          waited;
    int          ticket;
    request = ring_request(8'(hop), command, address, data);

    // Threads that share the ring take turns in order of arrival
    ticket = ring_ticket_next++;
    while (ticket != ring_ticket_served)
      @(negedge ring_clk);

    ring_out_q.delete();
    ring_send(request);
    waited = 0;
    while (ring_out_q.size() == 0 && waited < ring_timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    status    = 8'h00;
    read_data = '0;
    lost      = ring_out_q.size() == 0;
    if (!lost) begin
      response = ring_out_q.pop_front();
      while (response[23:8] != request[23:8] && ring_gap_allowed && ring_out_q.size() > 0)
        response = ring_out_q.pop_front();
      if (response != ring_response(request, response[55:24], response[63:56]) && hop < RING_NODES)
        fail($sformatf("ring frame %h came back as %h", request, response));
      status    = response[63:56];
      read_data = response[55:24];
    end
    ring_ticket_served++;
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit         lost;
    ring_access(hop, RING_CMD_READ, address, 32'h0, status, value, lost);
    if (lost)
      fail($sformatf("ring read of hop %0d address %02h: no response", hop, address));
    else if (status != RING_OK)
      fail($sformatf("ring read of hop %0d address %02h: status %02h", hop, address, status));
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] echoed;
    bit          lost;
    ring_access(hop, RING_CMD_WRITE, address, value, status, echoed, lost);
    if (lost)
      fail($sformatf("ring write of hop %0d address %02h: no response", hop, address));
    else if (status != RING_OK || echoed != value)
      fail($sformatf("ring write of hop %0d address %02h: status %02h, data %h for %h", hop, address, status,
                     echoed, value));
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] value;
    ring_read(hop, address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: hop %0d address %02h reads %h, expected %h under mask %h", what, hop, address, value,
                     expected, mask));
  endtask

  task automatic ring_expect_status(input int hop, input logic [7:0] command, input logic [7:0] address,
                                    input logic [7:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] value;
    bit          lost;
    ring_access(hop, command, address, 32'h0, status, value, lost);
    if (lost)
      fail($sformatf("%s: hop %0d address %02h gave no answer", what, hop, address));
    else if (status != expected)
      fail($sformatf("%s: hop %0d address %02h answered status %02h, expected %02h", what, hop, address, status,
                     expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sideband
  // ---------------------------------------------------------------------------

  function automatic real sb_frame_ns(int bytes);
    return real'(bytes) * 10.0 * real'(sb_divisor) * core_period;
  endfunction

  task automatic sb_send(int line, byte_list_t frame);
    sb_send_q[line].push_back(sb_pack(frame));
  endtask

  task automatic sb_wait(input int line, input real timeout_ns, output byte_list_t frame, output bit ok);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (sb_receive_q[line].size() == 0 && $realtime < limit)
      @(negedge core_clk);
    ok = sb_receive_q[line].size() != 0;
    frame.delete();
    if (ok)
      frame = sb_unpack(sb_receive_q[line].pop_front());
  endtask

  // Nothing may arrive on the line within the time of a long frame
  task automatic sb_expect_nothing(input int line, input string what);
    byte_list_t frame;
    bit         ok;
    sb_wait(line, sb_frame_ns(14), frame, ok);
    if (ok)
      fail($sformatf("%s: unexpected frame on sideband line %0d:%s", what, line, sb_frame_text(frame)));
  endtask

  task automatic sb_expect(input int line, input byte_list_t expected, input string what);
    byte_list_t frame;
    bit         ok;
    sb_wait(line, sb_frame_ns(40) + 500.0, frame, ok);
    if (!ok)
      fail($sformatf("%s: no frame on sideband line %0d", what, line));
    else if (frame != expected)
      fail($sformatf("%s: sideband line %0d carried%s, expected%s", what, line, sb_frame_text(frame),
                     sb_frame_text(expected)));
  endtask

  task automatic sb_local_write(input int port, input logic [7:0] address, input logic [31:0] value);
    sb_send(2 * port, sb_frame(8'h00, SB_CMD_WRITE, address, 4, value));
    sb_expect(2 * port, sb_frame(8'h00, SB_CMD_WRITE | SB_RESPONSE, address, 4, value),
              $sformatf("port %0d local write of %02h", port, address));
  endtask

  task automatic sb_local_read(input int port, input logic [7:0] address, output logic [31:0] value);
    byte_list_t frame;
    bit         ok;
    sb_send(2 * port, sb_frame(8'h00, SB_CMD_READ, address, 0, 32'h0));
    sb_wait(2 * port, sb_frame_ns(40) + 500.0, frame, ok);
    value = '0;
    if (!ok) begin
      fail($sformatf("port %0d local read of %02h: no response", port, address));
      return;
    end
    value = sb_frame_data(frame);
    if (frame != sb_frame(8'h00, SB_CMD_READ | SB_RESPONSE, address, 4, value))
      fail($sformatf("port %0d local read of %02h: response%s", port, address, sb_frame_text(frame)));
  endtask

  task automatic sb_expect_status(input int port, input logic [3:0] locks, input logic [1:0] rate,
                                  input logic [1:0] state, input string what);
    logic [31:0] value;
    sb_local_read(port, SB_LINK_STATUS, value);
    if (value != link_status_word(locks, rate, state))
      fail($sformatf("%s: port %0d LINK_STATUS %h, expected %h", what, port, value, link_status_word(locks, rate, state)));
  endtask

  task automatic sideband_speed_up();
    ring_write(TOP_HOP, TREG_SB_DIVISOR, BENCH_SB_DIVISOR);
    sb_divisor = BENCH_SB_DIVISOR;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // First block sent wholly after each lane's last restart
  int unsigned fresh_index [LANES] = '{default: 0};

  function automatic void lanes_restarted(logic [15:0] lanes);
    for (int g = 0; g < LANES; g++) begin
      if (lanes[g])
        fresh_index[g] = drive_block[g] + 1;
    end
  endfunction

  function automatic void core_side_restarted();
    lanes_restarted(16'hFFFF);
    for (int g = 0; g < LANES; g++)
      mon_mode[g] = MON_OFF;
    for (int d = 0; d < DIRECTIONS; d++) begin
      cadence_check[d] = 1'b0;
      skew_have[d]     = 1'b0;
      skew_relaxed[d]  = 1'b0;
      skew_limit[d]    = 0;
      skew_exact[d]    = 1'b1;
    end
    for (int p = 0; p < PORTS; p++)
      eb_high_setting[p] = int'(EB_HIGH_DEFAULT);
    for (int l = 0; l < SB_LINES; l++) begin
      sb_flush[l] = 1'b1;
      sb_receive_q[l].delete();
    end
    sb_divisor = int'(SB_DIVISOR_DEFAULT);
  endfunction

  function automatic real rx_reset_min(int lane);
    real length;
    length = 16.0 * rx_period_ns(lane_rate[lane]);
    if (length < 16.0 * core_period)
      length = 16.0 * core_period;
    return length + 0.5;
  endfunction

  task automatic power_up(input real core_ns, input real ring_ns, input bit rx_minimum);
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    foreach (rx_rst_n[g])
      rx_rst_n[g] = 1'b0;
    fork
      begin
        #(core_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(ring_ns);
        ring_rst_n = 1'b1;
      end
      begin
        realtime start;
        int      held;
        start = $realtime;
        held  = LANES;
        while (held > 0) begin
          #(0.1);
          for (int g = 0; g < LANES; g++) begin
            if (!rx_rst_n[g] && $realtime - start >= (rx_minimum ? rx_reset_min(g) : core_ns)) begin
              rx_rst_n[g] = 1'b1;
              held--;
            end
          end
        end
      end
    join
    core_side_restarted();
    wait_core(5);
    for (int p = 0; p < PORTS; p++)
      port_quiet[p] = 1'b1;
    wait_ring(4);
    outputs_known = 1'b1;
  endtask

  task automatic core_reset(input real length_ns);
    core_rst_n = 1'b0;
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    wait_core(5);
    for (int p = 0; p < PORTS; p++)
      port_quiet[p] = 1'b1;
    #(length_ns - 5.0 * core_period);
    core_rst_n = 1'b1;
    core_side_restarted();
  endtask

  // Each pin rises just after a falling edge of its receive clock, so that the
  // edges after the release are counted exactly
  task automatic rx_release(input logic [15:0] lanes);
    logic [15:0] left;
    logic        last [LANES];
    left = lanes;
    last = rx_clk;
    while (left != 16'h0) begin
      #(0.01);
      for (int g = 0; g < LANES; g++) begin
        if (left[g] && last[g] === 1'b1 && rx_clk[g] === 1'b0) begin
          rx_rst_n[g] = 1'b1;
          left[g]     = 1'b0;
        end
        last[g] = rx_clk[g];
      end
    end
  endtask

  task automatic rx_reset(input logic [15:0] lanes, input real length_ns);
    for (int g = 0; g < LANES; g++) begin
      if (lanes[g])
        rx_rst_n[g] = 1'b0;
    end
    #(length_ns);
    rx_release(lanes);
    lanes_restarted(lanes);
  endtask

  // Lane g is held from g * step for its minimum length
  task automatic rx_reset_staggered(input real step_ns);
    realtime start;
    realtime now;
    int      left;
    start = $realtime;
    left  = LANES;
    while (left > 0) begin
      now = $realtime - start;
      for (int g = 0; g < LANES; g++) begin
        if (now >= step_ns * g && now < step_ns * g + rx_reset_min(g))
          rx_rst_n[g] = 1'b0;
        else if (!rx_rst_n[g] && now >= step_ns * g + rx_reset_min(g)) begin
          rx_rst_n[g] = 1'b1;
          left--;
        end
      end
      #(0.01);
    end
    lanes_restarted(16'hFFFF);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Links and traffic
  // ---------------------------------------------------------------------------

  function automatic void port_traffic(int port, logic [1:0] rate, real ppm_down, real ppm_up);
    for (int i = 0; i < 4; i++) begin
      lane_rate[4*port+i]       = rate;
      lane_ppm[4*port+i]        = i < 2 ? ppm_down : ppm_up;
      drive_mode[4*port+i]      = DRIVE_BLOCKS;
      drive_next_mode[4*port+i] = DRIVE_BLOCKS;
      skew_bits[4*port+i]       = (i % 2 == 1) ? (5 * port + 3 * i) % 19 : 0;
    end
  endfunction

  function automatic logic [15:0] port_lanes(logic [3:0] ports);
    logic [15:0] lanes;
    for (int p = 0; p < PORTS; p++)
      lanes[4*p +: 4] = ports[p] ? 4'hF : 4'h0;
    return lanes;
  endfunction

  function automatic void monitors_start(logic [15:0] lanes, monitor_mode_t mode);
    for (int g = 0; g < LANES; g++) begin
      if (lanes[g])
        monitor_restart(g, mode, fresh_index[g]);
    end
  endfunction

  // LINK_CONTROL writes to several ports at once
  task automatic link_command(input logic [3:0] ports, input logic [3:0] command, input logic [1:0] rate [PORTS],
                              input logic [1:0] pattern [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && command != CMD_DISABLE)
        port_quiet[p] = 1'b0;
    end
    fork
      if (ports[0]) sb_local_write(0, SB_LINK_CONTROL, link_control_word(command, rate[0], pattern[0]));
      if (ports[1]) sb_local_write(1, SB_LINK_CONTROL, link_control_word(command, rate[1], pattern[1]));
      if (ports[2]) sb_local_write(2, SB_LINK_CONTROL, link_control_word(command, rate[2], pattern[2]));
      if (ports[3]) sb_local_write(3, SB_LINK_CONTROL, link_control_word(command, rate[3], pattern[3]));
    join
  endtask

  task automatic link_enable(input logic [3:0] ports);
    logic [1:0] rate    [PORTS];
    logic [1:0] pattern [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      rate[p]    = lane_rate[4*p];
      pattern[p] = prbs_pattern[4*p];
    end
    link_command(ports, CMD_ENABLE, rate, pattern);
  endtask

  task automatic wait_synced(input logic [15:0] lanes, input real timeout_ns, input string what);
    realtime limit;
    bit      done;
    limit = $realtime + timeout_ns;
    do begin
      #(50.0);
      done = 1'b1;
      for (int g = 0; g < LANES; g++) begin
        if (lanes[g] && !(mon_synced[g] && mon_last_index[g] > mon_sync_index[g] + 8))
          done = 1'b0;
      end
    end while (!done && $realtime < limit);
    if (!done) begin
      for (int g = 0; g < LANES; g++) begin
        if (lanes[g] && !mon_synced[g])
          fail($sformatf("%s: %s does not forward its receive stream", what, lane_name(g)));
      end
    end
  endtask

  function automatic void cadence_watch(logic [3:0] ports, bit on);
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (ports[d/2])
        cadence_check[d] = on;
    end
  endfunction

  function automatic void skew_relax(logic [3:0] ports, bit on);
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (ports[d/2]) begin
        skew_relaxed[d] = on;
        if (!on)
          skew_ref[d] = skew_last[d];
      end
    end
  endfunction

  // After both lanes of a direction restart, or one misses a whole SKIP set,
  // the skew may move by one SKIP block, rounded to whole symbols, and fill
  // matching may move it again later within that bound
  task automatic skew_settled(input int direction, input longint skew_before, input string what);
    longint limit;
    longint moved;
    limit = 20 * (skip_block_symbols(lane_rate[2*direction]) + 1);
    moved = skew_last[direction] - skew_before;
    if (moved < -limit || moved > limit)
      fail($sformatf("%s: direction %0d skew moved from %0d to %0d bits", what, direction, skew_before,
                     skew_last[direction]));
    skew_relaxed[direction] = 1'b0;
    skew_ref[direction]     = skew_before;
    skew_limit[direction]   = limit;
  endtask

  // After a lane restarts alone both lanes must add no skew beyond the
  // receive-clock phase (skew_expected), judged on blocks that both forwarded
  // after it, and from then on. Both lanes starting together are not held to
  // this, because each starts at its own fill and the receive clock phase can
  // put one word between them.
  task automatic skew_restored(input int direction, input int samples_before, input string what);
    if (skew_samples[direction] <= samples_before || !skew_known[direction])
      fail($sformatf("%s: direction %0d has no skew sample after the restart", what, direction));
    else if (!skew_allowed(direction, skew_last[direction]))
      fail($sformatf("%s: direction %0d adds %0d bits of skew (output %0d, input %0.2f, stream %0d, phase %0.3f ns, expected %s)",
                     what, direction, skew_last[direction] - skew_target[direction], skew_last[direction],
                     skew_input[direction], skew_stream[direction], skew_phase[direction], skew_target_text(direction)));
    else
      note($sformatf("%s: direction %0d output skew %0d bits, input %0.2f, stream %0d, phase %0.3f ns, expected %s",
                     what, direction, skew_last[direction], skew_input[direction], skew_stream[direction],
                     skew_phase[direction], skew_target_text(direction)));
    skew_relaxed[direction] = 1'b0;
    skew_limit[direction]   = 0;
    skew_exact[direction]   = 1'b1;
    skew_ref[direction]     = skew_last[direction];
    skew_missed[direction]  = skew_last[direction];
  endtask

  // As skew_restored, but the start skew is only reported. The skew after a
  // restart on a stale lock is design review finding F4, which is still open.
  // Every later sample must still equal this one.
  task automatic skew_noted(input int direction, input int samples_before, input string what);
    if (skew_samples[direction] <= samples_before || !skew_known[direction])
      fail($sformatf("%s: direction %0d has no skew sample after the restart", what, direction));
    else
      note($sformatf("%s: direction %0d output skew %0d bits (not judged), input %0.2f, stream %0d, phase %0.3f ns, start rule %s",
                     what, direction, skew_last[direction], skew_input[direction], skew_stream[direction],
                     skew_phase[direction], skew_target_text(direction)));
    skew_relaxed[direction] = 1'b0;
    skew_limit[direction]   = 0;
    skew_exact[direction]   = 1'b1;
    skew_ref[direction]     = skew_last[direction];
    skew_missed[direction]  = skew_last[direction];
  endtask

  // Lanes that start their reads at one fill pass the receive skew through,
  // give or take the symbols of one SKIP block
  task automatic expect_added_skew(input int direction, input string what);
    real added;
    real limit;
    added = real'(skew_last[direction]) - skew_input[direction];
    limit = 20.0 * real'(skip_block_symbols(lane_rate[2*direction]) + 1);
    if (added < -limit || added > limit)
      fail($sformatf("%s: direction %0d adds %0.1f bits of skew (%0d at the transmitter, %0.1f at the receiver)",
                     what, direction, added, skew_last[direction], skew_input[direction]));
  endtask

  task automatic expect_link_state(input int port, input logic [1:0] state, input string what);
    ring_expect(port_hop(port), PREG_LINK_STATE, {28'h0, lane_rate[4*port], state}, 32'h0000_000F, what);
  endtask

  // Lane status flags
  task automatic expect_lane_status(input int lane, input bit locked, input bit paired, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    ring_read(port_hop(lane / 4), PREG_LANE_STATUS + 8'(lane % 4), value);
    expected = '0;
    expected[LS_LOCKED] = locked;
    expected[LS_GEN3]   = rate_is_gen3(lane_rate[lane]);
    expected[LS_PAIRED] = paired;
    if ((value & 32'hFF00_001F) != expected)
      fail($sformatf("%s: %s LANE_STATUS %h, expected flags %h", what, lane_name(lane), value, expected));
    if (locked && value[15:8] > 8'(EB_SYMBOLS))
      fail($sformatf("%s: %s fill %0d beyond the buffer", what, lane_name(lane), value[15:8]));
  endtask

  // Read-side fills stay inside the band that the thresholds, the fill error and
  // one SKIP interval allow, and no sticky flag is raised
  task automatic fill_watch(input logic [15:0] lanes, input realtime end_time, input string what);
    logic [31:0] value;
    int          low;
    int          high;
    while ($realtime < end_time) begin
      for (int g = 0; g < LANES; g++) begin
        if (!lanes[g] || $realtime >= end_time)
          continue;
        ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
        low  = rate_is_gen3(lane_rate[g]) ? 17 : 20;
        high = rate_is_gen3(lane_rate[g]) ? 50 : 47;
        if (int'(value[15:8]) < low || int'(value[15:8]) > high)
          fail($sformatf("%s: %s fill %0d outside %0d to %0d", what, lane_name(g), value[15:8], low, high));
        if ((value & STICKY_FLAGS) != 0)
          fail($sformatf("%s: %s LANE_STATUS %h shows an overflow or underrun", what, lane_name(g), value));
      end
    end
  endtask

  // While the link is DISABLED the read follows the write pointer, so the EB
  // holds only what the read side has not seen yet. That is the 6 symbols of
  // the read side's lag and one word in progress, 8 symbols in all, half the
  // lowest EB_START accepted. The rounds start at least 500 ns apart, so the
  // reads of a lane span 2 us or more, while no lane takes more than 40 ns to
  // fill to EB_START.
  localparam int  DISABLED_FILL_MOST   = 8;
  localparam int  DISABLED_FILL_ROUNDS = 5;
  localparam real DISABLED_FILL_STEP   = 500.0;

  task automatic disabled_fill_watch(input int port, input string what);
    logic [31:0] value;
    realtime     round_start;
    int          highest;
    highest = 0;
    for (int k = 0; k < DISABLED_FILL_ROUNDS; k++) begin
      round_start = $realtime;
      for (int g = 4 * port; g < 4 * port + 4; g++) begin
        ring_read(port_hop(port), PREG_LANE_STATUS + 8'(g % 4), value);
        if (!value[LS_LOCKED])
          fail($sformatf("%s: %s LANE_STATUS %h, unlocked while its partner sends", what, lane_name(g), value));
        if (int'(value[15:8]) > DISABLED_FILL_MOST)
          fail($sformatf("%s: %s fill %0d with the link disabled, at most %0d allowed", what, lane_name(g),
                         value[15:8], DISABLED_FILL_MOST));
        if (int'(value[15:8]) > highest)
          highest = int'(value[15:8]);
      end
      if (k < DISABLED_FILL_ROUNDS - 1 && $realtime < round_start + DISABLED_FILL_STEP)
        #(round_start + DISABLED_FILL_STEP - $realtime);
    end
    note($sformatf("%s: port %0d fills at most %0d symbols over %0d reads of each lane", what, port, highest,
                   DISABLED_FILL_ROUNDS));
  endtask

  function automatic void clear_counts();
    for (int g = 0; g < LANES; g++) begin
      mon_inserts[g]     = 0;
      mon_removes[g]     = 0;
      mon_skip_sets[g]   = 0;
      mon_data_blocks[g] = 0;
      mon_first_kind[g]  = SKIP_SET_UNCHANGED;
    end
  endfunction

  // Every lane with an offset of at least 'ppm' adjusted, and only the right way
  function automatic void expect_adjustments(logic [15:0] lanes, real ppm, string what);
    for (int g = 0; g < LANES; g++) begin
      if (!lanes[g])
        continue;
      if (lane_ppm[g] >= ppm && (mon_removes[g] == 0 || mon_inserts[g] != 0))
        fail($sformatf("%s: %s at %0.0f ppm made %0d removals and %0d insertions", what, lane_name(g), lane_ppm[g],
                       mon_removes[g], mon_inserts[g]));
      if (lane_ppm[g] <= -ppm && (mon_inserts[g] == 0 || mon_removes[g] != 0))
        fail($sformatf("%s: %s at %0.0f ppm made %0d insertions and %0d removals", what, lane_name(g), lane_ppm[g],
                       mon_inserts[g], mon_removes[g]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Event log
  // ---------------------------------------------------------------------------

  task automatic log_read(input int index, output log_entry_t entry);
    logic [31:0] low;
    logic [31:0] high;
    ring_write(TOP_HOP, TREG_LOG_RADDR, 32'(index % 256));
    ring_read(TOP_HOP, TREG_LOG_RDATA_LO, low);
    ring_read(TOP_HOP, TREG_LOG_RDATA_HI, high);
    entry = {high, low};
  endtask

  typedef struct packed {
    int          group;
    logic [3:0]  source;
    logic [7:0]  code;
    logic [11:0] data;
    logic [11:0] mask;
  } expected_event_t;

  expected_event_t expected_events[$];
  bit              log_verbose = 1'b0;
  bit              rate_skew_judged = 1'b0;
  int              source_group [16] = '{default: 0};

  // An event joins the group of the source's previous one when 'with_last' is set
  function automatic void expect_event(int source, logic [7:0] code, logic [11:0] data, logic [11:0] mask,
                                       bit with_last);
    if (!with_last)
      source_group[source]++;
    expected_events.push_back('{group: source_group[source], source: 4'(source), code: code, data: data, mask: mask});
  endfunction

  function automatic void expect_port_event(int port, int lane, logic [7:0] code, logic [7:0] data, bit with_last);
    expect_event(port, code, port_event_data(lane, data), 12'hFFF, with_last);
  endfunction

  function automatic void expect_sideband_event(int port, logic [7:0] code, logic [7:0] address, bit with_last);
    expect_event(4 + port, code, {4'h0, address}, 12'h0FF, with_last);
  endfunction

  // Entries of each source follow the expected groups in order, and the order
  // inside a group is free. Overflow events of unlocked lanes may come at any time.
  task automatic check_log(input int count, input bit read_times, input string what);
    log_entry_t      entry;
    expected_event_t pending [16][$];
    logic [39:0]     last_time;
    logic [31:0]     low;
    int              group;
    int              source;
    bit              found;
    foreach (expected_events[k])
      pending[expected_events[k].source].push_back(expected_events[k]);
    last_time = '0;
    for (int i = 0; i < count; i++) begin
      if (read_times) begin
        log_read(i, entry);
        if (entry.timestamp < last_time)
          fail($sformatf("%s: log entry %0d is older than the one before", what, i));
        last_time = entry.timestamp;
      end else begin
        ring_write(TOP_HOP, TREG_LOG_RADDR, 32'(i % 256));
        ring_read(TOP_HOP, TREG_LOG_RDATA_LO, low);
        entry = {32'h0, low};
      end
      source = int'(entry.source);
      if (log_verbose)
        note($sformatf("log entry %0d: time %0d source %0d code %02h data %03h", i, entry.timestamp, source,
                       entry.code, entry.data));
      if (source < 4 && entry.code == EV_OVERFLOW)
        continue;
      if (pending[source].size() == 0) begin
        fail($sformatf("%s: unexpected log entry %0d source %0d code %02h data %03h", what, i, source, entry.code,
                       entry.data));
        continue;
      end
      group = pending[source][0].group;
      found = 1'b0;
      foreach (pending[source][k]) begin
        if (pending[source][k].group != group)
          break;
        if (pending[source][k].code == entry.code &&
            (pending[source][k].data & pending[source][k].mask) == (entry.data & pending[source][k].mask)) begin
          pending[source].delete(k);
          found = 1'b1;
          break;
        end
      end
      if (!found)
        fail($sformatf("%s: log entry %0d source %0d code %02h data %03h out of place, expected code %02h data %03h",
                       what, i, source, entry.code, entry.data, pending[source][0].code, pending[source][0].data));
    end
    for (int s = 0; s < 16; s++) begin
      foreach (pending[s][k])
        fail($sformatf("%s: log lacks source %0d code %02h data %03h", what, s, pending[s][k].code,
                       pending[s][k].data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic report_lanes();
    for (int g = 0; g < LANES; g++) begin
      if (mon_mode[g] == MON_FORWARD || mon_data_blocks[g] > 0)
        $display("lane %2d %-22s blocks %6d data %6d sets %4d inserted %3d removed %3d syncs %0d slips %0d idle %0d",
                 g, lane_name(g), mon_blocks[g], mon_data_blocks[g], mon_skip_sets[g], mon_inserts[g],
                 mon_removes[g], mon_syncs[g], mon_slips[g], mon_idle_blocks[g]);
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (skew_samples[d] > 0)
        $display("direction %0d skew %0d bits at the transmitter, %0.1f at the receiver, %0d samples", d,
                 skew_last[d], skew_input[d], skew_samples[d]);
    end
  endtask

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sustained workload at the Thunderbolt 3 rate
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real     ppm [DIRECTIONS];
    longint  words_before [LANES];
    realtime window_start;
    real     gbps;
    real     slowest;
    int      periods;
    ppm = '{4000.0, -4000.0, 2500.0, -3000.0, -1500.0, 3500.0, 1000.0, -1000.0};
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, RATE_TB3_20G, ppm[2*p], ppm[2*p+1]);
    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, "workload");
    cadence_watch(4'hF, 1'b1);
    expect_link_state(0, STATE_ACTIVE, "workload");
    for (int i = 0; i < 4; i++)
      ring_write(port_hop(0), PREG_LANE_STATUS + 8'(i), STICKY_FLAGS);
    clear_counts();

    // Words over whole cadence periods, sampled away from the monitors' edge
    periods = 180;
    @(posedge core_clk);
    window_start = $realtime;
    foreach (words_before[g])
      words_before[g] = mon_words[g];
    fork
      repeat (periods * cadence_den(RATE_TB3_20G))
        @(posedge core_clk);
      fill_watch(16'h0005, window_start + (periods * cadence_den(RATE_TB3_20G) - 500) * core_period, "workload");
    join
    slowest = 1.0e9;
    foreach (words_before[g]) begin
      gbps = real'(mon_words[g] - words_before[g]) * 20.0 / ($realtime - window_start);
      if (gbps < slowest)
        slowest = gbps;
    end

    expect_adjustments(16'hFFFF, 2000.0, "workload");
    for (int i = 0; i < 4; i++)
      expect_lane_status(i, 1'b1, 1'b1, "workload");
    for (int p = 1; p < PORTS; p++)
      expect_link_state(p, STATE_ACTIVE, "workload");
    report_lanes();
    $display("FIGURE lane_gbps %0.4f", slowest);
  endtask

  // ---------------------------------------------------------------------------
  // The other lane rates
  // ---------------------------------------------------------------------------

  task automatic run_rates();
    longint  words_before [LANES];
    realtime window_start;
    real     gbps;
    real     expected;
    port_traffic(0, RATE_GEN3_20G, 4000.0, -4000.0);
    port_traffic(1, RATE_TB3_10G, -8000.0, 8000.0);
    port_traffic(2, RATE_GEN2_10G, 8000.0, -8000.0);
    port_traffic(3, RATE_GEN3_20G, -3000.0, 3000.0);
    for (int i = 4; i < 8; i++)
      rx_gap_interval[i] = 1500;
    ring_period = 2.5;
    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 6000.0, "rates");
    cadence_watch(4'hF, 1'b1);
    for (int i = 0; i < 4; i++)
      ring_write(port_hop(0), PREG_LANE_STATUS + 8'(i), STICKY_FLAGS);
    for (int p = 1; p < PORTS; p++)
      ring_write(port_hop(p), PREG_LANE_STATUS, STICKY_FLAGS);
    clear_counts();

    // 68 cycles hold a whole number of periods of every cadence
    @(posedge core_clk);
    window_start = $realtime;
    foreach (words_before[g])
      words_before[g] = mon_words[g];
    fork
      repeat (68 * 90)
        @(posedge core_clk);
      fill_watch(16'h0115, window_start + (68 * 90 - 500) * core_period, "rates");
    join
    foreach (words_before[g]) begin
      gbps     = real'(mon_words[g] - words_before[g]) * 20.0 / ($realtime - window_start);
      expected = 20.0 * real'(cadence_num(lane_rate[g])) / real'(cadence_den(lane_rate[g])) / core_period;
      if (gbps < expected * 0.99999 || gbps > expected * 1.00001)
        fail($sformatf("%s: %0.4f Gb/s, cadence gives %0.4f", lane_name(g), gbps, expected));
      if (g % 4 == 0)
        note($sformatf("port %0d at %0.4f Gb/s (lane rate %0.4f)", g / 4, gbps, lane_gbps(lane_rate[g])));
    end

    expect_adjustments(16'hF00F, 3000.0, "rates");
    for (int i = 0; i < 4; i++)
      expect_lane_status(i, 1'b1, 1'b1, "rates");
    for (int p = 1; p < PORTS; p++) begin
      expect_lane_status(4 * p, 1'b1, 1'b1, "rates");
      expect_link_state(p, STATE_ACTIVE, "rates");
    end
    report_lanes();

    half_period_starts();
    late_partner_rate_changes();
    if (rate_skew_judged)
      late_partner_same_framing();
  endtask

  // ---------------------------------------------------------------------------
  // Starts at 10 Gb/s with the receive clocks half a period apart
  // ---------------------------------------------------------------------------

  // Moves lane 1 of a direction so that its receive clock rises 'phase_ns'
  // after lane 0's. Both clocks must run at one frequency.
  task automatic rx_phase_set(input int lane, input real phase_ns);
    real period;
    real phase;
    real shift;
    period = rx_period_actual_ns(lane);
    #(2.0 * period);
    phase = rx_rise[lane] - rx_rise[lane^1];
    phase = phase - period * $floor(phase / period);
    shift = phase_ns - phase;
    shift = shift - period * $floor(shift / period);
    rx_phase_shift[lane] = shift;
    #(2.0 * period);
  endtask

  // Every log entry written from 'first' on is read, up to 'most' of the
  // newest, and none may be an overflow of a port
  task automatic no_overflow_logged(input int first, input int most, input string what);
    logic [31:0] value;
    logic [31:0] low;
    int          count;
    int          overflows;
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    count     = (int'(value[15:0]) - first) & 16'hFFFF;
    overflows = 0;
    for (int i = count > most ? count - most : 0; i < count; i++) begin
      ring_write(TOP_HOP, TREG_LOG_RADDR, 32'((first + i) % 256));
      ring_read(TOP_HOP, TREG_LOG_RDATA_LO, low);
      if (low[23:20] < 4'd4 && low[19:12] == EV_OVERFLOW)
        overflows++;
    end
    if (overflows != 0)
      fail($sformatf("%s: %0d of the last %0d of %0d log entries are overflow events", what, overflows,
                     count > most ? most : count, count));
  endtask

  // Link disabled with every lane forwarding, or SLOS on lanes not yet locked
  task automatic disable_all(input logic [1:0] rate [PORTS]);
    logic [1:0] pattern [PORTS];
    for (int p = 0; p < PORTS; p++)
      pattern[p] = prbs_pattern[4*p];
    link_command(4'hF, CMD_DISABLE, rate, pattern);
    wait_core(4);
    for (int p = 0; p < PORTS; p++)
      port_quiet[p] = 1'b1;
  endtask

  // Lane 1's receive clock follows lane 0's by 'phase' in every direction.
  // Near half a receive period, which is about one core period at 10 Gb/s,
  // the symbol count difference that a start at the partner's delay samples
  // on core_clk changes in nearly every cycle. The receive skew is set in bits
  // on top of the phase, and both lanes of a direction run within 50 ppm of
  // nominal. The lane waiting for its partner's delay must start with the
  // skew of the start rule, no overflow may be logged once the lanes forward,
  // and no lane may show an overflow flag. The first pass starts from a
  // power-up and disables the link as soon as LINK_ENABLE is answered, and the
  // second disables the forwarding link before its rate change, so its flags
  // cover both passes.
  task automatic half_period_pass(input logic [1:0] rate [PORTS], input real phase [DIRECTIONS],
                                  input int skew [DIRECTIONS], input bit first_pass, input string what);
    logic [31:0] value;
    int          lag;
    int          first;
    int          samples_before [DIRECTIONS];
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    if (!first_pass)
      disable_all(rate);
    for (int g = 0; g < LANES; g++) begin
      mon_mode[g]        = MON_OFF;
      rx_rst_n[g]        = 1'b0;
      rx_gap_interval[g] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, rate[p], 10.0 * p - 35.0, 45.0 - 10.0 * p);
    for (int g = 0; g < LANES; g++)
      skip_length[g] = 2 + (g / 2) % 3;
    #(100.0);
    for (int d = 0; d < DIRECTIONS; d++)
      rx_phase_set(2 * d + 1, phase[d]);

    // The skew is measured on blocks driven after the phase moved
    #(40.0);
    for (int d = 0; d < DIRECTIONS; d++) begin
      lag = pair_lag_bits(2 * d + 1, real'(skew[d]) * rx_period_ns(rate[d/2]) / 20.0);
      if (lag >= 0)
        lag_bits[2*d+1] = lag;
      else
        lag_bits[2*d] = -lag;
      note($sformatf("%s: %s at rate %0d, clock %0.3f ns behind, receive skew %0d bits", what,
                     lane_name(2 * d + 1), rate[d/2], phase[d], skew[d]));
    end
    if (first_pass) begin
      power_up(100.0, 100.0, 1'b0);
      sideband_speed_up();
      link_enable(4'hF);
      disable_all(rate);
      #(200.0);
    end else begin
      #(100.0);
      rx_release(16'hFFFF);

      // The new receive skew replaces the old one
      for (int d = 0; d < DIRECTIONS; d++)
        skew_have[d] = 1'b0;
    end
    lanes_restarted(16'hFFFF);

    for (int d = 0; d < DIRECTIONS; d++) begin
      samples_before[d] = skew_samples[d];
      skew_known[d]     = 1'b0;
    end
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, what);
    cadence_watch(4'hF, 1'b1);
    for (int d = 0; d < DIRECTIONS; d++)
      skew_restored(d, samples_before[d], what);

    // Training events are over once every lane forwards
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    first = int'(value[15:0]);
    wait_core(500);
    no_overflow_logged(first, 8, what);

    // Sets of two blocks carry C = 2, so bit 24 is left out
    for (int g = 0; g < LANES; g++) begin
      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
      if ((value & 32'h1F) != ((32'h1 << LS_LOCKED) | (32'h1 << LS_PAIRED)))
        fail($sformatf("%s: %s LANE_STATUS %h, locked and paired without an overflow or underrun expected", what,
                       lane_name(g), value));
    end
  endtask

  // Phases from 940 to 1,060 ps and a few others, at both 10 Gb/s rates
  task automatic half_period_starts();
    real phase [DIRECTIONS];
    int  skew  [DIRECTIONS];
    skew = '{14, 40, 66, -92, 118, 144, -170, 196};
    for (int d = 0; d < DIRECTIONS; d++)
      phase[d] = 0.940 + 0.016 * d;
    half_period_pass('{RATE_TB3_10G, RATE_GEN2_10G, RATE_TB3_10G, RATE_GEN2_10G}, phase, skew, 1'b1,
                     "start at 10 Gb/s, half a period");
    phase = '{0.948, 0.980, 1.012, 1.060, 0.050, 0.470, 1.450, 1.850};
    skew  = '{190, -160, 130, 100, 70, -40, 10, 180};
    half_period_pass('{RATE_GEN2_10G, RATE_TB3_10G, RATE_GEN2_10G, RATE_TB3_10G}, phase, skew, 1'b0,
                     "start at 10 Gb/s, other phases");
  endtask

  // ---------------------------------------------------------------------------
  // Rate changes with the partner late
  // ---------------------------------------------------------------------------

  // Overflow and underrun events of the ports among the log entries from
  // 'first' up to 'last', at most 'most' of the newest. The window ran from
  // timestamp 'stamp_first' to 'stamp_last'. A flood of events can write over
  // an entry before it is read, so entries from outside the window are passed
  // over.
  task automatic no_buffer_events_logged(input int first, input int last, input logic [31:0] stamp_first,
                                         input logic [31:0] stamp_last, input int most, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] stamp;
    int          count;
    int          found;
    count = (last - first) & 16'hFFFF;
    found = 0;
    for (int i = count > most ? count - most : 0; i < count; i++) begin
      ring_write(TOP_HOP, TREG_LOG_RADDR, 32'((first + i) % 256));
      ring_read(TOP_HOP, TREG_LOG_RDATA_LO, low);
      if (low[23:20] >= 4'd4 || (low[19:12] != EV_OVERFLOW && low[19:12] != EV_UNDERRUN))
        continue;
      ring_read(TOP_HOP, TREG_LOG_RDATA_HI, high);
      stamp = {high[23:0], low[31:24]};
      if (stamp - stamp_first > stamp_last - stamp_first)
        continue;
      found++;
      if (found <= 4)
        fail($sformatf("%s: log entry %0d of the window is %s of %s at timestamp %0d, %0d cycles into the window",
                       what, i, low[19:12] == EV_OVERFLOW ? "EV_OVERFLOW" : "EV_UNDERRUN",
                       lane_name(4 * int'(low[23:20]) + int'(low[11:8])), stamp, stamp - stamp_first));
    end
    if (found > 4)
      fail($sformatf("%s: %0d overflow or underrun events among the last %0d of %0d log entries of the window", what,
                     found, count > most ? most : count, count));
  endtask

  // Lanes of 'ports' that LINK_STATUS shows locked, read on all four
  // sideband lines at once
  task automatic locked_lanes(input logic [3:0] ports, output logic [15:0] lanes);
    logic [31:0] status [PORTS];
    status = '{default: 32'h0};
    fork
      if (ports[0]) sb_local_read(0, SB_LINK_STATUS, status[0]);
      if (ports[1]) sb_local_read(1, SB_LINK_STATUS, status[1]);
      if (ports[2]) sb_local_read(2, SB_LINK_STATUS, status[2]);
      if (ports[3]) sb_local_read(3, SB_LINK_STATUS, status[3]);
    join
    lanes = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p])
        lanes[4*p +: 4] = status[p][7:4];
    end
  endtask

  // Every lane of 'lanes' must log EV_LOCK 0 among the entries 'first' up to
  // 'last', and 'dropped' events were lost at full source queues meanwhile.
  // The reads stop once every lane is found. The log count is read again at
  // the end, because an entry more than 256 behind it has been written over
  // and could hold a later event, which would pass the check.
  //
  // Every lane drops lock within a few cycles of the command. A port's burst
  // of EV_STATE, EV_TS2 and four EV_LOCK events can overflow its source queue
  // of four while the log writes one entry per cycle, and LOG_DROPPED counts
  // the loss. Missing lanes are therefore let go in this pass when no more of
  // them are missing than events were dropped, and every lane must show its
  // drop in at least one pass (lock_drops_shown).
  logic [15:0] lock_drops_locked = '0;
  logic [15:0] lock_drops_seen   = '0;

  task automatic lock_drops_logged(input int first, input int last, input int dropped, input logic [15:0] lanes,
                                   input string what);
    logic [31:0] low;
    logic [31:0] value;
    logic [15:0] missing;
    int          count;
    int          read;
    int          written;
    missing = lanes;
    count   = (last - first) & 16'hFFFF;
    read    = 0;
    while (read < count && missing != 16'h0) begin
      ring_write(TOP_HOP, TREG_LOG_RADDR, 32'((first + read) % 256));
      ring_read(TOP_HOP, TREG_LOG_RDATA_LO, low);
      if (log_verbose)
        note($sformatf("%s: lock drop window entry %0d: source %0d code %02h data %03h", what, read, low[23:20],
                       low[19:12], low[11:0]));
      if (low[23:20] < 4'd4 && low[19:12] == EV_LOCK && low[11:10] == 2'b00 && low[7:0] == 8'h00)
        missing[4*int'(low[23:20])+int'(low[9:8])] = 1'b0;
      read++;
    end
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    written = (int'(value[15:0]) - first) & 16'hFFFF;
    if (written > 256) begin
      fail($sformatf("%s: %0d log entries written since the lock drop window opened, so it was written over", what,
                     written));
      return;
    end
    lock_drops_locked |= lanes;
    lock_drops_seen   |= lanes & ~missing;
    note($sformatf("%s: %0d of %0d log entries read for the lock drops of %0d lanes, %0d events dropped", what, read,
                   count, $countones(lanes), dropped));
    for (int g = 0; g < LANES; g++) begin
      if (!missing[g])
        continue;
      if ($countones(missing) <= dropped)
        note($sformatf("%s: %s logs no EV_LOCK 0 in the window, which dropped %0d events", what, lane_name(g),
                       dropped));
      else
        fail($sformatf("%s: %s was locked before the command and logs no EV_LOCK 0 among the %0d log entries after it",
                       what, lane_name(g), count));
    end
  endtask

  task automatic lock_drops_shown(input string what);
    for (int g = 0; g < LANES; g++) begin
      if (lock_drops_locked[g] && !lock_drops_seen[g])
        fail($sformatf("%s: %s logs EV_LOCK 0 after none of the rate changes", what, lane_name(g)));
    end
  endtask

  // Zeros on one lane of each direction of a port move it to a receive skew
  // of 'skew' bits at 'rate'
  function automatic void receive_skew_set(int port, logic [1:0] rate, int skew [DIRECTIONS]);
    int lag;
    for (int d = 2 * port; d < 2 * port + 2; d++) begin
      lag = pair_lag_bits(2 * d + 1, real'(skew[d]) * rx_period_ns(rate) / 20.0);
      if (lag >= 0)
        lag_bits[2*d+1] = lag;
      else
        lag_bits[2*d] = -lag;
    end
  endfunction

  // The partner of one port stays on the old rate until 'switch_cycle', with
  // the port training at the new rate and every lane unlocked. It then
  // changes rate at one block index on all four lanes, and the port must
  // return to ACTIVE. In rate_skew no lane of the port may have overflowed
  // since its flag was cleared ahead of the first command of the pass.
  //
  // When the old rate has the new rate's framing, block lock may lock to the
  // old stream and training may reach ACTIVE on it, so only the rate of
  // LINK_STATUS is held. The receive skew is then set before the command,
  // because zeros here would break the block framing, and the monitors start
  // at the change, so that a read started on the old stream shows as a
  // stale block.
  task automatic partner_rate_change(input int port, input logic [1:0] rate, input longint switch_cycle,
                                     input int skew [DIRECTIONS], input string what, output longint active_cycle);
    int unsigned at_block;
    bit          driven;
    bit          keeps;
    logic [31:0] status;
    logic [31:0] value;
    keeps = rate_is_gen3(lane_rate[4*port]) == rate_is_gen3(rate);
    fork
      if (!keeps) begin
        sb_expect_status(port, 4'h0, rate, STATE_TRAINING, {what, ", partner on the old rate"});
      end else begin
        sb_local_read(port, SB_LINK_STATUS, status);
        if (status[3:2] != rate || (status[1:0] != STATE_TRAINING && status[1:0] != STATE_ACTIVE))
          fail($sformatf("%s, partner on the old rate: port %0d LINK_STATUS %h, expected rate %0d in TRAINING or ACTIVE",
                         what, port, status, rate));
      end
      begin
        while (core_cycle < switch_cycle)
          @(negedge core_clk);
        at_block = 0;
        for (int g = 4 * port; g < 4 * port + 4; g++) begin
          if (drive_block[g] > at_block)
            at_block = drive_block[g];
        end
        at_block = at_block + 2;
        for (int g = 4 * port; g < 4 * port + 4; g++) begin
          set_rate(g, rate, at_block);
          fresh_index[g] = at_block;
        end
        if (keeps) begin
          for (int d = 2 * port; d < 2 * port + 2; d++)
            skew_relaxed[d] = 1'b1;
          monitors_start(port_lanes(4'h1 << port), MON_FORWARD);
        end else begin

          // The receive skew is set from blocks of the new rate, long before
          // the 64 good headers of a lock
          do begin
            @(negedge core_clk);
            driven = 1'b1;
            for (int g = 4 * port; g < 4 * port + 4; g++)
              driven &= drive_block[g] >= at_block + 8;
          end while (!driven);
          receive_skew_set(port, rate, skew);
        end
      end
    join
    wait_link_state(port, STATE_ACTIVE, 30, what);
    active_cycle = core_cycle;

    // The sticky flag is read rather than the log, because every dropped word
    // sets it and a set beats a clearing write, while an EV_OVERFLOW entry can
    // be lost at a full queue and is stamped when the log takes it
    if (rate_skew_judged) begin
      for (int g = 4 * port; g < 4 * port + 4; g++) begin
        ring_read(port_hop(port), PREG_LANE_STATUS + 8'(g % 4), value);
        if (value[LS_OVERFLOW])
          fail($sformatf("%s: %s LANE_STATUS %h shows an overflow since the first command of the pass", what,
                         lane_name(g), value));
      end
    end
  endtask

  localparam int START_BY_CHANGE     = 0;
  localparam int START_FROM_DISABLED = 1;
  localparam int START_AFTER_RESET   = 2;

  // LINK_ENABLE at a new rate on every port, given 'tries' times, whose
  // partner keeps the old rate for 'stale' cycles after the last command.
  // Monitors start halfway through 'settle' cycles after the last port is
  // ACTIVE again, and the sticky flags are cleared at its end. In the next
  // 'watch' cycles every lane must forward with a constant skew, keep its
  // fill in the band, raise no sticky flag and log no overflow or underrun.
  // The run rate_skew also holds the skew after the start to the start rule,
  // and no lane may overflow from the first command until its port is ACTIVE.
  //
  // With 'start' at START_FROM_DISABLED the link is disabled first, and at
  // START_AFTER_RESET the core is reset. The partner then moves to
  // 'partner', 'lead' cycles before LINK_ENABLE acts. START_BY_CHANGE takes
  // the partner's rate as it is. On a port whose partner's rate has the new
  // rate's framing, no lane may overflow or underrun from the first command
  // until every lane forwards again, because the port can be ACTIVE before
  // the reads start. In rate_skew every lane of such a port that is locked
  // before a rate change must also log EV_LOCK 0 after it.
  task automatic rate_change_pass(input logic [1:0] rate [PORTS], input logic [1:0] partner [PORTS],
                                  input int lead [PORTS], input int stale [PORTS], input real ppm [DIRECTIONS],
                                  input real phase [DIRECTIONS], input int skew [DIRECTIONS], input int tries,
                                  input int settle, input int watch, input int start, input string what);
    logic [1:0]  old_rate       [PORTS];
    logic [1:0]  pattern        [PORTS];
    longint      active_cycle   [PORTS];
    int          samples_before [DIRECTIONS];
    int          blocks_before  [LANES];
    int          syncs_before   [LANES];
    logic [3:0]  keeps;
    logic [3:0]  moved;
    logic [15:0] drop_lanes;
    logic [31:0] drop_count;
    int unsigned block_mark     [LANES];
    byte_list_t  frame;
    longint      command_cycle;
    longint      sent_cycle;
    longint      last_active;
    logic [31:0] value;
    logic [31:0] stamp_first;
    logic [31:0] stamp_last;
    int unsigned at_block;
    int          first;
    int          last;
    int          lead_most;
    int          drop_first;
    int          drop_last;
    int          drop_lost;
    int          partner_soonest;
    bit          drop_judged;
    bit          driven;
    realtime     window_start;
    real         expected;

    // New offsets and receive clock phases start on the old rate, with the
    // monitors stopped
    cadence_watch(4'hF, 1'b0);
    for (int g = 0; g < LANES; g++) begin
      mon_mode[g] = MON_OFF;
      lane_ppm[g] = ppm[g / 2];
    end
    for (int d = 0; d < DIRECTIONS; d++)
      rx_phase_set(2 * d + 1, phase[d] * rx_period_actual_ns(2 * d + 1));
    for (int p = 0; p < PORTS; p++) begin
      old_rate[p] = lane_rate[4*p];
      pattern[p]  = prbs_pattern[4*p];
      keeps[p]    = rate_is_gen3(partner[p]) == rate_is_gen3(rate[p]);
      if (start == START_BY_CHANGE)
        note($sformatf("%s: port %0d from rate %0d to %0d, partner late by %0d cycles, %0.0f and %0.0f ppm, lane 1 clocks %0.2f and %0.2f periods behind, skews %0d and %0d bits",
                       what, p, lane_rate[4*p], rate[p], stale[p], ppm[2*p], ppm[2*p+1], phase[2*p], phase[2*p+1],
                       skew[2*p], skew[2*p+1]));
      else
        note($sformatf("%s: port %0d enabled at rate %0d, partner on rate %0d%s and late by %0d cycles, %0.0f and %0.0f ppm, lane 1 clocks %0.2f and %0.2f periods behind, skews %0d and %0d bits",
                       what, p, rate[p], partner[p],
                       partner[p] != lane_rate[4*p] ? $sformatf(" from %0d cycles before the command", lead[p]) : "",
                       stale[p], ppm[2*p], ppm[2*p+1], phase[2*p], phase[2*p+1], skew[2*p], skew[2*p+1]));
    end

    // Where the framing is kept the partner's change must leave its stream
    // whole, so the receive skew is set now. The shifted lanes lose lock and
    // relock on the old rate, and their ports are ACTIVE again before the
    // pass begins.
    if (keeps != 4'h0) begin
      for (int p = 0; p < PORTS; p++) begin
        if (keeps[p])
          receive_skew_set(p, rate[p], skew);
      end
      do begin
        @(negedge core_clk);
        driven = 1'b1;
        for (int g = 0; g < LANES; g++)
          driven &= !keeps[g/4] || lag_bits[g] == 0;
      end while (!driven);
      block_mark = drive_block;

      // Two windows of 64 blocks are enough to drop lock on a shifted stream
      do begin
        @(negedge core_clk);
        driven = 1'b1;
        for (int g = 0; g < LANES; g++)
          driven &= !keeps[g/4] || drive_block[g] >= block_mark[g] + 160;
      end while (!driven);
      for (int p = 0; p < PORTS; p++) begin
        if (keeps[p])
          wait_link_state(p, STATE_ACTIVE, 30, {what, ", receive skew set on the old rate"});
      end
    end

    // Sticky flags cleared ahead of the first command
    if (rate_skew_judged) begin
      for (int g = 0; g < LANES; g++)
        ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), keeps[g/4] ? STICKY_FLAGS : 32'h1 << LS_OVERFLOW);
    end

    if (start == START_FROM_DISABLED)
      disable_all(old_rate);
    if (start == START_AFTER_RESET) begin
      core_reset(CORE_RESET_MIN);
      for (int p = 0; p < PORTS; p++)
        ring_expect(port_hop(p), PREG_LINK_STATE, {28'h0, RATE_TB3_20G, STATE_DISABLED}, 32'h0000_000F,
                    {what, ", after the core reset"});
      sideband_speed_up();
    end

    // All but the last command are taken back at the partner's rate, and the
    // lanes relock and start again before the next one. Within about 70
    // cycles of each command a stopped lane that follows its partner's place
    // can fill its buffer, and each command is one more trial of that case.
    for (int t = 1; t < tries; t++) begin
      link_command(4'hF, CMD_ENABLE, rate, pattern);
      link_command(4'hF, CMD_ENABLE, old_rate, pattern);
      wait_core(800);
    end

    // Lock drop window. It opens after LINK_STATUS shows the lanes locked
    // and closes with a log count read at least one sideband frame after the
    // command acts, long after the rate epoch has dropped every lock, and
    // before any partner changes rate, so a drop in it comes from the command.
    drop_judged = rate_skew_judged && start == START_BY_CHANGE && keeps != 4'h0;
    if (drop_judged) begin
      locked_lanes(keeps, drop_lanes);
      for (int g = 0; g < LANES; g++) begin
        if (keeps[g/4] && !drop_lanes[g])
          note($sformatf("%s: %s is not locked before the command, its lock drop is not judged", what, lane_name(g)));
      end
      ring_read(TOP_HOP, TREG_LOG_DROPPED, value);
      drop_lost       = int'(value[15:0]);
      ring_read(TOP_HOP, TREG_LOG_COUNT, value);
      drop_first      = int'(value[15:0]);
      partner_soonest = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (keeps[p] && (partner_soonest == 0 || stale[p] < partner_soonest))
          partner_soonest = stale[p];
      end
    end

    // The command acts once its frame is in, one frame before the answer
    frame         = sb_frame(8'h00, SB_CMD_WRITE, SB_LINK_CONTROL, 4, 32'h0);
    command_cycle = core_cycle + longint'(sb_frame_ns(frame.size()) / core_period);
    if (start == START_BY_CHANGE) begin
      link_command(4'hF, CMD_ENABLE, rate, pattern);
    end else begin

      // While the link is down the partner moves to its rate 'lead' cycles
      // before the command acts, at one block index on all four lanes of its
      // port, and keeps its framing
      lead_most = 0;
      for (int p = 0; p < PORTS; p++) begin
        moved[p] = partner[p] != lane_rate[4*p];
        if (moved[p] && lead[p] > lead_most)
          lead_most = lead[p];
      end
      sent_cycle    = core_cycle + longint'(lead_most);
      command_cycle = command_cycle + longint'(lead_most);
      fork
        begin
          while (core_cycle < sent_cycle)
            @(negedge core_clk);
          link_command(4'hF, CMD_ENABLE, rate, pattern);
        end
        while (moved != 4'h0) begin
          for (int p = 0; p < PORTS; p++) begin
            if (moved[p] && core_cycle >= command_cycle - longint'(lead[p])) begin
              at_block = 0;
              for (int g = 4 * p; g < 4 * p + 4; g++) begin
                if (drive_block[g] > at_block)
                  at_block = drive_block[g];
              end
              for (int g = 4 * p; g < 4 * p + 4; g++)
                set_rate(g, partner[p], at_block + 2);
              moved[p] = 1'b0;
            end
          end
          @(negedge core_clk);
        end
      join
    end
    fork
      partner_rate_change(0, rate[0], command_cycle + longint'(stale[0]), skew, what, active_cycle[0]);
      partner_rate_change(1, rate[1], command_cycle + longint'(stale[1]), skew, what, active_cycle[1]);
      partner_rate_change(2, rate[2], command_cycle + longint'(stale[2]), skew, what, active_cycle[2]);
      partner_rate_change(3, rate[3], command_cycle + longint'(stale[3]), skew, what, active_cycle[3]);
      if (drop_judged) begin
        ring_read(TOP_HOP, TREG_LOG_DROPPED, drop_count);
        drop_lost = (int'(drop_count[15:0]) - drop_lost) & 16'hFFFF;
        ring_read(TOP_HOP, TREG_LOG_COUNT, drop_count);
        if (core_cycle >= command_cycle + longint'(partner_soonest))
          fail($sformatf("%s: the lock drop window closes %0d cycles after the command, at or after a partner's change",
                         what, core_cycle - command_cycle));
        drop_last = int'(drop_count[15:0]);
        lock_drops_logged(drop_first, drop_last, drop_lost, drop_lanes, what);
      end
    join
    last_active = active_cycle[0];
    for (int p = 1; p < PORTS; p++) begin
      if (active_cycle[p] > last_active)
        last_active = active_cycle[p];
    end
    note($sformatf("%s: every port ACTIVE %0d cycles after the command", what, last_active - command_cycle));

    // Monitors and skew from blocks of the new rate
    while (core_cycle < last_active + longint'(settle / 2))
      @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (keeps[p])
        note($sformatf("%s: port %0d lanes forward from blocks %s, %s, %s and %s, the new rate from block %0d", what, p,
                       mon_synced[4*p] ? $sformatf("%0d", mon_sync_index[4*p]) : "none yet",
                       mon_synced[4*p+1] ? $sformatf("%0d", mon_sync_index[4*p+1]) : "none yet",
                       mon_synced[4*p+2] ? $sformatf("%0d", mon_sync_index[4*p+2]) : "none yet",
                       mon_synced[4*p+3] ? $sformatf("%0d", mon_sync_index[4*p+3]) : "none yet", fresh_index[4*p]));
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      skew_have[d]      = 1'b0;
      skew_known[d]     = 1'b0;
      samples_before[d] = skew_samples[d];
    end
    clear_counts();
    for (int d = 0; d < DIRECTIONS; d++)
      skew_relaxed[d] = !rate_skew_judged;
    monitors_start(16'hFFFF, MON_FORWARD);
    wait_synced(16'hFFFF, 3000.0, what);
    cadence_watch(4'hF, 1'b1);
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (rate_skew_judged)
        skew_restored(d, samples_before[d], what);
      else
        skew_noted(d, samples_before[d], what);
    end
    if (rate_skew_judged) begin
      for (int g = 0; g < LANES; g++) begin
        if (!keeps[g/4])
          continue;
        ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
        if ((value & STICKY_FLAGS) != 0)
          fail($sformatf("%s: %s LANE_STATUS %h shows an overflow or underrun between the first command and its forwarding",
                         what, lane_name(g), value));
      end
    end

    // Watched window
    while (core_cycle < last_active + longint'(settle))
      @(negedge core_clk);
    for (int g = 0; g < LANES; g++)
      ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), STICKY_FLAGS | (32'h1 << LS_MIN_COUNT));
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    first = int'(value[15:0]);
    ring_read(TOP_HOP, TREG_TIMESTAMP, stamp_first);
    blocks_before = mon_data_blocks;
    syncs_before  = mon_syncs;
    window_start  = $realtime;
    fill_watch(16'hFFFF, window_start + real'(watch) * core_period, what);
    while ($realtime < window_start + real'(watch) * core_period)
      @(negedge core_clk);
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    last = int'(value[15:0]);
    ring_read(TOP_HOP, TREG_TIMESTAMP, stamp_last);

    // Every lane forwarded through the window without losing its stream
    for (int g = 0; g < LANES; g++) begin
      expected = real'(watch) * real'(cadence_num(lane_rate[g])) / real'(cadence_den(lane_rate[g])) * 20.0 /
                 real'(block_bits(lane_rate[g]));
      if (real'(mon_data_blocks[g] - blocks_before[g]) < 0.8 * expected)
        fail($sformatf("%s: %s forwarded %0d data blocks in %0d cycles from cycle %0d, about %0.0f expected", what,
                       lane_name(g), mon_data_blocks[g] - blocks_before[g], watch, core_cycle - longint'(watch),
                       expected));
      else if (!mon_synced[g] || mon_syncs[g] != syncs_before[g])
        fail($sformatf("%s: %s lost its stream in %0d cycles from cycle %0d", what, lane_name(g), watch,
                       core_cycle - longint'(watch)));
    end
    no_buffer_events_logged(first, last, stamp_first, stamp_last, 8, what);
    for (int g = 0; g < LANES; g++)
      expect_lane_status(g, 1'b1, 1'b1, what);
    for (int p = 0; p < PORTS; p++)
      expect_link_state(p, STATE_ACTIVE, what);
    report_lanes();
  endtask

  // Rate changes between the framings, from the 10 Gb/s rates to 20.0 Gb/s
  // and back, with each port's partner on the old rate for 1,000 to 1,600
  // and 1,000 to 3,500 cycles. Offsets within 100 ppm, receive skews within
  // 40 bits and SKIP sets of 3 or 4 blocks follow from +seed=N. The phase of
  // lane 1's receive clock on the old rate takes one eighth of the period in
  // each direction, so that every run has directions in which the core
  // samples lane 1 one symbol late. The way to 20.0 Gb/s also gives the link
  // at rate 1 that the way back starts from, and the way back is tried three
  // times.
  task automatic late_partner_rate_changes();
    logic [1:0] rate     [PORTS];
    logic [1:0] old_rate [PORTS];
    int         lead     [PORTS] = '{default: 0};
    int         stale    [PORTS];
    real        ppm      [DIRECTIONS];
    real        phase    [DIRECTIONS];
    int         skew     [DIRECTIONS];
    int         turn;
    for (int g = 0; g < LANES; g++)
      skip_length[g] = 3 + int'(draw(24, g, 2));
    for (int pass = 0; pass < 2; pass++) begin
      turn = int'(draw(25, pass, 8));
      for (int p = 0; p < PORTS; p++) begin
        old_rate[p] = lane_rate[4*p];
        rate[p]     = pass == 0 ? RATE_GEN3_20G : ((p + turn) % 2 == 0 ? RATE_GEN2_10G : RATE_TB3_10G);
        stale[p]    = pass == 0 ? 1000 + 150 * ((p + turn) % 4) + int'(draw(26, p, 150)) :
                                  1000 + 625 * ((p + turn) % 4) + int'(draw(26, 4 + p, 625));
      end
      for (int d = 0; d < DIRECTIONS; d++) begin
        ppm[d]   = (d % 2 == 0 ? 1.0 : -1.0) * real'(draw(27, 8 * pass + d, 101));
        phase[d] = (real'((d + turn) % 8) + real'(draw(29, 8 * pass + d, 1000)) / 1000.0) / 8.0;
        skew[d]  = int'(draw(28, 8 * pass + d, 81)) - 40;
      end
      if (pass == 0)
        rate_change_pass(rate, old_rate, lead, stale, ppm, phase, skew, 1, 1000, 1500, START_BY_CHANGE,
                         "rate change to 20.0 Gb/s, partner late");
      else
        rate_change_pass(rate, old_rate, lead, stale, ppm, phase, skew, 3, 4000, 5000, START_BY_CHANGE,
                         "rate change from 20.0 Gb/s, partner late");
    end
  endtask

  // Rate changes and link enables within 64b/66b, with each port's partner
  // on another rate of that framing for 1,000 to 3,500 cycles. The old
  // stream's headers are valid at the new rate, so block lock can lock to it,
  // and both reads of a direction must wait until the written symbols follow
  // the new rate's cadence. The changes go from the 10 Gb/s rates to
  // 20.625 Gb/s, back to 10.3125 or 10.0 Gb/s, chosen per port by the seed,
  // and from each 10 Gb/s rate to the other. Offsets, phases, skews and
  // delays are drawn as in the changes between the framings.
  //
  // LINK_ENABLE from DISABLED then selects 20.625 Gb/s on two ports whose
  // partners stay at 10 Gb/s. The other two keep the link's rate, and their
  // partners move to 20.625 Gb/s while the link is down, 100 to 2,500 cycles
  // before the command acts on port 0 or 1 and 100 to 1,000 cycles before
  // it on port 2 or 3, less than one of the 1,088-cycle windows in which the
  // written symbols are counted at 10 Gb/s. After a core reset, which leaves
  // rate 0, LINK_ENABLE selects rate 0 beside the 10 Gb/s partners. Of the
  // 20.625 Gb/s partners, the one on port 0 or 1 stays there while a 10 Gb/s
  // rate is selected, and the other moves to 10 Gb/s 100 to 1,000 cycles
  // before LINK_ENABLE selects rate 0.
  task automatic late_partner_same_framing();
    logic [1:0] rate    [PORTS];
    logic [1:0] partner [PORTS];
    int         lead    [PORTS];
    int         stale   [PORTS];
    real        ppm     [DIRECTIONS];
    real        phase   [DIRECTIONS];
    int         skew    [DIRECTIONS];
    int         turn;
    int         start;
    string      what;
    for (int pass = 0; pass < 5; pass++) begin
      turn = int'(draw(30, pass, 8));
      for (int p = 0; p < PORTS; p++) begin
        partner[p] = lane_rate[4*p];
        lead[p]    = p < 2 ? 100 + int'(draw(35, 4 * pass + p, 2401)) : 100 + int'(draw(35, 4 * pass + p, 901));
        case (pass)
          0:       rate[p] = RATE_TB3_20G;
          1:       rate[p] = (p + turn) % 2 == 0 ? RATE_TB3_10G : RATE_GEN2_10G;
          2:       rate[p] = partner[p] == RATE_TB3_10G ? RATE_GEN2_10G : RATE_TB3_10G;
          3: begin
            rate[p] = (p + turn) % 2 == 0 ? partner[p] : RATE_TB3_20G;
            if ((p + turn) % 2 == 0)
              partner[p] = RATE_TB3_20G;
          end
          default: begin
            rate[p] = RATE_TB3_20G;
            if (partner[p] == RATE_TB3_20G && p < 2)
              rate[p] = (p + turn) % 2 == 0 ? RATE_GEN2_10G : RATE_TB3_10G;
            else if (partner[p] == RATE_TB3_20G)
              partner[p] = (p + turn) % 2 == 0 ? RATE_GEN2_10G : RATE_TB3_10G;
          end
        endcase
        stale[p] = 1000 + 625 * ((p + turn) % 4) + int'(draw(31, 4 * pass + p, 625));
      end
      for (int d = 0; d < DIRECTIONS; d++) begin
        ppm[d]   = (d % 2 == 0 ? 1.0 : -1.0) * real'(draw(32, 8 * pass + d, 101));
        phase[d] = (real'((d + turn) % 8) + real'(draw(33, 8 * pass + d, 1000)) / 1000.0) / 8.0;
        skew[d]  = int'(draw(34, 8 * pass + d, 81)) - 40;
      end
      case (pass)
        0: begin
          start = START_BY_CHANGE;
          what  = "rate change to 20.625 Gb/s, partner late";
        end
        1: begin
          start = START_BY_CHANGE;
          what  = "rate change from 20.625 Gb/s, partner late";
        end
        2: begin
          start = START_BY_CHANGE;
          what  = "rate change within 10 Gb/s, partner late";
        end
        3: begin
          start = START_FROM_DISABLED;
          what  = "enable from DISABLED, partner on another rate";
        end
        default: begin
          start = START_AFTER_RESET;
          what  = "enable after a core reset, partner on another rate";
        end
      endcase
      rate_change_pass(rate, partner, lead, stale, ppm, phase, skew, 1, 4000, 2000, start, what);
    end
    lock_drops_shown("rate changes within 64b/66b");
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic wait_link_state(input int port, input logic [1:0] state, input int tries, input string what);
    logic [31:0] value;
    for (int t = 0; t < tries; t++) begin
      ring_read(port_hop(port), PREG_LINK_STATE, value);
      if (value[1:0] == state)
        return;
      #(200.0);
    end
    fail($sformatf("%s: port %0d stays in link state %0d, expected %0d", what, port, value[1:0], state));
  endtask

  // After a receive reset of one lane its partner keeps forwarding, and the lane
  // comes back without stale data and with no added skew
  task automatic lane_restart(input int lane, input real length_ns, input bit read_status, input string what);
    int direction;
    int syncs_partner;
    int samples_before;
    direction      = lane / 2;
    samples_before = skew_samples[direction];
    syncs_partner  = mon_syncs[lane ^ 1];
    skew_relaxed[direction] = 1'b1;
    mon_mode[lane] = MON_OFF;
    fork
      rx_reset(16'h1 << lane, length_ns);
      if (read_status) begin
        #(60.0);
        expect_lane_status(lane, 1'b0, 1'b0, {what, ", lane in reset"});
      end
    join
    monitor_restart(lane, MON_FORWARD, fresh_index[lane]);
    wait_synced(16'h1 << lane, 4000.0, what);
    wait_link_state(lane / 4, STATE_ACTIVE, 8, what);
    #(1500.0);
    skew_restored(direction, samples_before, what);
    if (mon_syncs[lane ^ 1] != syncs_partner)
      fail($sformatf("%s: partner lane %s lost its stream", what, lane_name(lane ^ 1)));
  endtask

  // Receive resets of several lanes at once, never both lanes of a direction.
  // Lanes in 'unpaired' must come back without a pair.
  task automatic lanes_restart(input logic [15:0] lanes, input real length_ns, input string what,
                               input logic [15:0] unpaired = 16'h0000);
    int samples_before [DIRECTIONS];
    int syncs          [LANES];
    int first;
    bit busy;
    syncs = mon_syncs;
    first = -1;

    // A monitor switched off inside a SKIP set would drop that set's
    // adjustment, which SKIP_COUNT has already counted at the pass
    do begin
      busy = 1'b0;
      for (int g = 0; g < LANES; g++)
        busy |= lanes[g] && mon_mode[g] != MON_OFF && mon_in_set[g];
      if (busy)
        #(1.0);
    end while (busy);
    for (int g = LANES - 1; g >= 0; g--) begin
      if (lanes[g]) begin
        first                 = g;
        mon_mode[g]           = MON_OFF;
        samples_before[g / 2] = skew_samples[g / 2];
        skew_relaxed[g / 2]   = 1'b1;
      end
    end
    fork
      rx_reset(lanes, length_ns);
      begin
        #(60.0);
        expect_lane_status(first, 1'b0, 1'b0, {what, ", lane in reset"});
      end
    join
    monitors_start(lanes, MON_FORWARD);
    wait_synced(lanes, 4000.0, what);
    for (int p = 0; p < PORTS; p++) begin
      if (lanes[4*p +: 4] != 4'h0)
        wait_link_state(p, STATE_ACTIVE, 8, what);
    end
    #(500.0);
    for (int g = 0; g < LANES; g++) begin
      if (!lanes[g])
        continue;
      skew_restored(g / 2, samples_before[g / 2], what);
      if (!lanes[g ^ 1] && mon_syncs[g ^ 1] != syncs[g ^ 1])
        fail($sformatf("%s: partner lane %s lost its stream", what, lane_name(g ^ 1)));
    end

    // A restart starts its read at EB_START, so it raises no sticky flag
    for (int g = 0; g < LANES; g++) begin
      if (lanes[g])
        expect_lane_status(g, 1'b1, !unpaired[g], what);
    end
  endtask

  task automatic run_resets_alone();
    logic [31:0] value;
    int          syncs [LANES];
    ring_period = 2.5;
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, RATE_TB3_20G, p % 2 == 0 ? 2000.0 : -2000.0, p % 2 == 0 ? -2000.0 : 2000.0);
    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, "reset alone");
    cadence_watch(4'hF, 1'b1);

    // Receive reset of one lane in every direction, first the even lanes and
    // then the odd ones
    note("receive reset of lane 0 of every direction");
    lanes_restart(16'h5555, 1000.0, "receive reset alone");
    expect_lane_status(0, 1'b1, 1'b1, "after receive reset");
    expect_lane_status(1, 1'b1, 1'b1, "partner after receive reset");
    note("receive reset of lane 1 of every direction");
    lanes_restart(16'hAAAA, 300.0, "receive reset alone");
    for (int g = 0; g < LANES; g += 5)
      expect_lane_status(g, 1'b1, 1'b1, "after receive reset");

    // Ring reset with a frame in flight, then a frame in the first cycle after it
    note("ring reset alone");
    syncs = mon_syncs;
    ring_write(port_hop(0), PREG_SCRATCH, 32'h1111_0001);
    ring_write(TOP_HOP, TREG_SCRATCH, 32'h2222_0002);
    ring_write(TOP_HOP, TREG_SCRATCH, 32'h2222_0003);
    ring_gap_allowed = 1'b1;
    fork
      ring_send(ring_request(8'(port_hop(0)), RING_CMD_WRITE, PREG_SCRATCH, 32'h1111_0004));
      begin
        wait_ring(20);
        ring_rst_n = 1'b0;
        #(200.3);
        ring_rst_n = 1'b1;
        repeat (3)
          @(posedge ring_clk);
        ring_read(port_hop(0), PREG_SCRATCH, value);
        if (value != 32'h1111_0001 && value != 32'h1111_0004)
          fail($sformatf("ring reset: partition SCRATCH reads %h", value));
      end
    join
    ring_gap_allowed = 1'b0;
    ring_expect(TOP_HOP, TREG_SCRATCH, 32'h2222_0003, '1, "top SCRATCH after ring reset");
    ring_write(port_hop(0), PREG_SCRATCH, 32'h1111_0005);
    ring_expect(port_hop(0), PREG_SCRATCH, 32'h1111_0005, '1, "partition SCRATCH after ring reset");
    expect_link_state(0, STATE_ACTIVE, "after ring reset");
    for (int g = 0; g < LANES; g++) begin
      if (mon_syncs[g] != syncs[g] || !mon_synced[g])
        fail($sformatf("ring reset: %s lost its stream", lane_name(g)));
    end

    // Core reset, with a frame to a held node answered and registers restarted
    note("core reset alone");
    ring_write(TOP_HOP, TREG_SCRATCH, 32'h3333_0001);
    ring_write(port_hop(0), PREG_SCRATCH, 32'h3333_0002);
    fork
      core_reset(900.0);
      begin
        wait_core(20);
        ring_expect_status(port_hop(0), RING_CMD_READ, PREG_ID, RING_ERR_RESET, "partition in core reset");
      end
    join
    ring_expect(TOP_HOP, TREG_SCRATCH, 32'h0, '1, "top SCRATCH after core reset");
    ring_expect(TOP_HOP, TREG_SB_DIVISOR, {16'h0, SB_DIVISOR_DEFAULT}, '1, "SB_DIVISOR after core reset");
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    if (value[15:0] > 16'd16)
      fail($sformatf("LOG_COUNT %0d after a core reset, with only lock events possible", value[15:0]));
    ring_expect(port_hop(0), PREG_SCRATCH, 32'h0, '1, "partition SCRATCH after core reset");
    ring_expect(port_hop(0), PREG_LINK_STATE, {30'h0, STATE_DISABLED}, 32'h3, "link state after core reset");
    ring_expect(port_hop(0), PREG_EB_THRESH, EB_THRESH_DEFAULT, '1, "EB_THRESH after core reset");

    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, "after core reset");
    cadence_watch(4'hF, 1'b1);
    wait_link_state(0, STATE_ACTIVE, 8, "after core reset");
    expect_link_state(0, STATE_ACTIVE, "after core reset");
    report_lanes();

    note("receive resets released for a counted number of edges");
    release_counted(24, "24 edges after a receive reset");
    release_counted(25, "25 edges after a receive reset");

    note("rx_valid gaps across rate-window ends");
    window_gaps();

    note("receive pauses long after lock");
    receive_pauses();

    note("single-lane restarts beside partners that insert");
    slow_partner_restarts();
  endtask

  // Every lane's clock stops at the same rising edge after its reset pin rose.
  // The write side takes its first symbol at the fourth edge, and the fill stays
  // below EB_START, so the read side does not start and every lane must show
  // the same fill. The two counts differ in parity, so that a lane taking one
  // symbol more or less is a whole word apart in one of them.
  task automatic release_counted(input int edges, input string what);
    logic [31:0] value;
    int          fill [LANES];
    bit          stopped;
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    for (int g = 0; g < LANES; g++) begin
      mon_mode[g]         = MON_OFF;
      rx_clock_stopped[g] = 1'b0;
      rx_stop_after[g]    = edges;
      rx_rst_n[g]         = 1'b0;
    end
    #(100.0);
    rx_release(16'hFFFF);
    lanes_restarted(16'hFFFF);
    do begin
      #(10.0);
      stopped = 1'b1;
      foreach (rx_clock_stopped[g])
        stopped = stopped && rx_clock_stopped[g];
    end while (!stopped);
    wait_core(20);

    for (int g = 0; g < LANES; g++) begin
      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
      fill[g] = int'(value[15:8]);
      if (value[LS_LOCKED] || (value & STICKY_FLAGS) != 0)
        fail($sformatf("%s: %s LANE_STATUS %h", what, lane_name(g), value));
      if (fill[g] == 0 || fill[g] >= int'(EB_START_DEFAULT) || fill[g] > edges)
        fail($sformatf("%s: %s fill %0d", what, lane_name(g), fill[g]));
      else if (fill[g] != fill[0])
        fail($sformatf("%s: %s fill %0d, %s fill %0d", what, lane_name(g), fill[g], lane_name(0), fill[0]));
    end
    note($sformatf("%s: fill %0d on every lane", what, fill[0]));

    for (int g = 0; g < LANES; g++) begin
      rx_stop_after[g]    = 0;
      rx_clock_stopped[g] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Receive pauses long after lock
  // ---------------------------------------------------------------------------

  // A pause of 64 receive cycles outlasts the buffered symbols and the RAB, so
  // every paused lane underruns. The rate check leaves the pause out of its
  // window, so the lane stays locked and its lock point stays where the first
  // matching window after LINK_ENABLE set it.
  //
  // The next pause of a lane comes 2,080 valid cycles later, so the read
  // stops 1,040 words after the one before, 16 words further round the
  // 64-word ring of the lock point. Four pauses stop the read a quarter of the
  // ring apart relative to the lock point, wherever it lies. Two of them stop
  // in the half before it, one at least 17 words in, and a read that followed
  // the write pointer from there to the lock point would lose 680 bits or
  // more. The first pause comes 200 to 270 cycles after both lanes of the
  // direction forward, when the lock point is old.
  localparam int PAUSES        = 4;
  localparam int PAUSE_CYCLES  = 64;
  localparam int PAUSE_SPACING = 2080;
  localparam int PAUSE_LAG     = 4;
  localparam int PAUSE_FIRST   = 200;
  localparam int PAUSE_TIMEOUT = 2000;

  // Beside a forwarding partner the restart must not meet a SKIP set on the
  // partner, which would leave it unsteady. The partner's head then stands
  // about 19 blocks (64 symbols) past the block at which this lane paused,
  // and it moves 26 blocks through the SKIP interval from one pause to the
  // next. A first pause at block 38 to 42 of the interval keeps the head 9 to
  // 43 blocks into the interval at all four restarts.
  localparam int PAUSE_SET_BLOCK = 38;

  // The written stream ends up to 41 bits before the pause, because block
  // lock passes a symbol on only when the next one arrives, the packer holds
  // half a word and the slip of block lock holds a bit. The stopped read
  // holds every word written before the pause, so the read resumes at most
  // 41 bits before the pause. The bits lost at the underrun lie before that
  // point, and a block cut there or a SKIP set behind it only moves the first
  // whole data block on. A lane beside a forwarding partner resumes where its
  // target first meets the stopped read, up to two symbols into the word, or
  // one word later if the first chunk would not be whole, so at most 60 bits
  // after the pause. Lane 1 of a direction that paused whole starts once
  // lane 0 is steady, and loses what lane 0 sends until then. That is 4
  // cycles while the RAB fills, a SKIP set of 3 blocks and 15 cycles after
  // it, 5 cycles of head lookahead and 2 register stages, about 36 cycles or
  // 720 bits.
  localparam int RESUME_EARLY_BITS   = 41;
  localparam int RESUME_LATE_RUNNING = 60;
  localparam int RESUME_LATE_BESIDE  = 720;

  // A lane restarts once it holds again EB_START symbols, or its partner's
  // delay, at most EB_HIGH in the buffer and 4 symbols in the RAB. Symbols
  // reach the buffer about 6 receive cycles after the pin, the write pointer
  // crosses in 4 stages, the fill register, the start and the first read
  // take 3 cycles, and the read reaches the pin within 7 more.
  localparam int RESTART_CYCLES = 20;

  localparam int PAUSE_AT_START       = 0;
  localparam int PAUSE_BESIDE_PAUSED  = 1;
  localparam int PAUSE_BESIDE_RUNNING = 2;

  longint resume_lost_low    [3] = '{default: 64'sh7FFF_FFFF};
  longint resume_lost_high   [3] = '{default: -64'sh7FFF_FFFF};
  longint resume_cycles_low  [3] = '{default: 64'sh7FFF_FFFF};
  longint resume_cycles_high [3] = '{default: -64'sh7FFF_FFFF};
  longint resume_margin_low  [3] = '{default: 64'sh7FFF_FFFF};

  // Stream bit at which data block 'index' of a lane starts, or -1
  function automatic longint data_position(int lane, int unsigned index);
    int slot;
    slot = int'(index % SKEW_SLOTS);
    if (!input_valid[lane][slot] || input_index[lane][slot] != index)
      return -1;
    return input_position[lane][slot];
  endfunction

  // The first data block found after a pause starts at or after the
  // earliest resume point, and no data block before it starts at or after
  // the latest one ('late' bits after the pause). It is whole at the pin
  // within 'hold' symbols at the receive rate after the pause, the start
  // latency and the time to send the stream from the earliest resume point
  // to the end of the first data block after the latest one.
  function automatic void resume_check(int lane, int kind, int late, real hold, longint end_cycle,
                                       longint sync_cycle, string what);
    int unsigned found;
    int unsigned earlier;
    int unsigned limit;
    longint      position;
    longint      early_bit;
    longint      late_bit;
    longint      last_bit;
    longint      bound;
    logic [1:0]  rate;
    rate      = lane_rate[lane];
    found     = mon_sync_index[lane];
    position  = data_position(lane, found);
    early_bit = pause_bits[lane] - RESUME_EARLY_BITS;
    late_bit  = pause_bits[lane] + late;
    if (position < 0) begin
      fail($sformatf("%s: %s resumed at block %0d, which has left the records", what, lane_name(lane), found));
      return;
    end
    if (position < early_bit)
      fail($sformatf("%s: %s resumed at data block %0d, %0d bits before the pause at bit %0d", what,
                     lane_name(lane), found, pause_bits[lane] - position, pause_bits[lane]));

    earlier = found - 1;
    while (earlier + 40 > found && data_position(lane, earlier) < 0)
      earlier--;
    if (data_position(lane, earlier) >= late_bit)
      fail($sformatf("%s: %s skipped data block %0d at %0d bits after the pause at bit %0d and resumed at block %0d, %0d bits after it (at most %0d allowed)",
                     what, lane_name(lane), earlier, data_position(lane, earlier) - pause_bits[lane],
                     pause_bits[lane], found, position - pause_bits[lane], late));

    limit = found > 40 ? found - 40 : 0;
    while (limit < found + 40 && data_position(lane, limit) < late_bit)
      limit++;
    last_bit = data_position(lane, limit) + longint'(block_bits(rate));
    bound    = longint'($ceil(hold * rx_period_actual_ns(lane) / core_period)) + RESTART_CYCLES +
               longint'($ceil(real'(last_bit - early_bit) / 20.0 * real'(cadence_den(rate)) /
                              real'(cadence_num(rate))));
    if (sync_cycle - end_cycle > bound)
      fail($sformatf("%s: %s sent its first data block whole %0d cycles after the pause, at most %0d allowed",
                     what, lane_name(lane), sync_cycle - end_cycle, bound));
    note($sformatf("%s: %s stopped at bit %0d, first data block %0d at %0d bits, whole after %0d cycles (bound %0d)",
                   what, lane_name(lane), pause_bits[lane], found, position - pause_bits[lane],
                   sync_cycle - end_cycle, bound));

    if (position - pause_bits[lane] < resume_lost_low[kind])
      resume_lost_low[kind] = position - pause_bits[lane];
    if (position - pause_bits[lane] > resume_lost_high[kind])
      resume_lost_high[kind] = position - pause_bits[lane];
    if (sync_cycle - end_cycle < resume_cycles_low[kind])
      resume_cycles_low[kind] = sync_cycle - end_cycle;
    if (sync_cycle - end_cycle > resume_cycles_high[kind])
      resume_cycles_high[kind] = sync_cycle - end_cycle;
    if (bound - (sync_cycle - end_cycle) < resume_margin_low[kind])
      resume_margin_low[kind] = bound - (sync_cycle - end_cycle);
  endfunction

  // A paused lane stays locked, shows the underrun and no overflow, and a
  // write of 1 clears the underrun flag. 'again' reads it back.
  task automatic pause_flags(input int lane, input bit again, input string what);
    logic [31:0] value;
    ring_read(port_hop(lane / 4), PREG_LANE_STATUS + 8'(lane % 4), value);
    if (!value[LS_LOCKED] || value[LS_OVERFLOW] || !value[LS_UNDERRUN])
      fail($sformatf("%s: %s LANE_STATUS %h, expected locked with the underrun flag and no overflow", what,
                     lane_name(lane), value));
    ring_write(port_hop(lane / 4), PREG_LANE_STATUS + 8'(lane % 4), 32'h1 << LS_UNDERRUN);
    if (again) begin
      ring_read(port_hop(lane / 4), PREG_LANE_STATUS + 8'(lane % 4), value);
      if (!value[LS_LOCKED] || (value & STICKY_FLAGS) != 0)
        fail($sformatf("%s: %s LANE_STATUS %h after a write of 1 to the underrun flag", what, lane_name(lane),
                       value));
    end
  endtask

  // Pauses of one direction, of both lanes or of 'lane' beside its partner.
  // The flags of lane 1 of a whole direction are read once at the end, so
  // that the ring checks end before the next pause.
  task automatic pause_direction(input int direction, input int lane, input bit both, input string what);
    int     lanes [2];
    int     count;
    int     partner;
    int     samples_before;
    int     partner_syncs;
    longint end_cycle  [2];
    longint sync_cycle [2];
    bit     restarted  [2];
    bit     waiting;
    longint start;
    longint at;
    string  name;
    count    = both ? 2 : 1;
    lanes[0] = both ? 2 * direction : lane;
    lanes[1] = 2 * direction + 1;
    partner  = lane ^ 1;

    // First start of each lane after LINK_ENABLE
    start = core_cycle;
    do begin
      @(negedge core_clk);
      waiting = 1'b0;
      for (int s = 0; s < count; s++)
        waiting |= mon_restart[lanes[s]] || !mon_synced[lanes[s]];
    end while (waiting && core_cycle < start + 4000);
    if (waiting) begin
      fail($sformatf("%s: direction %0d does not start after LINK_ENABLE", what, direction));
      return;
    end

    // First pause, moved on by +seed
    at = core_cycle + PAUSE_FIRST + 10 * draw(8 + direction, 1, 8);
    for (int s = 0; s < count; s++) begin
      pause_count[lanes[s]]   = 0;
      pause_cycles[lanes[s]]  = PAUSE_CYCLES;
      pause_spacing[lanes[s]] = PAUSE_SPACING;
      pause_lag[lanes[s]]     = PAUSE_LAG;
      pause_leader[lanes[s]]  = s == 0 ? -1 : lanes[0];
      pause_phase[lanes[s]]   = both ? -1 : PAUSE_SET_BLOCK + int'(draw(16 + direction, 0, 5));
      pause_at[lanes[s]]      = $realtime + real'(at - core_cycle) * core_period;
      pauses_left[lanes[s]]   = PAUSES;
    end

    for (int k = 0; k < PAUSES; k++) begin
      name = $sformatf("%s %0d", what, k + 1);
      while (pause_count[lanes[0]] <= k)
        @(negedge core_clk);
      samples_before          = skew_samples[direction];
      partner_syncs           = mon_syncs[partner];
      skew_relaxed[direction] = 1'b1;
      for (int s = 0; s < count; s++) begin
        mon_mode[lanes[s]] = MON_OFF;
        end_cycle[s]       = -1;
        sync_cycle[s]      = -1;
        restarted[s]       = 1'b0;
      end

      // A monitor looks for its stream again 8 cycles after the pause, when
      // the underrun has left the pin and the read has not yet restarted
      start = core_cycle;
      do begin
        @(negedge core_clk);
        waiting = 1'b0;
        for (int s = 0; s < count; s++) begin
          if (end_cycle[s] < 0 && pause_count[lanes[s]] > k && !pause_active[lanes[s]])
            end_cycle[s] = core_cycle;
          if (end_cycle[s] >= 0 && !restarted[s] && core_cycle >= end_cycle[s] + 8) begin
            monitor_restart(lanes[s], MON_FORWARD, fresh_index[lanes[s]]);
            restarted[s] = 1'b1;
          end
          if (restarted[s] && sync_cycle[s] < 0 && !mon_restart[lanes[s]] && mon_synced[lanes[s]])
            sync_cycle[s] = core_cycle;
          waiting |= sync_cycle[s] < 0;
        end
      end while (waiting && core_cycle < start + PAUSE_TIMEOUT);
      if (waiting) begin
        fail($sformatf("%s: %s does not forward again within %0d cycles", name, lane_name(lanes[0]),
                       PAUSE_TIMEOUT));
        return;
      end

      if (both) begin
        resume_check(lanes[0], PAUSE_AT_START, 0, real'(EB_START_DEFAULT), end_cycle[0], sync_cycle[0], name);
        resume_check(lanes[1], PAUSE_BESIDE_PAUSED, RESUME_LATE_BESIDE, real'(EB_START_DEFAULT) + 4.0,
                     end_cycle[1], sync_cycle[1], name);
      end else begin
        resume_check(lane, PAUSE_BESIDE_RUNNING, RESUME_LATE_RUNNING, real'(EB_HIGH_DEFAULT) + 4.0,
                     end_cycle[0], sync_cycle[0], name);
      end
      #(300.0);
      skew_restored(direction, samples_before, name);
      if (!both && mon_syncs[partner] != partner_syncs)
        fail($sformatf("%s: partner lane %s lost its stream", name, lane_name(partner)));
      pause_flags(lanes[0], k == PAUSES - 1, name);
      if (pause_count[lanes[0]] > k + 1)
        fail($sformatf("%s: the checks of direction %0d outlast the pause spacing", name, direction));
    end
    if (both)
      pause_flags(lanes[1], 1'b1, what);
  endtask

  // Port 0 pauses both lanes of its down direction together, lane 1 a few
  // cycles after lane 0 so that lane 0 reaches EB_START first. Port 3 pauses
  // one lane while its partner forwards, lane 0 down and lane 1 up. The other
  // lanes forward undisturbed. LINK_ENABLE gives every lane a fresh lock point.
  task automatic receive_pauses();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, RATE_TB3_20G, 100.0, -100.0);
    for (int d = 0; d < DIRECTIONS; d++) begin
      skew_have[d]    = 1'b0;
      skew_known[d]   = 1'b0;
      skew_relaxed[d] = 1'b0;
    end
    link_enable(4'hF);
    #(100.0);
    monitors_start(16'hFFFF, MON_FORWARD);
    fork
      pause_direction(0, 0, 1'b1, "receive pause of both lanes");
      pause_direction(6, 12, 1'b0, "receive pause beside the partner");
      pause_direction(7, 15, 1'b0, "receive pause beside the partner");
      begin
        wait_synced(16'hFFFF, 5000.0, "receive pauses");
        cadence_watch(4'hF, 1'b1);
      end
    join

    // The partners that forwarded saw no underrun or overflow
    for (int g = 13; g < 15; g++) begin
      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
      if (!value[LS_LOCKED] || (value & STICKY_FLAGS) != 0)
        fail($sformatf("receive pauses: partner %s LANE_STATUS %h", lane_name(g), value));
    end

    // The partners then pause as long as their lanes did in all, so that the
    // next phase finds the receive skews of port 3 as they were
    for (int g = 13; g < 15; g++) begin
      mon_mode[g]         = MON_OFF;
      pause_count[g]      = 0;
      pause_cycles[g]     = PAUSES * PAUSE_CYCLES;
      pause_leader[g]     = -1;
      pause_phase[g]      = -1;
      pause_at[g]         = $realtime;
      pauses_left[g]      = 1;
      skew_relaxed[g / 2] = 1'b1;
    end
    while (pause_count[13] == 0 || pause_count[14] == 0 || pause_active[13] || pause_active[14])
      @(negedge core_clk);
    note($sformatf("receive pauses: first data block %0d to %0d bits from the pause at EB_START, %0d to %0d beside the paused lane 0, %0d to %0d beside a forwarding partner",
                   resume_lost_low[PAUSE_AT_START], resume_lost_high[PAUSE_AT_START],
                   resume_lost_low[PAUSE_BESIDE_PAUSED], resume_lost_high[PAUSE_BESIDE_PAUSED],
                   resume_lost_low[PAUSE_BESIDE_RUNNING], resume_lost_high[PAUSE_BESIDE_RUNNING]));
    note($sformatf("receive pauses: whole after %0d to %0d, %0d to %0d and %0d to %0d cycles, least margins %0d, %0d and %0d cycles",
                   resume_cycles_low[PAUSE_AT_START], resume_cycles_high[PAUSE_AT_START],
                   resume_cycles_low[PAUSE_BESIDE_PAUSED], resume_cycles_high[PAUSE_BESIDE_PAUSED],
                   resume_cycles_low[PAUSE_BESIDE_RUNNING], resume_cycles_high[PAUSE_BESIDE_RUNNING],
                   resume_margin_low[PAUSE_AT_START], resume_margin_low[PAUSE_BESIDE_PAUSED],
                   resume_margin_low[PAUSE_BESIDE_RUNNING]));
  endtask

  // ---------------------------------------------------------------------------
  // rx_valid gaps across rate-window ends
  // ---------------------------------------------------------------------------

  // Port 0 runs at 20.625 Gb/s (64b/66b), port 1 at 20.0 Gb/s (128b/132b),
  // port 2 at 10.3125 Gb/s and port 3 at 10.0 Gb/s, all within 100 ppm. Both
  // lanes of every down direction pause together, lane 1 four receive cycles
  // after lane 0, and one lane of every up direction pauses beside its
  // forwarding partner.
  //
  // A gap of 66 receive cycles is 20 blocks at 64b/66b and 10 at 128b/132b.
  // A lane holds at most EB_HIGH + 6 stored symbols and 4 words between its
  // retire pointer and its head, 54 symbols, and sends them within 58 core
  // cycles at the 20 Gb/s rates and 115 at the 10 Gb/s rates. The gap lasts
  // 68 to 70 and 136 to 140 cycles, so every gap underruns the read before
  // the monitor is restarted 8 cycles after it.
  //
  // In one rate window a lane receives the symbols that its cadence sends,
  // 1,056 at rates 0 and 2 and 1,024 at rates 1 and 3. Each gap of a lane
  // starts 5/16 of that many receive cycles after the one before (330 or
  // 320), so its 16 gaps start at 16 phases of the window 1/16 apart,
  // wherever the windows lie. A gap and its restart span more than 100
  // receive cycles, more than 1/16 window, so window ends fall between a
  // gap's start and its restart on every lane, and every window holds three
  // or four gaps.
  localparam int GAPS        = 16;
  localparam int GAP_CYCLES  = 66;
  localparam int GAP_LAG     = 4;
  localparam int GAP_TIMEOUT = 3000;

  // The stream moves on by 264 symbols (80 blocks at 64b/66b) from one gap to
  // the next at rates 0 and 2, and by 254 (38.5 blocks at 128b/132b, 77 at
  // 64b/66b) at rates 1 and 3. SKIP sets come every 40, 38 and 77 blocks, so
  // a gap moves less than half a block through the SKIP interval from one
  // gap to the next, and 8 blocks at most over all of them.
  //
  // The read side passes a block up to 54 symbols after it arrived, 16.4
  // blocks at 64b/66b and 8.2 at 128b/132b. The first gap therefore starts
  // at block 22 of the interval at 64b/66b and 14 at 128b/132b, once the set
  // has passed the read. A set passed while the buffer drains would find the
  // fills of the two lanes apart, and fill matching would arm the partner,
  // which then stays unsteady until the next set. A lane resumes at most 12
  // blocks after the gap at 64b/66b and 8 at 128b/132b, before the next set,
  // so no paused lane stops or resumes inside a SKIP set either, where the
  // IDLE blocks sent in place of the gap would look like the received stream.
  function automatic int gap_set_block(int lane);
    return rate_is_gen3(lane_rate[lane]) ? 14 : 22;
  endfunction

  // Restart bounds, in core cycles from the first cycle with rx_valid at 1 to
  // the first restarted word at the pin. A symbol is written at most 6
  // receive cycles after the pin (receive register, block lock, packer and
  // RAM write). The fill and the symbol count see it 5 core cycles later, the
  // start takes one cycle, and the first read reaches the pin within
  // MAX_LATENCY and the cycle of tx_valid, 14 cycles in all.
  //
  // * Lane 0 beside its stopped partner starts when its fill reaches
  //   EB_START, after EB_START + 6 receive cycles and 14 cycles.
  // * A lane beside a forwarding partner starts when its target reaches its
  //   stopped read, that is once it has written after the gap the symbols
  //   that the partner holds, at most 54 as above, plus 6 receive cycles, 2
  //   register stages of the target and 14 cycles. The partner must be
  //   steady. An armed action keeps it unsteady until the next SKIP set has
  //   passed, one set spacing at most, and a set for 15 cycles after it, and
  //   the start then needs 7 cycles from its sample to the pin.
  // * Lane 1 beside the paused lane 0 starts once lane 0 has started and is
  //   steady, 4 cycles while its RAB fills and, where lane 0 meets a SKIP
  //   set, the set and 15 cycles after it, then 7 cycles from the sample to
  //   the pin.
  localparam int GAP_PIPELINE        = 14;
  localparam int GAP_WRITE_CYCLES    = 6;
  localparam int GAP_PARTNER_HOLDS   = 54;
  localparam int GAP_TARGET_STAGES   = 2;
  localparam int GAP_STEADY_CYCLES   = 15;
  localparam int GAP_SAMPLE_TO_PIN   = 7;
  localparam int GAP_RAB_PRIME       = 4;

  // The first restarted bit lies at most RESUME_EARLY_BITS before the first
  // bit received after the gap, and no bit received after the gap is lost
  // by lane 0 beside its stopped partner, whose read stays where it stopped.
  // A lane beside a forwarding partner can lose RESUME_LATE_RUNNING bits.
  // While it waits for a steady partner, its target moves on with the
  // partner's head, and the bits that the partner sends meanwhile are lost
  // as well, at most a SKIP set and GAP_UNSTEADY_CYCLES of slots. That is 4
  // cycles (the RAB of lane 0 filling, or the lead of a set's pass over its
  // transmission), 15 cycles after the set and 7 from the sample to the pin.
  // Lane 1 beside the paused lane 0 is allowed it at every restart, and a
  // lane beside a forwarding partner when a partner SKIP set is sent from
  // GAP_SET_BEFORE cycles before its restart to GAP_SET_AFTER after it.
  // At 100 ppm a forwarding partner stays inside the band and arms no
  // action of its own, and the phase checks that it makes no adjustment.
  localparam int GAP_UNSTEADY_CYCLES = GAP_RAB_PRIME + GAP_STEADY_CYCLES + GAP_SAMPLE_TO_PIN;
  localparam int GAP_SET_BEFORE      = GAP_STEADY_CYCLES + GAP_SAMPLE_TO_PIN + 4;
  localparam int GAP_SET_AFTER       = GAP_SAMPLE_TO_PIN + 4;

  longint gap_lost_low     [3][PORTS] = '{default: '{default: 64'sh7FFF_FFFF}};
  longint gap_lost_high    [3][PORTS] = '{default: '{default: -64'sh7FFF_FFFF}};
  longint gap_delay_low    [3][PORTS] = '{default: '{default: 64'sh7FFF_FFFF}};
  longint gap_delay_high   [3][PORTS] = '{default: '{default: -64'sh7FFF_FFFF}};
  longint gap_delay_margin [3][PORTS] = '{default: '{default: 64'sh7FFF_FFFF}};
  longint gap_lost_margin  [3][PORTS] = '{default: '{default: 64'sh7FFF_FFFF}};
  int     gap_set_near     [3][PORTS] = '{default: '{default: 0}};

  // Receive cycles from one gap start to the next
  function automatic int gap_period(int lane);
    int window;
    window = lane_gbps(lane_rate[lane]) < 15.0 ? 2176 : 1088;
    return 5 * (window * cadence_num(lane_rate[lane]) / cadence_den(lane_rate[lane])) / 16;
  endfunction

  function automatic longint gap_core_cycles(int lane, real receive_cycles);
    return longint'($ceil(receive_cycles * rx_period_actual_ns(lane) / core_period));
  endfunction

  function automatic real gap_bits_per_cycle(int lane);
    return 20.0 * real'(cadence_num(lane_rate[lane])) / real'(cadence_den(lane_rate[lane]));
  endfunction

  function automatic int gap_set_bits(int lane);
    return skip_length[lane] * block_bits(lane_rate[lane]);
  endfunction

  function automatic longint gap_set_cycles(int lane);
    return longint'($ceil(real'(gap_set_bits(lane)) / gap_bits_per_cycle(lane)));
  endfunction

  function automatic longint gap_bound(int lane, int kind);
    longint at_start;
    longint spacing;
    at_start = gap_core_cycles(lane, real'(EB_START_DEFAULT + GAP_WRITE_CYCLES)) + GAP_PIPELINE;
    spacing  = gap_core_cycles(lane, real'(skip_interval[lane] * block_bits(lane_rate[lane])) / 20.0);
    case (kind)
      PAUSE_AT_START:      return at_start;
      PAUSE_BESIDE_PAUSED: return at_start + GAP_RAB_PRIME + gap_set_cycles(lane) + GAP_STEADY_CYCLES +
                                  GAP_SAMPLE_TO_PIN;
      default:             return gap_core_cycles(lane, real'(GAP_PARTNER_HOLDS + GAP_WRITE_CYCLES)) +
                                  GAP_TARGET_STAGES + GAP_PIPELINE + spacing + GAP_STEADY_CYCLES +
                                  GAP_SAMPLE_TO_PIN;
    endcase
  endfunction

  function automatic longint gap_lost_most(int lane, int kind, bit set_near);
    longint unsteady;
    unsteady = gap_set_bits(lane) + longint'($ceil(real'(GAP_UNSTEADY_CYCLES) * gap_bits_per_cycle(lane)));
    case (kind)
      PAUSE_AT_START:      return 0;
      PAUSE_BESIDE_PAUSED: return RESUME_LATE_RUNNING + unsteady;
      default:             return RESUME_LATE_RUNNING + (set_near ? unsteady : 0);
    endcase
  endfunction

  // A SKIP set of the forwarding partner sent close to the restart at 'at'
  function automatic bit gap_partner_set(int partner, longint at);
    for (int s = 0; s < SET_SLOTS; s++) begin
      if (set_state[partner][s] != SET_FREE && set_load[partner][s] >= at - gap_set_cycles(partner) - GAP_SET_BEFORE &&
          set_load[partner][s] <= at + GAP_SET_AFTER)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The first restarted bit against the first bit received after the gap,
  // and the time from the end of the gap to the first restarted word
  function automatic void gap_judge(int lane, int kind, longint end_cycle, string what);
    int     port;
    longint first;
    longint at;
    longint lost;
    longint delay;
    longint most;
    longint bound;
    bit     near;
    port  = lane / 4;
    first = mon_resume_bit[lane];
    at    = mon_resume_cycle[lane];
    if (first < 0 || at < 0) begin
      fail($sformatf("%s: the first restarted word lies beyond the transmit log", what));
      return;
    end
    lost  = first - pause_bits[lane];
    delay = at - end_cycle;
    near  = kind == PAUSE_BESIDE_RUNNING && gap_partner_set(lane ^ 1, at);
    most  = gap_lost_most(lane, kind, near);
    bound = gap_bound(lane, kind);
    if (lost < -RESUME_EARLY_BITS)
      fail($sformatf("%s: restarted %0d bits before the first bit received after the gap (bit %0d), at most %0d allowed",
                     what, -lost, pause_bits[lane], RESUME_EARLY_BITS));
    if (lost > most)
      fail($sformatf("%s: first bit sent after the restart is %0d bits after the first bit received after the gap (bit %0d), at most %0d allowed%s",
                     what, lost, pause_bits[lane], most, near ? " beside a partner SKIP set" : ""));
    if (delay > bound)
      fail($sformatf("%s: first restarted word at the pin %0d cycles after rx_valid returned, at most %0d allowed",
                     what, delay, bound));

    if (lost < gap_lost_low[kind][port])
      gap_lost_low[kind][port] = lost;
    if (lost > gap_lost_high[kind][port])
      gap_lost_high[kind][port] = lost;
    if (delay < gap_delay_low[kind][port])
      gap_delay_low[kind][port] = delay;
    if (delay > gap_delay_high[kind][port])
      gap_delay_high[kind][port] = delay;
    if (bound - delay < gap_delay_margin[kind][port])
      gap_delay_margin[kind][port] = bound - delay;
    if (most - lost < gap_lost_margin[kind][port])
      gap_lost_margin[kind][port] = most - lost;
    if (near)
      gap_set_near[kind][port]++;
  endfunction

  // Gaps of one lane, from 'at' on. Lane 1 of a direction that pauses whole
  // follows lane 0.
  function automatic void gap_plan(int lane, int leader, realtime at);
    pause_count[lane]   = 0;
    pause_cycles[lane]  = GAP_CYCLES;
    pause_spacing[lane] = gap_period(lane) - GAP_CYCLES;
    pause_lag[lane]     = GAP_LAG;
    pause_leader[lane]  = leader;
    pause_phase[lane]   = leader < 0 ? gap_set_block(lane) : -1;
    pause_at[lane]      = at;
    pauses_left[lane]   = GAPS;
  endfunction

  // Every restart of one lane. The lane that restarts last in its direction
  // also judges the skew of the direction after the restart.
  task automatic gap_watch(input int lane, input int kind, input string what);
    int     direction;
    int     leader;
    int     samples_before;
    longint end_cycle;
    longint deadline;
    string  name;
    direction = lane / 2;
    leader    = kind == PAUSE_BESIDE_PAUSED ? lane ^ 1 : lane;
    for (int k = 0; k < GAPS; k++) begin
      name = $sformatf("%s, %s gap %0d", what, lane_name(lane), k + 1);
      while (pause_count[lane] <= k)
        @(negedge core_clk);
      mon_mode[lane]          = MON_OFF;
      skew_relaxed[direction] = 1'b1;
      while (pause_active[lane])
        @(negedge core_clk);
      end_cycle = core_cycle;

      // The underrun has left the pin, and the read has not restarted
      wait_core(8);
      monitor_restart(lane, MON_FORWARD, fresh_index[lane]);
      while (mon_restart[lane])
        @(negedge core_clk);
      samples_before = skew_samples[direction];

      // Until the next gap of the direction, or a time-out after the last one
      deadline = end_cycle + GAP_TIMEOUT;
      while (!mon_synced[lane] && pause_count[leader] <= k + 1 && core_cycle < deadline)
        @(negedge core_clk);
      if (!mon_synced[lane]) begin
        fail($sformatf("%s: no restart within %0d cycles after rx_valid returned, at most %0d allowed", name,
                       core_cycle - end_cycle, gap_bound(lane, kind)));
        continue;
      end

      // A block that starts before the gap carries the skew from before it in
      // the arrival records, so the skew is judged on a later one
      if (kind != PAUSE_AT_START) begin
        while ((skew_samples[direction] <= samples_before ||
                data_position(lane, mon_last_index[lane]) < pause_bits[lane]) &&
               pause_count[leader] <= k + 1 && core_cycle < deadline)
          @(negedge core_clk);
        if (skew_samples[direction] <= samples_before || !skew_known[direction])
          fail($sformatf("%s: direction %0d has no skew sample after the restart", name, direction));
        else if (!skew_allowed(direction, skew_last[direction]))
          fail($sformatf("%s: direction %0d adds %0d bits of skew (output %0d, input %0.2f, stream %0d, phase %0.3f ns, expected %s)",
                         name, direction, skew_last[direction] - skew_target[direction], skew_last[direction],
                         skew_input[direction], skew_stream[direction], skew_phase[direction],
                         skew_target_text(direction)));
        skew_relaxed[direction] = 1'b0;
        skew_limit[direction]   = 0;
        skew_exact[direction]   = 1'b1;
        skew_ref[direction]     = skew_last[direction];
        skew_missed[direction]  = skew_last[direction];
      end

      // A partner set near the restart is logged once the set has closed
      while (core_cycle < mon_resume_cycle[lane] + 60 && pause_count[leader] <= k + 1)
        @(negedge core_clk);
      gap_judge(lane, kind, end_cycle, name);
    end
  endtask

  task automatic window_gaps();
    logic [1:0]  rate     [PORTS];
    logic [1:0]  rate_was [PORTS];
    int          interval [PORTS];
    logic [31:0] value;
    int          single   [PORTS];
    int          syncs    [LANES];
    realtime     start;
    rate     = '{RATE_TB3_20G, RATE_GEN3_20G, RATE_TB3_10G, RATE_GEN2_10G};
    interval = '{40, 38, 40, 77};

    // The rates change with the links disabled, so that no buffer fills
    for (int p = 0; p < PORTS; p++)
      rate_was[p] = lane_rate[4*p];
    disable_all(rate_was);
    for (int p = 0; p < PORTS; p++) begin
      port_traffic(p, rate[p], 100.0, -100.0);
      for (int g = 4 * p; g < 4 * p + 4; g++)
        skip_interval[g] = interval[p];
      single[p] = 4 * p + 2 + p % 2;
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      skew_have[d]    = 1'b0;
      skew_known[d]   = 1'b0;
      skew_relaxed[d] = 1'b0;
    end
    link_enable(4'hF);
    #(100.0);
    monitors_start(16'hFFFF, MON_FORWARD);
    wait_synced(16'hFFFF, 8000.0, "gaps across window ends");
    cadence_watch(4'hF, 1'b1);

    // TS2 blocks are mostly zeros, as are the IDLE blocks sent in place of a
    // gap, so they stop once the links are ACTIVE
    for (int p = 0; p < PORTS; p++)
      wait_link_state(p, STATE_ACTIVE, 8, "gaps across window ends");
    for (int g = 0; g < LANES; g++)
      ts_interval[g] = 0;
    clear_counts();
    syncs = mon_syncs;

    // First gaps 100 to 410 ns on, moved by +seed
    start = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      gap_plan(4 * p, -1, start + 100.0 + 10.0 * real'(draw(24 + 2 * p, 0, 32)));
      gap_plan(4 * p + 1, 4 * p, 0.0);
      gap_plan(single[p], -1, start + 100.0 + 10.0 * real'(draw(25 + 2 * p, 0, 32)));
    end
    fork
      gap_watch(0, PAUSE_AT_START, "gaps at 20.625 Gb/s");
      gap_watch(1, PAUSE_BESIDE_PAUSED, "gaps at 20.625 Gb/s");
      gap_watch(single[0], PAUSE_BESIDE_RUNNING, "gaps at 20.625 Gb/s");
      gap_watch(4, PAUSE_AT_START, "gaps at 20.0 Gb/s");
      gap_watch(5, PAUSE_BESIDE_PAUSED, "gaps at 20.0 Gb/s");
      gap_watch(single[1], PAUSE_BESIDE_RUNNING, "gaps at 20.0 Gb/s");
      gap_watch(8, PAUSE_AT_START, "gaps at 10.3125 Gb/s");
      gap_watch(9, PAUSE_BESIDE_PAUSED, "gaps at 10.3125 Gb/s");
      gap_watch(single[2], PAUSE_BESIDE_RUNNING, "gaps at 10.3125 Gb/s");
      gap_watch(12, PAUSE_AT_START, "gaps at 10.0 Gb/s");
      gap_watch(13, PAUSE_BESIDE_PAUSED, "gaps at 10.0 Gb/s");
      gap_watch(single[3], PAUSE_BESIDE_RUNNING, "gaps at 10.0 Gb/s");
    join

    // The forwarding partners kept their streams, made no adjustment and
    // raised no flag
    for (int p = 0; p < PORTS; p++) begin
      ring_read(port_hop(p), PREG_LANE_STATUS + 8'((single[p] ^ 1) % 4), value);
      if (!value[LS_LOCKED] || (value & STICKY_FLAGS) != 0)
        fail($sformatf("gaps across window ends: partner %s LANE_STATUS %h", lane_name(single[p] ^ 1), value));
      if (mon_syncs[single[p] ^ 1] != syncs[single[p] ^ 1])
        fail($sformatf("gaps across window ends: partner %s lost its stream", lane_name(single[p] ^ 1)));
      if (mon_inserts[single[p] ^ 1] != 0 || mon_removes[single[p] ^ 1] != 0)
        fail($sformatf("gaps across window ends: partner %s adjusted (%0d insertions, %0d removals), so its steady wait is not bounded",
                       lane_name(single[p] ^ 1), mon_inserts[single[p] ^ 1], mon_removes[single[p] ^ 1]));
    end

    for (int p = 0; p < PORTS; p++)
      note($sformatf("gaps at %0.4f Gb/s: first bit sent after the restart %0d to %0d bits from the first received after the gap at EB_START, %0d to %0d beside the paused lane 0, %0d to %0d beside a forwarding partner (%0d of %0d restarts beside a partner SKIP set)",
                     lane_gbps(rate[p]),
                     gap_lost_low[PAUSE_AT_START][p], gap_lost_high[PAUSE_AT_START][p],
                     gap_lost_low[PAUSE_BESIDE_PAUSED][p], gap_lost_high[PAUSE_BESIDE_PAUSED][p],
                     gap_lost_low[PAUSE_BESIDE_RUNNING][p], gap_lost_high[PAUSE_BESIDE_RUNNING][p],
                     gap_set_near[PAUSE_BESIDE_RUNNING][p], GAPS));
    for (int p = 0; p < PORTS; p++)
      note($sformatf("gaps at %0.4f Gb/s: restart after %0d to %0d, %0d to %0d and %0d to %0d cycles, least margins %0d, %0d and %0d cycles and %0d, %0d and %0d bits",
                     lane_gbps(rate[p]),
                     gap_delay_low[PAUSE_AT_START][p], gap_delay_high[PAUSE_AT_START][p],
                     gap_delay_low[PAUSE_BESIDE_PAUSED][p], gap_delay_high[PAUSE_BESIDE_PAUSED][p],
                     gap_delay_low[PAUSE_BESIDE_RUNNING][p], gap_delay_high[PAUSE_BESIDE_RUNNING][p],
                     gap_delay_margin[PAUSE_AT_START][p], gap_delay_margin[PAUSE_BESIDE_PAUSED][p],
                     gap_delay_margin[PAUSE_BESIDE_RUNNING][p], gap_lost_margin[PAUSE_AT_START][p],
                     gap_lost_margin[PAUSE_BESIDE_PAUSED][p], gap_lost_margin[PAUSE_BESIDE_RUNNING][p]));

    // The partners of the single lanes then pause as long as their lanes did
    // in all, so that the next phase finds the receive skews as they were
    for (int g = 0; g < LANES; g++)
      mon_mode[g] = MON_OFF;
    cadence_watch(4'hF, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      skew_relaxed[single[p] / 2] = 1'b1;
      pause_count[single[p] ^ 1]  = 0;
      pause_cycles[single[p] ^ 1] = GAPS * GAP_CYCLES;
      pause_leader[single[p] ^ 1] = -1;
      pause_phase[single[p] ^ 1]  = -1;
      pause_at[single[p] ^ 1]     = $realtime;
      pauses_left[single[p] ^ 1]  = 1;
    end

    // Paused lanes stay locked and show the underrun alone, read while the
    // partners pause
    for (int p = 0; p < PORTS; p++) begin
      pause_flags(4 * p, 1'b1, "gaps across window ends");
      pause_flags(4 * p + 1, 1'b1, "gaps across window ends");
      pause_flags(single[p], 1'b1, "gaps across window ends");
    end
    for (int p = 0; p < PORTS; p++) begin
      while (pause_count[single[p] ^ 1] == 0 || pause_active[single[p] ^ 1])
        @(negedge core_clk);
    end

    // The partners restart before their flags are read
    wait_core(400);
    for (int p = 0; p < PORTS; p++)
      pause_flags(single[p] ^ 1, 1'b1, "gaps across window ends, partner");
    disable_all(rate);
    for (int g = 0; g < LANES; g++) begin
      skip_interval[g] = 48;
      ts_interval[g]   = 192;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets at minimum length
  // ---------------------------------------------------------------------------

  // A core reset of minimum length placed at 'offset' into a write at the entry node
  task automatic core_reset_in_access(input real offset_ns, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] echoed;
    logic [31:0] value;
    bit          lost;
    fork
      ring_access(TOP_HOP, RING_CMD_WRITE, TREG_SCRATCH, data, status, echoed, lost);
      begin
        #(offset_ns);
        core_reset(CORE_RESET_MIN);
      end
    join
    if (lost || (status != RING_OK && status != RING_ERR_RESET))
      fail($sformatf("core reset at %0.1f ns into a ring write: %0s status %02h", offset_ns,
                     lost ? "frame lost," : "", status));
    ring_read(TOP_HOP, TREG_SCRATCH, value);
    if (value != 32'h0 && !(status == RING_OK && value == data))
      fail($sformatf("core reset at %0.1f ns into a ring write: SCRATCH %h after status %02h", offset_ns, value,
                     status));
  endtask

  // A ring reset of minimum length at 'offset' into a write. The access may be
  // lost but is never replayed.
  task automatic ring_reset_in_access(input real offset_ns, input logic [31:0] old_data, input logic [31:0] data);
    logic [31:0] value;
    ring_gap_allowed = 1'b1;
    fork
      ring_send(ring_request(8'(TOP_HOP), RING_CMD_WRITE, TREG_SCRATCH, data));
      begin
        #(offset_ns);
        ring_rst_n = 1'b0;
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
      end
    join

    // The byte path leaves reset at the third ring edge after the pin rises
    repeat (3)
      @(posedge ring_clk);
    ring_read(TOP_HOP, TREG_SCRATCH, value);
    ring_gap_allowed = 1'b0;
    if (value != old_data && value != data)
      fail($sformatf("ring reset at %0.1f ns into a ring write: SCRATCH %h", offset_ns, value));
    ring_write(TOP_HOP, TREG_SCRATCH, ~data);
  endtask

  task automatic bring_up_all(input string what);
    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, what);
    cadence_watch(4'hF, 1'b1);
  endtask

  task automatic run_resets_min();
    longint skew_before [DIRECTIONS];
    real    start;
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, RATE_TB3_20G, p % 2 == 0 ? 2000.0 : -1500.0, p % 2 == 0 ? -1000.0 : 2500.0);

    // All resets together from whatever state the design powers up in
    power_up(CORE_RESET_MIN, RING_RESET_MIN, 1'b1);
    bring_up_all("after minimum resets together");
    expect_link_state(0, STATE_ACTIVE, "after minimum resets together");

    // The entry node holds the whole frame 8.5 ring cycles after the first byte
    // is driven, and its handshake ends about 4 ring cycles later. The steps are
    // not a whole number of core cycles, so the core phase moves as well.
    //
    // The receive clocks stop for the sweeps, which need no lane traffic. A full
    // reset follows them, because a core reset must find every clock running.
    note("core reset swept over a ring handshake");
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    for (int g = 0; g < LANES; g++) begin
      mon_mode[g]         = MON_OFF;
      rx_clock_stopped[g] = 1'b1;
    end
    for (int k = 0; k < 10; k++) begin
      start = ring_period * (8.0 + 0.45 * k);
      core_reset_in_access(start, 32'h5A00_0000 + k);
    end
    ring_write(TOP_HOP, TREG_SCRATCH, 32'h6000_0000);

    note("ring reset swept over a ring handshake");
    for (int k = 0; k < 6; k++) begin
      start = ring_period * (8.0 + 0.73 * k);
      ring_reset_in_access(start, k == 0 ? 32'h6000_0000 : ~(32'h6100_0000 + k - 1), 32'h6100_0000 + k);
    end

    // Receive resets of minimum length over the cycles of a pointer transfer
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b0;
    power_up(CORE_RESET_MIN, RING_RESET_MIN, 1'b1);
    bring_up_all("after the handshake sweeps");
    #(500.0);
    note("receive resets swept over a pointer transfer");
    for (int d = 0; d < DIRECTIONS; d++) begin
      skew_before[d]  = skew_last[d];
      skew_relaxed[d] = 1'b1;
    end
    for (int g = 0; g < LANES; g++)
      mon_mode[g] = MON_OFF;
    rx_reset_staggered(0.31);
    monitors_start(16'hFFFF, MON_FORWARD);
    wait_synced(16'hFFFF, 5000.0, "after receive resets");
    for (int p = 0; p < PORTS; p++)
      wait_link_state(p, STATE_ACTIVE, 8, "after receive resets");
    #(1000.0);
    for (int d = 0; d < DIRECTIONS; d++)
      skew_settled(d, skew_before[d], "after receive resets");

    // Core reset alone in mid-traffic
    note("core reset of minimum length in traffic");
    core_reset(CORE_RESET_MIN);
    ring_expect(port_hop(0), PREG_LINK_STATE, {30'h0, STATE_DISABLED}, 32'h3, "after a short core reset");
    bring_up_all("after a short core reset");

    // Ring reset alone in mid-traffic
    note("ring reset of minimum length in traffic");
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
    repeat (3)
      @(posedge ring_clk);
    expect_link_state(0, STATE_ACTIVE, "after a short ring reset");

    // All together in mid-traffic
    note("all resets together at minimum length in traffic");
    power_up(CORE_RESET_MIN, RING_RESET_MIN, 1'b1);
    bring_up_all("after all resets in traffic");
    wait_link_state(0, STATE_ACTIVE, 8, "after all resets in traffic");
    expect_link_state(0, STATE_ACTIVE, "after all resets in traffic");
    report_lanes();
  endtask

  // ---------------------------------------------------------------------------
  // SKIP insertion and removal with lane alignment
  // ---------------------------------------------------------------------------

  // Later of the last blocks sent on a direction's two lanes
  function automatic int unsigned last_block(int lane);
    return drive_block[lane] > drive_block[lane+1] ? drive_block[lane] : drive_block[lane+1];
  endfunction

  task automatic run_skip_align();
    logic [31:0] value;
    int unsigned stop;
    int unsigned resume;
    int          lane;
    longint      skew_before;
    int          inserts_before [LANES];
    port_traffic(0, RATE_TB3_20G, -4000.0, 4000.0);
    port_traffic(1, RATE_GEN3_20G, -4000.0, 4000.0);
    port_traffic(2, RATE_TB3_20G, 3000.0, -3000.0);
    port_traffic(3, RATE_TB3_20G, 4000.0, -3500.0);
    skew_bits[1] = 13;
    skew_bits[3] = 7;
    skip_length[4] = 3;
    skip_length[5] = 3;
    ring_period    = 2.5;

    // p2_h1 locks about 2 us after the others, once its partner forwards
    drive_mode[9]      = DRIVE_ZERO;
    drive_next_mode[9] = DRIVE_ZERO;
    set_drive(9, DRIVE_BLOCKS, 700);

    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    skew_relaxed[4] = 1'b1;
    link_enable(4'hF);
    wait_synced(16'hFDFF, 5000.0, "skip alignment");
    cadence_watch(4'hF, 1'b1);
    wait_synced(16'h0200, 5000.0, "late lock");
    #(600.0);
    expect_added_skew(4, "late lock");
    skew_relaxed[4] = 1'b0;
    skew_ref[4]     = skew_last[4];

    // Corrupted SKIP blocks on one lane of three directions at once. A lane
    // that misses a whole set cannot pair it. An action armed before it is then
    // made by the partner alone, which may leave one block of skew.
    note("corrupted first SKIP block on p3_h0 and on p1_h1 at 128b/132b, corrupted SKIP set on p3_d0");
    skew_before         = skew_last[7];
    skew_relaxed[7]     = 1'b1;
    corrupt_request[12] = CORRUPT_FIRST;
    corrupt_request[14] = CORRUPT_SET;
    corrupt_request[5]  = CORRUPT_FIRST;
    #(1200.0);
    skew_settled(7, skew_before, "missed SKIP set");
    if (skew_last[7] != skew_before)
      note($sformatf("direction 7 skew moved by %0d bits at the missed set", skew_last[7] - skew_before));

    // One lane of a direction restarted alone, at each framing
    note("receive resets of p0_h1 (64b/66b) and p1_h1 (128b/132b)");
    lanes_restart(16'h0022, 200.0, "skip alignment lane restart");
    inserts_before = mon_inserts;

    expect_adjustments(16'hFFFF, 2500.0, "skip alignment");
    for (int g = 0; g < 4; g++)
      expect_lane_status(g, 1'b1, 1'b1, "skip alignment");

    // Counters are compared in a gap without SKIP sets, one direction at a
    // time, so that no set is in flight during the reads. Both lanes stop and
    // resume at the same block. A gap lasts less than 0.8 us, in which 4000 ppm
    // moves a fill by about 3 symbols, inside the margin to overflow at
    // 128b/132b. Longer gaps on all lanes at once could overflow a buffer that
    // entered them near the top of its band.
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      lane = 2 * direction;
      stop = ((last_block(lane) / 48) + 1) * 48;
      for (int g = lane; g < lane + 2; g++) begin
        skip_stop_at[g]   = stop;
        skip_resume_at[g] = 32'hFFFF_FFFF;
      end
      while (drive_block[lane] <= stop || drive_block[lane+1] <= stop)
        #(10.0);
      #(100.0);
      for (int g = lane; g < lane + 2; g++) begin
        ring_read(port_hop(g / 4), PREG_SKIP_COUNT + 8'(g % 4), value);
        if (value != {16'(mon_removes[g]), 16'(mon_inserts[g])})
          fail($sformatf("%s: SKIP_COUNT %h, transmitted %0d removals and %0d insertions", lane_name(g), value,
                         mon_removes[g], mon_inserts[g]));
      end
      resume = ((last_block(lane) / 48) + 1) * 48;
      for (int g = lane; g < lane + 2; g++)
        skip_resume_at[g] = resume;
    end

    // A lane that restarts beside a partner that has inserted takes the
    // partner's head, which every insertion moves back by one block
    for (int g = 1; g < 6; g += 4) begin
      if (mon_inserts[g] == inserts_before[g])
        fail($sformatf("%s made no insertion after its restart", lane_name(g)));
    end

    // p2_d1 and p3_d1 come back 14 blocks (46 symbols at 64b/66b) behind
    // their partners, so the two passes of every SKIP set lie about 47 core
    // cycles apart. That is beyond PAIR_WINDOW plus one EB word, even after a
    // block of lone adjustment. Neither direction pairs or adjusts after that,
    // although both fills fall.
    note("receive resets of p0_h0 and p1_h0, and of p2_d1 and p3_d1 with 14 blocks of added skew");
    lag_blocks[11] = 14;
    lag_blocks[15] = 14;
    lanes_restart(16'h8811, 200.0, "lane restart beside a partner", 16'h8800);
    clear_counts();
    #(1000.0);
    for (int g = 10; g < LANES; g++) begin
      if (g / 2 != 5 && g / 2 != 7)
        continue;
      if (mon_inserts[g] != 0 || mon_removes[g] != 0)
        fail($sformatf("%s: %0d insertions and %0d removals with its SKIP sets outside the pairing window",
                       lane_name(g), mon_inserts[g], mon_removes[g]));
      expect_lane_status(g, 1'b1, 1'b0, "passes outside the pairing window");
    end
    report_lanes();

    pair_window_skew();
  endtask

  // ---------------------------------------------------------------------------
  // Receive skew at the pairing window
  // ---------------------------------------------------------------------------

  // A pass can move by one EB word, about two core cycles at 20 Gb/s, with
  // the position of the set start in its word. Lanes 46 cycles apart are
  // beyond the window of 40 plus that word for every position.
  localparam real PAIR_SKEW_NS       = 30.0;
  localparam int  PAIR_BEYOND_CYCLES = 46;

  // A direction beyond the window adjusts nothing, so its fills run away. Its
  // monitors stop once H leaves these bounds. H lies 7 to 16 symbols above the
  // stored fill, so the bounds keep the stored fill below 56 and the read-side
  // fill above zero.
  localparam int PAIR_HELD_HIGH = 62;
  localparam int PAIR_HELD_LOW  = 24;

  // Receive skew of lane 1 of a direction behind lane 0, from the times at
  // which the latest data block sent on both lanes entered the receivers
  function automatic real receive_skew_ns(int lane);
    int unsigned index;
    int          slot;
    int          back;
    index = drive_block[lane] < drive_block[lane - 1] ? drive_block[lane] : drive_block[lane - 1];
    back  = 0;
    while (back < SKEW_SLOTS) begin
      slot = int'((index - back) % SKEW_SLOTS);
      if (input_valid[lane][slot] && input_valid[lane-1][slot] && input_index[lane][slot] == index - back &&
          input_index[lane-1][slot] == index - back)
        return input_time[lane][slot] - input_time[lane-1][slot];
      back++;
    end
    fail($sformatf("%s: no data block received on both lanes", lane_name(lane)));
    return 0.0;
  endfunction

  // Zeros that move lane 1 of a direction to a receive skew of 'skew_ns'
  function automatic int pair_lag_bits(int lane, real skew_ns);
    real bit_ns;
    bit_ns = rx_period_ns(lane_rate[lane]) / 20.0 / (1.0 + lane_ppm[lane] * 1.0e-6);
    return int'($floor((skew_ns - receive_skew_ns(lane)) / bit_ns));
  endfunction

  // Monitors of a direction stop before its buffers overflow or run dry, and
  // the direction must not have adjusted up to then
  task automatic beyond_watch(input logic [15:0] lanes);
    int      held;
    realtime limit;
    limit = $realtime + 6000.0;
    while (lanes != 16'h0) begin
      @(negedge core_clk);
      if ($realtime > limit) begin
        for (int g = 0; g < LANES; g++) begin
          if (lanes[g])
            fail($sformatf("beyond the pairing window: %s does not forward its receive stream", lane_name(g)));
        end
        return;
      end
      for (int g = 0; g < LANES; g++) begin
        if (!lanes[g])
          continue;
        held = held_history[g][int'((core_cycle - 1) % HELD_CYCLES)];
        if (held == HELD_NONE || (held < PAIR_HELD_HIGH && held > PAIR_HELD_LOW))
          continue;
        for (int k = g & ~1; k < (g & ~1) + 2; k++) begin
          note($sformatf("beyond the pairing window: %s monitor stops at H %0d after %0d sets, %0d blocks",
                         lane_name(k), held, mon_skip_sets[k], mon_blocks[k]));
          if (mon_inserts[k] != 0 || mon_removes[k] != 0)
            fail($sformatf("beyond the pairing window: %s made %0d insertions and %0d removals", lane_name(k),
                           mon_inserts[k], mon_removes[k]));
          mon_mode[k] = MON_OFF;
          lanes[k]    = 1'b0;
        end
      end
    end
  endtask

  // Lane 1 of ports 0 and 1 receives 30 ns less one block after lane 0, the
  // largest skew that keeps the lanes paired, at 64b/66b and 128b/132b. Lane 1
  // of ports 2 and 3 receives 46 core cycles after lane 0, beyond it, and its
  // receive clock then moves by half a period, so that its start at the
  // partner's delay may take either neighbouring word count. Every direction
  // runs at the largest offset of the specification, fast toward the device
  // and slow toward the host, with SKIP sets at the longest interval that the
  // drift rule allows.
  task automatic pair_window_skew();
    localparam logic [15:0] ALLOWANCE_LANES = 16'h00FF;
    localparam logic [15:0] BEYOND_LANES    = 16'hFF00;
    logic [31:0] value;
    logic [31:0] expected;
    real         skew_ns;
    realtime     limit;
    int          interval;
    int          lag;
    interval = longest_skip_interval(OFFSET_LIMIT_PPM);
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, p % 2 == 0 ? RATE_TB3_20G : RATE_GEN3_20G, OFFSET_LIMIT_PPM, -OFFSET_LIMIT_PPM);
    for (int g = 0; g < LANES; g++) begin
      skip_interval[g] = interval;
      skip_length[g]   = SKIP_SET_BLOCKS;
    end
    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();

    // Both lanes of every direction restart, one of them behind its old
    // stream position, with the links still disabled
    for (int g = 1; g < LANES; g += 2) begin
      skew_ns = g < 8 ? PAIR_SKEW_NS - real'(block_bits(lane_rate[g])) * rx_period_ns(lane_rate[g]) / 20.0 :
                        real'(PAIR_BEYOND_CYCLES) * core_period;
      lag = pair_lag_bits(g, skew_ns);
      if (lag >= 0)
        lag_bits[g] = lag;
      else
        lag_bits[g-1] = -lag;
    end
    fork
      rx_reset(16'hFFFF, 100.0);
      begin
        #(20.0);
        for (int g = 9; g < LANES; g += 2)
          rx_phase_shift[g] = rx_period_actual_ns(g) / 2.0;
      end
    join
    clear_counts();
    for (int d = 0; d < DIRECTIONS; d++)
      skew_known[d] = 1'b0;
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);

    // Measured once the zeros of the lag have left the drivers
    for (int d = 0; d < DIRECTIONS; d++)
      note($sformatf("pairing window: %s %0.2f ns behind %s", lane_name(2 * d + 1), receive_skew_ns(2 * d + 1),
                     lane_name(2 * d)));

    // Beyond the window the lanes stay unpaired and adjust nothing. Lane 0 of
    // each such direction is read, fast ones first, while its buffer is still
    // in range. The lanes at the allowance meanwhile turn their fills eight
    // times.
    fork
      beyond_watch(BEYOND_LANES);
      begin
        realtime sync_limit;
        sync_limit = $realtime + 3000.0;
        while (!(mon_synced[8] && mon_synced[10] && mon_synced[12] && mon_synced[14]) && $realtime < sync_limit)
          #(20.0);
        for (int k = 0; k < 4; k++)
          expect_lane_status(8 + 4 * (k % 2) + 2 * (k / 2), 1'b1, 1'b0, "beyond the pairing window");
      end
      begin
        wait_synced(ALLOWANCE_LANES, 5000.0, "pairing window");
        cadence_watch(4'hF, 1'b1);
        limit = $realtime + 12000.0;
        while (!adjusted_enough(ALLOWANCE_LANES, 8) && $realtime < limit)
          #(100.0);
      end
    join

    // The clock offset then overflows the fast directions' buffers and runs
    // the slow directions' dry
    for (int g = 8; g < LANES; g++) begin
      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
      expected = (32'h1 << LS_LOCKED) | (32'(rate_is_gen3(lane_rate[g])) << LS_GEN3) |
                 (32'h1 << (lane_ppm[g] > 0.0 ? LS_OVERFLOW : LS_UNDERRUN));
      if ((value & 32'hFF00_001F) != expected)
        fail($sformatf("beyond the pairing window: %s LANE_STATUS %h, expected flags %h", lane_name(g), value,
                       expected));
    end

    for (int d = 4; d < DIRECTIONS; d++) begin
      if (!skew_known[d])
        fail($sformatf("beyond the pairing window: direction %0d has no skew sample", d));
      else
        note($sformatf("beyond the pairing window: direction %0d output skew %0d bits, phase %0.3f ns, expected %s",
                       d, skew_last[d], skew_phase[d], skew_target_text(d)));
    end

    expect_adjustments(ALLOWANCE_LANES, OFFSET_LIMIT_PPM, "pairing window");
    for (int g = 0; g < 8; g++)
      expect_lane_status(g, 1'b1, 1'b1, "pairing window");
    for (int d = 0; d < 4; d++)
      skew_restored(d, 0, "pairing window");
    report_lanes();
  endtask

  // ---------------------------------------------------------------------------
  // Single-lane restarts beside partners that insert
  // ---------------------------------------------------------------------------

  // Pseudo-random draw in 0 to range - 1, the same in every simulator and
  // from every start state
  function automatic int unsigned draw(int stream, int unsigned index, int unsigned range);
    return data_hash(stream, index ^ (bench_seed << 16), 7) % range;
  endfunction

  // A receive reset of one lane, which relocks and restarts at its partner's
  // delay while the partner forwards on
  task automatic restart_beside(input int lane, input real length_ns, input string what);
    int direction;
    int syncs_partner;
    int samples_before;
    direction      = lane / 2;
    samples_before = skew_samples[direction];
    syncs_partner  = mon_syncs[lane ^ 1];
    skew_relaxed[direction] = 1'b1;
    mon_mode[lane]          = MON_OFF;
    rx_reset(16'h1 << lane, length_ns);
    monitor_restart(lane, MON_FORWARD, fresh_index[lane]);
    wait_synced(16'h1 << lane, 4000.0, what);
    #(1000.0);
    skew_restored(direction, samples_before, what);
    if (mon_syncs[lane ^ 1] != syncs_partner)
      fail($sformatf("%s: partner lane %s lost its stream", what, lane_name(lane ^ 1)));
  endtask

  // Two restarts of either lane of a direction, each 100 to 700 ns after the
  // one before has settled, held in reset for 100 to 400 ns
  task automatic restarts_of(input int direction, input string what);
    int  lane;
    real length_ns;
    for (int k = 0; k < 2; k++) begin
      #(100.0 + real'(draw(direction, 3 * k, 600)));
      lane      = 2 * direction + int'(draw(direction, 3 * k + 1, 2));
      length_ns = 100.0 + real'(draw(direction, 3 * k + 2, 300));
      restart_beside(lane, length_ns, what);
    end
  endtask

  // Both partner clocks of every direction run 2,500 to 3,000 ppm slow, so
  // that every adjustment is an insertion, with SKIP sets of 3 or 4 blocks
  // within the drift rule. Lane 1 receives 0.6 to 1.0 times the pairing
  // allowance after lane 0, so that the later lane passes each set about 15
  // to 25 cycles after the earlier one. Ports 0 and 1 run at 128b/132b and
  // ports 2 and 3 at 64b/66b at the 10 Gb/s rates. Single lanes are then reset
  // at pseudo-random moments (+seed=N). Both lanes of a direction must make
  // the same adjustment at every set, and the skew must stay that of the start
  // rule.
  task automatic slow_partner_restarts();
    logic [1:0] rate  [PORTS];
    real        ppm   [DIRECTIONS];
    real        share [DIRECTIONS];
    real        phase [DIRECTIONS];
    real        skew_ns;
    int         lag;
    rate  = '{RATE_GEN3_20G, RATE_GEN3_20G, RATE_TB3_10G, RATE_GEN2_10G};
    ppm   = '{-3000.0, -2600.0, -2800.0, -3000.0, -2900.0, -2500.0, -3000.0, -2700.0};
    share = '{1.0, 0.8, 0.9, 0.6, 1.0, 0.7, 0.9, 0.8};
    phase = '{0.10, 0.33, 0.56, 0.79, 0.15, 0.35, 0.70, 0.90};
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, rate[p], ppm[2*p], ppm[2*p+1]);
    for (int g = 0; g < LANES; g++) begin
      skip_length[g]   = 3 + (g / 2) % 2;
      skip_interval[g] = 48;
    end
    for (int d = 0; d < DIRECTIONS; d++)
      set_joint[d] = JOINT_EQUAL;
    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    for (int d = 0; d < DIRECTIONS; d++)
      rx_phase_set(2 * d + 1, phase[d] * rx_period_actual_ns(2 * d + 1));
    #(40.0);
    for (int g = 1; g < LANES; g += 2) begin
      skew_ns = share[g/2] * (PAIR_SKEW_NS - real'(block_bits(lane_rate[g])) * rx_period_ns(lane_rate[g]) / 20.0);
      lag     = pair_lag_bits(g, skew_ns);
      if (lag >= 0)
        lag_bits[g] = lag;
      else
        lag_bits[g-1] = -lag;
    end
    rx_reset(16'hFFFF, 100.0);
    for (int d = 0; d < DIRECTIONS; d++)
      skew_known[d] = 1'b0;
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, "slow partners");
    cadence_watch(4'hF, 1'b1);
    for (int d = 0; d < DIRECTIONS; d++)
      note($sformatf("slow partners: %s %0.2f ns behind %s at %0.0f ppm", lane_name(2 * d + 1),
                     receive_skew_ns(2 * d + 1), lane_name(2 * d), ppm[d]));
    clear_counts();
    fork
      restarts_of(0, "slow partners, restart");
      restarts_of(1, "slow partners, restart");
      restarts_of(2, "slow partners, restart");
      restarts_of(3, "slow partners, restart");
      restarts_of(4, "slow partners, restart");
      restarts_of(5, "slow partners, restart");
      restarts_of(6, "slow partners, restart");
      restarts_of(7, "slow partners, restart");
    join
    #(1000.0);

    // Every direction inserted, and no lane removed
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (mon_inserts[2*d] + mon_inserts[2*d+1] == 0 || mon_removes[2*d] + mon_removes[2*d+1] != 0)
        fail($sformatf("slow partners: direction %0d made %0d and %0d insertions, %0d and %0d removals", d,
                       mon_inserts[2*d], mon_inserts[2*d+1], mon_removes[2*d], mon_removes[2*d+1]));
    end
    for (int d = 0; d < DIRECTIONS; d++)
      set_joint[d] = JOINT_MATCHING;
    report_lanes();
  endtask

  // ---------------------------------------------------------------------------
  // EB_THRESH range and the lowest band
  // ---------------------------------------------------------------------------

  localparam int EB_LOW_EDGE  = 0;
  localparam int EB_HIGH_EDGE = 1;

  logic [31:0] eb_thresh_value [PORTS];

  // Odd ports also set the unnamed bits, which a write ignores
  task automatic eb_thresh_write(input int port, input int low, input int high, input int start);
    logic [31:0] value;
    logic [7:0]  expected;
    logic [7:0]  status;
    logic [31:0] echoed;
    bit          lost;
    string       what;
    value    = eb_thresh_word(low, high, start) | (port % 2 == 1 ? 32'hFFC0_C0C0 : 32'h0);
    expected = port_write_status(PREG_EB_THRESH, value);
    what     = $sformatf("port %0d EB_THRESH write of EB_LOW %0d, EB_HIGH %0d, EB_START %0d", port, low, high, start);
    ring_access(port_hop(port), RING_CMD_WRITE, PREG_EB_THRESH, value, status, echoed, lost);
    if (lost || status != expected || echoed != value)
      fail($sformatf("%s: %0sstatus %02h, data %h, expected status %02h", what, lost ? "no answer, " : "", status,
                     echoed, expected));
    if (expected == RING_OK) begin
      eb_thresh_value[port] = value & port_write_mask(PREG_EB_THRESH);
      eb_high_setting[port] = high;
    end
    ring_expect(port_hop(port), PREG_EB_THRESH, eb_thresh_value[port], '1, what);
  endtask

  // A read that starts at the far edge of the band can meet one SKIP set while
  // its fill is still outside the band. The fill then lies above EB_HIGH (or
  // below EB_LOW) for one decision, so the lane may make one adjustment against
  // its clock offset, as its first. Every later one follows the offset.
  function automatic void expect_band_adjustments(int lane, int start_edge, string what);
    bit fast;
    int wanted;
    int other;
    bit early;
    fast   = lane_ppm[lane] > 0.0;
    wanted = fast ? mon_removes[lane] : mon_inserts[lane];
    other  = fast ? mon_inserts[lane] : mon_removes[lane];
    early  = (fast ? start_edge == EB_LOW_EDGE : start_edge == EB_HIGH_EDGE) &&
             mon_first_kind[lane] == (fast ? SKIP_SET_INSERTED : SKIP_SET_REMOVED);
    if (wanted == 0 || other > 1 || (other == 1 && !early))
      fail($sformatf("%s: %s at %0.0f ppm made %0d removals and %0d insertions, first %0s", what, lane_name(lane),
                     lane_ppm[lane], mon_removes[lane], mon_inserts[lane],
                     mon_first_kind[lane] == SKIP_SET_REMOVED ? "a removal" : "an insertion"));
  endfunction

  // Every rule is broken once, with the others met, and met at its boundary, on
  // every port. Each refusal follows an accepted write of another value. The
  // boundaries come from the model's range, and the band is the narrowest it
  // accepts.
  task automatic eb_thresh_rules(input int port);
    int lowest;
    int low;
    int high;
    int width;
    int start;

    // EB_LOW at its floor, then below it
    band_lowest(lowest, high);
    width = high - lowest;
    high  = high + port;
    start = start_lowest(lowest, high) + port;
    eb_thresh_write(port, lowest, high, start);
    eb_thresh_write(port, lowest - 1, high - 1, start - 1);

    // EB_HIGH at its limit, then above it
    band_highest(low, high);
    low   = high - width - port;
    start = start_highest(low, high);
    eb_thresh_write(port, low, high, start);
    eb_thresh_write(port, low, high + 1, start);

    // The narrowest band, one symbol narrower, and EB_START at and beyond
    // either end of its range
    low   = lowest + 2 + port;
    high  = low + width;
    start = (start_lowest(low, high) + start_highest(low, high)) / 2;
    eb_thresh_write(port, low, high - 1, start);
    eb_thresh_write(port, low, high, start);
    eb_thresh_write(port, low, high, start_lowest(low, high) - 1);
    eb_thresh_write(port, low, high, start_highest(low, high) + 1);
    eb_thresh_write(port, low, high, start_lowest(low, high));
    eb_thresh_write(port, low, high, start_highest(low, high));
    eb_thresh_write(port, 63, 63, 63);
  endtask

  // The lanes then run at the lowest band that the range accepts (EB_LOW 12
  // and EB_HIGH 25), with each framing, start threshold and clock offset sign
  // on two directions.
  task automatic run_eb_thresholds();
    int start_edge [PORTS];
    int low;
    int high;
    start_edge = '{EB_LOW_EDGE, EB_HIGH_EDGE, EB_HIGH_EDGE, EB_LOW_EDGE};
    port_traffic(0, RATE_TB3_20G, 4000.0, -3500.0);
    port_traffic(1, RATE_GEN3_20G, 4000.0, -3500.0);
    port_traffic(2, RATE_TB3_20G, -3500.0, 4000.0);
    port_traffic(3, RATE_GEN3_20G, -3500.0, 4000.0);
    ring_period = 2.5;
    power_up(100.0, 100.0, 1'b0);
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b1;

    note("EB_THRESH writes in and out of range");
    for (int p = 0; p < PORTS; p++) begin
      eb_thresh_value[p] = EB_THRESH_DEFAULT;
      eb_thresh_rules(p);
    end

    note("traffic at the lowest band");
    band_lowest(low, high);
    for (int p = 0; p < PORTS; p++)
      eb_thresh_write(p, low, high, start_edge[p] == EB_LOW_EDGE ? start_lowest(low, high) :
                                                                    start_highest(low, high));
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b0;
    sideband_speed_up();
    clear_counts();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 5000.0, "lowest band");
    cadence_watch(4'hF, 1'b1);
    #(3000.0);

    // Lost SKIP sets on either lane of every direction, after the fills have
    // reached the band edge that their offsets drive them to
    skew_relax(4'hF, 1'b1);
    for (int k = 0; k < 3; k++) begin
      for (int d = 0; d < DIRECTIONS; d++)
        corrupt_request[2 * d + (k % 2)] = CORRUPT_SET;
      #(1200.0);
    end
    for (int g = 0; g < LANES; g++) begin
      expect_band_adjustments(g, start_edge[g / 4], "lowest band");
      expect_lane_status(g, 1'b1, 1'b1, "lowest band");
    end
    report_lanes();

    // Ports 0 and 3 stop their fast directions' SKIP sets until the fills
    // have climbed, let one set arm a removal, and disable the link before
    // the next set. A decision armed before the read stopped must not act
    // after the link is enabled again, where the read restarts at EB_START.
    begin
      int lanes_fast [4];
      int unsigned stop;
      int unsigned resume;
      int gap;
      lanes_fast = '{0, 1, 14, 15};
      note("link disabled with a removal armed");
      for (int k = 0; k < 4; k += 2) begin
        stop = ((last_block(lanes_fast[k]) / 48) + 1) * 48;
        gap  = rate_is_gen3(lane_rate[lanes_fast[k]]) ? 8 : 16;
        for (int j = 0; j < 2; j++) begin
          skip_stop_at[lanes_fast[k+j]]   = stop;
          skip_resume_at[lanes_fast[k+j]] = stop + 48 * gap;
        end
      end
      for (int k = 0; k < 4; k += 2) begin
        resume = skip_resume_at[lanes_fast[k]];
        while (drive_block[lanes_fast[k]] < resume + 2 || drive_block[lanes_fast[k]+1] < resume + 2)
          #(5.0);
        for (int j = 0; j < 2; j++) begin
          skip_stop_at[lanes_fast[k+j]]   = resume + 2;
          skip_resume_at[lanes_fast[k+j]] = 32'hFFFF_FFFF;
        end
      end
      #(300.0);
      for (int g = 0; g < LANES; g++) begin
        if (g < 4 || g >= 12)
          mon_mode[g] = MON_OFF;
      end
      cadence_watch(4'b1001, 1'b0);
      begin
        logic [1:0] rate    [PORTS];
        logic [1:0] pattern [PORTS];
        for (int p = 0; p < PORTS; p++) begin
          rate[p]    = lane_rate[4*p];
          pattern[p] = prbs_pattern[4*p];
        end
        link_command(4'b1001, CMD_DISABLE, rate, pattern);
      end
      #(300.0);
      for (int k = 0; k < 4; k += 2) begin
        resume = ((last_block(lanes_fast[k]) / 48) + 2) * 48;
        for (int j = 0; j < 2; j++)
          skip_resume_at[lanes_fast[k+j]] = resume;
      end
      lanes_restarted(16'hF00F);
      clear_counts();
      monitors_start(16'hF00F, MON_FORWARD);
      link_enable(4'b1001);
      wait_synced(16'hF00F, 5000.0, "armed removal");
      #(1000.0);
      for (int g = 0; g < LANES; g++)
        expect_lane_status(g, 1'b1, 1'b1, "armed removal");
      report_lanes();
    end

    // Port 3 comes back at 64b/66b at 10,000 ppm both ways, starting at the
    // highest EB_START accepted, so that each up lane makes about 40 removals
    // at 64b/66b. Only the fill of the realignment buffer covers the hole that
    // each of them leaves. A SKIP set every 49 blocks moves the set start by 17
    // dibits in the EB word from one set to the next, so the removals meet
    // every offset in the word. A read stall at the jump underruns that buffer
    // in only some removals (a set starting early in a long detecting chunk),
    // so the phase runs for at least 36 of them on each up lane.
    begin
      logic [1:0] rate    [PORTS];
      logic [1:0] pattern [PORTS];
      note("port 3 at 64b/66b, removals at the lowest band");
      for (int g = 0; g < LANES; g++)
        mon_mode[g] = MON_OFF;
      cadence_watch(4'hF, 1'b0);
      for (int p = 0; p < PORTS; p++) begin
        rate[p]    = lane_rate[4*p];
        pattern[p] = prbs_pattern[4*p];
      end
      link_command(4'hF, CMD_DISABLE, rate, pattern);

      // Port 2's partners go on sending while the link is down. The read
      // reaches the write pointer within 32 cycles of the command.
      wait_core(64);
      disabled_fill_watch(2, "link disabled");

      // Ports 0 to 2 have no further part, so their receive clocks stop
      for (int g = 0; g < 12; g++)
        rx_clock_stopped[g] = 1'b1;
      #(300.0);
      port_traffic(3, RATE_TB3_20G, -10000.0, 10000.0);
      for (int g = 12; g < LANES; g++)
        skip_interval[g] = 49;
      eb_thresh_write(3, low, high, start_highest(low, high));
      lanes_restarted(16'hF000);
      clear_counts();
      monitors_start(16'hF000, MON_FORWARD);
      link_enable(4'b1000);
      wait_synced(16'hF000, 5000.0, "64b/66b removals");
      cadence_watch(4'b1000, 1'b1);
      #(12500.0);
      for (int g = 12; g < LANES; g++) begin
        expect_band_adjustments(g, EB_HIGH_EDGE, "64b/66b removals");
        expect_lane_status(g, 1'b1, 1'b1, "64b/66b removals");
      end
      for (int g = 14; g < LANES; g++) begin
        if (mon_removes[g] < 36)
          fail($sformatf("64b/66b removals: %s made %0d removals at %0.0f ppm, at least 36 expected", lane_name(g),
                         mon_removes[g], lane_ppm[g]));
      end
      report_lanes();
    end

    start_margins();
  endtask

  // ---------------------------------------------------------------------------
  // EB_START at both ends of its range
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [1:0] rate;
    int         low;
    int         high;
    int         start;
    real        ppm_down;
    real        ppm_up;
    int         interval;
  } start_case_t;

  // Every lane has made 'count' adjustments the way its offset calls for
  function automatic bit adjusted_enough(logic [15:0] lanes, int count);
    for (int g = 0; g < LANES; g++) begin
      if (lanes[g] && (lane_ppm[g] > 0.0 ? mon_removes[g] : mon_inserts[g]) < count)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // One case per port, from a power-up. The writes that the range refuses, one
  // start below and one above the range, come first, and the case's own
  // thresholds last. They are made with the receive clocks stopped.
  task automatic start_margin_pass(input start_case_t cases [PORTS], input bit used [PORTS], input string what);
    logic [3:0]  ports;
    logic [15:0] lanes;
    realtime     limit;
    ports = '0;
    for (int p = 0; p < PORTS; p++) begin
      ports[p] = used[p];
      if (!used[p])
        continue;
      port_traffic(p, cases[p].rate, cases[p].ppm_down, cases[p].ppm_up);
      for (int i = 0; i < 4; i++)
        skip_interval[4*p+i] = cases[p].interval;
      note({$sformatf("%s: port %0d at %0s, EB_LOW %0d, EB_HIGH %0d, EB_START %0d,", what, p,
                      rate_is_gen3(cases[p].rate) ? "128b/132b" : "64b/66b", cases[p].low, cases[p].high,
                      cases[p].start),
            $sformatf(" %0.0f and %0.0f ppm, a SKIP set every %0d blocks", cases[p].ppm_down, cases[p].ppm_up,
                      cases[p].interval)});
    end
    lanes = port_lanes(ports);
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b0;
    power_up(100.0, 100.0, 1'b0);
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b1;
    sideband_speed_up();
    for (int p = 0; p < PORTS; p++) begin
      if (!used[p])
        continue;
      eb_thresh_value[p] = EB_THRESH_DEFAULT;
      eb_thresh_write(p, cases[p].low, cases[p].high, start_lowest(cases[p].low, cases[p].high) - 1);
      eb_thresh_write(p, cases[p].low, cases[p].high, start_highest(cases[p].low, cases[p].high) + 1);
      eb_thresh_write(p, cases[p].low, cases[p].high, cases[p].start);
    end
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = !lanes[g];

    // Each lane runs until it has turned its fill twice, every symbol checked
    // and the skew held exactly
    clear_counts();
    monitors_start(lanes, MON_FORWARD);
    link_enable(ports);
    wait_synced(lanes, 5000.0, what);
    cadence_watch(ports, 1'b1);
    limit = $realtime + 8000.0;
    while (!adjusted_enough(lanes, 2) && $realtime < limit)
      #(100.0);
    for (int g = 0; g < LANES; g++) begin
      if (!lanes[g])
        continue;
      expect_band_adjustments(g, cases[g/4].start == start_lowest(cases[g/4].low, cases[g/4].high) ? EB_LOW_EDGE :
                                                                                                   EB_HIGH_EDGE, what);
      expect_lane_status(g, 1'b1, 1'b1, what);
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (lanes[2*d])
        skew_restored(d, 0, what);
    end
    report_lanes();
    cadence_watch(4'hF, 1'b0);
  endtask

  // The lowest and the highest of the narrowest bands, each started at the
  // lowest and at the highest EB_START that the range accepts, at both
  // framings. Every direction runs at the largest offset of the
  // specification, fast toward the device and slow toward the host, with SKIP
  // sets at the longest interval that the drift rule allows. Port 3's host
  // side of the last pass runs the recorded case of a slow lane started at
  // the bottom of the lowest band at 128b/132b, with sets every 48 blocks.
  task automatic start_margins();
    start_case_t cases [$];
    start_case_t pass  [PORTS];
    bit          used  [PORTS];
    int          low   [2];
    int          high  [2];
    int          start [2];
    int          interval;
    int          passes;
    int          next;
    band_lowest(low[0], high[0]);
    band_highest(low[1], high[1]);
    low[1]   = high[1] - (high[0] - low[0]);
    interval = longest_skip_interval(OFFSET_LIMIT_PPM);
    for (int b = 0; b < 2; b++) begin
      start[0] = start_lowest(low[b], high[b]);
      start[1] = start_highest(low[b], high[b]);
      for (int e = 0; e < 2; e++) begin
        if (e == 1 && start[1] == start[0])
          continue;
        for (int r = 0; r < 2; r++)
          cases.push_back('{rate: r == 0 ? RATE_TB3_20G : RATE_GEN3_20G, low: low[b], high: high[b], start: start[e],
                            ppm_down: OFFSET_LIMIT_PPM, ppm_up: -OFFSET_LIMIT_PPM, interval: interval});
      end
    end

    // Four ports per pass, the recorded case last
    passes = (cases.size() + 4) / 4;
    next   = 0;
    for (int k = 0; k < passes; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        used[p] = 1'b1;
        if (k == passes - 1 && p == 3)
          pass[p] = '{rate: RATE_GEN3_20G, low: low[0], high: high[0], start: start_lowest(low[0], high[0]),
                      ppm_down: -OFFSET_LIMIT_PPM, ppm_up: 4000.0, interval: 48};
        else if (next < cases.size())
          pass[p] = cases[next++];
        else
          used[p] = 1'b0;
      end
      start_margin_pass(pass, used, $sformatf("start margins, pass %0d", k + 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // PRBS compliance
  // ---------------------------------------------------------------------------

  task automatic prbs_expect_counts(input string what, input logic [15:0] lanes = 16'hFFFF);
    logic [31:0] value;
    for (int g = 0; g < LANES; g++) begin
      if (!lanes[g])
        continue;
      ring_read(port_hop(g / 4), PREG_PRBS_ERRORS + 8'(g % 4), value);
      if (value != 32'(prbs_injected[g]))
        fail($sformatf("%s: %s PRBS_ERRORS %0d, %0d bit errors injected", what, lane_name(g), value,
                       prbs_injected[g]));
    end
  endtask

  // LINK_COMPLIANCE in COMPLIANCE. The partners restart from all ones on the
  // new pattern ahead of the command. Every transmitter must restart on it at
  // once, which is well before the 440-cycle answer to the command has
  // arrived, and every checker must seed again after the 48-cycle wait, so a
  // counter cleared 600 cycles after the command counts only the flipped bits.
  task automatic prbs_reentry(input logic [1:0] next [PORTS], input string what);
    logic [1:0]  rate [PORTS];
    longint      command_cycle;
    longint      answered;
    longint      cleared;
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = lane_rate[4*p];
      note($sformatf("%s: port %0d at rate %0d from %s to %s", what, p, rate[p], prbs_name(prbs_pattern[4*p]),
                     prbs_name(next[p])));
    end
    for (int g = 0; g < LANES; g++) begin
      if (!mon_prbs_locked[g] || mon_mode[g] != MON_PRBS)
        fail($sformatf("%s: %s sends no PRBS before the command", what, lane_name(g)));
      prbs_restart_watch(g, prbs_pattern[g], next[g/4]);
      prbs_partner_restart(g, next[g/4]);
    end
    #(200.0);
    command_cycle = core_cycle;
    link_command(4'hF, CMD_COMPLIANCE, rate, next);
    answered = core_cycle;
    for (int p = 0; p < PORTS; p++)
      ring_expect(port_hop(p), PREG_LINK_STATE, {26'h0, next[p], rate[p], STATE_COMPLIANCE}, 32'h3F, what);

    // Counters cleared 600 cycles after the command, and read at least 2,000
    // cycles after their clear, with bits flipped in between
    wait_core(600);
    cleared = core_cycle;
    for (int g = 0; g < LANES; g++) begin
      ring_write(port_hop(g / 4), PREG_PRBS_ERRORS + 8'(g % 4), 32'h0);
      prbs_injected[g] = 0;
      prbs_inject[g]   = 1 + g % 3;
    end
    while (core_cycle < cleared + 2000)
      @(negedge core_clk);
    prbs_expect_counts(what);

    // A transmitter that never restarted is checked on as it runs
    for (int g = 0; g < LANES; g++) begin
      if (mon_restart_state[g] == RESTART_SEEN && mon_restart_cycle[g] > answered)
        fail($sformatf("%s: %s restarted at cycle %0d, after the command was answered at cycle %0d", what,
                       lane_name(g), mon_restart_cycle[g], answered));
      if (mon_restart_state[g] == RESTART_OLD) begin
        fail($sformatf("%s: %s still sends the old %s, no restart since the command at cycle %0d", what,
                       lane_name(g), prbs_name(mon_pattern_old[g]), command_cycle));
        mon_mode[g] = MON_PRBS;
      end
      mon_restart_state[g] = RESTART_IDLE;
    end
  endtask

  task automatic run_prbs();
    logic [1:0]  rate    [PORTS];
    logic [1:0]  pattern [PORTS];
    logic [31:0] value;
    realtime     limit;
    bit          locked;
    int          held_from [LANES];
    port_traffic(0, RATE_TB3_20G, 8000.0, -8000.0);
    port_traffic(1, RATE_GEN3_20G, -8000.0, 8000.0);
    port_traffic(2, RATE_TB3_10G, 9000.0, -9000.0);
    port_traffic(3, RATE_GEN2_10G, -9000.0, 9000.0);
    pattern = '{PRBS31, PRBS7, PRBS15, PRBS7};
    for (int g = 0; g < LANES; g++)
      prbs_pattern[g] = pattern[g/4];
    for (int p = 0; p < PORTS; p++)
      rate[p] = lane_rate[4*p];
    ring_period = 2.5;

    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 6000.0, "before compliance");

    // Receivers switch to PRBS ahead of the command, so the checkers seed on clean data
    for (int g = 0; g < LANES; g++) begin
      set_drive(g, DRIVE_PRBS, drive_block[g] + 2);
      mon_mode[g] = MON_OFF;
    end
    #(100.0);
    link_command(4'hF, CMD_COMPLIANCE, rate, pattern);
    monitors_start(16'hFFFF, MON_PRBS);
    cadence_watch(4'hF, 1'b1);
    limit = $realtime + 2000.0;
    do begin
      #(100.0);
      locked = 1'b1;
      foreach (mon_prbs_locked[g])
        locked = locked && mon_prbs_locked[g];
    end while (!locked && $realtime < limit);
    foreach (mon_prbs_locked[g]) begin
      if (!mon_prbs_locked[g])
        fail($sformatf("%s: no PRBS on the transmitter in compliance", lane_name(g)));
    end

    // Single bit errors, spread over the run
    #(200.0);
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < LANES; g++) begin
        if (k < 1 + g % 4)
          prbs_inject[g] = prbs_inject[g] + 1;
      end
      #(300.0);
    end
    #(300.0);
    prbs_expect_counts("compliance");
    for (int g = 0; g < 4; g++)
      expect_lane_status(g, 1'b0, 1'b0, "compliance");

    // A write clears one counter
    ring_write(port_hop(0), PREG_PRBS_ERRORS, 32'h0);
    prbs_injected[0] = 0;
    ring_expect(port_hop(0), PREG_PRBS_ERRORS, 32'h0, '1, "PRBS_ERRORS after a write");
    ring_expect(port_hop(0), PREG_PRBS_ERRORS + 8'd1, 32'(prbs_injected[1]), '1, "other PRBS_ERRORS after a write");

    // Counters hold out of compliance, and every checker seeds again when
    // compliance is entered once more
    note("compliance left and entered again");
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    for (int g = 0; g < LANES; g++)
      mon_mode[g] = MON_OFF;

    // The d1 lanes flip a bit in every word until compliance has ended. Which
    // of the last words are still checked is free, so their held counts are
    // read back, and the count must go on from them when compliance is
    // entered again.
    held_from = prbs_injected;
    for (int g = 3; g < LANES; g += 4)
      prbs_inject[g] = 1000000;
    link_command(4'hF, CMD_ENABLE, rate, pattern);
    for (int g = 3; g < LANES; g += 4)
      prbs_inject[g] = 0;
    #(300.0);
    for (int g = 3; g < LANES; g += 4) begin
      ring_read(port_hop(g / 4), PREG_PRBS_ERRORS + 8'(g % 4), value);
      if (value <= 32'(held_from[g]) || value > 32'(prbs_injected[g]))
        fail($sformatf("out of compliance: %s PRBS_ERRORS %0d, from %0d before errors in every word to %0d after",
                       lane_name(g), value, held_from[g], prbs_injected[g]));
      prbs_injected[g] = int'(value);
    end
    prbs_expect_counts("out of compliance");

    // The receivers send blocks for a while and then a PRBS from its seed
    // again, so a checker that kept its old history would count errors
    for (int g = 0; g < LANES; g++)
      set_drive(g, DRIVE_BLOCKS, drive_block[g]);
    #(300.0);
    for (int g = 0; g < LANES; g++)
      set_drive(g, DRIVE_PRBS, drive_block[g] + 2);
    #(100.0);
    monitors_start(16'hFFFF, MON_PRBS);
    link_command(4'hF, CMD_COMPLIANCE, rate, pattern);
    cadence_watch(4'hF, 1'b1);
    #(800.0);
    for (int g = 0; g < LANES; g++)
      prbs_inject[g] = 1;
    #(600.0);
    prbs_expect_counts("compliance entered again");

    // A receive reset in compliance clears the lane's counter, and the lane's
    // generator and checker start again from their seeds after the release
    note("receive reset of p1_h1 in compliance");
    mon_mode[5] = MON_OFF;
    rx_reset(16'h0020, rx_reset_min(5));
    prbs_injected[5] = 0;
    monitors_start(16'h0020, MON_PRBS);
    #(600.0);
    prbs_inject[5] = 2;
    #(400.0);
    if (!mon_prbs_locked[5])
      fail($sformatf("%s: no PRBS on the transmitter after a receive reset in compliance", lane_name(5)));
    prbs_expect_counts("after a receive reset in compliance", 16'h00F0);

    // Compliance entered from compliance, with a new pattern on three rates
    // and the same pattern again at 20.0 Gb/s
    prbs_reentry('{PRBS15, PRBS7, PRBS31, PRBS15}, "compliance re-entered");
    pattern = '{PRBS15, PRBS7, PRBS31, PRBS15};

    // Counters hold while the checker is gated off, and a core reset clears them
    for (int d = 0; d < DIRECTIONS; d++)
      cadence_check[d] = 1'b0;
    for (int g = 0; g < LANES; g++)
      mon_mode[g] = MON_OFF;
    link_command(4'hF, CMD_ENABLE, rate, pattern);
    #(300.0);
    ring_expect(port_hop(0), PREG_PRBS_ERRORS + 8'd2, 32'(prbs_injected[2]), '1, "PRBS_ERRORS out of compliance");
    core_reset(CORE_RESET_MIN);
    for (int g = 0; g < LANES; g++)
      prbs_injected[g] = 0;
    prbs_expect_counts("after a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Link training under sideband control
  // ---------------------------------------------------------------------------

  task automatic run_training();
    logic [31:0] value;
    int unsigned start;
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, RATE_TB3_20G, 1000.0, -1000.0);
    for (int g = 0; g < LANES; g++) begin
      drive_mode[g]      = DRIVE_ZERO;
      drive_next_mode[g] = DRIVE_ZERO;
      ts_type[g]         = BLOCK_TS1;
    end
    ring_period = 2.5;
    power_up(100.0, 100.0, 1'b0);
    for (int g = 4; g < LANES; g++)
      rx_clock_stopped[g] = 1'b1;

    // Lanes that lock at different times are brought within one block by fill
    // matching, so the skew is not judged here
    skew_relaxed[0] = 1'b1;
    skew_relaxed[1] = 1'b1;
    sideband_speed_up();
    monitors_start(16'h000F, MON_FORWARD);

    // SLOS on every transmitter while the receivers are unlocked
    link_enable(4'h1);
    expect_sideband_event(0, EV_SB_LOCAL, SB_LINK_CONTROL, 1'b0);
    expect_port_event(0, PORT_EVENT_LANE, EV_STATE, state_event_data(STATE_TRAINING, RATE_TB3_20G), 1'b0);
    #(300.0);
    sb_expect_status(0, 4'h0, RATE_TB3_20G, STATE_TRAINING, "training without lock");
    expect_sideband_event(0, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (mon_slos_run[i] < 16)
        fail($sformatf("%s: %0d SLOS blocks in a row while its receiver was unlocked", lane_name(i),
                       mon_slos_run[i]));
    end

    // Receivers lock one after the other, sending TS1
    start = drive_block[0] + 8;
    for (int i = 0; i < 4; i++) begin
      set_drive(i, DRIVE_BLOCKS, start + 160 * i);
      expect_port_event(0, i, EV_LOCK, 8'h01, 1'b0);
    end
    wait_synced(16'h000F, 5000.0, "training lock");
    #(400.0);
    sb_expect_status(0, 4'hF, RATE_TB3_20G, STATE_TRAINING, "locked with TS1 only");
    expect_sideband_event(0, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);

    // TS2 on every lane moves the link to ACTIVE
    for (int i = 0; i < 4; i++) begin
      ts_type[i] = BLOCK_TS2;
      expect_port_event(0, i, EV_TS2, 8'h00, i != 0);
    end
    expect_port_event(0, PORT_EVENT_LANE, EV_STATE, state_event_data(STATE_ACTIVE, RATE_TB3_20G), 1'b0);
    #(800.0);
    sb_expect_status(0, 4'hF, RATE_TB3_20G, STATE_ACTIVE, "all lanes with TS2");
    expect_sideband_event(0, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);
    expect_link_state(0, STATE_ACTIVE, "all lanes with TS2");
    cadence_watch(4'h1, 1'b1);

    // Loss of lock on one lane goes back to TRAINING
    note("loss of lock on p0_d0");
    mon_mode[2] = MON_OFF;
    set_drive(2, DRIVE_BAD_HEADERS, drive_block[2] + 2);
    expect_port_event(0, 2, EV_LOCK, 8'h00, 1'b0);
    expect_port_event(0, PORT_EVENT_LANE, EV_STATE, state_event_data(STATE_TRAINING, RATE_TB3_20G), 1'b1);
    #(600.0);
    sb_expect_status(0, 4'hB, RATE_TB3_20G, STATE_TRAINING, "one lane unlocked");
    expect_sideband_event(0, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);

    // Relock, a new TS2 on every lane, then ACTIVE
    expect_port_event(0, 0, EV_TS2, 8'h00, 1'b0);
    expect_port_event(0, 1, EV_TS2, 8'h00, 1'b1);
    expect_port_event(0, 3, EV_TS2, 8'h00, 1'b1);
    expect_port_event(0, 2, EV_LOCK, 8'h01, 1'b0);
    expect_port_event(0, 2, EV_TS2, 8'h00, 1'b0);
    expect_port_event(0, PORT_EVENT_LANE, EV_STATE, state_event_data(STATE_ACTIVE, RATE_TB3_20G), 1'b0);
    set_drive(2, DRIVE_BLOCKS, drive_block[2] + 2);
    fresh_index[2] = drive_block[2] + 2;
    monitor_restart(2, MON_FORWARD, fresh_index[2]);
    wait_synced(16'h0004, 4000.0, "relock");
    #(800.0);
    sb_expect_status(0, 4'hF, RATE_TB3_20G, STATE_ACTIVE, "relocked");
    expect_sideband_event(0, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);

    // The log holds exactly these events, in order per source
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    note($sformatf("event log holds %0d entries", value[15:0]));
    check_log(int'(value[15:0]), 1'b1, "training events");
    report_lanes();
  endtask

  // ---------------------------------------------------------------------------
  // Register ring, register space and event log
  // ---------------------------------------------------------------------------

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] first;
    logic [7:0]  address;
    logic [7:0]  status;
    bit          lost;
    int          local_frames;

    // Only register traffic, so the ring runs fast and the receive clocks stop
    // after reset
    ring_period = 2.5;
    power_up(100.0, 100.0, 1'b0);
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b1;

    // Top registers
    note("top registers");
    for (int a = 0; a <= int'(TREG_TIMESTAMP); a++) begin
      if (a != int'(TREG_TIMESTAMP) && a != int'(TREG_RS_DATA) && a != int'(TREG_LOG_RDATA_LO) &&
          a != int'(TREG_LOG_RDATA_HI))
        ring_expect(TOP_HOP, 8'(a), top_reset_value(8'(a)), '1, "top reset value");
    end
    ring_read(TOP_HOP, TREG_TIMESTAMP, first);
    ring_read(TOP_HOP, TREG_TIMESTAMP, value);
    if (value - first < 32'd50 || value - first > 32'd5000)
      fail($sformatf("TIMESTAMP moved by %0d core cycles over one ring access", value - first));
    for (int k = 0; k < 4; k++) begin
      address = k == 0 ? TREG_SB_DIVISOR : k == 1 ? TREG_LOG_RADDR : k == 2 ? TREG_RS_ADDR : TREG_SCRATCH;
      ring_write(TOP_HOP, address, 32'hA5C3_5A3C);
      ring_expect(TOP_HOP, address, 32'hA5C3_5A3C & top_write_mask(address), '1, "top register write");
      ring_write(TOP_HOP, address, 32'h5A3C_A5C3);
      ring_expect(TOP_HOP, address, 32'h5A3C_A5C3 & top_write_mask(address), '1, "top register write");
    end
    ring_write(TOP_HOP, TREG_ID, 32'h0);
    ring_expect(TOP_HOP, TREG_ID, TOP_ID_VALUE, '1, "top ID after a write");
    ring_write(TOP_HOP, TREG_LOG_COUNT, 32'h1234);
    ring_expect(TOP_HOP, TREG_LOG_COUNT, 32'h0, 32'hFFFF, "LOG_COUNT after a write");
    ring_expect_status(TOP_HOP, RING_CMD_READ, TREG_LOG_DROPPED, RING_OK, "LOG_DROPPED read");
    for (int k = 0; k < 3; k++) begin
      address = k == 0 ? 8'h0B : k == 1 ? 8'h3F : 8'hFF;
      ring_expect_status(TOP_HOP, RING_CMD_READ, address, RING_ERR_ADDR, "top read of a missing register");
      ring_expect_status(TOP_HOP, RING_CMD_WRITE, address, RING_ERR_ADDR, "top write of a missing register");
    end

    // Partition registers, all of them in u_port0
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("partition %0d registers", p));
      for (int a = 0; a <= int'(PREG_SCRATCH); a++) begin
        if (a >= int'(PREG_LANE_STATUS) && a < int'(PREG_PRBS_ERRORS))
          ring_expect(port_hop(p), 8'(a), 32'h0, 32'hFF00_0013, "lane status after reset");
        else
          ring_expect(port_hop(p), 8'(a), port_reset_value(8'(a)), '1, "partition reset value");
      end
      for (int k = 0; k < 3; k++) begin
        address = k == 0 ? PREG_CONTROL : k == 1 ? PREG_EB_THRESH : PREG_SCRATCH;
        if (p != 0 && k == 1)
          continue;
        first = address == PREG_EB_THRESH ? 32'hFFE8_E8D5 : 32'hFFFF_FFFE;
        value = address == PREG_EB_THRESH ? 32'h0015_1D0E : 32'h5A5A_A5A5 ^ 32'(p);
        ring_write(port_hop(p), address, first);
        ring_expect(port_hop(p), address, first & port_write_mask(address), '1, "partition register write");
        ring_write(port_hop(p), address, value);
        ring_expect(port_hop(p), address, value & port_write_mask(address), '1, "partition register write");
        ring_write(port_hop(p), address, port_reset_value(address));
      end
      for (int k = 0; k < 3; k++) begin
        address = k == 0 ? 8'h11 : k == 1 ? 8'h40 : 8'hFF;
        ring_expect_status(port_hop(p), RING_CMD_READ, address, RING_ERR_ADDR, "partition read of a missing register");
        if (p == 0)
          ring_expect_status(port_hop(p), RING_CMD_WRITE, address, RING_ERR_ADDR,
                             "partition write of a missing register");
      end
    end
    for (int k = 0; k < 4; k++) begin
      address = k == 0 ? PREG_ID : k == 1 ? PREG_LINK_STATE : k == 2 ? PREG_PRBS_ERRORS : PREG_SKIP_COUNT;
      ring_write(port_hop(0), address, 32'hFFFF_FFFF);
      ring_expect(port_hop(0), address, port_reset_value(address), '1, "read-only register after a write");
    end

    // Counter clears on every lane of every partition
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 2; k++) begin
          address = (k == 0 ? PREG_PRBS_ERRORS : PREG_SKIP_COUNT) + 8'(i);
          ring_write(port_hop(p), address, 32'hFFFF_FFFF);
          ring_expect(port_hop(p), address, 32'h0, '1, "lane counter after a clearing write");
        end
      end
    end

    // An unknown command is answered RING_ERR_ADDR with its data as sent, and
    // changes nothing
    for (int hop = TOP_HOP; hop <= port_hop(0); hop++) begin
      address = hop == TOP_HOP ? TREG_SCRATCH : PREG_SCRATCH;
      ring_write(hop, address, 32'h0C0C_0001);
      ring_access(hop, 8'h03, address, 32'hBAD0_0003, status, value, lost);
      if (lost || status != RING_ERR_ADDR || value != 32'hBAD0_0003)
        fail($sformatf("unknown command at hop %0d: %0sstatus %02h, data %h", hop, lost ? "no answer, " : "", status,
                       value));
      ring_expect(hop, address, 32'h0C0C_0001, '1, "SCRATCH after an unknown command");
    end

    // Frames past the last node and frames already answered pass unchanged
    ring_gap_allowed = 1'b0;
    for (int k = 0; k < 2; k++) begin
      ring_frame_t request;
      ring_frame_t response;
      int          waited;
      request = ring_request(k == 0 ? 8'd7 : RING_HOP_DONE, RING_CMD_WRITE, PREG_SCRATCH, 32'hDEAD_BEEF);
      ring_out_q.delete();
      ring_send(request);
      waited = 0;
      while (ring_out_q.size() == 0 && waited < RING_TIMEOUT) begin
        @(negedge ring_clk);
        waited++;
      end
      if (ring_out_q.size() == 0)
        fail("ring frame for no node was lost");
      else if (ring_out_q[0] != ring_passed(request, RING_NODES))
        fail($sformatf("ring frame for no node came back as %h", ring_out_q[0]));
    end
    ring_expect(port_hop(3), PREG_SCRATCH, 32'h0, '1, "partition SCRATCH after frames for no node");

    // One register-space word by ring and by sideband
    note("register space by ring and by sideband");
    sideband_speed_up();
    local_frames = 0;
    ring_write(TOP_HOP, TREG_RS_ADDR, 32'd7);
    ring_write(TOP_HOP, TREG_RS_DATA, 32'hC0DE_0007);
    sb_local_read(0, 8'h07, value);
    local_frames++;
    if (value != 32'hC0DE_0007)
      fail($sformatf("register space word 7 reads %h over the sideband, written %h by ring", value, 32'hC0DE_0007));
    sb_local_write(0, 8'h07, 32'hBEEF_0107);
    local_frames++;
    ring_write(TOP_HOP, TREG_RS_ADDR, 32'd7);
    ring_expect(TOP_HOP, TREG_RS_DATA, 32'hBEEF_0107, '1, "register space word written by sideband");
    ring_write(TOP_HOP, TREG_RS_ADDR, 32'd139);
    ring_write(TOP_HOP, TREG_RS_DATA, 32'h0000_208B);
    sb_local_read(2, 8'h0B, value);
    if (value != 32'h0000_208B)
      fail($sformatf("port 2 register space word 11 reads %h", value));

    // Both at once on one word, in either order
    fork
      sb_local_write(0, 8'h07, 32'h1111_1111);
      begin
        #(sb_frame_ns(11) - 30.0);
        ring_write(TOP_HOP, TREG_RS_DATA, 32'h2222_2222);
      end
    join
    local_frames++;
    ring_write(TOP_HOP, TREG_RS_ADDR, 32'd7);
    ring_read(TOP_HOP, TREG_RS_DATA, value);
    if (value != 32'h1111_1111 && value != 32'h2222_2222)
      fail($sformatf("word 7 after a sideband and a ring write: %h", value));

    // The log holds one entry per local frame
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    if (value[15:0] != 16'(local_frames + 1))
      fail($sformatf("LOG_COUNT %0d after %0d local frames", value[15:0], local_frames + 1));
    for (int i = 0; i < 3; i++)
      expect_sideband_event(0, EV_SB_LOCAL, 8'h07, 1'b0);
    expect_sideband_event(2, EV_SB_LOCAL, 8'h0B, 1'b0);
    check_log(int'(value[15:0]), 1'b1, "register events");
  endtask

  // ---------------------------------------------------------------------------
  // Sideband transactions
  // ---------------------------------------------------------------------------

  task automatic sideband_port(input int port);
    byte_list_t  frame;
    logic [31:0] value;
    bit          arrived;
    int          host;
    int          device;
    host   = 2 * port;
    device = 2 * port + 1;

    // Commands reach the partition, whose receivers are silent
    port_quiet[port] = 1'b0;
    sb_local_write(port, SB_LINK_CONTROL, link_control_word(CMD_ENABLE, RATE_TB3_20G, PRBS7));
    expect_sideband_event(port, EV_SB_LOCAL, SB_LINK_CONTROL, 1'b0);
    expect_port_event(port, PORT_EVENT_LANE, EV_STATE, state_event_data(STATE_TRAINING, RATE_TB3_20G), 1'b0);
    sb_expect_status(port, 4'h0, RATE_TB3_20G, STATE_TRAINING, "enabled port without lock");
    expect_sideband_event(port, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);
    sb_local_write(port, SB_LINK_CONTROL, link_control_word(CMD_DISABLE, RATE_TB3_20G, PRBS7));
    expect_sideband_event(port, EV_SB_LOCAL, SB_LINK_CONTROL, 1'b0);
    expect_port_event(port, PORT_EVENT_LANE, EV_STATE, state_event_data(STATE_DISABLED, RATE_TB3_20G), 1'b0);
    port_quiet[port] = 1'b1;
    sb_expect_status(port, 4'h0, RATE_TB3_20G, STATE_DISABLED, "disabled port");
    expect_sideband_event(port, EV_SB_LOCAL, SB_LINK_STATUS, 1'b0);

    // Answered locally
    sb_local_write(port, 8'h05, 32'h5B00_0005 + port);
    sb_local_read(port, 8'h05, value);
    if (value != 32'h5B00_0005 + port)
      fail($sformatf("port %0d local word 5 reads %h", port, value));
    expect_sideband_event(port, EV_SB_LOCAL, 8'h05, 1'b0);
    expect_sideband_event(port, EV_SB_LOCAL, 8'h05, 1'b0);

    // Relayed toward the device with DEST one lower
    frame = sb_frame(8'h02, SB_CMD_READ, 8'h12, 0, 32'h0);
    sb_send(host, frame);
    sb_expect(device, sb_relay_down(frame), $sformatf("port %0d relay down", port));
    expect_sideband_event(port, EV_SB_RELAY_DN, 8'h12, 1'b0);
    frame = sb_frame(8'h01, SB_CMD_WRITE, 8'h20 + 8'(port), 3, 32'h00A1_B2C3);
    sb_send(host, frame);
    sb_expect(device, sb_relay_down(frame), $sformatf("port %0d relay down with data", port));
    expect_sideband_event(port, EV_SB_RELAY_DN, 8'h20 + 8'(port), 1'b0);

    // Relayed toward the host unchanged
    frame = sb_frame(8'h00, SB_CMD_READ | SB_RESPONSE, 8'h12, 4, 32'h0BAD_F00D);
    sb_send(device, frame);
    sb_expect(host, frame, $sformatf("port %0d relay up", port));
    expect_sideband_event(port, EV_SB_RELAY_UP, 8'h12, 1'b0);

    // Error response for an address beyond LINK_STATUS
    sb_send(host, sb_frame(8'h00, SB_CMD_READ, 8'h35, 0, 32'h0));
    sb_wait(host, sb_frame_ns(30), frame, arrived);
    if (!arrived || frame[2] != (SB_CMD_READ | SB_RESPONSE | SB_ERROR) || frame[3] != 8'h35)
      fail($sformatf("port %0d read of address 35: response%s", port, sb_frame_text(frame)));
    expect_sideband_event(port, EV_SB_LOCAL, 8'h35, 1'b0);

    // Bad CRC, bad SOF and a long LEN are dropped
    sb_local_write(port, 8'h06, 32'h6000_0006);
    expect_sideband_event(port, EV_SB_LOCAL, 8'h06, 1'b0);
    frame = sb_frame(8'h00, SB_CMD_WRITE, 8'h06, 4, 32'h6BAD_0006);
    frame[frame.size()-1] = frame[frame.size()-1] ^ 8'h01;
    sb_send(host, frame);
    sb_expect_nothing(host, $sformatf("port %0d local write with a bad CRC", port));
    expect_sideband_event(port, EV_SB_DROP, 8'h06, 1'b0);
    frame = sb_frame(8'h01, SB_CMD_READ, 8'h13, 0, 32'h0);
    frame[frame.size()-2] = frame[frame.size()-2] ^ 8'h80;
    sb_send(device, frame);
    sb_expect_nothing(host, $sformatf("port %0d up frame with a bad CRC", port));
    expect_sideband_event(port, EV_SB_DROP, 8'h13, 1'b0);
    frame = sb_frame(8'h00, SB_CMD_WRITE, 8'h06, 4, 32'h6BAD_0016);
    frame[0] = 8'h5A;
    sb_send(host, frame);
    sb_expect_nothing(host, $sformatf("port %0d frame with a bad SOF", port));
    expect_event(4 + port, EV_SB_DROP, 12'h000, 12'h000, 1'b0);
    frame = sb_frame(8'h00, SB_CMD_WRITE, 8'h07, 4, 32'h1234_5678);
    frame[4] = 8'h05;
    sb_send(host, frame);
    sb_expect_nothing(host, $sformatf("port %0d frame with LEN 5", port));
    expect_sideband_event(port, EV_SB_DROP, 8'h07, 1'b0);
    sb_local_read(port, 8'h06, value);
    if (value != 32'h6000_0006)
      fail($sformatf("port %0d word 6 reads %h after dropped frames", port, value));
    expect_sideband_event(port, EV_SB_LOCAL, 8'h06, 1'b0);

    // A local answer and an up relay meet on sbh_tx as two whole frames
    frame = sb_frame(8'h00, SB_CMD_WRITE | SB_RESPONSE, 8'h21, 4, 32'h7777_0000 + port);
    fork
      sb_send(host, sb_frame(8'h00, SB_CMD_READ, 8'h05, 0, 32'h0));
      sb_send(device, frame);
    join
    for (int k = 0; k < 2; k++) begin
      byte_list_t seen;
      sb_wait(host, sb_frame_ns(40), seen, arrived);
      if (!arrived)
        fail($sformatf("port %0d: frame %0d of two meeting on sbh_tx missing", port, k));
      else if (seen != frame && seen != sb_frame(8'h00, SB_CMD_READ | SB_RESPONSE, 8'h05, 4, 32'h5B00_0005 + port))
        fail($sformatf("port %0d: meeting frames gave%s", port, sb_frame_text(seen)));
    end
    expect_sideband_event(port, EV_SB_LOCAL, 8'h05, 1'b0);
    expect_sideband_event(port, EV_SB_RELAY_UP, 8'h21, 1'b1);
  endtask

  task automatic run_sideband();
    logic [31:0] value;
    ring_period = 2.5;
    power_up(100.0, 100.0, 1'b0);
    for (int g = 0; g < LANES; g++)
      rx_clock_stopped[g] = 1'b1;
    sideband_speed_up();
    fork
      sideband_port(0);
      sideband_port(1);
      sideband_port(2);
      sideband_port(3);
    join
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    note($sformatf("event log holds %0d entries", value[15:0]));
    if (int'(value[15:0]) != expected_events.size())
      fail($sformatf("LOG_COUNT %0d, expected %0d sideband events", value[15:0], expected_events.size()));
    check_log(int'(value[15:0]), 1'b0, "sideband events");
  endtask

  // ---------------------------------------------------------------------------
  // Heavy event traffic over the top links
  // ---------------------------------------------------------------------------

  task automatic toggle_lock(input int port, input int lane_index, input real delay_ns);
    int lane;
    lane = 4 * port + lane_index;
    #(delay_ns);
    mon_mode[lane] = MON_OFF;
    set_drive(lane, DRIVE_BAD_HEADERS, drive_block[lane] + 2);
    #(500.0);
    set_drive(lane, DRIVE_BLOCKS, drive_block[lane] + 2);
    fresh_index[lane] = drive_block[lane] + 2;
    monitor_restart(lane, MON_FORWARD, fresh_index[lane]);
  endtask

  task automatic status_reads(input int port, input int count);
    logic [31:0] value;
    for (int k = 0; k < count; k++)
      sb_local_read(port, SB_LINK_STATUS, value);
  endtask

  task automatic run_events();
    logic [31:0] value;
    int          minimum;
    for (int p = 0; p < PORTS; p++)
      port_traffic(p, RATE_TB3_20G, 1000.0, -1000.0);
    ring_period = 2.5;
    power_up(100.0, 100.0, 1'b0);
    bring_up_all("events");
    for (int p = 0; p < PORTS; p++)
      wait_link_state(p, STATE_ACTIVE, 8, "events");
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    minimum = int'(value[15:0]);

    // Every port loses and regains lock on two lanes, close together across ports,
    // while all sideband engines answer status reads
    for (int d = 0; d < DIRECTIONS; d++)
      skew_relaxed[d] = 1'b1;
    for (int round = 0; round < 2; round++) begin
      fork
        toggle_lock(0, round, 0.0);
        toggle_lock(1, round + 1, 3.7);
        toggle_lock(2, round + 2, 8.1);
        toggle_lock(3, (round + 3) % 4, 12.9);
        status_reads(0, 2);
        status_reads(1, 2);
        status_reads(2, 2);
        status_reads(3, 2);
      join
      wait_synced(16'hFFFF, 5000.0, "events relock");
      for (int p = 0; p < PORTS; p++)
        wait_link_state(p, STATE_ACTIVE, 10, "events relock");
      // Two lock changes, two state changes, four first TS2s and two status reads per port
      minimum = minimum + 4 * (2 + 2 + 4 + 2);
    end
    fork
      sb_expect_status(0, 4'hF, RATE_TB3_20G, STATE_ACTIVE, "after heavy events");
      sb_expect_status(1, 4'hF, RATE_TB3_20G, STATE_ACTIVE, "after heavy events");
      sb_expect_status(2, 4'hF, RATE_TB3_20G, STATE_ACTIVE, "after heavy events");
      sb_expect_status(3, 4'hF, RATE_TB3_20G, STATE_ACTIVE, "after heavy events");
    join
    minimum = minimum + 4;
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    note($sformatf("event log holds %0d entries, at least %0d expected", value[15:0], minimum));
    if (int'(value[15:0]) < minimum)
      fail($sformatf("LOG_COUNT %0d, at least %0d events expected", value[15:0], minimum));
    report_lanes();
  endtask

  // ---------------------------------------------------------------------------
  // Minimum-count SKIP ordered sets
  // ---------------------------------------------------------------------------

  localparam logic [31:0] MIN_COUNT_FLAG = 32'h1 << LS_MIN_COUNT;
  localparam logic [15:0] GUARD_LANES    = 16'h0300;
  localparam logic [15:0] LATE_LANES     = 16'hA000;
  localparam int          GUARD_REMOVALS = 4;
  localparam int unsigned NEVER          = 32'hFFFF_FFFF;

  // First block of a set two intervals ahead on both lanes of a direction
  function automatic int unsigned next_set_block(int lane);
    int unsigned interval;
    interval = int'(skip_interval[lane]);
    return ((last_block(lane & ~1) / interval) + 2) * interval;
  endfunction

  // Every removal below the guard is withheld, so the read-side fill climbs
  // from EB_START by the drift of one set interval per set. At 4,000 ppm and a
  // set every 32 blocks of 64b/66b that is 0.42 symbols, so 44 is reached
  // after 29 sets, and every removal at the guard is followed by 8 sets of
  // drift. The phase allows twice the climb, for the 6-symbol fill error and
  // the cadence, and then four removals at the guard.
  function automatic int guard_sets_needed(int lane);
    real drift;
    int  climb;
    int  period;
    drift  = lane_ppm[lane] * 1.0e-6 * real'(skip_interval[lane] * block_bits(lane_rate[lane])) / 20.0;
    climb  = int'($ceil(real'(DEFER_GUARD_SYMBOLS - int'(EB_START_DEFAULT)) / drift));
    period = int'($ceil(real'(block_bits(lane_rate[lane])) / 20.0 / drift));
    return 2 * climb + GUARD_REMOVALS * period;
  endfunction

  // Whether the write side dropped the word in which a set starts: 1 if it
  // did, 0 if it did not, -1 if the gaps found leave it open. A dropped word
  // starts at a multiple of 20 bits of the stream.
  function automatic int set_dropped(int lane, longint start, int gaps_from);
    int     verdict;
    bit     covers;
    bit     misses;
    longint word;
    verdict = 0;
    for (int k = gaps_from; k < gap_count[lane]; k++) begin
      if (gap_bits[lane][k % GAP_SLOTS] != 40)
        continue;
      covers  = 1'b0;
      misses  = 1'b0;
      word    = ((gap_low[lane][k % GAP_SLOTS] + 19) / 20) * 20;
      while (word <= gap_high[lane][k % GAP_SLOTS]) begin
        if (start >= word && start < word + 40)
          covers = 1'b1;
        else
          misses = 1'b1;
        word = word + 20;
      end
      if (covers && !misses)
        return 1;
      if (covers)
        verdict = -1;
    end
    return verdict;
  endfunction

  // Counts, dropped set. Port 2 runs again with TS1 only, so that its link
  // stays in TRAINING, and its host-to-device lanes 10,000 ppm fast without
  // SKIP sets, until their buffers are full and the write sides drop a word
  // in about every hundred. The monitors find each dropped word in the
  // transmitted stream. The next ones on lane 0 are predicted from the spacing
  // of the last two, and a set with C = 2 is placed on both lanes at a block
  // that starts in one of them, with a set with C = 3 32 blocks later. A lane
  // whose C = 2 set lost its first word never passes it, so its bit 24 must
  // stay 0 after the C = 3 set, and a lane that passed it must show 1.
  localparam int DROP_ATTEMPTS = 12;

  task automatic dropped_set();
    logic [1:0]  rate    [PORTS];
    logic [1:0]  pattern [PORTS];
    logic [31:0] value;
    longint      spacing;
    longint      last;
    longint      predicted;
    longint      blocks;
    longint      start;
    longint      length;
    int unsigned index;
    int          gaps_from [2];
    int          verdict;
    int          dropped;
    int          passed;
    realtime     limit;
    note("counts: port 2 in TRAINING with full buffers on p2_h0 and p2_h1");
    guard_lanes = 16'h0F00;
    for (int p = 0; p < PORTS; p++) begin
      rate[p]    = lane_rate[4*p];
      pattern[p] = prbs_pattern[4*p];
    end
    for (int g = 8; g < 12; g++)
      mon_mode[g] = MON_OFF;
    cadence_watch(4'b0100, 1'b0);
    link_command(4'b0100, CMD_DISABLE, rate, pattern);
    for (int g = 8; g < 12; g++)
      ts_type[g] = BLOCK_TS1;
    for (int g = 8; g < 10; g++) begin
      lane_ppm[g]       = OFFSET_LIMIT_PPM;
      skip_interval[g]  = 32;
      skip_length[g]    = SKIP_SET_BLOCKS;
      skip_offset[g]    = 0;
      skip_stop_at[g]   = drive_block[g] + 1;
      skip_resume_at[g] = NEVER;
    end
    #(300.0);
    lanes_restarted(16'h0300);
    monitors_start(16'h0300, MON_DROPS);
    link_enable(4'b0100);

    length = block_bits(lane_rate[8]);
    limit  = $realtime + 6000.0;
    while (gap_count[8] < 1 && $realtime < limit)
      #(50.0);
    note($sformatf("counts: words dropped on p2_h0 from stream bit %0d", gap_low[8][0]));

    dropped = 0;
    passed  = 0;
    for (int attempt = 0; attempt < DROP_ATTEMPTS && dropped == 0; attempt++) begin
      gaps_from = '{gap_count[8], gap_count[9]};

      // Two dropped words after the last sets give the spacing. The set goes
      // into the first word to come in which a block starts that the driver
      // has not reached.
      limit = $realtime + 3000.0;
      while (!(gap_count[8] >= gaps_from[0] + 2 && gap_bits[8][(gap_count[8] - 1) % GAP_SLOTS] == 40 &&
               gap_bits[8][(gap_count[8] - 2) % GAP_SLOTS] == 40) && $realtime < limit)
        #(20.0);
      last      = ((gap_low[8][(gap_count[8] - 1) % GAP_SLOTS] + 19) / 20) * 20;
      spacing   = last - ((gap_low[8][(gap_count[8] - 2) % GAP_SLOTS] + 19) / 20) * 20;
      predicted = last;
      do begin
        predicted = predicted + spacing;
        blocks    = (predicted - sent_position[8] + length - 1) / length;
      end while (blocks < 4 || sent_position[8] + length * blocks >= predicted + 40);
      index = drive_block[8] + 32'(blocks);
      for (int g = 8; g < 10; g++) begin
        skip_offset[g]    = int'(index % 32);
        skip_resume_at[g] = index;
        min_run(g, index, index + 1);
      end
      gaps_from = '{gap_count[8], gap_count[9]};
      while (drive_block[8] < index + 40 || drive_block[9] < index + 40)
        #(20.0);
      for (int g = 8; g < 10; g++) begin
        skip_resume_at[g] = NEVER;
        min_run(g, NEVER, NEVER);
      end

      // Each lane's verdict, once its monitor is past the C = 3 set
      limit = $realtime + 1000.0;
      while ((mon_last_index[8] < index + 36 || mon_last_index[9] < index + 36) && $realtime < limit)
        #(20.0);
      #(100.0);
      for (int g = 8; g < 10; g++) begin
        start   = set_position[g][int'((index / 32) % SET_SLOTS)];
        verdict = set_dropped(g, start, gaps_from[g - 8]);
        if (mon_last_index[g] < index + 36 || gap_unknown[g] != 0)
          verdict = -1;
        ring_read(port_hop(2), PREG_LANE_STATUS + 8'(g % 4), value);
        note($sformatf("counts: attempt %0d, %s set with C = 2 at block %0d, stream bit %0d, %0s, bit 24 %0d", attempt,
                       lane_name(g), index, start, verdict == 1 ? "first word dropped" :
                       verdict == 0 ? "passed" : "left open", value[LS_MIN_COUNT]));
        if (verdict == 1 && value[LS_MIN_COUNT])
          fail($sformatf("counts: %s LANE_STATUS %h, bit 24 set after a dropped set with C = 2 and a set with C = 3",
                         lane_name(g), value));
        if (verdict == 0 && !value[LS_MIN_COUNT])
          fail($sformatf("counts: %s LANE_STATUS %h, bit 24 clear after it passed a set with C = 2", lane_name(g),
                         value));
        if (value[LS_MIN_COUNT])
          ring_write(port_hop(2), PREG_LANE_STATUS + 8'(g % 4), MIN_COUNT_FLAG);
        dropped = dropped + (verdict == 1);
        passed  = passed + (verdict == 0);
        gap_unknown[g] = 0;
      end
    end
    if (dropped == 0)
      fail($sformatf("counts: no set with C = 2 lost its first word in %0d attempts (%0d passed)", DROP_ATTEMPTS,
                     passed));
    else
      note($sformatf("counts: %0d sets with C = 2 dropped, %0d passed", dropped, passed));
    for (int g = 8; g < 12; g++)
      ts_type[g] = BLOCK_TS2;
    guard_lanes = 16'h0000;
  endtask

  // A port whose phases have ended is disabled and its receive clocks stop,
  // which saves simulation time. Its sticky bits stay as they are.
  task automatic port_retire(input int port);
    logic [1:0] rate    [PORTS];
    logic [1:0] pattern [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      rate[p]    = lane_rate[4*p];
      pattern[p] = prbs_pattern[4*p];
    end
    for (int g = 4 * port; g < 4 * port + 4; g++)
      mon_mode[g] = MON_OFF;
    cadence_watch(4'b0001 << port, 1'b0);
    link_command(4'b0001 << port, CMD_DISABLE, rate, pattern);
    for (int g = 4 * port; g < 4 * port + 4; g++)
      rx_clock_stopped[g] = 1'b1;
  endtask

  // Port 2's guard lanes are read over the ring in turn, with a pause that
  // leaves the ring to the other phases, until both lanes have passed the sets
  bit          guard_done  = 1'b0;
  int          guard_fill  = 0;
  int          guard_sets  = 0;
  int          guard_first [2];
  int          guard_log_start;
  logic [15:0] guard_lanes = GUARD_LANES;

  task automatic guard_run();
    logic [31:0] value;
    int          lane;
    lane = 8;
    while (mon_skip_sets[8] - guard_first[0] < guard_sets || mon_skip_sets[9] - guard_first[1] < guard_sets) begin
      ring_read(port_hop(lane / 4), PREG_LANE_STATUS + 8'(lane % 4), value);
      if (int'(value[15:8]) > guard_fill)
        guard_fill = int'(value[15:8]);
      if (value[15:8] > 8'd50)
        fail($sformatf("guard: %s fill %0d above 50", lane_name(lane), value[15:8]));
      if (value[LS_OVERFLOW])
        fail($sformatf("guard: %s LANE_STATUS %h shows an overflow", lane_name(lane), value));
      lane = lane ^ 1;
      #(100.0);
    end
    guard_finish();
    dropped_set();
    port_retire(2);
    guard_done = 1'b1;
  endtask

  // Bit 24 on every lane, read over the ring. Lanes that receive minimum-count
  // sets in another phase are left out where a clearing write races them.
  logic [15:0] min_count_read = 16'h0000;

  task automatic expect_min_count_flags(input logic [15:0] lanes, input logic [15:0] ignored, input string what);
    logic [31:0] value;
    for (int g = 0; g < LANES; g++) begin
      if (ignored[g])
        continue;
      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
      min_count_read[g] = value[LS_MIN_COUNT];
      if (value[LS_MIN_COUNT] !== lanes[g])
        fail($sformatf("%s: %s LANE_STATUS %h, min count bit expected %b", what, lane_name(g), value, lanes[g]));
      if ((value & STICKY_FLAGS) != 0)
        fail($sformatf("%s: %s LANE_STATUS %h shows an overflow or underrun", what, lane_name(g), value));
    end
  endtask

  // A write of 1 to bit 24 of every lane, or only of those that last read 1.
  // Only those are read again. The guard and late-count lanes are cleared by
  // their own phases, which read the bit at their end.
  logic [15:0] late_lanes = LATE_LANES;

  task automatic min_count_clear(input logic [15:0] ignored, input bit every, input string what);
    logic [15:0] set_before;
    logic [15:0] written;
    set_before = min_count_read & ~ignored;
    written    = every ? ~(guard_lanes | late_lanes) | set_before : set_before;
    for (int g = 0; g < LANES; g++) begin
      if (written[g])
        ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), MIN_COUNT_FLAG);
    end
    expect_min_count_flags(16'h0000, ~set_before, what);
  endtask

  // SKIP_COUNT against the transmitted adjustments, read in a gap without
  // SKIP sets on both lanes of the direction
  task automatic skip_counts_compare(input int direction, input string what);
    logic [31:0] value;
    int unsigned stop;
    int          lane;
    lane = 2 * direction;
    stop = ((last_block(lane) / 48) + 1) * 48;
    for (int g = lane; g < lane + 2; g++) begin
      skip_stop_at[g]   = stop;
      skip_resume_at[g] = NEVER;
    end
    while (drive_block[lane] <= stop || drive_block[lane+1] <= stop)
      #(10.0);
    #(100.0);
    for (int g = lane; g < lane + 2; g++) begin
      ring_read(port_hop(g / 4), PREG_SKIP_COUNT + 8'(g % 4), value);
      if (value != {16'(mon_removes[g]), 16'(mon_inserts[g])})
        fail($sformatf("%s: %s SKIP_COUNT %h, transmitted %0d removals and %0d insertions", what, lane_name(g),
                       value, mon_removes[g], mon_inserts[g]));
    end
    for (int g = lane; g < lane + 2; g++)
      skip_resume_at[g] = ((last_block(lane) / 48) + 1) * 48;
  endtask

  int removes_before  [LANES];
  int inserts_before  [LANES];
  int min_sets_before [LANES];
  int guarded_before  [LANES];

  function automatic void min_count_snapshot(logic [15:0] lanes);
    for (int g = 0; g < LANES; g++) begin
      if (!lanes[g])
        continue;
      removes_before[g]  = mon_removes[g];
      inserts_before[g]  = mon_inserts[g];
      min_sets_before[g] = mon_min_sets[g];
      guarded_before[g]  = mon_min_removes[g];
    end
  endfunction

  // Until every lane in 'lanes' has removed a block and every lane in
  // 'minimum' has passed a minimum-count set since its snapshot
  task automatic wait_removals(input logic [15:0] lanes, input logic [15:0] minimum, input real timeout_ns);
    realtime limit;
    bit      done;
    limit = $realtime + timeout_ns;
    do begin
      done = 1'b1;
      for (int g = 0; g < LANES; g++) begin
        if ((lanes[g] && mon_removes[g] == removes_before[g]) || (minimum[g] && mon_min_sets[g] == min_sets_before[g]))
          done = 1'b0;
      end
      if (!done)
        #(50.0);
    end while (!done && $realtime < limit);
  endtask

  // Removals and no insertion on every lane, and minimum-count sets passed only
  // by the lanes that send them. At an EB_HIGH of 26 the read-side fill stays
  // far below the guard, so no minimum-count set may be shortened at all. The
  // held count H runs 13 to 16 symbols above the read-side fill and reaches 44
  // there, so the guard rule alone would let such a removal stand.
  function automatic void min_count_expect(logic [15:0] lanes, logic [15:0] minimum, bit guard_allowed,
                                           string what);
    for (int g = 0; g < LANES; g++) begin
      if (!lanes[g])
        continue;
      if (mon_removes[g] == removes_before[g] || mon_inserts[g] != inserts_before[g])
        fail($sformatf("%s: %s made %0d removals and %0d insertions", what, lane_name(g),
                       mon_removes[g] - removes_before[g], mon_inserts[g] - inserts_before[g]));
      if (minimum[g] && mon_min_sets[g] == min_sets_before[g])
        fail($sformatf("%s: %s passed no minimum-count set", what, lane_name(g)));
      if (!minimum[g] && mon_min_sets[g] != min_sets_before[g])
        fail($sformatf("%s: %s passed %0d minimum-count sets it was not sent", what, lane_name(g),
                       mon_min_sets[g] - min_sets_before[g]));
      if (!guard_allowed && mon_min_removes[g] != guarded_before[g])
        fail($sformatf("%s: %s shortened %0d minimum-count sets far below the guard", what, lane_name(g),
                       mon_min_removes[g] - guarded_before[g]));
      note($sformatf("%s: %s %0d removals, %0d minimum-count sets, %0d shortened at the guard", what, lane_name(g),
                     mon_removes[g] - removes_before[g], mon_min_sets[g] - min_sets_before[g],
                     mon_min_removes[g] - guarded_before[g]));
    end
  endfunction

  task automatic wait_set_passed(input int lane, input int unsigned index, input string what);
    logic [7:0] count;
    int         outcome;
    realtime    limit;
    limit = $realtime + 20000.0;
    while (!set_logged(lane, index, count, outcome) && $realtime < limit)
      #(100.0);
    if (!set_logged(lane, index, count, outcome))
      fail($sformatf("%s: %s never passed the set at block %0d", what, lane_name(lane), index));
  endtask

  // A run of minimum-count sets on both lanes, long enough for the clock
  // offset to call for a removal inside it. No set of the run is shortened,
  // and the removal is made at the set with C = 3 that follows, on both lanes.
  task automatic deferral_run(input int direction, input string what);
    int          lane;
    int          sets;
    int unsigned interval;
    int unsigned from;
    int unsigned run_end;
    real         drift;
    logic [7:0]  count;
    int          outcome;
    bit          found;
    lane     = 2 * direction;
    interval = int'(skip_interval[lane]);
    drift    = lane_ppm[lane] * 1.0e-6 * real'(interval * block_bits(lane_rate[lane])) / 20.0;
    sets     = int'($ceil((real'(block_bits(lane_rate[lane])) / 20.0 + 3.0) / drift)) + 1;
    sets     = sets | 1;
    from     = next_set_block(lane);
    if ((from / interval) % 2 == 1)
      from = from + interval;
    run_end = from + interval * sets;
    for (int g = lane; g < lane + 2; g++)
      min_run(g, from, run_end);
    wait_set_passed(lane, run_end, what);
    wait_set_passed(lane + 1, run_end, what);
    for (int g = lane; g < lane + 2; g++) begin
      for (int unsigned index = from; index < run_end; index += interval) begin
        found = set_logged(g, index, count, outcome);
        if (!found || !minimum_count(count) || outcome != SKIP_SET_UNCHANGED)
          fail($sformatf("%s: %s set at block %0d inside the minimum-count run %s, C = %0d", what, lane_name(g),
                         index, found ? outcome_name(outcome) : "not passed", count));
      end
      found = set_logged(g, run_end, count, outcome);
      if (!found || minimum_count(count) || outcome != SKIP_SET_REMOVED)
        fail($sformatf("%s: %s set at block %0d after the minimum-count run %s with C = %0d, deferred removal expected",
                       what, lane_name(g), run_end, found ? outcome_name(outcome) : "not passed", count));
      else
        note($sformatf("%s: %s %0d sets with C = 2 kept (blocks %0d to %0d), next set with C = %0d shortened", what,
                       lane_name(g), sets, from, run_end - interval, count));
    end
    for (int g = lane; g < lane + 2; g++)
      min_run(g, NEVER, NEVER);
  endtask

  // Lane 1 of port 3's directions drifts later by 5.5 cycles over the sweep,
  // so that its count meets the earlier lane's align stage at every phase of
  // the two receive clocks. The earlier lane then holds the fuller buffer. A
  // longer drift parts the fills by more than one block, and fill matching
  // acts. The sweep lasts as long as the phases on ports 0 and 1.
  localparam real LATE_SWEEP_NS = 34500.0;

  bit late_done         = 1'b0;
  bit later_status_done = 1'b0;

  task automatic late_run();
    real slower;
    slower = 5.5 * core_period / LATE_SWEEP_NS * 1.0e6;
    note($sformatf("late count: p3_h1 from 24 and p3_d1 from 26.5 cycles late, drifting 5.5 cycles later at %0.0f ppm",
                   slower));
    lane_ppm[13] = 3000.0 - slower;
    lane_ppm[15] = 3000.0 - slower;
    #(LATE_SWEEP_NS);
    lane_ppm[13] = 3000.0;
    lane_ppm[15] = 3000.0;
    for (int g = 12; g < 16; g++)
      short_sets(g, NEVER, NEVER, 1'b0);
    for (int g = 12; g < 16; g += 2)
      note($sformatf("late count: %s %0d removals, %s %0d removals, %0d of them at late sets with C = 2",
                     lane_name(g), mon_removes[g], lane_name(g + 1), mon_removes[g + 1], mon_min_removes[g + 1]));
    if (mon_removes[12] == 0 || mon_removes[14] == 0)
      fail("late count: no removal on port 3");

    // Bit 24 of the late lanes once their last set with C = 2 has passed
    #(700.0);
    expect_min_count_flags(LATE_LANES, ~16'hF000, "status after the late count");
    min_count_clear(~16'hF000, 1'b0, "status after a write of 1");
    late_lanes = 16'h0000;

    // Port 3 keeps its thresholds, because higher fills would part the passes
    // of its late lanes beyond the pairing window
    eb_thresh_write(3, 24, 41, 32);
    for (int g = 12; g < 16; g++)
      expect_lane_status(g, 1'b1, 1'b1, "min count");
    port_retire(3);
    late_done = 1'b1;
  endtask

  // Sets on lane 0 of port 0 are lost until lane 1 has made two removals
  // alone. The fills then part by two blocks, and from the next set both lanes
  // send C = 2 at the nominal rate.
  task automatic fill_matching();
    int          lone;
    int          attempts;
    int unsigned index;
    int unsigned switch_at;
    longint      skew_before;
    logic [7:0]  count;
    int          outcome;
    int          inserted_at;
    int          inserts;
    longint      limit;
    note("fill matching: sets lost on p0_h0 while removals are due");
    eb_thresh_write(0, 12, 26, 19);
    for (int g = 0; g < 2; g++)
      short_sets(g, NEVER, NEVER, 1'b0);
    #(2000.0);
    skew_before     = skew_last[0];
    skew_relaxed[0] = 1'b1;
    set_joint[0]    = JOINT_MATCHING;
    min_count_snapshot(16'h000F);
    wait (later_status_done);
    lone     = 0;
    attempts = 0;
    while (lone < 2 && attempts < 20) begin
      index = ((last_block(0) / 48) + 1) * 48;
      corrupt_request[0] = CORRUPT_SET;
      wait_set_passed(1, index, "fill matching");
      void'(set_logged(1, index, count, outcome));
      attempts++;
      if (outcome == SKIP_SET_REMOVED) begin
        lone++;
        note($sformatf("fill matching: %s shortened the set at block %0d alone", lane_name(1), index));
      end
      if (lone < 2)
        wait_set_passed(1, index + 48, "fill matching");
    end
    if (lone < 2) begin
      fail($sformatf("fill matching: %s shortened %0d of %0d lost sets alone", lane_name(1), lone, attempts));
      return;
    end
    switch_at = ((last_block(0) / 48) + 1) * 48;
    for (int g = 0; g < 2; g++) begin
      min_run(g, switch_at, NEVER);
      lane_ppm[g] = 0.0;
    end
    // Every set from the switch, until the skew is back where it was or twelve
    // sets have passed. The fills parted by two blocks, so matching may act
    // twice, always as an insertion on the emptier lane.
    inserted_at = -1;
    inserts     = 0;
    limit       = block_bits(lane_rate[0]);
    for (int k = 0; k < 12 && inserts < 2; k++) begin
      index = switch_at + 48 * k;
      wait_set_passed(0, index, "fill matching");
      wait_set_passed(1, index, "fill matching");
      for (int g = 0; g < 2; g++) begin
        void'(set_logged(g, index, count, outcome));
        if (outcome == SKIP_SET_REMOVED)
          fail($sformatf("fill matching: %s shortened the set at block %0d with C = %0d", lane_name(g), index,
                         count));
        if (outcome == SKIP_SET_INSERTED && (g == 0 || inserts == 2))
          fail($sformatf("fill matching: %s lengthened the set at block %0d", lane_name(g), index));
        if (outcome == SKIP_SET_INSERTED && g == 1) begin
          inserts++;
          if (inserted_at < 0)
            inserted_at = k;
          note($sformatf("fill matching: %s lengthened set %0d after the switch to C = 2, skew %0d bits", lane_name(1),
                         k, skew_last[0]));
        end
      end
    end
    if (inserted_at < 0 || inserted_at > 2)
      fail($sformatf("fill matching: %s made no insertion within two sets of block %0d", lane_name(1), switch_at));
    #(300.0);
    if (skew_last[0] - skew_before > limit || skew_before - skew_last[0] > limit)
      fail($sformatf("fill matching: direction 0 skew %0d bits, %0d before the lost sets", skew_last[0],
                     skew_before));
    else
      note($sformatf("fill matching: direction 0 skew %0d bits, %0d before the lost sets, %0d insertions",
                     skew_last[0], skew_before, inserts));
    if (mon_min_removes[0] != guarded_before[0] || mon_min_removes[1] != guarded_before[1])
      fail("fill matching: a set with C = 2 was shortened");

    // A skew one block off may still be matched later, so the strict joint
    // and constant-skew checks return only when it is back or the lanes restart
    skew_relaxed[0] = 1'b0;
    skew_ref[0]     = skew_before;
    if (skew_last[0] == skew_before)
      set_joint[0] = JOINT_EQUAL;
    else begin
      skew_exact[0] = 1'b0;
      skew_limit[0] = limit;
    end
  endtask

  // Link enable of port 0 with a C = 2 set on lane 0 among the first 32
  // symbols that it forwards, and C = 3 after it. The read side starts only
  // after a rate window of 1,088 core cycles (2,176 at 10 Gb/s) begun by the
  // link enable, at a lock point 8 EB words past the write pointer seen at the
  // window's end. That pointer trails the driven block by about as much, so
  // the first block forwarded is near the one driven one window after the
  // first transmit word, and the set is placed five blocks after that one,
  // near the middle of the first EB_START symbols. Lane 1 starts later at its
  // partner's delay and receives C = 3 at that set.

  task automatic enable_count();
    logic [1:0]  rate    [PORTS];
    logic [1:0]  pattern [PORTS];
    int unsigned index;
    int unsigned window_block;
    int          window;
    logic [7:0]  count;
    int          outcome;
    real         ahead;
    note("counts: link enable of port 0 with a C = 2 set among the first symbols");
    for (int p = 0; p < PORTS; p++) begin
      rate[p]    = lane_rate[4*p];
      pattern[p] = prbs_pattern[4*p];
    end
    for (int g = 0; g < 4; g++)
      mon_mode[g] = MON_OFF;
    cadence_watch(4'b0001, 1'b0);
    link_command(4'b0001, CMD_DISABLE, rate, pattern);
    for (int g = 0; g < 2; g++) begin
      min_run(g, NEVER, NEVER);
      lane_ppm[g] = 3000.0;
    end
    eb_thresh_write(0, int'(EB_LOW_DEFAULT), int'(EB_HIGH_DEFAULT), int'(EB_START_DEFAULT));
    #(300.0);
    for (int g = 0; g < 4; g++)
      ring_write(port_hop(0), PREG_LANE_STATUS + 8'(g), STICKY_FLAGS | MIN_COUNT_FLAG);
    skew_have[0] = 1'b0;
    skew_have[1] = 1'b0;
    lanes_restarted(16'h000F);
    monitors_start(16'h000F, MON_FORWARD);
    fork
      link_enable(4'b0001);
      begin
        while (tx_valid[0] !== 1'b1)
          #(0.1);
        window = rate_is_gen3(lane_rate[0]) || lane_rate[0] == RATE_TB3_20G ? 1088 : 2176;
        repeat (window)
          @(posedge core_clk);
        window_block = drive_block[0] > drive_block[1] ? drive_block[0] : drive_block[1];
        index        = window_block + 5;

        // A set of the old spacing that has not started yet carries the count
        if (index % 48 == 1 || index % 48 == 2)
          index = index - index % 48;
        for (int g = 0; g < 2; g++)
          skip_offset[g] = int'(index % 48);
        min_run(0, index, index + 1);
      end
    join
    wait_synced(16'h000F, 5000.0, "link enable count");
    cadence_watch(4'b0001, 1'b1);
    skew_limit[0] = 0;
    set_joint[0]  = JOINT_EQUAL;

    // Symbols forwarded ahead of the set's first block
    for (int g = 0; g < 1; g++) begin
      ahead = real'(index) - real'(mon_sync_index[g]);
      ahead = ahead * real'(block_bits(lane_rate[g])) / 20.0;
      if (index > mon_sync_index[g])
        wait_set_passed(g, index, "counts");
      if (index <= mon_sync_index[g] || ahead >= real'(EB_START_DEFAULT))
        fail($sformatf("counts: %s set at block %0d, first block forwarded %0d, %0.1f symbols ahead of it, %s %0d",
                       lane_name(g), index, mon_sync_index[g], ahead, "block driven at the window's end",
                       window_block));
      else if (!set_logged(g, index, count, outcome) || !minimum_count(count) || outcome != SKIP_SET_UNCHANGED)
        fail($sformatf("counts: %s did not pass the set at block %0d unchanged with C = 2", lane_name(g), index));
      else
        note($sformatf("counts: %s C = 2 set at block %0d, %0.1f symbols after the first block forwarded (%0d), %s %0d",
                       lane_name(g), index, ahead, mon_sync_index[g], "block driven at the window's end",
                       window_block));
    end
    min_run(0, NEVER, NEVER);
    #(500.0);
    expect_min_count_flags(16'h0000, ~16'h000F, "counts after link enable");
  endtask

  // Lane 1 of port 0 moves its sets 14 blocks later, about 48 cycles, so that
  // every pass of either lane lets its window expire. Lane 1's first moved set
  // still carries the action armed while paired, so the sets checked start
  // after it and end with the set that pairs the lanes again.
  task automatic unpaired_passes();
    logic [31:0] value;
    int unsigned moved;
    int unsigned rejoin;
    note("unpaired passes: p0_h1 sets 14 blocks after those of p0_h0");
    while (drive_block[1] % 48 < 4 || drive_block[1] % 48 > 11)
      #(5.0);
    moved          = (drive_block[1] / 48) * 48 + 14;
    skip_offset[1] = 14;
    wait_set_passed(1, moved, "unpaired passes");

    // Lane 1's window expires 40 cycles after its pass
    #(40.0);
    for (int g = 0; g < 2; g++) begin
      ring_read(port_hop(0), PREG_LANE_STATUS + 8'(g), value);
      if (!value[LS_LOCKED] || value[LS_PAIRED])
        fail($sformatf("unpaired passes: %s LANE_STATUS %h after the set at block %0d, locked and not paired expected",
                       lane_name(g), value, moved));
    end

    // Sets together again from the next interval
    while (drive_block[1] % 48 < 18 || drive_block[1] % 48 > 40)
      #(5.0);
    rejoin         = (drive_block[1] / 48 + 1) * 48;
    skip_offset[1] = 0;
    wait_set_passed(0, rejoin, "unpaired passes");
    wait_set_passed(1, rejoin, "unpaired passes");
    for (int g = 0; g < 2; g++) begin
      for (int k = set_log_total[g] - 1; k >= 0 && k >= set_log_total[g] - SET_LOG; k--) begin
        if (set_log_index[g][k % SET_LOG] <= moved)
          break;
        if (set_log_index[g][k % SET_LOG] <= rejoin && set_log_outcome[g][k % SET_LOG] != SKIP_SET_UNCHANGED)
          fail($sformatf("unpaired passes: %s %s the set at block %0d before the lanes paired again", lane_name(g),
                         outcome_name(set_log_outcome[g][k % SET_LOG]), set_log_index[g][k % SET_LOG]));
      end
    end
    note($sformatf("unpaired passes: pairing dropped after block %0d, sets kept up to block %0d", moved, rejoin));
  endtask

  // Fill matching leaves the two delays within one SKIP block, so the skew is
  // held within one block of the receive skew, rounded up to whole symbols.
  // It may still step by a block when the measured fills part again.
  task automatic skew_matched(input int direction, input int samples_before, input string what);
    longint  limit;
    longint  exact;
    realtime give_up;
    limit   = 20 * (skip_block_symbols(lane_rate[2*direction]) + 1);
    give_up = $realtime + 2000.0;
    while ((skew_samples[direction] <= samples_before || !skew_known[direction]) && $realtime < give_up)
      #(20.0);

    // With a large receive-clock phase either neighbouring word is exact
    exact = skew_nearest(direction, skew_last[direction]);
    if (skew_samples[direction] <= samples_before || !skew_known[direction])
      fail($sformatf("%s: direction %0d has no skew sample", what, direction));
    else if (skew_last[direction] - exact > limit || exact - skew_last[direction] > limit)
      fail($sformatf("%s: direction %0d output skew %0d bits, %0d from the receive skew (input %0.2f, expected %s)",
                     what, direction, skew_last[direction], skew_last[direction] - exact, skew_input[direction],
                     skew_target_text(direction)));
    else
      note($sformatf("%s: direction %0d output skew %0d bits, input %0.2f, %0d from exact", what, direction,
                     skew_last[direction], skew_input[direction], skew_last[direction] - exact));
    skew_relaxed[direction] = 1'b0;
    skew_exact[direction]   = 1'b0;
    skew_ref[direction]     = exact;
    skew_limit[direction]   = limit;
  endtask

  // Port 1 decides per lane with CONTROL bit 0 at 0. Lane 1's fill is read
  // after each of its passes that made no adjustment, and the next set must be
  // shortened exactly when that fill was above EB_HIGH.
  task automatic alone_probe(input int sets, input string what);
    logic [31:0] value;
    logic [7:0]  count;
    int          outcome;
    int          seen;
    int          due;
    int          checked;
    due     = -1;
    checked = 0;
    for (int k = 0; k < sets; k++) begin
      seen = set_log_total[5];
      while (set_log_total[5] == seen)
        #(5.0);
      outcome = set_log_outcome[5][seen % SET_LOG];
      if (due == 1 && outcome != SKIP_SET_REMOVED)
        fail($sformatf("%s: %s kept the set at block %0d although its own fill called for a removal", what,
                       lane_name(5), set_log_index[5][seen % SET_LOG]));
      if (due == 0 && outcome == SKIP_SET_REMOVED)
        fail($sformatf("%s: %s shortened the set at block %0d below EB_HIGH", what, lane_name(5),
                       set_log_index[5][seen % SET_LOG]));
      if (due >= 0)
        checked++;
      ring_read(port_hop(1), PREG_LANE_STATUS + 8'(1), value);
      due = -1;

      // A read that waited for the ring past the next pass says nothing about
      // the decision taken there
      if (set_log_total[5] != seen + 1)
        continue;
      if (outcome == SKIP_SET_UNCHANGED && int'(value[15:8]) >= 29)
        due = 1;
      if (outcome == SKIP_SET_UNCHANGED && int'(value[15:8]) <= 24)
        due = 0;
    end
    note($sformatf("%s: %s sets judged from its own fill %0d of %0d", what, lane_name(5), checked, sets));
  endtask

  task automatic alone();
    logic [31:0] value;
    int          samples_before;
    int unsigned stop;
    realtime     limit;
    real         set_ns;
    int          block;
    int          fill [2];
    int          log_from;
    bit          joint;
    real         fast_ns;
    logic [7:0]  count;
    int          outcome;
    set_ns = 48.0 * real'(block_bits(lane_rate[4])) / 20.0 * rx_period_ns(lane_rate[4]);
    note("alone: port 1 with CONTROL bit 0 at 0, C = 2 on p1_h0 only");
    eb_thresh_write(1, 12, 26, 19);
    ring_write(port_hop(1), PREG_CONTROL, 32'h0);
    for (int d = 2; d < 4; d++) begin
      set_joint[d]    = JOINT_FREE;
      skew_relaxed[d] = 1'b1;
    end
    wait (later_status_done);
    short_sets(4, next_set_block(4), NEVER, 1'b1);
    short_sets(5, NEVER, NEVER, 1'b0);
    min_count_snapshot(16'h00F0);
    alone_probe(6, "alone, lanes 8 bits apart");

    // Lane 1's sets 14 blocks later, about 100 cycles
    while (drive_block[5] % 48 < 4 || drive_block[5] % 48 > 11)
      #(5.0);
    skip_offset[5] = 14;
    alone_probe(10, "alone, lane 1 100 cycles late");
    if (mon_removes[5] == removes_before[5])
      fail($sformatf("alone: %s made no removal", lane_name(5)));
    if (mon_min_removes[4] != guarded_before[4] || mon_min_sets[4] == min_sets_before[4])
      fail($sformatf("alone: %s shortened %0d of %0d sets with C = 2", lane_name(4),
                     mon_min_removes[4] - guarded_before[4], mon_min_sets[4] - min_sets_before[4]));

    // Lane 1 without SKIP sets, 20,000 ppm fast, until its fill passes 44, then
    // unlocked. Its read runs on, so its stream is not checked until it has
    // relocked and stopped overflowing.
    stop = ((drive_block[5] / 48) + 1) * 48;
    skip_stop_at[5]   = stop;
    skip_resume_at[5] = NEVER;
    while (drive_block[5] <= stop)
      #(10.0);
    ring_read(port_hop(1), PREG_LANE_STATUS + 8'(1), value);

    // The fill rises by 0.02 symbols per symbol time at 20,000 ppm. The rise
    // aims at 46, so that the stored fill stays below 56 while the stream is
    // still checked.
    fast_ns     = real'(46 - int'(value[15:8])) / 0.02 * rx_period_ns(lane_rate[5]);
    lane_ppm[5] = 20000.0;
    #(fast_ns);
    lane_ppm[5] = 3000.0;
    mon_mode[5] = MON_OFF;
    do begin
      ring_read(port_hop(1), PREG_LANE_STATUS + 8'(1), value);
    end while (value[15:8] < 8'd45);
    note($sformatf("alone: %s fill %0d, CONTROL bit 0 to 1 and the lane unlocked", lane_name(5), value[15:8]));
    ring_write(port_hop(1), PREG_CONTROL, 32'h1);
    set_drive(5, DRIVE_BAD_HEADERS, drive_block[5] + 2);
    set_joint[2] = JOINT_EQUAL;
    min_count_snapshot(16'h0010);
    wait_removals(16'h0010, 16'h0010, 16.0 * set_ns);
    if (mon_min_sets[4] == min_sets_before[4] || mon_removes[4] == removes_before[4] ||
        mon_min_removes[4] != guarded_before[4])
      fail($sformatf("alone, lane 1 down: %s passed %0d sets with C = 2, made %0d removals, %0d of them at C = 2",
                     lane_name(4), mon_min_sets[4] - min_sets_before[4], mon_removes[4] - removes_before[4],
                     mon_min_removes[4] - guarded_before[4]));
    else
      note($sformatf("alone, lane 1 down: %s passed %0d sets with C = 2 unshortened, made %0d removals",
                     lane_name(4), mon_min_sets[4] - min_sets_before[4], mon_removes[4] - removes_before[4]));

    // Lane 1 runs as much slower for half as long, still unlocked, so that its
    // sets come back well inside the pairing window with its fill still above
    // its partner's
    lane_ppm[5] = 3000.0 - (20000.0 - 3000.0);
    #(fast_ns / 2.0);
    lane_ppm[5] = 3000.0;

    // Relock beside the partner, which enters paired mode again
    skip_stop_at[5] = NEVER;
    skip_offset[5]  = 0;
    set_drive(5, DRIVE_BLOCKS, drive_block[5] + 2);
    set_joint[2] = JOINT_MATCHING;
    set_joint[3] = JOINT_MATCHING;
    limit = $realtime + 4000.0;
    do begin
      #(100.0);
      ring_read(port_hop(1), PREG_LANE_STATUS + 8'(1), value);
    end while (!(value[LS_LOCKED] && value[LS_PAIRED]) && $realtime < limit);
    if (!(value[LS_LOCKED] && value[LS_PAIRED]))
      fail($sformatf("alone relock: %s LANE_STATUS %h, locked and paired expected", lane_name(5), value));

    // Lane 1 kept its read, so it rejoins at its own delay. Fill matching
    // adjusts one lane by a block at each set until the fills are within one
    // block.
    block = skip_block_symbols(lane_rate[4]);
    limit = $realtime + 16.0 * set_ns;
    do begin
      ring_read(port_hop(1), PREG_LANE_STATUS + 8'(0), value);
      fill[0] = int'(value[15:8]);
      ring_read(port_hop(1), PREG_LANE_STATUS + 8'(1), value);
      fill[1] = int'(value[15:8]);
    end while ((fill[1] - fill[0] > block || fill[0] - fill[1] > block) && $realtime < limit);
    if (fill[1] - fill[0] > block || fill[0] - fill[1] > block)
      fail($sformatf("alone relock: fills %0d and %0d, more than one block apart", fill[0], fill[1]));
    else
      note($sformatf("alone relock: fills %0d and %0d after fill matching", fill[0], fill[1]));
    ring_write(port_hop(1), PREG_LANE_STATUS + 8'(1), STICKY_FLAGS);

    // The read never restarted, so no block that the monitor finds is stale
    samples_before = skew_samples[2];
    monitor_restart(5, MON_FORWARD, 0);
    wait_synced(16'h0020, 3000.0, "alone relock");
    skew_matched(2, samples_before, "alone relock");
    skew_matched(3, skew_samples[3], "alone, paired again");

    // Joint adjustments again, seen as one set that both lanes shorten
    min_count_snapshot(16'h0030);
    log_from = set_log_total[4];
    wait_removals(16'h0030, 16'h0000, 16.0 * set_ns);
    joint = 1'b0;
    for (int k = log_from; k < set_log_total[4]; k++) begin
      if (set_log_outcome[4][k % SET_LOG] == SKIP_SET_REMOVED &&
          set_logged(5, set_log_index[4][k % SET_LOG], count, outcome) && outcome == SKIP_SET_REMOVED)
        joint = 1'b1;
    end
    if (!joint)
      fail($sformatf("alone relock: no set shortened on both lanes, %0d and %0d removals", mon_removes[4] -
                     removes_before[4], mon_removes[5] - removes_before[5]));
    short_sets(4, NEVER, NEVER, 1'b0);
  endtask

  // The guard ends after its sets. Only the log entries written since its
  // start are read, and its lanes' bit 24 is cleared once their last set with
  // C = 2 has passed.
  task automatic guard_finish();
    logic [31:0] value;
    logic [31:0] low;
    int          total;
    for (int g = 8; g < 10; g++)
      skip_length[g] = SKIP_SET_BLOCKS;
    note($sformatf("guard: %0d and %0d sets, %0d and %0d removals, all at the guard, highest fill read %0d",
                   mon_skip_sets[8] - guard_first[0], mon_skip_sets[9] - guard_first[1], mon_min_removes[8],
                   mon_min_removes[9], guard_fill));
    if (mon_removes[8] != mon_removes[9] || mon_min_removes[8] == 0 || mon_min_removes[8] != mon_removes[8])
      fail($sformatf("guard: %0d and %0d removals, %0d and %0d at the guard", mon_removes[8], mon_removes[9],
                     mon_min_removes[8], mon_min_removes[9]));

    // Overflow events of port 2
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    total = int'(value[15:0]);
    if (total - guard_log_start > 256)
      fail($sformatf("guard: %0d log entries since its start, more than the log holds", total - guard_log_start));
    for (int i = guard_log_start; i < total; i++) begin
      ring_write(TOP_HOP, TREG_LOG_RADDR, 32'(i % 256));
      ring_read(TOP_HOP, TREG_LOG_RDATA_LO, low);
      if (low[23:20] == 4'd2 && low[19:12] == EV_OVERFLOW)
        fail($sformatf("guard: log entry %0d is an overflow event, data %03h", i, low[11:0]));
    end
    note($sformatf("guard: %0d log entries read, no overflow event of port 2", total - guard_log_start));

    // Bit 24 of the guard lanes
    #(4.0 * 32.0 * rx_period_ns(RATE_TB3_20G) * 66.0 / 20.0);
    expect_min_count_flags(GUARD_LANES, ~GUARD_LANES, "guard status");
    for (int g = 8; g < 10; g++)
      ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), MIN_COUNT_FLAG);
    guard_lanes = 16'h0000;
    expect_min_count_flags(16'h0000, ~GUARD_LANES, "guard status after a write of 1");

    eb_thresh_write(2, 24, 41, 32);
    eb_thresh_write(2, 24, 40, 32);
    for (int g = 8; g < 12; g++)
      expect_lane_status(g, 1'b1, 1'b1, "min count");
  endtask

  // Ports 0 and 1 receive 3,000 ppm fast at 20.625 and 20.0 Gb/s. Their
  // host-to-device lanes carry minimum-count sets on both lanes while their
  // device-to-host lanes carry them on one lane only, where the second lane
  // receives 28 ns after the first. Port 2's host-to-device lanes run the
  // guard from the start, and port 3's lanes the late counts.
  task automatic run_min_count();
    logic [31:0] value;
    port_traffic(0, RATE_TB3_20G, 3000.0, 3000.0);
    port_traffic(1, RATE_GEN3_20G, 3000.0, 3000.0);
    port_traffic(2, RATE_TB3_20G, 4000.0, 0.0);
    port_traffic(3, RATE_GEN3_20G, 3000.0, 3000.0);
    for (int p = 0; p < 2; p++) begin
      skew_bits[4*p+2] = 0;
      skew_bits[4*p+3] = int'(28.0 * lane_gbps(lane_rate[4*p+3]));
      short_sets(4 * p, 0, NEVER, 1'b1);
      short_sets(4 * p + 1, 0, NEVER, 1'b1);
      short_sets(4 * p + 2, 0, NEVER, 1'b1);
      short_sets(4 * p + 3, 0, NEVER, 1'b0);
    end

    // Guard: every set C = 2, one set per 32 blocks, lane 1 10 cycles late
    skew_bits[9] = int'(10.0 * core_period * lane_gbps(RATE_TB3_20G));
    for (int g = 8; g < 10; g++) begin
      skip_length[g]   = SKIP_MIN_COUNT;
      skip_interval[g] = 32;
    end

    // Late count: lane 1 of each direction alternates C = 2 and C = 3
    skew_bits[13] = int'(24.0 * core_period * lane_gbps(RATE_GEN3_20G));
    skew_bits[15] = int'(26.5 * core_period * lane_gbps(RATE_GEN3_20G));
    short_sets(13, 0, NEVER, 1'b1);
    short_sets(15, 0, NEVER, 1'b1);
    late_fill_low[6] = 29;
    late_fill_low[7] = 29;
    for (int d = 0; d < DIRECTIONS; d++)
      set_joint[d] = JOINT_EQUAL;

    ring_period    = 2.5;
    core_period_ns = core_period;
    power_up(100.0, 100.0, 1'b0);
    sideband_speed_up();
    for (int p = 0; p < PORTS; p++)
      eb_thresh_value[p] = EB_THRESH_DEFAULT;
    for (int p = 0; p < 2; p++)
      eb_thresh_write(p, 12, 26, 19);
    eb_thresh_write(3, 16, 30, 24);
    monitors_start(16'hFFFF, MON_FORWARD);
    link_enable(4'hF);
    wait_synced(16'hFFFF, 6000.0, "min count");
    cadence_watch(4'hF, 1'b1);

    // Guard and late count, each on its own port
    for (int g = 8; g < 10; g++)
      ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), STICKY_FLAGS | MIN_COUNT_FLAG);
    guard_first = '{mon_skip_sets[8], mon_skip_sets[9]};
    guard_sets  = guard_sets_needed(8);
    ring_read(TOP_HOP, TREG_LOG_COUNT, value);
    guard_log_start = int'(value[15:0]);
    note($sformatf("guard: %0d sets with C = 2 at %0.0f ppm on port 2", guard_sets, lane_ppm[8]));
    fork
      guard_run();
      late_run();
    join_none

    // Both lanes and the earlier lane side by side, while the flags left by
    // training are cleared
    note("minimum-count sets on both host-to-device lanes of ports 0 and 1");
    note("minimum-count sets on device-to-host lane 0 of ports 0 and 1, lane 1 28 ns late");
    min_count_snapshot(16'h00FF);
    fork
      for (int g = 0; g < LANES; g++) begin
        if (!GUARD_LANES[g])
          ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), STICKY_FLAGS | MIN_COUNT_FLAG);
      end
      wait_removals(16'h00FF, 16'h0077, 10000.0);
    join
    min_count_expect(16'h0033, 16'h0033, 1'b0, "both lanes");
    min_count_expect(16'h00CC, 16'h0044, 1'b0, "earlier lane");
    fork
      deferral_run(0, "deferred removal");
      deferral_run(2, "deferred removal");
    join
    fork
      skip_counts_compare(0, "both lanes");
      skip_counts_compare(2, "both lanes");
    join

    // Status of both phases. The default thresholds are written first, so that
    // the fills rise towards EB_HIGH while the lanes are read.
    for (int p = 0; p < 2; p++) begin
      short_minimum[4*p]   = 1'b0;
      short_minimum[4*p+1] = 1'b0;
      short_minimum[4*p+2] = 1'b0;
    end
    for (int p = 0; p < 2; p++)
      eb_thresh_write(p, int'(EB_LOW_DEFAULT), int'(EB_HIGH_DEFAULT), int'(EB_START_DEFAULT));

    // The device-to-host receive clocks run 10,000 ppm fast for the first
    // microsecond of the reads, which lifts the fills by about 10 symbols, and
    // are back at 3,000 ppm well before the later lane's phase starts
    fork
      begin
        for (int g = 0; g < 8; g += 4) begin
          lane_ppm[g+2] = 10000.0;
          lane_ppm[g+3] = 10000.0;
        end
        #(1000.0);
        for (int g = 0; g < 8; g += 4) begin
          lane_ppm[g+2] = 3000.0;
          lane_ppm[g+3] = 3000.0;
        end
      end
      begin
        #(100.0);
        expect_min_count_flags(16'h0077, guard_lanes | late_lanes, "status after both lanes and the earlier lane");
        min_count_clear(guard_lanes | late_lanes, 1'b1, "status after a write of 1");
      end
    join

    // One lane, the later one, at the default thresholds
    note("minimum-count sets on device-to-host lane 1 of ports 0 and 1 at the default thresholds");
    for (int p = 0; p < 2; p++)
      short_minimum[4*p+3] = 1'b1;
    min_count_snapshot(16'h00CC);
    wait_removals(16'h00CC, 16'h0088, 12000.0);
    min_count_expect(16'h00CC, 16'h0088, 1'b1, "later lane");
    for (int p = 0; p < 2; p++) begin
      short_sets(4 * p + 2, NEVER, NEVER, 1'b0);
      short_sets(4 * p + 3, NEVER, NEVER, 1'b0);
    end
    // Fill matching and the link enable count on port 0, alone on port 1. Both
    // start while the lanes are read, and send their first sets with C = 2
    // once the reads are done.
    fork
      begin
        #(700.0);
        expect_min_count_flags(16'h0088, guard_lanes | late_lanes, "status after the later lane");
        min_count_clear(guard_lanes | late_lanes, 1'b0, "status after a write of 1");
        later_status_done = 1'b1;
      end
      skip_counts_compare(1, "one lane");
      skip_counts_compare(3, "one lane");
      begin
        fill_matching();
        fork
          #(700.0);
          unpaired_passes();
        join
        expect_min_count_flags(16'h0003, ~16'h000F, "status after fill matching");
        enable_count();
        note("EB_THRESH with EB_HIGH 41 and 40 on port 0");
        eb_thresh_write(0, 24, 41, 32);
        eb_thresh_write(0, 24, 40, 32);
        for (int g = 0; g < 4; g++)
          expect_lane_status(g, 1'b1, 1'b1, "min count");
      end
      begin
        alone();
        #(700.0);
        expect_min_count_flags(16'h0010, ~16'h00F0, "status after alone");
        min_count_clear(~16'h00F0, 1'b0, "status after a write of 1");
        note("EB_THRESH with EB_HIGH 41 and 40 on port 1");
        eb_thresh_write(1, 24, 41, 32);
        eb_thresh_write(1, 24, 40, 32);
        for (int g = 4; g < 8; g++)
          expect_lane_status(g, 1'b1, 1'b1, "min count");
      end
    join
    wait (guard_done && late_done);

    for (int d = 0; d < DIRECTIONS; d++)
      expect_added_skew(d, "min count");
    report_lanes();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  string test_name = "workload";
  real   watchdog_ns = 100000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", bench_seed));
    log_verbose = $test$plusargs("verbose");
    $display("run %s, core period %0.4f ns", test_name, core_period);
    case (test_name)
      "workload":      run_workload();
      "rates":         run_rates();
      "rate_skew":     begin
                         rate_skew_judged = 1'b1;
                         run_rates();
                       end
      "resets_alone":  run_resets_alone();
      "resets_min":    run_resets_min();
      "skip_align":    run_skip_align();
      "eb_thresholds": run_eb_thresholds();
      "prbs":          run_prbs();
      "training":      run_training();
      "ring":          run_ring();
      "sideband":      run_sideband();
      "events":        run_events();
      "min_count":     run_min_count();
      default:         fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // rate_skew waits out a late partner in nine passes and ends near 190 us,
  // beyond the watchdog of the other runs
  initial begin
    string name;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns) && $value$plusargs("test=%s", name) && name == "rate_skew")
      watchdog_ns = 250000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
