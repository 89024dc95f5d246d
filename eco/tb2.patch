diff -ruN a/tb/rtmr_tb.sv b/tb/rtmr_tb.sv
--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -1552,13 +1552,14 @@
         fail($sformatf("%s made no insertion after its restart", lane_name(g)));
     end
 
-    // p2_d1 and p3_d1 come back 10 blocks (33 symbols) behind their partners,
-    // so the two passes of every SKIP set lie 34 core cycles apart, just
-    // outside PAIR_WINDOW. Neither direction pairs or adjusts after that,
+    // p2_d1 and p3_d1 come back 14 blocks (46 symbols at 64b/66b) behind
+    // their partners, so the two passes of every SKIP set lie about 47 core
+    // cycles apart. That is beyond PAIR_WINDOW plus one EB word, even after a
+    // block of lone adjustment. Neither direction pairs or adjusts after that,
     // although both fills fall.
-    note("receive resets of p0_h0 and p1_h0, and of p2_d1 and p3_d1 with 10 blocks of added skew");
-    lag_blocks[11] = 10;
-    lag_blocks[15] = 10;
+    note("receive resets of p0_h0 and p1_h0, and of p2_d1 and p3_d1 with 14 blocks of added skew");
+    lag_blocks[11] = 14;
+    lag_blocks[15] = 14;
     lanes_restart(16'h8811, 200.0, "lane restart beside a partner", 16'h8800);
     clear_counts();
     #(1000.0);
@@ -1571,6 +1572,171 @@
       expect_lane_status(g, 1'b1, 1'b0, "passes outside the pairing window");
     end
     report_lanes();
