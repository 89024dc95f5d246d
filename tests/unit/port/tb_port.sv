// =============================================================================
// tb_port.sv - partition with four lanes, link and ring
// =============================================================================

module tb_port;

  import rtmr_pkg::*;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  // The partner's clock runs slower than the core cadence, so insertions are needed
  localparam int RX_HALF_PERIOD = 487;

  always #470 core_clk = !core_clk;
  always #4000 ring_clk = !ring_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      #(100 * lane + 13);
      forever #(RX_HALF_PERIOD) rx_clk[lane] = !rx_clk[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Partition and the top end of its link
  // ---------------------------------------------------------------------------

  logic [3:0][19:0] rx_data;
  logic [3:0]       rx_valid;
  logic [3:0][19:0] tx_data;
  logic [3:0]       tx_valid;
  logic [31:0]      link_up_data;
  logic             link_up_valid;
  logic             link_up_ready;
  logic [31:0]      link_dn_data;
  logic             link_dn_valid;
  logic             link_dn_ready;
  logic [7:0]       ring_in_data;
  logic             ring_in_valid;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;
  logic [8:0]       scan_out;

  rtmr_port u_port (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .h0_rx_clk      (rx_clk[0]),
    .h0_rx_rst_n    (rx_rst_n[0]),
    .h0_rx_data     (rx_data[0]),
    .h0_rx_valid    (rx_valid[0]),
    .h0_tx_data     (tx_data[2]),
    .h0_tx_valid    (tx_valid[2]),
    .h1_rx_clk      (rx_clk[1]),
    .h1_rx_rst_n    (rx_rst_n[1]),
    .h1_rx_data     (rx_data[1]),
    .h1_rx_valid    (rx_valid[1]),
    .h1_tx_data     (tx_data[3]),
    .h1_tx_valid    (tx_valid[3]),
    .d0_rx_clk      (rx_clk[2]),
    .d0_rx_rst_n    (rx_rst_n[2]),
    .d0_rx_data     (rx_data[2]),
    .d0_rx_valid    (rx_valid[2]),
    .d0_tx_data     (tx_data[0]),
    .d0_tx_valid    (tx_valid[0]),
    .d1_rx_clk      (rx_clk[3]),
    .d1_rx_rst_n    (rx_rst_n[3]),
    .d1_rx_data     (rx_data[3]),
    .d1_rx_valid    (rx_valid[3]),
    .d1_tx_data     (tx_data[1]),
    .d1_tx_valid    (tx_valid[1]),
    .link_up_data   (link_up_data),
    .link_up_valid  (link_up_valid),
    .link_up_ready  (link_up_ready),
    .link_dn_data   (link_dn_data),
    .link_dn_valid  (link_dn_valid),
    .link_dn_ready  (link_dn_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  logic [31:0] top_send_data;
  logic        top_send_valid;
  logic        top_send_ready;
  logic [31:0] top_receive_data;
  logic        top_receive_valid;

  rtmr_top_link u_top_end (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .send_data     (top_send_data),
    .send_valid    (top_send_valid),
    .send_ready    (top_send_ready),
    .receive_data  (top_receive_data),
    .receive_valid (top_receive_valid),
    .receive_ready (1'b1),
    .out_data      (link_dn_data),
    .out_valid     (link_dn_valid),
    .out_ready     (link_dn_ready),
    .in_data       (link_up_data),
    .in_valid      (link_up_valid),
    .in_ready      (link_up_ready)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int unsigned checks;
  int unsigned failures;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Receive streams, 64b/66b
  // ---------------------------------------------------------------------------

  // Block b of every lane is the same block of the partner's stream: a SKIP
  // ordered set of two blocks every 40, a TS2 every 16, otherwise data
  // carrying the receive lane and b. Lane 1 and lane 3 arrive 7 bits late.
  localparam int SKIP_SPACING = 40;

  function automatic logic [65:0] make_block(input int lane, input int index);
    logic [63:0] payload;
    if (index % SKIP_SPACING < 2) begin
      payload = {48'h0, 8'd2, BLOCK_SKIP};
      return {payload, HDR66_CONTROL};
    end else if (index % 16 == 5) begin
      payload = {48'h0, 8'(lane), BLOCK_TS2};
      return {payload, HDR66_CONTROL};
    end else begin
      payload = {24'h0, 32'(index), 8'hA0 + 8'(lane)};
      return {payload, HDR66_DATA};
    end
  endfunction

  function automatic int next_data_index(input int index);
    int next;
    next = index + 1;
    while (next % SKIP_SPACING < 2 || next % 16 == 5) begin
      next++;
    end
    return next;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    bit stream [$];
    int block_index;

    initial begin
      block_index = 0;
      for (int bit_index = 0; bit_index < 7 * (lane % 2); bit_index++) begin
        stream.push_back(1'b0);
      end
    end

    always @(negedge rx_clk[lane]) begin
      logic [65:0] block;
      while (stream.size() < 20) begin
        block = make_block(lane, block_index);
        block_index++;
        for (int position = 0; position < 66; position++) begin
          stream.push_back(block[position]);
        end
      end
      for (int position = 0; position < 20; position++) begin
        rx_data[lane][position] = stream.pop_front();
      end
      rx_valid[lane] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit streams
  // ---------------------------------------------------------------------------

  // Each transmit lane is block-locked by the checker. Every data block must
  // come from the right receive lane with the next index, and the core cycle of
  // every index is kept to compare the two lanes of a direction.
  localparam logic [3:0][1:0] SOURCE_LANE = {2'd3, 2'd2, 2'd1, 2'd0};

  int unsigned core_cycle;
  int unsigned tx_valid_count [4];
  int          sink_data_blocks [4];
  int          sink_order_errors [4];
  int          sink_lane_errors [4];
  int          sink_relocks [4];

  always @(posedge core_clk) begin
    core_cycle++;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_sink
    bit stream [$];
    int arrival [int];
    bit locked;
    int good_headers;
    int last_index;
    int data_blocks;
    int order_errors;
    int lane_errors;
    int relocks;

    initial begin
      locked       = 1'b0;
      good_headers = 0;
      last_index   = -1;
      data_blocks  = 0;
      order_errors = 0;
      lane_errors  = 0;
      relocks      = 0;
    end

    assign sink_data_blocks[lane]  = data_blocks;
    assign sink_order_errors[lane] = order_errors;
    assign sink_lane_errors[lane]  = lane_errors;
    assign sink_relocks[lane]      = relocks;

    always @(posedge core_clk) begin
      logic [65:0] block;
      if (tx_valid[lane]) begin
        tx_valid_count[lane]++;
        for (int position = 0; position < 20; position++) begin
          stream.push_back(tx_data[lane][position]);
        end
      end
      while (stream.size() >= 66) begin
        for (int position = 0; position < 66; position++) begin
          block[position] = stream[position];
        end
        if (block[1:0] == 2'b01 || block[1:0] == 2'b10) begin
          good_headers++;
          for (int position = 0; position < 66; position++) begin
            void'(stream.pop_front());
          end
          if (!locked && good_headers >= 8) begin
            locked     = 1'b1;
            last_index = -1;
          end
          if (locked && block[1:0] == HDR66_DATA) begin
            data_blocks++;
            if (block[9:2] != 8'hA0 + 8'(SOURCE_LANE[lane])) begin
              lane_errors++;
            end
            if (last_index >= 0 && block[41:10] != 32'(next_data_index(last_index))) begin
              order_errors++;
            end
            last_index = block[41:10];
            arrival[last_index] = core_cycle;
          end
        end else begin
          if (locked) begin
            relocks++;
          end
          locked       = 1'b0;
          good_headers = 0;
          void'(stream.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link words up
  // ---------------------------------------------------------------------------

  logic [31:0] up_words [$];

  always @(posedge core_clk) begin
    if (top_receive_valid) begin
      up_words.push_back(top_receive_data);
    end
  end

  function automatic int count_events(input logic [7:0] code, input logic [3:0] lane, input logic [15:0] data);
    int count = 0;
    foreach (up_words[index]) begin
      if (up_words[index] == {LUP_EVENT, code, lane, data}) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic send_down(input logic [31:0] word);
    @(negedge core_clk);
    top_send_data  = word;
    top_send_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!top_send_ready);
    @(negedge core_clk);
    top_send_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------

  logic [7:0] ring_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] result);
    logic [63:0] frame;
    frame = {8'h00, data, address, command, 8'h00};
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_data  = frame[8*index +: 8];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 40 && ring_bytes.size() < 8; wait_cycles++) begin
      @(negedge ring_clk);
    end
    if (ring_bytes.size() < 8) begin
      status = 8'hEE;
      result = '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        frame[8*index +: 8] = ring_bytes.pop_front();
      end
      status = frame[63:56];
      result = frame[55:24];
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    logic [7:0] status;
    ring_access(RING_CMD_READ, address, 32'h0, status, result);
    check(status == RING_OK, $sformatf("ring read of %02x: status %02x", address, status));
  endtask

  // ---------------------------------------------------------------------------
  // Lane skew
  // ---------------------------------------------------------------------------

  // Arrival of each block on the two lanes of a direction, past the start: the
  // difference must not move by more than one block
  task automatic check_skew(ref int first [int], ref int second [int], input string direction);
    int low;
    int high;
    int counted;
    low     = 1 << 30;
    high    = -(1 << 30);
    counted = 0;
    foreach (first[index]) begin
      if (second.exists(index) && index > 200) begin
        int difference;
        difference = first[index] - second[index];
        if (difference < low) low = difference;
        if (difference > high) high = difference;
        counted++;
      end
    end
    check(counted > 1000 && high - low <= 4,
          $sformatf("%s: lane skew %0d..%0d cycles over %0d blocks", direction, low, high, counted));
  endtask

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  logic [31:0] word;
  int          base_order_errors [4];
  int          base_lane_errors [4];
  int          base_relocks [4];

  initial begin
    rx_data        = '0;
    rx_valid       = '0;
    ring_in_data   = '0;
    ring_in_valid  = 1'b0;
    top_send_data  = '0;
    top_send_valid = 1'b0;
    core_cycle     = 0;
    checks         = 0;
    failures       = 0;

    #(80000);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n   = 4'hF;
    repeat (10) @(negedge ring_clk);

    // Quiet while disabled
    check(tx_valid == 4'h0 && scan_out == 9'h000, "no transmit while disabled");
    ring_read(PREG_ID, word);
    check(word == PORT_ID_VALUE, $sformatf("ID %08x", word));

    // Enable at the Thunderbolt 3 rate and wait for training to finish
    send_down({LDN_CMD, 18'h0, PRBS7, 2'b00, RATE_TB3_20G, CMD_ENABLE});
    send_down({LDN_PING, 28'h0C0FFEE});
    repeat (3000) @(negedge core_clk);
    ring_read(PREG_LINK_STATE, word);
    check(word[1:0] == STATE_ACTIVE, $sformatf("link state %0d after training", word[1:0]));
    check(count_events(EV_STATE, 4'hF, {12'h0, RATE_TB3_20G, STATE_TRAINING}) == 1, "training reported");
    check(count_events(EV_STATE, 4'hF, {12'h0, RATE_TB3_20G, STATE_ACTIVE}) == 1, "active reported");
    check(up_words.size() > 0 && up_words[1] == {LUP_PONG, 28'h0C0FFEE}, "ping answered after the state event");
    for (int lane = 0; lane < 4; lane++) begin
      check(count_events(EV_LOCK, 4'(lane), 16'h1) == 1, $sformatf("lock reported on lane %0d", lane));
      check(count_events(EV_TS2, 4'(lane), 16'h0) == 1, $sformatf("TS2 reported on lane %0d", lane));
    end

    // Sustained forwarding: cadence, order, source lane and lane skew
    for (int lane = 0; lane < 4; lane++) begin
      tx_valid_count[lane] = 0;
      base_order_errors[lane] = sink_order_errors[lane];
      base_lane_errors[lane]  = sink_lane_errors[lane];
      base_relocks[lane]      = sink_relocks[lane];
    end
    repeat (34 * 600) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      check(tx_valid_count[lane] >= 33 * 600 - 1 && tx_valid_count[lane] <= 33 * 600 + 1,
            $sformatf("lane %0d: %0d valid words in %0d cycles", lane, tx_valid_count[lane], 34 * 600));
    end
    check(sink_data_blocks[0] > 1000 && sink_data_blocks[1] > 1000 && sink_data_blocks[2] > 1000 &&
          sink_data_blocks[3] > 1000, "data forwarded on every lane");
    for (int lane = 0; lane < 4; lane++) begin
      check(sink_lane_errors[lane] == base_lane_errors[lane],
            $sformatf("lane %0d: %0d blocks from the wrong lane", lane, sink_lane_errors[lane] - base_lane_errors[lane]));
      check(sink_order_errors[lane] == base_order_errors[lane],
            $sformatf("lane %0d: %0d blocks out of order", lane, sink_order_errors[lane] - base_order_errors[lane]));
      check(sink_relocks[lane] == base_relocks[lane],
            $sformatf("lane %0d: lock lost %0d times", lane, sink_relocks[lane] - base_relocks[lane]));
    end

    // Arrival of each block on the two lanes of a direction, from the first
    // common index on: the difference must not move by more than one block
    check_skew(g_sink[0].arrival, g_sink[1].arrival, "down");
    check_skew(g_sink[2].arrival, g_sink[3].arrival, "up");

    // Status over the ring
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(PREG_LANE_STATUS + 8'(lane), word);
      check(word[0] && word[4] && word[31:24] == 8'h00 && word[23:16] == 8'd2,
            $sformatf("lane %0d status %08x", lane, word));
    end
    ring_read(PREG_SKIP_COUNT + 0, word);
    begin
      logic [31:0] other;
      ring_read(PREG_SKIP_COUNT + 1, other);
      check(word[15:0] > 5 && word == other, $sformatf("down SKIP counts %08x and %08x", word, other));
      ring_read(PREG_SKIP_COUNT + 2, word);
      ring_read(PREG_SKIP_COUNT + 3, other);
      check(word[15:0] > 5 && word == other, $sformatf("up SKIP counts %08x and %08x", word, other));
    end

    // Disable stops every transmit lane
    send_down({LDN_CMD, 18'h0, PRBS7, 2'b00, RATE_TB3_20G, CMD_DISABLE});
    repeat (20) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      tx_valid_count[lane] = 0;
    end
    repeat (100) @(negedge core_clk);
    check(tx_valid_count[0] + tx_valid_count[1] + tx_valid_count[2] + tx_valid_count[3] == 0, "disabled lanes quiet");

    $display("%0d checks, %0d failures, %0d words up", checks, failures, up_words.size());
    if (failures == 0) begin
      $display("PASS tb_port");
    end else begin
      $display("FAIL tb_port");
    end
    $finish;
  end

endmodule
