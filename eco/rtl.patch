diff --git a/rtl/common/rtmr_pkg.sv b/rtl/common/rtmr_pkg.sv
index f0f0715..c006744 100644
--- a/rtl/common/rtmr_pkg.sv
+++ b/rtl/common/rtmr_pkg.sv
@@ -20,6 +20,7 @@ package rtmr_pkg;
   localparam logic [7:0] BLOCK_IDLE = 8'h87;
 
   localparam int SKIP_MIN_COUNT = 2;
+  localparam logic [6:0] DEFER_GUARD = 7'd44;
 
   localparam int LOCK_GOOD_HEADERS  = 64;
   localparam int UNLOCK_BAD_HEADERS = 16;
@@ -44,7 +45,7 @@ package rtmr_pkg;
   localparam logic [5:0] EB_START_DEFAULT = 6'd32;
   localparam logic [5:0] EB_LOW_MIN       = 6'd12;
   localparam logic [6:0] EB_BAND_MIN      = 7'd13;
-  localparam logic [5:0] EB_HIGH_MAX      = 6'd43;
+  localparam logic [5:0] EB_HIGH_MAX      = 6'd40;
 
   localparam int MAX_LATENCY = 7;
   localparam int PAIR_WINDOW = 32;
@@ -136,6 +137,7 @@ package rtmr_pkg;
   localparam logic [7:0] PREG_PRBS_ERRORS   = 8'h08;
   localparam logic [7:0] PREG_SKIP_COUNT    = 8'h0C;
   localparam logic [7:0] PREG_SCRATCH       = 8'h10;
+  localparam int         LANE_STATUS_MIN_COUNT = 24;
   localparam logic [31:0] PORT_ID_VALUE     = 32'h5254_0001;
 
   localparam logic [7:0] TREG_ID           = 8'h00;
diff --git a/rtl/lane/rtmr_eb_read.sv b/rtl/lane/rtmr_eb_read.sv
index 8004b11..1ce709b 100644
--- a/rtl/lane/rtmr_eb_read.sv
+++ b/rtl/lane/rtmr_eb_read.sv
@@ -13,6 +13,8 @@ module rtmr_eb_read
   input  logic [5:0] eb_start,
   input  logic [1:0] adjust,
   input  logic       adjust_arm,
+  input  logic       withhold_removal,
+  input  logic       insert_instead,
   input  logic       slot_now,
   input  logic [7:1] slot_ahead,
   input  logic       locked,
@@ -43,6 +45,7 @@ module rtmr_eb_read
   output logic [6:0] fill,
   output logic       os_pass,
   output logic [1:0] os_pass_action,
+  output logic       armed_remove,
   output logic [6:0] symbol,
   output logic [6:0] tx_head,
   output logic [3:0] tx_head_dibit,
@@ -314,6 +317,7 @@ module rtmr_eb_read
   logic       detect_act;
   logic       detect_remove;
   logic [4:0] shortfall;
+  logic [1:0] armed_effective;
 
   assign tag_os        = ram_tag < 6'(TAG_OS_BASE + 6'd20);
   assign tag_dibit     = ram_tag[4:0];
@@ -325,7 +329,20 @@ module rtmr_eb_read
   // cap. In the first cycles after a start it does not, so a set found then is
   // reported as passed and the armed action waits for the next one.
   assign detect_act    = detect && settle_q[2];
-  assign detect_remove = detect_act && armed_q == ADJUST_REMOVE;
+  assign detect_remove = detect_act && armed_effective == ADJUST_REMOVE;
+
+  // Lane alignment can withhold an armed removal, or turn a matching removal
+  // on the partner into an insertion here, up to the align stage of the set.
+  // The armed register loads the changed action, so it stays in force after
+  // the term falls.
+  always_comb begin
+    if (armed_q == ADJUST_REMOVE && withhold_removal)
+      armed_effective = ADJUST_NONE;
+    else if (armed_q == ADJUST_NONE && insert_instead)
+      armed_effective = ADJUST_INSERT;
+    else
+      armed_effective = armed_q;
+  end
 
   always_comb begin
     if (squash) begin
@@ -463,7 +480,7 @@ module rtmr_eb_read
     end else begin
       cap_q       <= 8'(cap_next + {3'd0, shortfall});
       settle_q    <= settle_q[2] ? settle_q : 3'(settle_q + 3'd1);
