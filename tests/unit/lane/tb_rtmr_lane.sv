// =============================================================================
// tb_rtmr_lane.sv - unit testbench for one lane and its cadence
// =============================================================================

`timescale 1ps/1fs

module tb_rtmr_lane;

  import rtmr_pkg::*;

  parameter int TX_REALIGN_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  int    rate_code   = 0;
  int    ppm         = 300;
  int    seed        = 1;
  int    run_cycles  = 20000;
  string mode        = "forward";
  int    prbs_code   = 2;
  int    adjust_mode = 0;
  string reset_kind  = "none";
  int    pause_at    = 0;
  int    pause_len   = 0;
  int    reset_at    = 0;
  int    prbs_late   = 0;

  int    reset_slots       = 0;
  int    reset_cycles      = 0;
  int    reset_valid       = 0;
  bit    slot_before       = 1'b0;
  bit    lane_reset_before = 1'b0;
  bit    in_core_reset     = 1'b0;
  bit    in_test_reset     = 1'b0;

  real   core_half;
  real   rx_half;
  int    block_bits;
  int    header_bits;

  logic        core_clk = 1'b0;
  logic        rx_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n   = 1'b0;
  logic [19:0] rx_data    = '0;
  logic        rx_valid   = 1'b0;

  logic [1:0]  rate         = RATE_TB3_20G;
  logic [1:0]  tx_source    = SRC_FORWARD;
  logic        tx_enable    = 1'b0;
  logic        compliance   = 1'b0;
  logic [1:0]  prbs_pattern = PRBS31;
  logic [5:0]  eb_start     = EB_START_DEFAULT;
  logic [1:0]  adjust       = ADJUST_NONE;
  logic        adjust_arm   = 1'b0;
  logic        prbs_clear   = 1'b0;
  logic        cadence_run  = 1'b0;

  logic [7:0]  slot_ahead;
  logic [19:0] tx_data;
  logic        tx_valid;
  logic        lane_reset;
  logic        locked;
  logic        read_running;
  logic [6:0]  fill;
  logic        os_pass;
  logic [1:0]  os_pass_action;
  logic        ts1_event;
  logic        ts2_event;
  logic        slos_event;
  logic [7:0]  skip_count;
  logic        overflow_event;
  logic        underrun_event;
  logic [31:0] prbs_errors;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  rtmr_cadence u_cadence (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .run        (cadence_run),
    .rate       (rate),
    .slot_ahead (slot_ahead)
  );

  rtmr_lane #(
    .TX_REALIGN_DEPTH (TX_REALIGN_DEPTH)
  ) dut (
    .rx_clk                (rx_clk),
    .rx_rst_n              (rx_rst_n),
    .rx_data               (rx_data),
    .rx_valid              (rx_valid),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (1'b0),
    .slot_ahead            (slot_ahead),
    .rate                  (rate),
    .tx_source             (tx_source),
    .tx_enable             (tx_enable),
    .compliance            (compliance),
    .compliance_restart    (1'b0),
    .prbs_pattern          (prbs_pattern),
    .eb_start              (eb_start),
    .adjust                (adjust),
    .adjust_arm            (adjust_arm),
    .prbs_clear            (prbs_clear),
    .lane_second           (1'b0),
    .partner_running       (1'b0),
    .partner_fill          (7'd0),
    .partner_symbol        (7'd0),
    .partner_tx_head       (7'd0),
    .partner_tx_head_dibit (4'd0),
    .partner_steady        (1'b0),

    // Minimum-count inputs tied off. Without lane alignment nothing withholds
    // the armed action, so the lane adjusts exactly as this bench arms it and
    // sets of C = 2 are still shortened.
    .withhold_removal      (1'b0),
    .insert_instead        (1'b0),
    .min_count_clear       (1'b0),

    .tx_data               (tx_data),
    .tx_valid              (tx_valid),
    .lane_reset            (lane_reset),
    .locked                (locked),
    .read_running          (read_running),
    .fill                  (fill),
    .os_pass               (os_pass),
    .os_pass_action        (os_pass_action),
    .ts1_event             (ts1_event),
    .ts2_event             (ts2_event),
    .slos_event            (slos_event),
    .skip_count            (skip_count),
    .overflow_event        (overflow_event),
    .underrun_event        (underrun_event),
    .prbs_errors           (prbs_errors),
    .symbol                (),
    .tx_head               (),
    .tx_head_dibit         (),
    .steady                (),
    .minimum               (),
    .armed_remove          (),
    .min_count             ()
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    real rx_period;
    void'($value$plusargs("rate=%d", rate_code));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("prbs=%d", prbs_code));
    void'($value$plusargs("adjust=%d", adjust_mode));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("pause_at=%d", pause_at));
    void'($value$plusargs("pause_len=%d", pause_len));
    void'($value$plusargs("prbs_late=%d", prbs_late));
    case (rate_code)
      0:       rx_period = 1.0e6 / 1031.25;
      1:       rx_period = 1000.0;
      2:       rx_period = 2.0e6 / 1031.25;
      default: rx_period = 2000.0;
    endcase
    rx_half     = rx_period * (1.0 - ppm * 1.0e-6) / 2.0;
    core_half   = 1.0e6 / 1062.5 / 2.0;
    block_bits  = rate_code == 1 ? 132 : 66;
    header_bits = rate_code == 1 ? 4 : 2;
    rate        = 2'(rate_code);
    prbs_pattern = 2'(prbs_code);
    void'($urandom(seed));
  end

  initial begin
    #1;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1;
    #(rx_half * 0.37);
    forever #(rx_half) rx_clk = ~rx_clk;
  end

  // ---------------------------------------------------------------------------
  // Receive stream
  // ---------------------------------------------------------------------------

  bit pending[$];
  bit sent[$];
  int os_start_list[$];
  int blocks_made = 0;
  int lock_block  = -1;
  int until_os    = 0;
  int prbs_state  = 32'h7FFF_FFFF;
  int prbs_injected = 0;
  int rx_cycle      = 0;
  int quiet_until   = 0;
  int inject_after  = 0;

  function automatic void push_block(bit control, logic [7:0] block_type, logic [127:0] payload);
    bit header[4];
    if (header_bits == 2) begin
      pending.push_back(control ? 1'b1 : 1'b0);
      pending.push_back(control ? 1'b0 : 1'b1);
    end else begin
      pending.push_back(control ? 1'b1 : 1'b0);
      pending.push_back(control ? 1'b1 : 1'b0);
      pending.push_back(control ? 1'b0 : 1'b1);
      pending.push_back(control ? 1'b0 : 1'b1);
    end
    for (int i = 0; i < block_bits - header_bits; i++) begin
      if (control && i < 8)
        pending.push_back(block_type[i]);
      else
        pending.push_back(payload[i]);
    end
    blocks_made++;
  endfunction

  function automatic logic [127:0] random_payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void make_blocks();
    int length;
    if (lock_block < 0 || blocks_made < lock_block + 40 || blocks_made < quiet_until) begin
      push_block(1'b0, 8'h00, random_payload());
    end else if (until_os > 0) begin
      until_os--;
      case ($urandom_range(0, 15))
        0:       push_block(1'b1, BLOCK_TS1, 128'h0);
        1:       push_block(1'b1, BLOCK_IDLE, 128'h0);
        default: push_block(1'b0, 8'h00, random_payload());
      endcase
    end else begin
      length = $urandom_range(2, 4);
      os_start_list.push_back(sent.size() + pending.size());
      for (int j = 0; j < length; j++)
        push_block(1'b1, BLOCK_SKIP, {112'h0, 8'(length), 8'h00});
      until_os = $urandom_range(3, 20);
    end
  endfunction

  function automatic bit prbs_next_bit();
    bit b;
    case (prbs_code)
      0:       b = prbs_state[5] ^ prbs_state[6];
      1:       b = prbs_state[13] ^ prbs_state[14];
      default: b = prbs_state[27] ^ prbs_state[30];
    endcase
    prbs_state = {prbs_state[30:0], b};
    return b;
  endfunction

  initial begin
    int lead;
    @(posedge rx_rst_n);
    lead = $urandom_range(0, block_bits - 1);
    for (int i = 0; i < lead; i++)
      pending.push_back(1'($urandom));
    forever begin
      @(negedge rx_clk);
      rx_cycle++;
      if (pause_len > 0 && rx_cycle >= pause_at && rx_cycle < pause_at + pause_len) begin
        rx_valid    = 1'b0;
        quiet_until = blocks_made + 150;
        continue;
      end
      if (mode == "prbs") begin
        logic [19:0] word;
        for (int i = 0; i < 20; i++) begin
          word[i] = prbs_next_bit();
          if (inject_after > 0 && sent.size() > inject_after && $urandom_range(0, 999) == 0) begin
            word[i] = !word[i];
            prbs_injected++;
          end
          sent.push_back(word[i]);
        end
        rx_data = word;
      end else begin
        while (pending.size() < 20)
          make_blocks();
        for (int i = 0; i < 20; i++) begin
          rx_data[i] = pending.pop_front();
          sent.push_back(rx_data[i]);
        end
      end
      rx_valid = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane alignment stand-in
  // ---------------------------------------------------------------------------

  int os_actions[$];
  int removals   = 0;
  int insertions = 0;
  int passes     = 0;

  always @(negedge core_clk) begin
    adjust_arm <= 1'b0;
    if (core_rst_n && os_pass) begin
      passes++;
      os_actions.push_back(int'(os_pass_action));
      if (os_pass_action == ADJUST_REMOVE)
        removals++;
      if (os_pass_action == ADJUST_INSERT)
        insertions++;
      adjust_arm <= 1'b1;
      if (fill > 7'(EB_HIGH_DEFAULT))
        adjust <= ADJUST_REMOVE;
      else if (fill < 7'(EB_LOW_DEFAULT))
        adjust <= ADJUST_INSERT;
      else if (adjust_mode == 1)
        adjust <= fill > 7'd28 ? ADJUST_REMOVE : ADJUST_INSERT;
      else if (adjust_mode == 2)
        adjust <= fill > 7'd36 ? ADJUST_REMOVE : ADJUST_INSERT;
      else
        adjust <= 2'($urandom_range(0, 2));
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit stream check
  // ---------------------------------------------------------------------------

  bit out_bits[$];
  int slots_seen    = 0;
  int aligned       = 0;
  int check_index   = 0;
  int expect_pos    = 0;
  int next_os       = 0;
  int checked_bits  = 0;
  int errors        = 0;
  bit expect_queue[$];
  int underruns     = 0;
  int overflows     = 0;
  int search_from   = 0;
  int realign_after = 0;
  int alignments    = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic void expect_more();
    int action;
    if (next_os < os_start_list.size() && expect_pos == os_start_list[next_os]) begin
      next_os++;
      if (os_actions.size() == 0) begin
        report_error($sformatf("no ordered-set pass reported for the set at bit %0d", expect_pos));
        action = ADJUST_NONE;
      end else begin
        action = os_actions.pop_front();
      end
      if (action == ADJUST_REMOVE) begin
        expect_pos += block_bits;
      end else if (action == ADJUST_INSERT) begin
        for (int i = 0; i < block_bits; i++)
          expect_queue.push_back(sent[expect_pos + i]);
        expect_pos += block_bits;
        for (int i = 0; i < block_bits; i++) begin
          bit b;
          if (header_bits == 2)
            b = i < 10 ? 1'({8'hE1, 2'b01} >> i) : 1'b0;
          else
            b = i < 12 ? 1'({8'hE1, 4'b0011} >> i) : 1'b0;
          expect_queue.push_back(b);
        end
        return;
      end
    end
    expect_queue.push_back(sent[expect_pos]);
    expect_pos++;
  endfunction

  function automatic void try_align();
    int window = 96;
    int last   = out_bits.size();
    int found  = -1;
    if (last < 400)
      return;
    for (int p = search_from; p + window <= sent.size(); p++) begin
      bit match = 1'b1;
      for (int i = 0; i < window && match; i++)
        if (sent[p + i] != out_bits[last - window + i])
          match = 1'b0;
      if (match) begin
        found = p;
        break;
      end
    end
    if (found < 0) begin
      report_error("transmit stream not found in the received stream");
      aligned = -1;
      return;
    end
    aligned     = 1;
    alignments++;
    expect_pos  = found + window;
    check_index = last;
    next_os     = 0;
    while (next_os < os_start_list.size() && os_start_list[next_os] < expect_pos)
      next_os++;
    expect_queue.delete();
    os_actions.delete();
    $display("aligned at received bit %0d", found);
  endfunction

  int since_reset = 0;

  // Unknown values show only in a four-state simulator. The reduction is used
  // because Icarus misreports $isunknown on wide concatenations.
  always @(negedge core_clk) begin
    since_reset = core_rst_n ? since_reset + 1 : 0;
    if (since_reset > 8) begin
      if ((^{tx_valid, lane_reset, locked, read_running, fill, os_pass, os_pass_action,
             ts1_event, ts2_event, slos_event, skip_count, overflow_event,
             underrun_event, prbs_errors}) === 1'bx)
        report_error($sformatf("unknown control output after reset: valid %b reset %b locked %b running %b fill %b pass %b %b events %b%b%b%b%b count %b errors %b",
                               tx_valid, lane_reset, locked, read_running, fill, os_pass, os_pass_action,
                               ts1_event, ts2_event, slos_event, overflow_event, underrun_event,
                               skip_count, prbs_errors));
      if (tx_valid && (^tx_data) === 1'bx)
        report_error("unknown transmit data in a valid slot");
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (underrun_event) begin
        underruns++;
        aligned       = 0;
        realign_after = slots_seen + 100;
        search_from   = sent.size() - 200;
      end
      if (overflow_event) begin
        overflows++;
        $display("overflow at %0t, fill %0d, checked %0d", $time, fill, checked_bits);
      end
      if (tx_valid) begin
        slots_seen++;
        for (int i = 0; i < 20; i++)
          out_bits.push_back(tx_data[i]);
      end
      if (locked && lock_block < 0 && rx_rst_n && !in_core_reset)
        lock_block = blocks_made;
      if (mode == "forward") begin
        if (aligned == 0 && lock_block >= 0 && blocks_made > lock_block + 25 &&
            slots_seen > realign_after)
          try_align();
        if (aligned == 1) begin
          while (check_index < out_bits.size()) begin
            if (expect_queue.size() == 0)
              expect_more();
            if (out_bits[check_index] != expect_queue.pop_front())
              report_error($sformatf("transmit bit %0d differs, received position near %0d",
                                     check_index, expect_pos));
            check_index++;
            checked_bits++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PRBS transmit check
  // ---------------------------------------------------------------------------

  function automatic int prbs_tx_errors();
    int count = 0;
    int near;
    int far;
    case (prbs_code)
      0:       begin near = 6;  far = 7;  end
      1:       begin near = 14; far = 15; end
      default: begin near = 28; far = 31; end
    endcase
    for (int n = 200; n < out_bits.size(); n++)
      if (out_bits[n] != (out_bits[n - near] ^ out_bits[n - far]))
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Latency and reserve statistics
  // ---------------------------------------------------------------------------

  // Taken from the buffer's stamp shadow. The reserve is the number of dibits
  // left after a pop within eight cycles of a removal or insertion.
  int latency_count[8];
  int event_age       = 99;
  int event_kind      = 0;
  int reserve_removal = 99;
  int reserve_insert  = 99;
  int occupancy_peak  = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && dut.u_tx_realign.pop) begin
      for (int i = 0; i < 10; i++)
        latency_count[4'(dut.u_tx_realign.cycle_q - dut.u_tx_realign.stamp_joined[i*4 +: 4]) + 1]++;
      if (event_age < 8 && event_kind == 2 && int'(dut.u_tx_realign.total) - 10 < reserve_removal)
        reserve_removal = int'(dut.u_tx_realign.total) - 10;
      if (event_age < 8 && event_kind == 1 && int'(dut.u_tx_realign.total) - 10 < reserve_insert)
        reserve_insert = int'(dut.u_tx_realign.total) - 10;
    end
    if (int'(dut.u_tx_realign.count_next) > occupancy_peak && !dut.u_tx_realign.underrun)
      occupancy_peak = int'(dut.u_tx_realign.count_next);
    event_age++;
    if (dut.u_eb_read.event_new_q) begin
      event_age  = 0;
      event_kind = dut.u_eb_read.remove_pending_q ? 2 : 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset in mid-traffic
  // ---------------------------------------------------------------------------

  // The pulse is the specification's minimum, 16 cycles of the slower clock.
  // The transmit side must stay on the cadence through a lane reset and be
  // silent through a core reset, and the lane must lock and forward again.

  task automatic apply_reset();
    real length;
    length = 16.0 * (rx_half > core_half ? 2.0 * rx_half : 2.0 * core_half);
    $display("%s reset at cycle %0d for %0.1f ns", reset_kind, reset_at, length / 1000.0);
    aligned    = 0;
    lock_block = -1;
    os_actions.delete();
    in_test_reset = 1'b1;
    if (reset_kind != "core")
      rx_rst_n = 1'b0;
    if (reset_kind != "rx") begin
      core_rst_n    = 1'b0;
      in_core_reset = 1'b1;
    end
    #(length);
    rx_rst_n      = 1'b1;
    core_rst_n    = 1'b1;
    in_core_reset = 1'b0;
    in_test_reset = 1'b0;
    search_from   = sent.size();
    repeat (8) @(negedge core_clk);
    if (reset_kind == "rx" && (reset_slots == 0 || reset_slots != reset_cycles))
      report_error($sformatf("transmit left the cadence during a lane reset, %0d of %0d slots",
                             reset_slots, reset_cycles));
    if (reset_kind != "rx" && reset_valid != 0)
      report_error($sformatf("%0d valid words during a core reset", reset_valid));
  endtask

  always @(negedge core_clk) begin
    if (in_test_reset) begin
      if (lane_reset && slot_before)
        reset_cycles++;
      if (lane_reset && slot_before && tx_valid)
        reset_slots++;
      if (in_core_reset && lane_reset && lane_reset_before && tx_valid)
        reset_valid++;
    end
    slot_before       = slot_ahead[0];
    lane_reset_before = lane_reset;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int tx_prbs_errors;
    #1;
    repeat (20) @(negedge core_clk);
    rx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    cadence_run = 1'b1;
    tx_enable   = 1'b1;
    // A late start sends SLOS while the buffer fills up, and compliance begins
    // just after the write side has dropped a word, with the buffer still full.
    if (mode == "prbs" && prbs_late > 0) begin
      tx_source = SRC_SLOS;
      repeat (prbs_late) @(negedge core_clk);
      while (!overflow_event)
        @(negedge core_clk);
      repeat (4) @(negedge core_clk);
      $display("compliance after %0d cycles and %0d overflows, fill %0d", prbs_late, overflows, fill);
      if (overflows == 0)
        errors++;
      overflows = 0;
      out_bits.delete();
    end
    if (mode == "prbs") begin
      compliance   = 1'b1;
      tx_source    = SRC_PRBS;
      inject_after = sent.size() + 20000;
    end
    if (reset_kind != "none") begin
      repeat (reset_at) @(negedge core_clk);
      apply_reset();
      repeat (run_cycles - reset_at) @(negedge core_clk);
    end else begin
      repeat (run_cycles) @(negedge core_clk);
    end

    if (mode == "prbs") begin
      inject_after = 0;
      repeat (200) @(negedge core_clk);
      tx_prbs_errors = prbs_tx_errors();
      $display("prbs%0d rate %0d ppm %0d: injected %0d counted %0d transmit pattern errors %0d",
               prbs_code == 0 ? 7 : prbs_code == 1 ? 15 : 31, rate_code, ppm,
               prbs_injected, prbs_errors, tx_prbs_errors);
      if (prbs_injected == 0 || prbs_errors != 32'(prbs_injected) || tx_prbs_errors != 0 || overflows != 0)
        errors++;
      prbs_clear = 1'b1;
      @(negedge core_clk);
      prbs_clear = 1'b0;
      repeat (200) @(negedge core_clk);
      if (prbs_errors != 0) begin
        $display("ERROR: counter not cleared, %0d", prbs_errors);
        errors++;
      end
    end else begin
      $display("latency (cycles: dibits) 3: %0d  4: %0d  5: %0d  6: %0d  7: %0d, peak occupancy %0d dibits, least reserve after a removal %0d, after an insertion %0d",
               latency_count[3], latency_count[4], latency_count[5], latency_count[6],
               latency_count[7], occupancy_peak, reserve_removal, reserve_insert);
      $display("rate %0d ppm %0d depth %0d: %0d bits checked, %0d passes, %0d removals, %0d insertions, %0d underruns, %0d overflows, fill %0d",
               rate_code, ppm, TX_REALIGN_DEPTH, checked_bits, passes, removals, insertions,
               underruns, overflows, fill);
      if (aligned != 1 || checked_bits < run_cycles * 5 || overflows != 0 ||
          underruns != (pause_len > 0 ? 1 : 0) || removals == 0 || insertions == 0 ||
          alignments != (reset_kind == "none" && pause_len == 0 ? 1 : 2))
        errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
