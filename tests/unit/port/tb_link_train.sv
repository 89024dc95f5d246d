// =============================================================================
// tb_link_train.sv - link training states, lane controls and events
// =============================================================================

module tb_link_train;

  import rtmr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #470 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [31:0]     command_data;
  logic            command_valid;
  logic            command_ready;
  logic [31:0]     event_data;
  logic            event_valid;
  logic            event_ready;
  logic [3:0]      lane_locked;
  logic [3:0]      lane_ts2_event;
  logic [3:0]      lane_overflow_event;
  logic [3:0]      lane_underrun_event;
  logic [1:0]      state;
  logic [1:0]      rate;
  logic [1:0]      prbs_pattern;
  logic            tx_enable;
  logic            compliance;
  logic            cadence_run;
  logic [3:0][1:0] tx_source;

  rtmr_link_train u_link_train (
    .clk                 (clk),
    .rst_n               (rst_n),
    .command_data        (command_data),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .event_data          (event_data),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .lane_locked         (lane_locked),
    .lane_ts2_event      (lane_ts2_event),
    .lane_overflow_event (lane_overflow_event),
    .lane_underrun_event (lane_underrun_event),
    .state               (state),
    .rate                (rate),
    .prbs_pattern        (prbs_pattern),
    .tx_enable           (tx_enable),
    .compliance          (compliance),
    .cadence_run         (cadence_run),
    .tx_source           (tx_source)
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

  // Words leaving the unit are compared in order against the expected list
  logic [31:0] expected [$];
  int unsigned word_errors;
  int unsigned words_out;
  bit          random_stall;

  always @(posedge clk) begin
    if (rst_n && event_valid && event_ready) begin
      words_out++;
      if (expected.size() == 0) begin
        word_errors++;
        $display("FAIL unexpected word %08x", event_data);
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (want != event_data) begin
          word_errors++;
          $display("FAIL word %08x, expected %08x", event_data, want);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (random_stall) begin
      event_ready = ($urandom_range(0, 1) == 0);
    end
  end

  function automatic logic [31:0] event_word(input logic [7:0] code, input logic [3:0] lane, input logic [15:0] data);
    return {LUP_EVENT, code, lane, data};
  endfunction

  function automatic logic [31:0] state_word(input logic [1:0] new_state, input logic [1:0] new_rate);
    return event_word(EV_STATE, 4'hF, {12'h000, new_rate, new_state});
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic send_word(input logic [31:0] word);
    @(negedge clk);
    command_data  = word;
    command_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!command_ready);
    @(negedge clk);
    command_valid = 1'b0;
  endtask

  task automatic command(input logic [3:0] code, input logic [1:0] new_rate, input logic [1:0] pattern);
    send_word({LDN_CMD, 18'h0, pattern, 2'b00, new_rate, code});
  endtask

  task automatic pulse(ref logic [3:0] signal, input logic [3:0] lanes);
    @(negedge clk);
    signal = lanes;
    @(negedge clk);
    signal = 4'h0;
  endtask

  task automatic set_locked(input logic [3:0] lanes);
    @(negedge clk);
    lane_locked = lanes;
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d expected words still missing", expected.size()));
  endtask

  task automatic check_sources(input logic [1:0] source0, input logic [1:0] source1, input logic [1:0] source2,
                               input logic [1:0] source3, input string what);
    repeat (2) @(negedge clk);
    check(tx_source[0] == source0 && tx_source[1] == source1 && tx_source[2] == source2 && tx_source[3] == source3,
          $sformatf("%s: sources %0d %0d %0d %0d", what, tx_source[0], tx_source[1], tx_source[2], tx_source[3]));
  endtask

  initial begin
    command_data        = '0;
    command_valid       = 1'b0;
    event_ready         = 1'b1;
    lane_locked         = '0;
    lane_ts2_event      = '0;
    lane_overflow_event = '0;
    lane_underrun_event = '0;
    random_stall        = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Reset state
    check(state == STATE_DISABLED && !tx_enable && !cadence_run && !compliance && !event_valid,
          "disabled after reset, nothing sent");
    check_sources(SRC_IDLE, SRC_IDLE, SRC_IDLE, SRC_IDLE, "disabled");

    // Enable: training sends SLOS on every lane until its receive lane locks
    expected.push_back(state_word(STATE_TRAINING, RATE_GEN3_20G));
    command(CMD_ENABLE, RATE_GEN3_20G, PRBS7);
    settle();
    check(state == STATE_TRAINING && rate == RATE_GEN3_20G && tx_enable && cadence_run && !compliance, "training");
    check_sources(SRC_SLOS, SRC_SLOS, SRC_SLOS, SRC_SLOS, "training, none locked");

    // Two lanes lock in one cycle: lower lane first
    expected.push_back(event_word(EV_LOCK, 4'd1, 16'h1));
    expected.push_back(event_word(EV_LOCK, 4'd3, 16'h1));
    set_locked(4'b1010);
    settle();
    check_sources(SRC_SLOS, SRC_FORWARD, SRC_SLOS, SRC_FORWARD, "lanes 1 and 3 locked");

    // First TS2 per lane is reported once, and only in training
    expected.push_back(event_word(EV_TS2, 4'd1, 16'h0));
    expected.push_back(event_word(EV_TS2, 4'd3, 16'h0));
    pulse(lane_ts2_event, 4'b1010);
    pulse(lane_ts2_event, 4'b1010);
    settle();
    expected.push_back(event_word(EV_LOCK, 4'd0, 16'h1));
    expected.push_back(event_word(EV_TS2, 4'd0, 16'h0));
    set_locked(4'b1011);
    pulse(lane_ts2_event, 4'b0001);
    settle();
    check(state == STATE_TRAINING, "still training with lane 2 unlocked");

    // Lock and TS2 in one cycle: lock has the lower code. The last TS2 brings ACTIVE.
    expected.push_back(event_word(EV_LOCK, 4'd2, 16'h1));
    expected.push_back(event_word(EV_TS2, 4'd2, 16'h0));
    expected.push_back(state_word(STATE_ACTIVE, RATE_GEN3_20G));
    @(negedge clk);
    lane_locked    = 4'b1111;
    lane_ts2_event = 4'b0100;
    @(negedge clk);
    lane_ts2_event = 4'b0000;
    settle();
    check(state == STATE_ACTIVE, "active");
    check_sources(SRC_FORWARD, SRC_FORWARD, SRC_FORWARD, SRC_FORWARD, "active");
    pulse(lane_ts2_event, 4'b1111);
    settle();

    // Lock loss: the state change goes ahead of the lock event of the same cycle
    expected.push_back(state_word(STATE_TRAINING, RATE_GEN3_20G));
    expected.push_back(event_word(EV_LOCK, 4'd2, 16'h0));
    set_locked(4'b1011);
    settle();
    check(state == STATE_TRAINING, "back to training on lock loss");
    check_sources(SRC_FORWARD, SRC_FORWARD, SRC_SLOS, SRC_FORWARD, "training, lane 2 lost");

    // Training again needs a new TS2 from every lane
    expected.push_back(event_word(EV_LOCK, 4'd2, 16'h1));
    set_locked(4'b1111);
    settle();
    check(state == STATE_TRAINING, "relocked lanes wait for TS2");
    expected.push_back(event_word(EV_TS2, 4'd0, 16'h0));
    expected.push_back(event_word(EV_TS2, 4'd1, 16'h0));
    expected.push_back(event_word(EV_TS2, 4'd2, 16'h0));
    expected.push_back(event_word(EV_TS2, 4'd3, 16'h0));
    expected.push_back(state_word(STATE_ACTIVE, RATE_GEN3_20G));
    pulse(lane_ts2_event, 4'b1111);
    settle();
    check(state == STATE_ACTIVE, "active again");

    // Everything in one cycle, in code order then lane order, then the ping reply
    event_ready = 1'b0;
    expected.push_back(state_word(STATE_TRAINING, RATE_GEN3_20G));
    expected.push_back(event_word(EV_LOCK, 4'd0, 16'h0));
    expected.push_back(event_word(EV_LOCK, 4'd3, 16'h0));
    expected.push_back(event_word(EV_OVERFLOW, 4'd1, 16'h0));
    expected.push_back(event_word(EV_OVERFLOW, 4'd2, 16'h0));
    expected.push_back(event_word(EV_UNDERRUN, 4'd0, 16'h0));
    expected.push_back(event_word(EV_UNDERRUN, 4'd3, 16'h0));
    expected.push_back({LUP_PONG, 28'h0ABCDEF});
    @(negedge clk);
    lane_locked         = 4'b0110;
    lane_overflow_event = 4'b0110;
    lane_underrun_event = 4'b1001;
    command_data        = {LDN_PING, 28'h0ABCDEF};
    command_valid       = 1'b1;
    @(negedge clk);
    lane_overflow_event = '0;
    lane_underrun_event = '0;
    command_valid       = 1'b0;

    // Repeated underruns while one is still queued are folded into it
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk);
      lane_underrun_event = 4'b1001;
    end
    @(negedge clk);
    lane_underrun_event = '0;
    repeat (5) @(negedge clk);
    event_ready = 1'b1;
    settle();
    expected.push_back(event_word(EV_UNDERRUN, 4'd0, 16'h0));
    pulse(lane_underrun_event, 4'b0001);
    settle();

    // Compliance
    expected.push_back(state_word(STATE_COMPLIANCE, RATE_TB3_10G));
    command(CMD_COMPLIANCE, RATE_TB3_10G, PRBS31);
    settle();
    check(state == STATE_COMPLIANCE && compliance && tx_enable && rate == RATE_TB3_10G && prbs_pattern == PRBS31,
          "compliance");
    check_sources(SRC_PRBS, SRC_PRBS, SRC_PRBS, SRC_PRBS, "compliance");
    pulse(lane_ts2_event, 4'b1111);
    settle();

    // Unknown commands and words change nothing
    command(4'd7, RATE_GEN2_10G, PRBS7);
    send_word(32'h3000_0001);
    settle();
    check(state == STATE_COMPLIANCE && rate == RATE_TB3_10G, "unknown words ignored");

    // Disable keeps the rate
    expected.push_back(state_word(STATE_DISABLED, RATE_TB3_10G));
    command(CMD_DISABLE, RATE_GEN2_10G, PRBS7);
    settle();
    check(state == STATE_DISABLED && !tx_enable && !cadence_run && !compliance && rate == RATE_TB3_10G, "disabled again");

    // A stalled link pushes back on commands, and nothing is lost
    event_ready = 1'b0;
    for (int index = 0; index < 12; index++) begin
      expected.push_back({LUP_PONG, 28'(index)});
    end
    fork
      for (int index = 0; index < 12; index++) begin
        send_word({LDN_PING, 28'(index)});
      end
      begin
        repeat (40) @(negedge clk);
        check(!command_ready, "commands held off while the queue is full");
        event_ready = 1'b1;
      end
    join
    settle();

    // Random stalls with a stream of commands and lane events. Lock changes are
    // spaced as block lock spaces them, since nothing holds them back.
    expected.push_back(event_word(EV_LOCK, 4'd1, 16'h0));
    expected.push_back(event_word(EV_LOCK, 4'd2, 16'h0));
    set_locked(4'b0000);
    settle();
    random_stall = 1'b1;
    for (int round = 0; round < 200; round++) begin
      logic [1:0] new_rate;
      new_rate = 2'($urandom_range(0, 3));
      expected.push_back(state_word(STATE_TRAINING, new_rate));
      expected.push_back({LUP_PONG, 28'(round)});
      command(CMD_ENABLE, new_rate, PRBS7);
      send_word({LDN_PING, 28'(round)});
      expected.push_back(state_word(STATE_DISABLED, new_rate));
      command(CMD_DISABLE, 2'b00, PRBS7);
      expected.push_back(event_word(EV_LOCK, 4'(round % 4), 16'h1));
      set_locked(4'b0001 << (round % 4));
      repeat (8) @(negedge clk);
      expected.push_back(event_word(EV_LOCK, 4'(round % 4), 16'h0));
      set_locked(4'b0000);
      repeat (8) @(negedge clk);
    end
    random_stall = 1'b0;
    @(negedge clk);
    event_ready = 1'b1;
    settle();

    check(word_errors == 0, $sformatf("%0d wrong or unexpected words", word_errors));
    $display("%0d checks, %0d failures, %0d words", checks, failures, words_out);
    if (failures == 0) begin
      $display("PASS tb_link_train");
    end else begin
      $display("FAIL tb_link_train");
    end
    $finish;
  end

endmodule