-      event_new_q <= detect_act && armed_q != ADJUST_NONE;
+      event_new_q <= detect_act && armed_effective != ADJUST_NONE;
 
       if (detect_remove) begin
         remove_pending_q <= 1'b1;
@@ -473,7 +490,7 @@ module rtmr_eb_read
         remove_pending_q <= 1'b0;
       end
 
-      if (detect_act && armed_q == ADJUST_INSERT) begin
+      if (detect_act && armed_effective == ADJUST_INSERT) begin
         insert_pending_q <= 1'b1;
         insert_left_q    <= 7'({2'd0, tag_dibit} + block_dibits - {2'd0, launched_end_q});
       end else if (generate_done) begin
@@ -512,7 +529,7 @@ module rtmr_eb_read
     end else begin
       os_pass_q <= detect;
       if (detect)
-        os_pass_action_q <= detect_act ? armed_q : ADJUST_NONE;
+        os_pass_action_q <= detect_act ? armed_effective : ADJUST_NONE;
 
       // A decision taken from the fills before the read stopped is stale
       // once the read restarts, so it is dropped while the read is stopped
@@ -522,6 +539,8 @@ module rtmr_eb_read
         armed_q <= adjust;
       else if (detect_act)
         armed_q <= ADJUST_NONE;
+      else
+        armed_q <= armed_effective;
     end
   end
 
@@ -600,7 +619,7 @@ module rtmr_eb_read
       steady_q   <= 1'b0;
       head_out_q <= '0;
     end else begin
-      steady_q   <= running_q && running_next && primed && quiet_q == 4'd0 && armed_q == ADJUST_NONE;
+      steady_q   <= running_q && running_next && primed && quiet_q == 4'd0 && armed_effective == ADJUST_NONE;
       head_out_q <= 7'(head_symbol_q + {4'd0, pops_ahead});
     end
   end
@@ -654,6 +673,7 @@ module rtmr_eb_read
   assign fill              = fill_q;
   assign os_pass           = os_pass_q;
   assign os_pass_action    = os_pass_action_q;
+  assign armed_remove      = armed_q == ADJUST_REMOVE;
   assign symbol            = write_symbol_q;
   assign tx_head           = head_out_q;
   assign tx_head_dibit     = head_dibit_q;
diff --git a/rtl/lane/rtmr_lane.sv b/rtl/lane/rtmr_lane.sv
index 0e2cde9..e270671 100644
--- a/rtl/lane/rtmr_lane.sv
+++ b/rtl/lane/rtmr_lane.sv
@@ -31,6 +31,9 @@ module rtmr_lane
   input  logic [6:0]  partner_tx_head,
   input  logic [3:0]  partner_tx_head_dibit,
   input  logic        partner_steady,
+  input  logic        withhold_removal,
+  input  logic        insert_instead,
+  input  logic        min_count_clear,
   output logic [19:0] tx_data,
   output logic        tx_valid,
   output logic        lane_reset,
@@ -49,7 +52,10 @@ module rtmr_lane
   output logic [6:0]  symbol,
   output logic [6:0]  tx_head,
   output logic [3:0]  tx_head_dibit,
-  output logic        steady
+  output logic        steady,
+  output logic        minimum,
+  output logic        armed_remove,
+  output logic        min_count
 );
 
   logic        rx_lane_rst_n;
@@ -191,6 +197,8 @@ module rtmr_lane
     .eb_start              (eb_start),
     .adjust                (adjust),
     .adjust_arm            (adjust_arm),
+    .withhold_removal      (withhold_removal),
+    .insert_instead        (insert_instead),
     .slot_now              (slot_now_q),
     .slot_ahead            (slot_ahead[7:1]),
     .locked                (status_sync[5]),
@@ -221,6 +229,7 @@ module rtmr_lane
     .fill                  (fill),
     .os_pass               (os_pass),
     .os_pass_action        (os_pass_action),
+    .armed_remove          (armed_remove),
     .symbol                (symbol),
     .tx_head               (tx_head),
     .tx_head_dibit         (tx_head_dibit),
