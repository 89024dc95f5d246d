diff --git a/tb/rtmr_tb.sv b/tb/rtmr_tb.sv
index 47f68e4..9e4544f 100644
--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -35,6 +35,9 @@ module rtmr_tb;
     end
   end
 
+  always @(posedge core_clk)
+    core_cycle <= core_cycle + 1;
+
   // Ring edges start a quarter period late, so no edge meets a core edge at time 0
   initial begin
     ring_edge = 0.25 * ring_period;
@@ -503,6 +506,8 @@ module rtmr_tb;
       skew_limit[d]    = 0;
       skew_exact[d]    = 1'b1;
     end
+    for (int p = 0; p < PORTS; p++)
+      eb_high_setting[p] = int'(EB_HIGH_DEFAULT);
     for (int l = 0; l < SB_LINES; l++) begin
       sb_flush[l] = 1'b1;
       sb_receive_q[l].delete();
@@ -1554,8 +1559,10 @@ module rtmr_tb;
     if (lost || status != expected || echoed != value)
       fail($sformatf("%s: %0sstatus %02h, data %h, expected status %02h", what, lost ? "no answer, " : "", status,
                      echoed, expected));
-    if (expected == RING_OK)
+    if (expected == RING_OK) begin
       eb_thresh_value[port] = value & port_write_mask(PREG_EB_THRESH);