+
+    pair_window_skew();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Receive skew at the pairing window
+  // ---------------------------------------------------------------------------
+
+  // A pass can move by one EB word, about two core cycles at 20 Gb/s, with
+  // the position of the set start in its word. Lanes 46 cycles apart are
+  // beyond the window of 40 plus that word for every position.
+  localparam real PAIR_SKEW_NS       = 30.0;
+  localparam int  PAIR_BEYOND_CYCLES = 46;
+
+  // A direction beyond the window adjusts nothing, so its fills run away. Its
+  // monitors stop once H leaves these bounds. H lies 7 to 16 symbols above the
+  // stored fill, so the bounds keep the stored fill below 56 and the read-side
+  // fill above zero.
+  localparam int PAIR_HELD_HIGH = 62;
+  localparam int PAIR_HELD_LOW  = 24;
+
+  // Receive skew of lane 1 of a direction behind lane 0, from the times at
+  // which the latest data block sent on both lanes entered the receivers
+  function automatic real receive_skew_ns(int lane);
+    int unsigned index;
+    int          slot;
+    int          back;
+    index = drive_block[lane] < drive_block[lane - 1] ? drive_block[lane] : drive_block[lane - 1];
+    back  = 0;
+    while (back < SKEW_SLOTS) begin
+      slot = int'((index - back) % SKEW_SLOTS);
+      if (input_valid[lane][slot] && input_valid[lane-1][slot] && input_index[lane][slot] == index - back &&
+          input_index[lane-1][slot] == index - back)
+        return input_time[lane][slot] - input_time[lane-1][slot];
+      back++;
+    end
+    fail($sformatf("%s: no data block received on both lanes", lane_name(lane)));
+    return 0.0;
+  endfunction
+
+  // Zeros that move lane 1 of a direction to a receive skew of 'skew_ns'
+  function automatic int pair_lag_bits(int lane, real skew_ns);
+    real bit_ns;
+    bit_ns = rx_period_ns(lane_rate[lane]) / 20.0 / (1.0 + lane_ppm[lane] * 1.0e-6);
+    return int'($floor((skew_ns - receive_skew_ns(lane)) / bit_ns));
+  endfunction
+
+  // Monitors of a direction stop before its buffers overflow or run dry, and
+  // the direction must not have adjusted up to then
+  task automatic beyond_watch(input logic [15:0] lanes);
+    int      held;
+    realtime limit;
+    limit = $realtime + 6000.0;
+    while (lanes != 16'h0) begin
+      @(negedge core_clk);
+      if ($realtime > limit) begin
+        for (int g = 0; g < LANES; g++) begin
+          if (lanes[g])
+            fail($sformatf("beyond the pairing window: %s does not forward its receive stream", lane_name(g)));
+        end
+        return;
+      end
+      for (int g = 0; g < LANES; g++) begin
+        if (!lanes[g])
+          continue;
+        held = held_history[g][int'((core_cycle - 1) % HELD_CYCLES)];
+        if (held == HELD_NONE || (held < PAIR_HELD_HIGH && held > PAIR_HELD_LOW))
+          continue;
+        for (int k = g & ~1; k < (g & ~1) + 2; k++) begin
+          note($sformatf("beyond the pairing window: %s monitor stops at H %0d after %0d sets, %0d blocks",
+                         lane_name(k), held, mon_skip_sets[k], mon_blocks[k]));
+          if (mon_inserts[k] != 0 || mon_removes[k] != 0)
+            fail($sformatf("beyond the pairing window: %s made %0d insertions and %0d removals", lane_name(k),
+                           mon_inserts[k], mon_removes[k]));
+          mon_mode[k] = MON_OFF;
+          lanes[k]    = 1'b0;
+        end
+      end
+    end
+  endtask
+
+  // Lane 1 of ports 0 and 1 receives 30 ns less one block after lane 0, the
+  // largest skew that keeps the lanes paired, at 64b/66b and 128b/132b. Lane 1
+  // of ports 2 and 3 receives 46 core cycles after lane 0, beyond it. Every
+  // direction runs at the largest offset of the specification, fast toward the
+  // device and slow toward the host, with SKIP sets at the longest interval
+  // that the drift rule allows.
+  task automatic pair_window_skew();
+    localparam logic [15:0] ALLOWANCE_LANES = 16'h00FF;
+    localparam logic [15:0] BEYOND_LANES    = 16'hFF00;
+    logic [31:0] value;
+    logic [31:0] expected;
+    real         skew_ns;
+    realtime     limit;
+    int          interval;
+    int          lag;
+    interval = longest_skip_interval(OFFSET_LIMIT_PPM);
+    for (int p = 0; p < PORTS; p++)
+      port_traffic(p, p % 2 == 0 ? RATE_TB3_20G : RATE_GEN3_20G, OFFSET_LIMIT_PPM, -OFFSET_LIMIT_PPM);
+    for (int g = 0; g < LANES; g++) begin
+      skip_interval[g] = interval;
+      skip_length[g]   = SKIP_SET_BLOCKS;
+    end
+    power_up(100.0, 100.0, 1'b0);
+    sideband_speed_up();
+
+    // Both lanes of every direction restart, one of them behind its old
+    // stream position, with the links still disabled
+    for (int g = 1; g < LANES; g += 2) begin
+      skew_ns = g < 8 ? PAIR_SKEW_NS - real'(block_bits(lane_rate[g])) * rx_period_ns(lane_rate[g]) / 20.0 :
+                        real'(PAIR_BEYOND_CYCLES) * core_period;
+      lag = pair_lag_bits(g, skew_ns);
+      if (lag >= 0)
+        lag_bits[g] = lag;
+      else
+        lag_bits[g-1] = -lag;
+    end
+    rx_reset(16'hFFFF, 100.0);
+    for (int d = 0; d < DIRECTIONS; d++)
+      note($sformatf("pairing window: %s %0.2f ns behind %s", lane_name(2 * d + 1), receive_skew_ns(2 * d + 1),
+                     lane_name(2 * d)));
+    clear_counts();
+    monitors_start(16'hFFFF, MON_FORWARD);
+    link_enable(4'hF);
+
+    // Beyond the window the lanes stay unpaired and adjust nothing. Lane 0 of
+    // each such direction is read, fast ones first, while its buffer is still
+    // in range. The lanes at the allowance meanwhile turn their fills eight
+    // times.
+    fork
+      beyond_watch(BEYOND_LANES);
+      begin
+        realtime sync_limit;
+        sync_limit = $realtime + 3000.0;
+        while (!(mon_synced[8] && mon_synced[10] && mon_synced[12] && mon_synced[14]) && $realtime < sync_limit)
+          #(20.0);
+        for (int k = 0; k < 4; k++)
+          expect_lane_status(8 + 4 * (k % 2) + 2 * (k / 2), 1'b1, 1'b0, "beyond the pairing window");
+      end
+      begin
+        wait_synced(ALLOWANCE_LANES, 5000.0, "pairing window");
+        cadence_watch(4'hF, 1'b1);
+        limit = $realtime + 12000.0;
+        while (!adjusted_enough(ALLOWANCE_LANES, 8) && $realtime < limit)
+          #(100.0);
+      end
+    join
+
+    // The clock offset then overflows the fast directions' buffers and runs
+    // the slow directions' dry
+    for (int g = 8; g < LANES; g++) begin
+      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
+      expected = (32'h1 << LS_LOCKED) | (32'(rate_is_gen3(lane_rate[g])) << LS_GEN3) |
+                 (32'h1 << (lane_ppm[g] > 0.0 ? LS_OVERFLOW : LS_UNDERRUN));
+      if ((value & 32'hFF00_001F) != expected)
+        fail($sformatf("beyond the pairing window: %s LANE_STATUS %h, expected flags %h", lane_name(g), value,
+                       expected));
+    end
+
+    expect_adjustments(ALLOWANCE_LANES, OFFSET_LIMIT_PPM, "pairing window");
+    for (int g = 0; g < 8; g++)
+      expect_lane_status(g, 1'b1, 1'b1, "pairing window");
+    for (int d = 0; d < 4; d++)
+      skew_restored(d, 0, "pairing window");
+    report_lanes();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1821,6 +1987,146 @@
       end
       report_lanes();
     end
+
+    start_margins();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // EB_START at both ends of its range
+  // ---------------------------------------------------------------------------
+
+  typedef struct {
+    logic [1:0] rate;
+    int         low;
+    int         high;
+    int         start;
+    real        ppm_down;
+    real        ppm_up;
+    int         interval;
+  } start_case_t;
+
+  // Every lane has made 'count' adjustments the way its offset calls for
+  function automatic bit adjusted_enough(logic [15:0] lanes, int count);
+    for (int g = 0; g < LANES; g++) begin
+      if (lanes[g] && (lane_ppm[g] > 0.0 ? mon_removes[g] : mon_inserts[g]) < count)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // One case per port, from a power-up. The writes that the range refuses, one
+  // start below and one above the range, come first, and the case's own
+  // thresholds last. They are made with the receive clocks stopped.
+  task automatic start_margin_pass(input start_case_t cases [PORTS], input bit used [PORTS], input string what);
+    logic [3:0]  ports;
+    logic [15:0] lanes;
+    realtime     limit;
+    ports = '0;
+    for (int p = 0; p < PORTS; p++) begin
+      ports[p] = used[p];
+      if (!used[p])
+        continue;
+      port_traffic(p, cases[p].rate, cases[p].ppm_down, cases[p].ppm_up);
+      for (int i = 0; i < 4; i++)
+        skip_interval[4*p+i] = cases[p].interval;
+      note({$sformatf("%s: port %0d at %0s, EB_LOW %0d, EB_HIGH %0d, EB_START %0d,", what, p,
+                      rate_is_gen3(cases[p].rate) ? "128b/132b" : "64b/66b", cases[p].low, cases[p].high,
+                      cases[p].start),
+            $sformatf(" %0.0f and %0.0f ppm, a SKIP set every %0d blocks", cases[p].ppm_down, cases[p].ppm_up,
+                      cases[p].interval)});
+    end
+    lanes = port_lanes(ports);
+    for (int g = 0; g < LANES; g++)
+      rx_clock_stopped[g] = 1'b0;
+    power_up(100.0, 100.0, 1'b0);
+    for (int g = 0; g < LANES; g++)
+      rx_clock_stopped[g] = 1'b1;
+    sideband_speed_up();
+    for (int p = 0; p < PORTS; p++) begin
+      if (!used[p])
+        continue;
+      eb_thresh_value[p] = EB_THRESH_DEFAULT;
+      eb_thresh_write(p, cases[p].low, cases[p].high, start_lowest(cases[p].low, cases[p].high) - 1);
+      eb_thresh_write(p, cases[p].low, cases[p].high, start_highest(cases[p].low, cases[p].high) + 1);
+      eb_thresh_write(p, cases[p].low, cases[p].high, cases[p].start);
+    end
+    for (int g = 0; g < LANES; g++)
+      rx_clock_stopped[g] = !lanes[g];
+
+    // Each lane runs until it has turned its fill twice, every symbol checked
+    // and the skew held exactly
+    clear_counts();
+    monitors_start(lanes, MON_FORWARD);
+    link_enable(ports);
+    wait_synced(lanes, 5000.0, what);
+    cadence_watch(ports, 1'b1);
+    limit = $realtime + 8000.0;
+    while (!adjusted_enough(lanes, 2) && $realtime < limit)
+      #(100.0);
+    for (int g = 0; g < LANES; g++) begin
+      if (!lanes[g])
+        continue;
+      expect_band_adjustments(g, cases[g/4].start == start_lowest(cases[g/4].low, cases[g/4].high) ? EB_LOW_EDGE :
+                                                                                                   EB_HIGH_EDGE, what);
+      expect_lane_status(g, 1'b1, 1'b1, what);
+    end
+    for (int d = 0; d < DIRECTIONS; d++) begin
+      if (lanes[2*d])
+        skew_restored(d, 0, what);
+    end
+    report_lanes();
+    cadence_watch(4'hF, 1'b0);
+  endtask
+
+  // The lowest and the highest of the narrowest bands, each started at the
+  // lowest and at the highest EB_START that the range accepts, at both
+  // framings. Every direction runs at the largest offset of the
+  // specification, fast toward the device and slow toward the host, with SKIP
+  // sets at the longest interval that the drift rule allows. Port 3's host
+  // side of the last pass runs the recorded case of a slow lane started at
+  // the bottom of the lowest band at 128b/132b, with sets every 48 blocks.
+  task automatic start_margins();
+    start_case_t cases [$];
+    start_case_t pass  [PORTS];
+    bit          used  [PORTS];
+    int          low   [2];
+    int          high  [2];
+    int          start [2];
+    int          interval;
+    int          passes;
+    int          next;
+    band_lowest(low[0], high[0]);
+    band_highest(low[1], high[1]);
+    low[1]   = high[1] - (high[0] - low[0]);
+    interval = longest_skip_interval(OFFSET_LIMIT_PPM);
+    for (int b = 0; b < 2; b++) begin
+      start[0] = start_lowest(low[b], high[b]);
+      start[1] = start_highest(low[b], high[b]);
+      for (int e = 0; e < 2; e++) begin
+        if (e == 1 && start[1] == start[0])
+          continue;
+        for (int r = 0; r < 2; r++)
+          cases.push_back('{rate: r == 0 ? RATE_TB3_20G : RATE_GEN3_20G, low: low[b], high: high[b], start: start[e],
+                            ppm_down: OFFSET_LIMIT_PPM, ppm_up: -OFFSET_LIMIT_PPM, interval: interval});
+      end
+    end
+
+    // Four ports per pass, the recorded case last
+    passes = (cases.size() + 4) / 4;
+    next   = 0;
+    for (int k = 0; k < passes; k++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        used[p] = 1'b1;
+        if (k == passes - 1 && p == 3)
+          pass[p] = '{rate: RATE_GEN3_20G, low: low[0], high: high[0], start: start_lowest(low[0], high[0]),
+                      ppm_down: -OFFSET_LIMIT_PPM, ppm_up: 4000.0, interval: 48};
+        else if (next < cases.size())
+          pass[p] = cases[next++];
+        else
+          used[p] = 1'b0;
+      end
+      start_margin_pass(pass, used, $sformatf("start margins, pass %0d", k + 1));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2469,6 +2775,164 @@
     return 2 * climb + GUARD_REMOVALS * period;
   endfunction
 
+  // Whether the write side dropped the word in which a set starts: 1 if it
+  // did, 0 if it did not, -1 if the gaps found leave it open. A dropped word
+  // starts at a multiple of 20 bits of the stream.
+  function automatic int set_dropped(int lane, longint start, int gaps_from);
+    int     verdict;
+    bit     covers;
+    bit     misses;
+    longint word;
+    verdict = 0;
+    for (int k = gaps_from; k < gap_count[lane]; k++) begin
+      if (gap_bits[lane][k % GAP_SLOTS] != 40)
+        continue;
+      covers  = 1'b0;
+      misses  = 1'b0;
+      word    = ((gap_low[lane][k % GAP_SLOTS] + 19) / 20) * 20;
+      while (word <= gap_high[lane][k % GAP_SLOTS]) begin
+        if (start >= word && start < word + 40)
+          covers = 1'b1;
+        else
+          misses = 1'b1;
+        word = word + 20;
+      end
+      if (covers && !misses)
+        return 1;
+      if (covers)
+        verdict = -1;
+    end
+    return verdict;
+  endfunction
+
+  // Counts, dropped set. Port 2 runs again with TS1 only, so that its link
+  // stays in TRAINING, and its host-to-device lanes 10,000 ppm fast without
+  // SKIP sets, until their buffers are full and the write sides drop a word
+  // in about every hundred. The monitors find each dropped word in the
+  // transmitted stream. The next ones on lane 0 are predicted from the spacing
+  // of the last two, and a set with C = 2 is placed on both lanes at a block
+  // that starts in one of them, with a set with C = 3 32 blocks later. A lane
+  // whose C = 2 set lost its first word never passes it, so its bit 24 must
+  // stay 0 after the C = 3 set, and a lane that passed it must show 1.
+  localparam int DROP_ATTEMPTS = 12;
+
+  task automatic dropped_set();
+    logic [1:0]  rate    [PORTS];
+    logic [1:0]  pattern [PORTS];
+    logic [31:0] value;
+    longint      spacing;
+    longint      last;
+    longint      predicted;
+    longint      blocks;
+    longint      start;
+    longint      length;
+    int unsigned index;
+    int          gaps_from [2];
+    int          verdict;
+    int          dropped;
+    int          passed;
+    realtime     limit;
+    note("counts: port 2 in TRAINING with full buffers on p2_h0 and p2_h1");
+    guard_lanes = 16'h0F00;
+    for (int p = 0; p < PORTS; p++) begin
+      rate[p]    = lane_rate[4*p];
+      pattern[p] = prbs_pattern[4*p];
+    end
+    for (int g = 8; g < 12; g++)
+      mon_mode[g] = MON_OFF;
+    cadence_watch(4'b0100, 1'b0);
+    link_command(4'b0100, CMD_DISABLE, rate, pattern);
+    for (int g = 8; g < 12; g++)
+      ts_type[g] = BLOCK_TS1;
+    for (int g = 8; g < 10; g++) begin
+      lane_ppm[g]       = OFFSET_LIMIT_PPM;
+      skip_interval[g]  = 32;
+      skip_length[g]    = SKIP_SET_BLOCKS;
+      skip_offset[g]    = 0;
+      skip_stop_at[g]   = drive_block[g] + 1;
+      skip_resume_at[g] = NEVER;
+    end
+    #(300.0);
+    lanes_restarted(16'h0300);
+    monitors_start(16'h0300, MON_DROPS);
+    link_enable(4'b0100);
+
+    length = block_bits(lane_rate[8]);
+    limit  = $realtime + 6000.0;
+    while (gap_count[8] < 1 && $realtime < limit)
+      #(50.0);
+    note($sformatf("counts: words dropped on p2_h0 from stream bit %0d", gap_low[8][0]));
+
+    dropped = 0;
+    passed  = 0;
+    for (int attempt = 0; attempt < DROP_ATTEMPTS && dropped == 0; attempt++) begin
+      gaps_from = '{gap_count[8], gap_count[9]};
+
+      // Two dropped words after the last sets give the spacing. The set goes
+      // into the first word to come in which a block starts that the driver
+      // has not reached.
+      limit = $realtime + 3000.0;
+      while (!(gap_count[8] >= gaps_from[0] + 2 && gap_bits[8][(gap_count[8] - 1) % GAP_SLOTS] == 40 &&
+               gap_bits[8][(gap_count[8] - 2) % GAP_SLOTS] == 40) && $realtime < limit)
+        #(20.0);
+      last      = ((gap_low[8][(gap_count[8] - 1) % GAP_SLOTS] + 19) / 20) * 20;
+      spacing   = last - ((gap_low[8][(gap_count[8] - 2) % GAP_SLOTS] + 19) / 20) * 20;
+      predicted = last;
+      do begin
+        predicted = predicted + spacing;
+        blocks    = (predicted - sent_position[8] + length - 1) / length;
+      end while (blocks < 4 || sent_position[8] + length * blocks >= predicted + 40);
+      index = drive_block[8] + 32'(blocks);
+      for (int g = 8; g < 10; g++) begin
+        skip_offset[g]    = int'(index % 32);
+        skip_resume_at[g] = index;
+        min_run(g, index, index + 1);
+      end
+      gaps_from = '{gap_count[8], gap_count[9]};
+      while (drive_block[8] < index + 40 || drive_block[9] < index + 40)
+        #(20.0);
+      for (int g = 8; g < 10; g++) begin
+        skip_resume_at[g] = NEVER;
+        min_run(g, NEVER, NEVER);
+      end
+
+      // Each lane's verdict, once its monitor is past the C = 3 set
+      limit = $realtime + 1000.0;
+      while ((mon_last_index[8] < index + 36 || mon_last_index[9] < index + 36) && $realtime < limit)
+        #(20.0);
+      #(100.0);
+      for (int g = 8; g < 10; g++) begin
+        start   = set_position[g][int'((index / 32) % SET_SLOTS)];
+        verdict = set_dropped(g, start, gaps_from[g - 8]);
+        if (mon_last_index[g] < index + 36 || gap_unknown[g] != 0)
+          verdict = -1;
+        ring_read(port_hop(2), PREG_LANE_STATUS + 8'(g % 4), value);
+        note($sformatf("counts: attempt %0d, %s set with C = 2 at block %0d, stream bit %0d, %0s, bit 24 %0d", attempt,
+                       lane_name(g), index, start, verdict == 1 ? "first word dropped" :
+                       verdict == 0 ? "passed" : "left open", value[LS_MIN_COUNT]));
+        if (verdict == 1 && value[LS_MIN_COUNT])
+          fail($sformatf("counts: %s LANE_STATUS %h, bit 24 set after a dropped set with C = 2 and a set with C = 3",
+                         lane_name(g), value));
+        if (verdict == 0 && !value[LS_MIN_COUNT])
+          fail($sformatf("counts: %s LANE_STATUS %h, bit 24 clear after it passed a set with C = 2", lane_name(g),
+                         value));
+        if (value[LS_MIN_COUNT])
+          ring_write(port_hop(2), PREG_LANE_STATUS + 8'(g % 4), MIN_COUNT_FLAG);
+        dropped = dropped + (verdict == 1);
+        passed  = passed + (verdict == 0);
+        gap_unknown[g] = 0;
+      end
+    end
+    if (dropped == 0)
+      fail($sformatf("counts: no set with C = 2 lost its first word in %0d attempts (%0d passed)", DROP_ATTEMPTS,
+                     passed));
+    else
+      note($sformatf("counts: %0d sets with C = 2 dropped, %0d passed", dropped, passed));
+    for (int g = 8; g < 12; g++)
+      ts_type[g] = BLOCK_TS2;
+    guard_lanes = 16'h0000;
+  endtask
+
   // A port whose phases have ended is disabled and its receive clocks stop,
   // which saves simulation time. Its sticky bits stay as they are.
   task automatic port_retire(input int port);
@@ -2511,6 +2975,7 @@
       #(100.0);
     end
     guard_finish();
+    dropped_set();
     port_retire(2);
     guard_done = 1'b1;
   endtask
@@ -2923,7 +3388,7 @@
     skip_offset[1] = 14;
     wait_set_passed(1, moved, "unpaired passes");
 
-    // Lane 1's window expires 32 cycles after its pass
+    // Lane 1's window expires 40 cycles after its pass
     #(40.0);
     for (int g = 0; g < 2; g++) begin
       ring_read(port_hop(0), PREG_LANE_STATUS + 8'(g), value);
diff -ruN a/tb/rtmr_tb_env_pkg.sv b/tb/rtmr_tb_env_pkg.sv
--- a/tb/rtmr_tb_env_pkg.sv
+++ b/tb/rtmr_tb_env_pkg.sv
@@ -61,6 +61,7 @@
   int          corrupt_request  [LANES] = '{default: CORRUPT_NONE};
   int          skew_bits        [LANES] = '{default: 0};
   int          lag_blocks       [LANES] = '{default: 0};
+  int          lag_bits         [LANES] = '{default: 0};
   logic [1:0]  prbs_pattern     [LANES] = '{default: PRBS7};
   int          prbs_inject      [LANES] = '{default: 0};
   int          prbs_injected    [LANES] = '{default: 0};
@@ -100,7 +101,8 @@
   typedef enum int {
     MON_OFF,
     MON_FORWARD,
-    MON_PRBS
+    MON_PRBS,
+    MON_DROPS
   } monitor_mode_t;
 
   monitor_mode_t mon_mode        [LANES] = '{default: MON_OFF};
@@ -269,6 +271,21 @@
   // Time at which the first bit of each set reached the receive pins
   realtime     set_arrival       [LANES][SET_SLOTS] = '{default: '{default: 0.0}};
   int unsigned set_arrival_index [LANES][SET_SLOTS] = '{default: '{default: 32'hFFFF_FFFF}};
+  longint      set_position      [LANES][SET_SLOTS] = '{default: '{default: 0}};
+  longint      sent_position     [LANES] = '{default: 0};
+
+  // Gaps that a monitor in MON_DROPS found in the transmitted stream: a word
+  // that the write side dropped (40 bits) or a removed block. The gap starts
+  // at a stream position from 'low' to 'high', which the bits around it leave
+  // open.
+  localparam int GAP_SLOTS  = 64;
+  localparam int GAP_FOLLOW = 100;
+
+  longint      gap_low    [LANES][GAP_SLOTS] = '{default: '{default: 0}};
+  longint      gap_high   [LANES][GAP_SLOTS] = '{default: '{default: 0}};
+  int          gap_bits   [LANES][GAP_SLOTS] = '{default: '{default: 0}};
+  int          gap_count  [LANES] = '{default: 0};
+  int          gap_unknown [LANES] = '{default: 0};
 
   // Every set passed by each lane, in order, as seen at its transmitter
   int unsigned set_log_index   [LANES][SET_LOG] = '{default: '{default: 0}};
diff -ruN a/tb/rtmr_tb_lane.sv b/tb/rtmr_tb_lane.sv
--- a/tb/rtmr_tb_lane.sv
+++ b/tb/rtmr_tb_lane.sv
@@ -98,8 +98,16 @@
     end
     rate = lane_rate[LANE];
 
-    // Blocks of zeros that delay the rest of the stream, sent while the lane is
-    // held in reset
+    // Zeros that delay the rest of the stream, sent while the lane is held in
+    // reset, in bits and then in blocks
+    if (lag_bits[LANE] > 0) begin
+      length = lag_bits[LANE] < 132 ? lag_bits[LANE] : 132;
+      stream_bits[stream_count +: 132] = '0;
+      stream_count   = stream_count + length;
+      stream_total   = stream_total + length;
+      lag_bits[LANE] = lag_bits[LANE] - length;
+      return;
+    end
     if (lag_blocks[LANE] > 0) begin
       stream_bits[stream_count +: 132] = '0;
       stream_count     = stream_count + block_bits(rate);
@@ -144,6 +152,7 @@
             slot                          = int'((block_index / 32'(skip_interval[LANE])) % SET_SLOTS);
             set_arrival[LANE][slot]       = $realtime + stream_count * rx_period_ns(rate) / 20.0;
             set_arrival_index[LANE][slot] = block_index;
+            set_position[LANE][slot]      = stream_total;
           end
           block = control_block(rate, BLOCK_SKIP, set_count);
           kind  = KIND_SKIP;
@@ -176,8 +185,9 @@
     stream_bits[stream_count +: 132] = block;
     stream_count      = stream_count + block_bits(rate);
     stream_total      = stream_total + block_bits(rate);
-    drive_block[LANE] = block_index;
-    block_index       = block_index + 1;
+    drive_block[LANE]   = block_index;
+    block_index         = block_index + 1;
+    sent_position[LANE] = stream_total - block_bits(rate);
   endfunction
 
   int unsigned rx_cycle = 0;
@@ -337,11 +347,68 @@
     in_skip_set = 1'b0;
   endfunction
 
+  // The stream follows the sent one 'gap' bits on, from bit 'first'
+  function automatic bit gap_follows(logic [639:0] sent, int first, int gap);
+    for (int i = first; i < first + GAP_FOLLOW; i++) begin
+      if (tx_bits[i] != sent[i+gap])
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Every block, SKIP blocks too, must arrive as sent, or after a gap of one
+  // word or one block, which is recorded. The monitor then finds the stream
+  // again at the next data block.
+  function automatic bit gap_check(logic [1:0] rate, int length);
+    logic [639:0] sent;
+    int           sent_count;
+    int           first;
+    int           from;
+    int           gap;
+    int           slot;
+    if ((tx_bits[131:0] & block_mask(rate)) == sent_q[0].bits) begin
+      if (sent_q[0].kind == KIND_DATA)
+        mon_last_index[LANE] = sent_q[0].index;
+      mon_blocks[LANE] = mon_blocks[LANE] + 1;
+      void'(sent_q.pop_front());
+      consume(length);
+      return 1'b1;
+    end
+    sent       = '0;
+    sent_count = 0;
+    for (int k = 0; k < sent_q.size() && sent_count + 132 <= 640; k++) begin
+      sent[sent_count +: 132] = sent_q[k].bits;
+      sent_count              = sent_count + length;
+    end
+    first = 0;
+    while (first < length && tx_bits[first] == sent[first])
+      first++;
+    if (tx_count < first + GAP_FOLLOW || sent_count < first + length + GAP_FOLLOW)
+      return 1'b0;
+    gap = gap_follows(sent, first, 40) ? 40 : gap_follows(sent, first, length) ? length : 0;
+    if (gap == 0) begin
+      gap_unknown[LANE] = gap_unknown[LANE] + 1;
+    end else begin
+      from = first;
+      while (from > 0 && tx_bits[from-1] == sent[from-1+gap])
+        from--;
+      slot = gap_count[LANE] % GAP_SLOTS;
+      gap_low[LANE][slot]  = sent_q[0].position + from;
+      gap_high[LANE][slot] = sent_q[0].position + first;
+      gap_bits[LANE][slot] = gap;
+      gap_count[LANE]      = gap_count[LANE] + 1;
+    end
+    lose_sync();
+    return 1'b0;
+  endfunction
+
   // Judge the block at the head of the stream, or return 0 to wait for the driver
   function automatic bit check_block(logic [1:0] rate, int length);
     block_t block;
     longint position;
     int     run;
+    if (mon_mode[LANE] == MON_DROPS)
+      return sent_q.size() != 0 && gap_check(rate, length);
     block    = tx_bits[131:0] & block_mask(rate);
     position = word_count * 20 - longint'(tx_count);
 
@@ -477,6 +544,7 @@
       word_cycle[int'(word_count % 64)] = core_cycle;
       case (mon_mode[LANE])
         MON_FORWARD: forward_word(tx_data);
+        MON_DROPS:   forward_word(tx_data);
         MON_PRBS:    prbs_check(tx_data);
         default: ;
       endcase
diff -ruN a/tb/rtmr_tb_pkg.sv b/tb/rtmr_tb_pkg.sv
--- a/tb/rtmr_tb_pkg.sv
+++ b/tb/rtmr_tb_pkg.sv
@@ -272,6 +272,15 @@
     return !DEFER_MIN_COUNT_REMOVAL || !minimum || !in_time || guard_reached;
   endfunction
 
+  // Largest receive clock offset of the specification, and the drift rule that
+  // allows at most half a block of drift between two SKIP ordered sets
+  localparam real OFFSET_LIMIT_PPM = 10000.0;
+  localparam real DRIFT_LIMIT      = 0.5;
+
+  function automatic int longest_skip_interval(real ppm);
+    return int'($floor(DRIFT_LIMIT / (ppm * 1.0e-6) + 1.0e-6));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // PRBS
   // ---------------------------------------------------------------------------
@@ -413,10 +422,13 @@
 
   localparam logic [7:0] RING_ERR_VALUE = 8'h04;
 
-  // EB_THRESH range
-  localparam int EB_LOW_MIN    = 12;
-  localparam int EB_BAND_MIN   = 13;
-  localparam int EB_HIGH_LIMIT = DEFER_MIN_COUNT_REMOVAL ? 40 : 43;
+  // EB_THRESH range. Release 1.1 also keeps EB_START at least four symbols
+  // above EB_LOW.
+  localparam int EB_LOW_MIN        = 12;
+  localparam int EB_BAND_MIN       = 13;
+  localparam int EB_HIGH_LIMIT     = DEFER_MIN_COUNT_REMOVAL ? 40 : 43;
+  localparam int START_LOW_MARGIN  = 4;
+  localparam int START_HIGH_MARGIN = 0;
 
   function automatic logic [31:0] eb_thresh_word(int low, int high, int start);
     return {10'h0, 6'(start), 2'b00, 6'(high), 2'b00, 6'(low)};
@@ -429,7 +441,8 @@
     low   = int'(value[5:0]);
     high  = int'(value[13:8]);
     start = int'(value[21:16]);
-    return EB_LOW_MIN <= low && low + EB_BAND_MIN <= high && high <= EB_HIGH_LIMIT && low <= start && start <= high;
+    return EB_LOW_MIN <= low && low + EB_BAND_MIN <= high && high <= EB_HIGH_LIMIT &&
+           low + START_LOW_MARGIN <= start && start <= high - START_HIGH_MARGIN;
   endfunction
 
   // Start values and bands that the range accepts, searched from the rules