@@ -329,6 +338,35 @@ module rtmr_lane
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Minimum-count flag and sticky bit
+  // ---------------------------------------------------------------------------
+
+  logic count_minimum;
+  logic new_count_q;
+  logic minimum_q;
+  logic min_count_q;
+
+  assign count_minimum = skip_count_q <= 8'(SKIP_MIN_COUNT);
+
+  // Neither register has a reset of its own. A reset stops the read side,
+  // which clears the strobe after one cycle and the flag after two.
+  always_ff @(posedge core_clk) begin
+    new_count_q <= toggle_edges[1] && read_running;
+    if (new_count_q)
+      minimum_q <= count_minimum;
+    else if (os_pass || !read_running)
+      minimum_q <= 1'b0;
+  end
+
+  // A minimum-count pass wins over a clearing write and over the core reset
+  always_ff @(posedge core_clk) begin
+    if (os_pass && minimum_q)
+      min_count_q <= 1'b1;
+    else if (!core_only_rst_n || min_count_clear)
+      min_count_q <= 1'b0;
+  end
+
   assign lane_reset     = !lane_rst_n;
   assign locked         = status_sync[5];
   assign ts1_event      = toggle_edges[4];
@@ -337,5 +375,7 @@ module rtmr_lane
   assign overflow_event = toggle_edges[0];
   assign skip_count     = skip_count_q;
   assign underrun_event = underrun;
+  assign minimum        = minimum_q;
+  assign min_count      = min_count_q;
 
 endmodule
diff --git a/rtl/port/rtmr_lane_align.sv b/rtl/port/rtmr_lane_align.sv
index a5199df..f2d5184 100644
--- a/rtl/port/rtmr_lane_align.sv
+++ b/rtl/port/rtmr_lane_align.sv
@@ -16,8 +16,13 @@ module rtmr_lane_align
   input  logic [1:0]      read_running,
   input  logic [1:0][6:0] fill,
   input  logic [1:0]      os_pass,
+  input  logic [1:0][1:0] os_pass_action,
+  input  logic [1:0]      minimum,
+  input  logic [1:0]      armed_remove,
   output logic [1:0][1:0] adjust,
   output logic [1:0]      adjust_arm,
+  output logic [1:0]      withhold_removal,
+  output logic            insert_instead,
   output logic            paired
 );
 
@@ -197,6 +202,35 @@ module rtmr_lane_align
   assign adjust     = adjust_q;
   assign adjust_arm = arm_q;
 
+  // ---------------------------------------------------------------------------
+  // Removal withheld at minimum-count sets
+  // ---------------------------------------------------------------------------
+
+  logic [1:0] below_guard;
+  logic [1:0] own_withhold;
+  logic       withhold_common;
+
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      below_guard[lane]  = fill[lane] < DEFER_GUARD;
+      own_withhold[lane] = minimum[lane] && below_guard[lane];
+    end
+  end
+
+  // The term reaches the align stage of the lane that reads the set first in
+  // the same cycle, so it is never registered. From that lane's pass until
+  // the partner passes the same set, the pass and then the pending pass hold
+  // it false, so the partner applies the action already in its armed
+  // register. The two pending bits are never set together, and their XOR
+  // stands for their OR.
+  assign withhold_common  = |minimum && &below_guard && os_pass == 2'b00 && !(pending_q[0] ^ pending_q[1]);
+  assign withhold_removal = paired_q ? {2{withhold_common}} : own_withhold;
+
+  // Under fill matching only the fuller lane is armed REMOVE, and withheld it
+  // becomes an insertion on the emptier lane. The armed bits come from the
+  // registers, so the insertion never loops back through the lane it changes.
+  assign insert_instead = paired_q && withhold_common && armed_remove[0] != armed_remove[1];
+
   // ---------------------------------------------------------------------------
   // Assertions
   // ---------------------------------------------------------------------------
@@ -221,4 +255,44 @@ module rtmr_lane_align
     end
   end
 