+      eb_high_setting[port] = high;
+    end
     ring_expect(port_hop(port), PREG_EB_THRESH, eb_thresh_value[port], '1, what);
   endtask
 
@@ -1584,8 +1591,8 @@ module rtmr_tb;
   task automatic eb_thresh_rules(input int port);
     eb_thresh_write(port, 12, 25 + port, 12 + port);
     eb_thresh_write(port, 11, 24 + port, 11 + port);
-    eb_thresh_write(port, 30 - port, 43, 43);
-    eb_thresh_write(port, 30 - port, 44, 36);
+    eb_thresh_write(port, EB_HIGH_LIMIT - 13 - port, EB_HIGH_LIMIT, EB_HIGH_LIMIT);
+    eb_thresh_write(port, EB_HIGH_LIMIT - 13 - port, EB_HIGH_LIMIT + 1, EB_HIGH_LIMIT - 7);
     eb_thresh_write(port, 14 + port, 26 + port, 20);
     eb_thresh_write(port, 14 + port, 27 + port, 20);
     eb_thresh_write(port, 14 + port, 27 + port, 13 + port);
@@ -1992,7 +1999,7 @@ module rtmr_tb;
         address = k == 0 ? PREG_CONTROL : k == 1 ? PREG_EB_THRESH : PREG_SCRATCH;
         if (p != 0 && k == 1)
           continue;
-        first = address == PREG_EB_THRESH ? 32'hFFEA_EAD5 : 32'hFFFF_FFFE;
+        first = address == PREG_EB_THRESH ? 32'hFFE8_E8D5 : 32'hFFFF_FFFE;
         value = address == PREG_EB_THRESH ? 32'h0015_1D0E : 32'h5A5A_A5A5 ^ 32'(p);
         ring_write(port_hop(p), address, first);
         ring_expect(port_hop(p), address, first & port_write_mask(address), '1, "partition register write");
@@ -2291,6 +2298,196 @@ module rtmr_tb;
     report_lanes();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Minimum-count SKIP ordered sets
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] MIN_COUNT_FLAG = 32'h1 << LS_MIN_COUNT;
+
+  // First block of a set two intervals ahead on both lanes of a direction
+  function automatic int unsigned next_set_block(int lane);
+    int unsigned interval;
+    interval = int'(skip_interval[lane]);
+    return ((last_block(lane & ~1) / interval) + 2) * interval;
+  endfunction
+
+  // Bit 24 on every lane, read over the ring
+  task automatic expect_min_count_flags(input logic [15:0] lanes, input string what);
+    logic [31:0] value;
+    for (int g = 0; g < LANES; g++) begin
+      ring_read(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), value);
+      if (value[LS_MIN_COUNT] !== lanes[g])
+        fail($sformatf("%s: %s LANE_STATUS %h, min count bit expected %b", what, lane_name(g), value, lanes[g]));
+      if ((value & STICKY_FLAGS) != 0)
+        fail($sformatf("%s: %s LANE_STATUS %h shows an overflow or underrun", what, lane_name(g), value));
+    end
+  endtask
+
+  task automatic min_count_clear(input string what);
+    for (int g = 0; g < LANES; g++)
+      ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), MIN_COUNT_FLAG);
+    expect_min_count_flags(16'h0000, what);
+  endtask
+
+  // SKIP_COUNT against the transmitted adjustments, read in a gap without
+  // SKIP sets on both lanes of the direction
+  task automatic skip_counts_compare(input int direction, input string what);
+    logic [31:0] value;
+    int unsigned stop;
+    int          lane;
+    lane = 2 * direction;
+    stop = ((last_block(lane) / 48) + 1) * 48;
+    for (int g = lane; g < lane + 2; g++) begin
+      skip_stop_at[g]   = stop;
+      skip_resume_at[g] = 32'hFFFF_FFFF;
+    end
+    while (drive_block[lane] <= stop || drive_block[lane+1] <= stop)
+      #(10.0);
+    #(100.0);
+    for (int g = lane; g < lane + 2; g++) begin
+      ring_read(port_hop(g / 4), PREG_SKIP_COUNT + 8'(g % 4), value);
+      if (value != {16'(mon_removes[g]), 16'(mon_inserts[g])})
+        fail($sformatf("%s: %s SKIP_COUNT %h, transmitted %0d removals and %0d insertions", what, lane_name(g),
+                       value, mon_removes[g], mon_inserts[g]));
+    end
+    for (int g = lane; g < lane + 2; g++)
+      skip_resume_at[g] = ((last_block(lane) / 48) + 1) * 48;
+  endtask
+
+  int removes_before  [LANES];
+  int inserts_before  [LANES];
+  int min_sets_before [LANES];
+  int guarded_before  [LANES];
+
+  function automatic void min_count_snapshot();
+    removes_before  = mon_removes;
+    inserts_before  = mon_inserts;
+    min_sets_before = mon_min_sets;
+    guarded_before  = mon_min_removes;
+  endfunction
+
+  // Removals and no insertion on every lane, and minimum-count sets passed only
+  // by the lanes that send them. At an EB_HIGH of 26 the read-side fill stays
+  // far below the guard, so no minimum-count set may be shortened at all. The
+  // held count H runs 13 to 16 symbols above the read-side fill and reaches 44
+  // there, so the guard rule alone would let such a removal stand.
+  function automatic void min_count_expect(logic [15:0] lanes, logic [15:0] minimum, bit guard_allowed,
+                                           string what);
+    for (int g = 0; g < LANES; g++) begin
+      if (!lanes[g])
+        continue;
+      if (mon_removes[g] == removes_before[g] || mon_inserts[g] != inserts_before[g])
+        fail($sformatf("%s: %s made %0d removals and %0d insertions", what, lane_name(g),
+                       mon_removes[g] - removes_before[g], mon_inserts[g] - inserts_before[g]));
+      if (minimum[g] && mon_min_sets[g] == min_sets_before[g])
+        fail($sformatf("%s: %s passed no minimum-count set", what, lane_name(g)));
+      if (!minimum[g] && mon_min_sets[g] != min_sets_before[g])
+        fail($sformatf("%s: %s passed %0d minimum-count sets it was not sent", what, lane_name(g),
+                       mon_min_sets[g] - min_sets_before[g]));
+      if (!guard_allowed && mon_min_removes[g] != guarded_before[g])
+        fail($sformatf("%s: %s shortened %0d minimum-count sets far below the guard", what, lane_name(g),
+                       mon_min_removes[g] - guarded_before[g]));
+      note($sformatf("%s: %s %0d removals, %0d minimum-count sets, %0d shortened at the guard", what, lane_name(g),
+                     mon_removes[g] - removes_before[g], mon_min_sets[g] - min_sets_before[g],
+                     mon_min_removes[g] - guarded_before[g]));
+    end
+  endfunction
+
+  // Ports 0 and 1 receive 3,000 ppm fast at 20.625 and 20.0 Gb/s. Their
+  // host-to-device lanes carry minimum-count sets on both lanes, then their
+  // device-to-host lanes on one lane only, where the second lane receives
+  // 28 ns after the first. Ports 2 and 3 send only sets with C = 3.
+  task automatic run_min_count();
+    int unsigned start;
+    port_traffic(0, RATE_TB3_20G, 3000.0, 3000.0);
+    port_traffic(1, RATE_GEN3_20G, 3000.0, 3000.0);
+    port_traffic(2, RATE_TB3_20G, 0.0, 0.0);
+    port_traffic(3, RATE_GEN3_20G, 0.0, 0.0);
+    for (int p = 0; p < 2; p++) begin
+      skew_bits[4*p+2] = 0;
+      skew_bits[4*p+3] = int'(28.0 * lane_gbps(lane_rate[4*p+3]));
+      short_sets(4 * p, 0, 32'hFFFF_FFFF, 1'b1);
+      short_sets(4 * p + 1, 0, 32'hFFFF_FFFF, 1'b1);
+    end
+    ring_period = 2.5;
+    power_up(100.0, 100.0, 1'b0);
+    sideband_speed_up();
+    for (int p = 0; p < PORTS; p++)
+      eb_thresh_value[p] = EB_THRESH_DEFAULT;
+    for (int p = 0; p < 2; p++)
+      eb_thresh_write(p, 12, 26, 19);
+    monitors_start(16'hFFFF, MON_FORWARD);
+    link_enable(4'hF);
+    wait_synced(16'hFFFF, 6000.0, "min count");
+    cadence_watch(4'hF, 1'b1);
+    for (int g = 0; g < LANES; g++)
+      ring_write(port_hop(g / 4), PREG_LANE_STATUS + 8'(g % 4), STICKY_FLAGS | MIN_COUNT_FLAG);
+
+    // Both lanes
+    note("minimum-count sets on both host-to-device lanes of ports 0 and 1");
+    min_count_snapshot();
+    #(8000.0);
+    min_count_expect(16'h0033, 16'h0033, 1'b0, "both lanes");
+    skip_counts_compare(0, "both lanes");
+    skip_counts_compare(2, "both lanes");
+
+    // Status
+    for (int p = 0; p < 2; p++) begin
+      short_minimum[4*p]   = 1'b0;
+      short_minimum[4*p+1] = 1'b0;
+    end
+    #(700.0);
+    expect_min_count_flags(16'h0033, "status after both lanes");
+    min_count_clear("status after a write of 1");
+
+    // One lane, the earlier one
+    note("minimum-count sets on device-to-host lane 0 of ports 0 and 1, lane 1 28 ns late");
+    for (int p = 0; p < 2; p++) begin
+      start = next_set_block(4 * p + 2);
+      short_sets(4 * p + 2, start, 32'hFFFF_FFFF, 1'b1);
+      short_sets(4 * p + 3, start, 32'hFFFF_FFFF, 1'b0);
+    end
+    min_count_snapshot();
+    #(8000.0);
+    min_count_expect(16'h00CC, 16'h0044, 1'b0, "earlier lane");
+    for (int p = 0; p < 2; p++)
+      short_minimum[4*p+2] = 1'b0;
+    #(700.0);
+    expect_min_count_flags(16'h0044, "status after the earlier lane");
+    min_count_clear("status after a write of 1");
+
+    // One lane, the later one, at the default thresholds. The fills first rise
+    // to EB_HIGH, and near it the guard may shorten a set.
+    note("minimum-count sets on device-to-host lane 1 of ports 0 and 1 at the default thresholds");
+    for (int p = 0; p < 2; p++) begin
+      eb_thresh_write(p, int'(EB_LOW_DEFAULT), int'(EB_HIGH_DEFAULT), int'(EB_START_DEFAULT));
+      short_minimum[4*p+3] = 1'b1;
+    end
+    min_count_snapshot();
+    #(11000.0);
+    min_count_expect(16'h00CC, 16'h0088, 1'b1, "later lane");
+    for (int p = 0; p < 2; p++)
+      short_minimum[4*p+3] = 1'b0;
+    #(700.0);
+    expect_min_count_flags(16'h0088, "status after the later lane");
+    min_count_clear("status after a write of 1");
+    skip_counts_compare(1, "one lane");
+    skip_counts_compare(3, "one lane");
+
+    // EB_HIGH limit
+    note("EB_THRESH with EB_HIGH 41 and 40");
+    for (int p = 0; p < PORTS; p++) begin
+      eb_thresh_write(p, 24, 41, 32);
+      eb_thresh_write(p, 24, 40, 32);
+    end
+
+    for (int d = 0; d < 4; d++)
+      expect_added_skew(d, "min count");
+    for (int g = 0; g < 8; g++)
+      expect_lane_status(g, 1'b1, 1'b1, "min count");
+    report_lanes();
+  endtask
+
   // ===========================================================================
   // Run selection
   // ===========================================================================
@@ -2315,6 +2512,7 @@ module rtmr_tb;
       "ring":          run_ring();
       "sideband":      run_sideband();
       "events":        run_events();
+      "min_count":     run_min_count();
       default:         fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
diff --git a/tb/rtmr_tb_env_pkg.sv b/tb/rtmr_tb_env_pkg.sv
index cb3e918..2eabe1f 100644
--- a/tb/rtmr_tb_env_pkg.sv
+++ b/tb/rtmr_tb_env_pkg.sv
@@ -50,7 +50,7 @@ package rtmr_tb_env_pkg;
   int unsigned drive_switch_at  [LANES] = '{default: 0};
   int unsigned drive_block      [LANES] = '{default: 0};
   int          skip_interval    [LANES] = '{default: 48};
-  int          skip_length      [LANES] = '{default: 2};
+  int          skip_length      [LANES] = '{default: SKIP_SET_BLOCKS};
   int          skip_count_value [LANES] = '{default: 0};
   int unsigned skip_stop_at     [LANES] = '{default: 32'hFFFF_FFFF};
   int unsigned skip_resume_at   [LANES] = '{default: 32'hFFFF_FFFF};
@@ -64,6 +64,18 @@ package rtmr_tb_env_pkg;
   int          prbs_inject      [LANES] = '{default: 0};
   int          prbs_injected    [LANES] = '{default: 0};
   int          rx_gap_interval  [LANES] = '{default: 0};
+  int unsigned short_sets_from  [LANES] = '{default: 32'hFFFF_FFFF};
+  int unsigned short_sets_until [LANES] = '{default: 32'hFFFF_FFFF};
+  bit          short_minimum    [LANES] = '{default: 1'b0};
+
+  // Inside the block range every other set is two blocks long. Such a set
+  // carries C = 2 on a lane with short_minimum, and C = 3 otherwise, as if an
+  // upstream retimer had shortened it.
+  function automatic void short_sets(int lane, int unsigned from_block, int unsigned until_block, bit minimum);
+    short_sets_from[lane]  = from_block;
+    short_sets_until[lane] = until_block;
+    short_minimum[lane]    = minimum;
+  endfunction
 
   // Mode change at a block index common to both lanes of a direction
   function automatic void set_drive(int lane, drive_mode_t mode, int unsigned at_block);
@@ -219,6 +231,113 @@ package rtmr_tb_env_pkg;
     end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Minimum-count sets
+  // ---------------------------------------------------------------------------
+
+  localparam int HELD_CYCLES = 8192;
+  localparam int HELD_NONE   = 9999;
+  localparam int SET_SLOTS   = 64;
+
+  longint      core_cycle = 0;
+  int          eb_high_setting [PORTS] = '{default: int'(EB_HIGH_DEFAULT)};
+
+  // Symbols held by each lane per core cycle (H), received at the pins less
+  // sent, with the blocks removed and inserted taken out. HELD_NONE while the
+  // monitor is not synced.
+  int          held_history [LANES][HELD_CYCLES] = '{default: '{default: HELD_NONE}};
+
+  typedef enum int {
+    SET_FREE,
+    SET_CLOSED,
+    SET_JUDGED
+  } set_state_t;
+
+  int unsigned set_index_at [LANES][SET_SLOTS] = '{default: '{default: 0}};
+  set_state_t  set_state    [LANES][SET_SLOTS] = '{default: '{default: SET_FREE}};
+  logic [7:0]  set_count    [LANES][SET_SLOTS] = '{default: '{default: 8'h00}};
+  int          set_outcome  [LANES][SET_SLOTS] = '{default: '{default: SKIP_SET_UNCHANGED}};
+  longint      set_load     [LANES][SET_SLOTS] = '{default: '{default: 0}};
+
+  int          mon_min_sets    [LANES] = '{default: 0};
+  int          mon_min_removes [LANES] = '{default: 0};
+
+  function automatic bit guard_reached(int lane, longint load_cycle, bit both);
+    for (longint c = load_cycle - 5; c < load_cycle; c++) begin
+      if (c < 0)
+        continue;
+      if (held_history[lane][int'(c % HELD_CYCLES)] >= DEFER_GUARD_SYMBOLS)
+        return 1'b1;
+      if (both && held_history[lane ^ 1][int'(c % HELD_CYCLES)] >= DEFER_GUARD_SYMBOLS)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // One decision per set and direction. In paired mode a minimum count on
+  // either lane withholds the removal from both. The reference is the lane
+  // that sent the last bit ahead of the set first (F), and the guard is looked
+  // up in the five cycles before that load. F's own count is always in time,
+  // and the later lane's is in time at an EB_HIGH of at least timely_eb_high.
+  function automatic void judge_set(int lane, int slot, bit paired);
+    int     partner;
+    int     first;
+    bit     minimum;
+    bit     in_time;
+    bit     guard;
+    logic [1:0] rate;
+    partner = lane ^ 1;
+    rate    = lane_rate[lane];
+    first   = lane;
+    if (paired && set_load[partner][slot] < set_load[lane][slot])
+      first = partner;
+    minimum = minimum_count(set_count[lane][slot]) ||
+              (paired && minimum_count(set_count[partner][slot]));
+    in_time = minimum_count(set_count[first][slot]) || eb_high_setting[lane / 4] >= timely_eb_high(rate);
+    guard   = guard_reached(first, set_load[first][slot], paired);
+    for (int k = 0; k < (paired ? 2 : 1); k++) begin
+      int g;
+      g = k == 0 ? lane : partner;
+      set_state[g][slot] = SET_JUDGED;
+      if (!minimum || set_outcome[g][slot] != SKIP_SET_REMOVED)
+        continue;
+      if (!min_count_removal_allowed(minimum, in_time, guard))
+        fail($sformatf("%s: SKIP set at block %0d with C = %0d on this lane and %0d on its partner shortened, H below %0d",
+                       lane_name(g), set_index_at[g][slot], set_count[g][slot],
+                       paired ? int'(set_count[g ^ 1][slot]) : -1, DEFER_GUARD_SYMBOLS));
+      else
+        mon_min_removes[g]++;
+    end
+  endfunction
+
+  // A lane has passed a whole set. It is judged with its partner's pass of the
+  // same set, or alone when the partner does not forward it.
+  function automatic void skip_set_passed(int lane, int unsigned index, logic [7:0] count, int outcome,
+                                          longint load_cycle, bit partner_forwards);
+    int slot;
+    int partner;
+    slot    = int'((index / skip_interval[lane]) % SET_SLOTS);
+    partner = lane ^ 1;
+    if (minimum_count(count))
+      mon_min_sets[lane]++;
+    set_index_at[lane][slot] = index;
+    set_state[lane][slot]    = SET_CLOSED;
+    set_count[lane][slot]    = count;
+    set_outcome[lane][slot]  = outcome;
+    set_load[lane][slot]     = load_cycle;
+
+    // Sets that the partner passed and this lane missed
+    for (int s = 0; s < SET_SLOTS; s++) begin
+      if (set_state[partner][s] == SET_CLOSED && set_index_at[partner][s] < index)
+        judge_set(partner, s, 1'b0);
+    end
+
+    if (set_state[partner][slot] == SET_CLOSED && set_index_at[partner][slot] == index)
+      judge_set(lane, slot, 1'b1);
+    else if (!partner_forwards)
+      judge_set(lane, slot, 1'b0);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Sideband lines
   // ---------------------------------------------------------------------------
diff --git a/tb/rtmr_tb_lane.sv b/tb/rtmr_tb_lane.sv
index bbec5aa..22f6f02 100644
--- a/tb/rtmr_tb_lane.sv
+++ b/tb/rtmr_tb_lane.sv
@@ -25,6 +25,7 @@ module rtmr_tb_lane #(
     block_t      bits;
     kind_t       kind;
     int unsigned index;
+    longint      position;
   } sent_t;
 
   // Blocks on their way from the driver to the monitor
@@ -73,6 +74,8 @@ module rtmr_tb_lane #(
   int           set_corruption = CORRUPT_NONE;
   logic [30:0]  drive_history  = '1;
   int           flip_position  = 0;
+  logic [7:0]   set_count      = 8'h00;
+  longint       received_bits  = 0;
 
   initial begin
     rx_data  = '0;
@@ -84,7 +87,7 @@ module rtmr_tb_lane #(
     block_t      block;
     kind_t       kind;
     int          position;
-    logic [7:0]  count;
+    int          length;
 
     if (drive_next_mode[LANE] != drive_mode[LANE] && block_index >= drive_switch_at[LANE]) begin
       drive_mode[LANE] = drive_next_mode[LANE];
@@ -106,17 +109,24 @@ module rtmr_tb_lane #(
     case (drive_mode[LANE])
       DRIVE_BLOCKS: begin
         position = int'(block_index % int'(skip_interval[LANE]));
-        count    = skip_count_value[LANE] != 0 ? 8'(skip_count_value[LANE]) : 8'(skip_length[LANE]);
-        if ((block_index < skip_stop_at[LANE] || block_index >= skip_resume_at[LANE]) &&
-            position < skip_length[LANE]) begin
+        length   = skip_length[LANE];
+        if (block_index >= short_sets_from[LANE] && block_index < short_sets_until[LANE] &&
+            (block_index / int'(skip_interval[LANE])) % 2 == 0)
+          length = SKIP_MIN_COUNT;
+        if ((block_index < skip_stop_at[LANE] || block_index >= skip_resume_at[LANE]) && position < length) begin
           if (position == 0) begin
             set_corruption         = corrupt_request[LANE];
             corrupt_request[LANE]  = CORRUPT_NONE;
+            set_count              = 8'(length);
+            if (length < skip_length[LANE] && !short_minimum[LANE])
+              set_count = 8'(skip_length[LANE]);
+            if (skip_count_value[LANE] != 0)
+              set_count = 8'(skip_count_value[LANE]);
           end
-          block = control_block(rate, BLOCK_SKIP, count);
+          block = control_block(rate, BLOCK_SKIP, set_count);
           kind  = KIND_SKIP;
           if (set_corruption == CORRUPT_SET || (set_corruption == CORRUPT_FIRST && position == 0)) begin
-            block = control_block(rate, BLOCK_SKIP ^ 8'h10, count);
+            block = control_block(rate, BLOCK_SKIP ^ 8'h10, set_count);
             kind  = KIND_CONTROL;
           end
         end else if (ts_interval[LANE] > 0 && int'(block_index % int'(ts_interval[LANE])) == skip_length[LANE]) begin
@@ -138,7 +148,7 @@ module rtmr_tb_lane #(
       default: ;
     endcase
 
-    sent_q.push_back('{bits: block, kind: kind, index: block_index});
+    sent_q.push_back('{bits: block, kind: kind, index: block_index, position: stream_total});
     if (sent_q.size() > 2048)
       void'(sent_q.pop_front());
     stream_bits[stream_count +: 132] = block;
@@ -166,9 +176,10 @@ module rtmr_tb_lane #(
       end
       while (stream_count < 20)
         append_block();
-      word         = stream_bits[19:0];
-      stream_bits  = stream_bits >> 20;
-      stream_count = stream_count - 20;
+      word          = stream_bits[19:0];
+      stream_bits   = stream_bits >> 20;
+      stream_count  = stream_count - 20;
+      received_bits = stream_total - stream_count;
       if (prbs_inject[LANE] > 0 && drive_mode[LANE] == DRIVE_PRBS) begin
         word[flip_position] = ~word[flip_position];
         flip_position       = (flip_position + 7) % 20;
@@ -199,6 +210,11 @@ module rtmr_tb_lane #(
   int           check_good    = 0;
   longint       slos_end      = -1;
   int           slos_run      = 0;
+  longint       word_cycle    [64] = '{default: 0};
+  longint       set_load      = 0;
+  longint       anchor_rx     = 0;
+  longint       anchor_tx     = 0;
+  longint       adjust_bits   = 0;
 
   function automatic void consume(int length);
     tx_bits  = tx_bits >> length;
@@ -222,7 +238,8 @@ module rtmr_tb_lane #(
   function automatic bit find_sent(int unsigned index);
     foreach (sent_q[i]) begin
       if (sent_q[i].index == index && sent_q[i].kind == KIND_DATA) begin
-        sent_q = sent_q[i:$];
+        sent_q    = sent_q[i:$];
+        anchor_rx = sent_q[0].position;
         return 1'b1;
       end
     end
@@ -244,6 +261,8 @@ module rtmr_tb_lane #(
           fail($sformatf("%s: stale block %0d forwarded after a restart (first new block %0d)", lane_name(LANE),
                          index, mon_min_index[LANE]));
         consume(start);
+        anchor_tx            = word_count * 20 - longint'(tx_count);
+        adjust_bits          = 0;
         since_sync           = 0;
         synced               = 1'b1;
         in_skip_set          = 1'b0;
@@ -274,8 +293,14 @@ module rtmr_tb_lane #(
     int outcome;
     outcome = skip_set_outcome(set_sent, set_seen);
     case (outcome)
-      SKIP_SET_INSERTED: mon_inserts[LANE] = mon_inserts[LANE] + 1;
-      SKIP_SET_REMOVED:  mon_removes[LANE] = mon_removes[LANE] + 1;
+      SKIP_SET_INSERTED: begin
+        mon_inserts[LANE] = mon_inserts[LANE] + 1;
+        adjust_bits       = adjust_bits - block_bits(lane_rate[LANE]);
+      end
+      SKIP_SET_REMOVED: begin
+        mon_removes[LANE] = mon_removes[LANE] + 1;
+        adjust_bits       = adjust_bits + block_bits(lane_rate[LANE]);
+      end
       SKIP_SET_ILLEGAL:  fail($sformatf("%s: SKIP set at block %0d sent with counts %p, forwarded as %p", lane_name(LANE),
                                         set_index, set_sent, set_seen));
       default: ;
@@ -283,6 +308,9 @@ module rtmr_tb_lane #(
     if (mon_first_kind[LANE] == SKIP_SET_UNCHANGED &&
         (outcome == SKIP_SET_INSERTED || outcome == SKIP_SET_REMOVED))
       mon_first_kind[LANE] = outcome;
+    if (outcome != SKIP_SET_ILLEGAL)
+      skip_set_passed(LANE, set_index, set_sent[0], outcome, set_load,
+                      mon_mode[LANE ^ 1] == MON_FORWARD && mon_synced[LANE ^ 1]);
     mon_skip_sets[LANE] = mon_skip_sets[LANE] + 1;
     in_skip_set = 1'b0;
   endfunction
@@ -323,6 +351,7 @@ module rtmr_tb_lane #(
       set_sent.delete();
       set_seen.delete();
       set_index = sent_q[0].index;
+      set_load  = word_cycle[int'(((position - 1) / 20 + 1) % 64)] - 1;
       for (int k = 0; k < run; k++)
         set_sent.push_back(skip_count_field(rate, sent_q[k].bits));
       for (int k = 0; k < run; k++)
@@ -423,12 +452,20 @@ module rtmr_tb_lane #(
     end else if (tx_valid === 1'b1) begin
       word_count      = word_count + 1;
       mon_words[LANE] = mon_words[LANE] + 1;
+      word_cycle[int'(word_count % 64)] = core_cycle;
       case (mon_mode[LANE])
         MON_FORWARD: forward_word(tx_data);
         MON_PRBS:    prbs_check(tx_data);
         default: ;
       endcase
     end
+
+    // Held symbols, rounded up
+    if (synced && mon_mode[LANE] == MON_FORWARD)
+      held_history[LANE][int'(core_cycle % HELD_CYCLES)] =
+        int'((received_bits - anchor_rx - (word_count * 20 - anchor_tx) - adjust_bits + 19) / 20);
+    else
+      held_history[LANE][int'(core_cycle % HELD_CYCLES)] = HELD_NONE;
   end
 
 endmodule
diff --git a/tb/rtmr_tb_pkg.sv b/tb/rtmr_tb_pkg.sv
index 6fecffa..1e574d4 100644
--- a/tb/rtmr_tb_pkg.sv
+++ b/tb/rtmr_tb_pkg.sv
@@ -189,9 +189,13 @@ package rtmr_tb_pkg;
 
   typedef logic [7:0] count_list_t[$];
 
-  // Set when the ECO rule applies: a set that already carries the minimum
-  // count is never shortened
-  localparam bit DEFER_MIN_COUNT_REMOVAL = 1'b0;
+  // Set for the ECO'd revision. A set whose first block carries C of 2 or
+  // less is then not shortened while the count is in time and both fills are
+  // below the deferral guard, and every lane's default set is three blocks
+  // with C = 3, so that the earlier runs still see removals.
+  localparam bit DEFER_MIN_COUNT_REMOVAL = 1'b1;
+  localparam int SKIP_SET_BLOCKS         = DEFER_MIN_COUNT_REMOVAL ? 3 : 2;
+  localparam int DEFER_GUARD_SYMBOLS     = 44;
 
   localparam int SKIP_SET_UNCHANGED = 0;
   localparam int SKIP_SET_INSERTED  = 1;
@@ -213,13 +217,35 @@ package rtmr_tb_pkg;
       removed.push_back(sent[i]);
       inserted.push_back(sent[i]);
     end
-    if (seen == removed && !(DEFER_MIN_COUNT_REMOVAL && sent[0] == 8'(SKIP_MIN_COUNT)))
+    if (seen == removed)
       return SKIP_SET_REMOVED;
     if (seen == inserted)
       return SKIP_SET_INSERTED;
     return SKIP_SET_ILLEGAL;
   endfunction
 
+  // C below 2 is a generated or malformed first block, also minimum
+  function automatic bit minimum_count(logic [7:0] count);
+    return count <= 8'(SKIP_MIN_COUNT);
+  endfunction
+
+  // Smallest EB_HIGH at which a minimum count on the later lane is in time
+  // for every skew that pairs
+  function automatic int timely_eb_high(logic [1:0] rate);
+    case (rate)
+      RATE_TB3_20G:  return 38;
+      RATE_GEN3_20G: return 40;
+      RATE_TB3_10G:  return 22;
+      default:       return 21;
+    endcase
+  endfunction
+
+  // A removal at a set that carries the minimum count stands only when the
+  // count came too late or a lane held at least the guard
+  function automatic bit min_count_removal_allowed(bit minimum, bit in_time, bit guard_reached);
+    return !DEFER_MIN_COUNT_REMOVAL || !minimum || !in_time || guard_reached;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // PRBS
   // ---------------------------------------------------------------------------
@@ -358,9 +384,9 @@ package rtmr_tb_pkg;
   localparam logic [7:0] RING_ERR_VALUE = 8'h04;
 
   // EB_THRESH range
-  localparam int EB_LOW_MIN  = 12;
-  localparam int EB_BAND_MIN = 13;
-  localparam int EB_HIGH_MAX = 43;
+  localparam int EB_LOW_MIN    = 12;
+  localparam int EB_BAND_MIN   = 13;
+  localparam int EB_HIGH_LIMIT = DEFER_MIN_COUNT_REMOVAL ? 40 : 43;
 
   function automatic logic [31:0] eb_thresh_word(int low, int high, int start);
     return {10'h0, 6'(start), 2'b00, 6'(high), 2'b00, 6'(low)};
@@ -373,7 +399,7 @@ package rtmr_tb_pkg;
     low   = int'(value[5:0]);
     high  = int'(value[13:8]);
     start = int'(value[21:16]);
-    return EB_LOW_MIN <= low && low + EB_BAND_MIN <= high && high <= EB_HIGH_MAX && low <= start && start <= high;
+    return EB_LOW_MIN <= low && low + EB_BAND_MIN <= high && high <= EB_HIGH_LIMIT && low <= start && start <= high;
   endfunction
 
   // A write of EB_THRESH outside its range is refused, and the register keeps
@@ -427,6 +453,7 @@ package rtmr_tb_pkg;
   localparam int LS_OVERFLOW  = 2;
   localparam int LS_UNDERRUN  = 3;
   localparam int LS_PAIRED    = 4;
+  localparam int LS_MIN_COUNT = 24;
 
   // ---------------------------------------------------------------------------
   // Events and the log
diff --git a/tests/unit/lane/tb_rtmr_lane.sv b/tests/unit/lane/tb_rtmr_lane.sv
index 70c5e21..3daadd5 100644
--- a/tests/unit/lane/tb_rtmr_lane.sv
+++ b/tests/unit/lane/tb_rtmr_lane.sv
@@ -114,6 +114,14 @@ module tb_rtmr_lane;
     .partner_tx_head       (7'd0),
     .partner_tx_head_dibit (4'd0),
     .partner_steady        (1'b0),
+
+    // Minimum-count inputs tied off. Without lane alignment nothing withholds
+    // the armed action, so the lane adjusts exactly as this bench arms it and
+    // sets of C = 2 are still shortened.
+    .withhold_removal      (1'b0),
+    .insert_instead        (1'b0),
+    .min_count_clear       (1'b0),
+
     .tx_data               (tx_data),
     .tx_valid              (tx_valid),
     .lane_reset            (lane_reset),
@@ -132,7 +140,10 @@ module tb_rtmr_lane;
     .symbol                (),
     .tx_head               (),
     .tx_head_dibit         (),
-    .steady                ()
+    .steady                (),
+    .minimum               (),
+    .armed_remove          (),
+    .min_count             ()
   );
 
   // ---------------------------------------------------------------------------