+  // Actions of the two passes of a pair. A pass in the first three cycles of
+  // paired mode still carries the action that its lane armed alone, so a pair
+  // that holds one is not compared.
+  logic [2:0] pair_mode_history_q;
+  logic       settled;
+  logic [1:0] first_action_q;
+  logic       first_settled_q;
+  logic       matching_q;
+  logic       compared;
+  logic [1:0] earlier_action;
+  logic [1:0] later_action;
+
+  assign settled = pair_mode && pair_mode_history_q == 3'b111;
+
+  always_ff @(posedge clk) begin
+    pair_mode_history_q <= {pair_mode_history_q[1:0], pair_mode};
+    if (pass[0]) begin
+      first_action_q  <= os_pass_action[0];
+      first_settled_q <= settled;
+    end else if (pass[1]) begin
+      first_action_q  <= os_pass_action[1];
+      first_settled_q <= settled;
+    end
+    if (arm_next == 2'b11)
+      matching_q <= adjust_next[0] != adjust_next[1];
+  end
+
+  assign compared       = pair_event && settled && (pass == 2'b11 || first_settled_q);
+  assign earlier_action = pass == 2'b11 ? os_pass_action[0] : first_action_q;
+  assign later_action   = pass[1] ? os_pass_action[1] : os_pass_action[0];
+
+  // Under fill matching one lane adjusts and the other passes NONE
+  always_ff @(posedge clk) begin
+    if (rst_n && checks_armed_q && compared) begin
+      assert (earlier_action == later_action ||
+              (matching_q && (earlier_action == ADJUST_NONE || later_action == ADJUST_NONE)))
+        else $error("rtmr_lane_align: the passes of one pair applied different actions");
+    end
+  end
+
 endmodule
diff --git a/rtl/port/rtmr_port.sv b/rtl/port/rtmr_port.sv
index cc1924c..9c3d357 100644
--- a/rtl/port/rtmr_port.sv
+++ b/rtl/port/rtmr_port.sv
@@ -128,6 +128,12 @@ module rtmr_port
   logic [3:0][6:0]  tx_head;
   logic [3:0][3:0]  tx_head_dibit;
   logic [3:0]       steady;
+  logic [3:0]       minimum;
+  logic [3:0]       armed_remove;
+  logic [3:0]       withhold_removal;
+  logic [1:0]       insert_instead;
+  logic [3:0]       min_count;
+  logic [3:0]       min_count_clear;
 
   // ---------------------------------------------------------------------------
   // Transmit cadence and lane alignment, one per direction
@@ -143,20 +149,25 @@ module rtmr_port
     );
 
     rtmr_lane_align u_lane_align (
-      .clk          (core_clk),
-      .rst_n        (core_sync_rst_n),
-      .enable       (lane_align_enable),
-      .rate         (link_rate),
-      .eb_low       (eb_low),
-      .eb_high      (eb_high),
-      .lane_reset   (lane_reset[2*direction +: 2]),
-      .locked       (locked[2*direction +: 2]),
-      .read_running (read_running[2*direction +: 2]),
-      .fill         (fill[2*direction +: 2]),
-      .os_pass      (os_pass[2*direction +: 2]),
-      .adjust       (adjust[2*direction +: 2]),
-      .adjust_arm   (adjust_arm[2*direction +: 2]),
-      .paired       (direction_paired[direction])
+      .clk              (core_clk),
+      .rst_n            (core_sync_rst_n),
+      .enable           (lane_align_enable),
+      .rate             (link_rate),
+      .eb_low           (eb_low),
+      .eb_high          (eb_high),
+      .lane_reset       (lane_reset[2*direction +: 2]),
+      .locked           (locked[2*direction +: 2]),
+      .read_running     (read_running[2*direction +: 2]),
+      .fill             (fill[2*direction +: 2]),
+      .os_pass          (os_pass[2*direction +: 2]),
+      .os_pass_action   (os_pass_action[2*direction +: 2]),
+      .minimum          (minimum[2*direction +: 2]),
+      .armed_remove     (armed_remove[2*direction +: 2]),
+      .adjust           (adjust[2*direction +: 2]),
+      .adjust_arm       (adjust_arm[2*direction +: 2]),
+      .withhold_removal (withhold_removal[2*direction +: 2]),
+      .insert_instead   (insert_instead[direction]),
+      .paired           (direction_paired[direction])
     );
   end
 
@@ -192,6 +203,9 @@ module rtmr_port
       .partner_tx_head       (tx_head[lane ^ 1]),
       .partner_tx_head_dibit (tx_head_dibit[lane ^ 1]),
       .partner_steady        (steady[lane ^ 1]),
+      .withhold_removal      (withhold_removal[lane]),
+      .insert_instead        (insert_instead[lane / 2]),
+      .min_count_clear       (min_count_clear[lane]),
       .tx_data               (tx_data[lane]),
       .tx_valid              (tx_valid[lane]),
       .lane_reset            (lane_reset[lane]),
@@ -210,7 +224,10 @@ module rtmr_port
       .symbol                (write_symbol[lane]),
       .tx_head               (tx_head[lane]),
       .tx_head_dibit         (tx_head_dibit[lane]),
-      .steady                (steady[lane])
+      .steady                (steady[lane]),
+      .minimum               (minimum[lane]),
+      .armed_remove          (armed_remove[lane]),
+      .min_count             (min_count[lane])
     );
   end
 
@@ -272,31 +289,33 @@ module rtmr_port
   // ---------------------------------------------------------------------------
 
   rtmr_ring_node u_ring_node (
-    .ring_clk            (ring_clk),
-    .ring_rst_n          (ring_rst_n),
-    .core_clk            (core_clk),
-    .core_rst_n          (core_rst_n),
-    .ring_in_data        (ring_in_data),
-    .ring_in_valid       (ring_in_valid),
-    .ring_out_data       (ring_out_data),
-    .ring_out_valid      (ring_out_valid),
-    .lane_align_enable   (lane_align_enable),
-    .eb_low              (eb_low),
-    .eb_high             (eb_high),
-    .eb_start            (eb_start),
-    .link_state          (link_state),
-    .link_rate           (link_rate),
-    .link_prbs_pattern   (prbs_pattern),
-    .lane_locked         (locked),
-    .lane_paired         ({{2{direction_paired[1]}}, {2{direction_paired[0]}}}),
-    .lane_fill           (fill),
-    .lane_skip_count     (skip_count),
-    .lane_overflow_event (overflow_event),
-    .lane_underrun_event (underrun_event),
-    .lane_os_pass        (os_pass),
-    .lane_os_pass_action (os_pass_action),
-    .lane_prbs_errors    (prbs_errors),
-    .lane_prbs_clear     (prbs_clear)
+    .ring_clk             (ring_clk),
+    .ring_rst_n           (ring_rst_n),
+    .core_clk             (core_clk),
+    .core_rst_n           (core_rst_n),
+    .ring_in_data         (ring_in_data),
+    .ring_in_valid        (ring_in_valid),
+    .ring_out_data        (ring_out_data),
+    .ring_out_valid       (ring_out_valid),
+    .lane_align_enable    (lane_align_enable),
+    .eb_low               (eb_low),
+    .eb_high              (eb_high),
+    .eb_start             (eb_start),
+    .link_state           (link_state),
+    .link_rate            (link_rate),
+    .link_prbs_pattern    (prbs_pattern),
+    .lane_locked          (locked),
+    .lane_paired          ({{2{direction_paired[1]}}, {2{direction_paired[0]}}}),
+    .lane_fill            (fill),
+    .lane_skip_count      (skip_count),
+    .lane_overflow_event  (overflow_event),
+    .lane_underrun_event  (underrun_event),
+    .lane_os_pass         (os_pass),
+    .lane_os_pass_action  (os_pass_action),
+    .lane_prbs_errors     (prbs_errors),
+    .lane_min_count       (min_count),
+    .lane_prbs_clear      (prbs_clear),
+    .lane_min_count_clear (min_count_clear)
   );
 
 endmodule
diff --git a/rtl/port/rtmr_port_regs.sv b/rtl/port/rtmr_port_regs.sv
index bd1bcf1..f376eb0 100644
--- a/rtl/port/rtmr_port_regs.sv
+++ b/rtl/port/rtmr_port_regs.sv
@@ -31,7 +31,9 @@ module rtmr_port_regs
   input  logic [3:0]       lane_os_pass,
   input  logic [3:0][1:0]  lane_os_pass_action,
   input  logic [3:0][31:0] lane_prbs_errors,
-  output logic [3:0]       lane_prbs_clear
+  input  logic [3:0]       lane_min_count,
+  output logic [3:0]       lane_prbs_clear,
+  output logic [3:0]       lane_min_count_clear
 );
 
   // ---------------------------------------------------------------------------
@@ -170,6 +172,13 @@ module rtmr_port_regs
 
   assign lane_prbs_clear = prbs_clear_q;
 
+  // The sticky minimum-count bit is kept in its lane, where a pass sets it
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++)
+      lane_min_count_clear[lane] = lane_write[lane] && hit_lane_status &&
+                                   reg_write_data[LANE_STATUS_MIN_COUNT];
+  end
+
   // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
@@ -190,6 +199,7 @@ module rtmr_port_regs
     lane_status_word[4]     = lane_paired[lane_select];
     lane_status_word[14:8]  = lane_fill[lane_select];
     lane_status_word[23:16] = lane_skip_count[lane_select];
+    lane_status_word[LANE_STATUS_MIN_COUNT] = lane_min_count[lane_select];
   end
 
   always_comb begin
diff --git a/rtl/port/rtmr_ring_node.sv b/rtl/port/rtmr_ring_node.sv
index b2c73db..2765593 100644
--- a/rtl/port/rtmr_ring_node.sv
+++ b/rtl/port/rtmr_ring_node.sv
@@ -27,7 +27,9 @@ module rtmr_ring_node (
   input  logic [3:0]       lane_os_pass,
   input  logic [3:0][1:0]  lane_os_pass_action,
   input  logic [3:0][31:0] lane_prbs_errors,
-  output logic [3:0]       lane_prbs_clear
+  input  logic [3:0]       lane_min_count,
+  output logic [3:0]       lane_prbs_clear,
+  output logic [3:0]       lane_min_count_clear
 );
 
   logic        reg_request;
@@ -61,33 +63,35 @@ module rtmr_ring_node (
   );
 
   rtmr_port_regs u_port_regs (
-    .clk                 (core_clk),
-    .rst_n               (!core_reset),
-    .reg_request         (reg_request),
-    .reg_write           (reg_write),
-    .reg_address         (reg_address),
-    .reg_write_data      (reg_write_data),
-    .reg_done            (reg_done),
-    .reg_read_data       (reg_read_data),
-    .reg_error           (reg_error),
-    .reg_refused         (reg_refused),
-    .lane_align_enable   (lane_align_enable),
-    .eb_low              (eb_low),
-    .eb_high             (eb_high),
-    .eb_start            (eb_start),
-    .link_state          (link_state),
-    .link_rate           (link_rate),
-    .link_prbs_pattern   (link_prbs_pattern),
-    .lane_locked         (lane_locked),
-    .lane_paired         (lane_paired),
-    .lane_fill           (lane_fill),
-    .lane_skip_count     (lane_skip_count),
-    .lane_overflow_event (lane_overflow_event),
-    .lane_underrun_event (lane_underrun_event),
-    .lane_os_pass        (lane_os_pass),
-    .lane_os_pass_action (lane_os_pass_action),
-    .lane_prbs_errors    (lane_prbs_errors),
-    .lane_prbs_clear     (lane_prbs_clear)
+    .clk                  (core_clk),
+    .rst_n                (!core_reset),
+    .reg_request          (reg_request),
+    .reg_write            (reg_write),
+    .reg_address          (reg_address),
+    .reg_write_data       (reg_write_data),
+    .reg_done             (reg_done),
+    .reg_read_data        (reg_read_data),
+    .reg_error            (reg_error),
+    .reg_refused          (reg_refused),
+    .lane_align_enable    (lane_align_enable),
+    .eb_low               (eb_low),
+    .eb_high              (eb_high),
+    .eb_start             (eb_start),
+    .link_state           (link_state),
+    .link_rate            (link_rate),
+    .link_prbs_pattern    (link_prbs_pattern),
+    .lane_locked          (lane_locked),
+    .lane_paired          (lane_paired),
+    .lane_fill            (lane_fill),
+    .lane_skip_count      (lane_skip_count),
+    .lane_overflow_event  (lane_overflow_event),
+    .lane_underrun_event  (lane_underrun_event),
+    .lane_os_pass         (lane_os_pass),
+    .lane_os_pass_action  (lane_os_pass_action),
+    .lane_prbs_errors     (lane_prbs_errors),
+    .lane_min_count       (lane_min_count),
+    .lane_prbs_clear      (lane_prbs_clear),
+    .lane_min_count_clear (lane_min_count_clear)
   );
 
 endmodule
