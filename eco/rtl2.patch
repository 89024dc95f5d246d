diff -ruN a/rtl/common/rtmr_pkg.sv b/rtl/common/rtmr_pkg.sv
--- a/rtl/common/rtmr_pkg.sv
+++ b/rtl/common/rtmr_pkg.sv
@@ -46,9 +46,14 @@
   localparam logic [5:0] EB_LOW_MIN       = 6'd12;
   localparam logic [6:0] EB_BAND_MIN      = 7'd13;
   localparam logic [5:0] EB_HIGH_MAX      = 6'd40;
+  localparam logic [5:0] EB_START_MARGIN  = 6'd4;
 
   localparam int MAX_LATENCY = 7;
-  localparam int PAIR_WINDOW = 32;
+  // The two passes of one set can lie apart by the receive skew, one block
+  // of lone adjustment, one EB word of pass movement and one cycle of start
+  // error. At 10 Gb/s with the allowance of 30 ns less one block that is up
+  // to 38 cycles.
+  localparam int PAIR_WINDOW = 40;
 
   // ---------------------------------------------------------------------------
   // Lane rates and transmit sources
diff -ruN a/rtl/lane/rtmr_eb_read.sv b/rtl/lane/rtmr_eb_read.sv
--- a/rtl/lane/rtmr_eb_read.sv
+++ b/rtl/lane/rtmr_eb_read.sv
@@ -129,11 +129,13 @@
   logic       start_own;
   logic       start_partner;
   logic       partner_place;
+  logic       start_fill_reached;
+  logic       park_at_write;
 
   assign check_armed  = check_wait_q == CHECK_DELAY;
   assign stop_forward = compliance || !tx_enable || rate != rate_q;
   assign start_read   = !stop_forward && (start_own || start_partner);
-  assign drain        = compliance ? !check_armed : !tx_enable;
+  assign drain        = compliance ? !check_armed : (!tx_enable || park_at_write);
   assign running_next = running_q ? !(underrun || stop_forward) : start_read;
 
   always_ff @(posedge clk) begin
@@ -205,11 +207,64 @@
   assign target_written = !target_room[5] && target_room[4:1] != 4'd0;
   assign target_whole   = !target_symbol_q[0] || target_dibit_q == 4'd0;
 
-  assign start_own     = fill_q >= {1'b0, eb_start} && !partner_running &&
-                         !(lane_second && partner_fill >= {1'b0, eb_start});
-  assign start_partner = target_valid_q && partner_steady && locked && target_ahead && target_written &&
-                         target_whole;
-  assign partner_place = !stop_forward && target_known_q && partner_running && target_ahead && target_written;
+  // ---------------------------------------------------------------------------
+  // Lock point
+  // ---------------------------------------------------------------------------
+
+  // Words written before lock carry the even-offset slip of block lock, so no
+  // read starts on one. Lock arrives here ahead of the write pointer, and up to
+  // five words written before it can follow the pointer of the last unlocked
+  // cycle. The lock point is set LOCK_WORDS past that pointer. Once the writer
+  // is 32 words past it, no word written before lock is left in the buffer.
+  localparam logic [5:0] LOCK_WORDS = 6'd8;
+
+  logic [5:0] lock_word_q;
+  logic [5:0] lock_distance;
+  logic [5:0] target_distance;
+  logic       lock_reached_q;
+  logic       lock_old_q;
+  logic [5:0] read_distance;
+  logic       read_before_lock;
+  logic       target_locked;
+
+  // Once the writer has reached the lock point, every buffered word lies less
+  // than 32 words either side of it, so the sign bit tells the side
+  assign lock_distance    = 6'(write_word - lock_word_q);
+  assign read_distance    = 6'(read_word_q - lock_word_q);
+  assign target_distance  = 6'(target_word - lock_word_q);
+  assign read_before_lock = !lock_old_q && read_distance[5];
+  assign target_locked    = lock_old_q || !target_distance[5];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !locked) begin
+      lock_word_q    <= 6'(write_word + LOCK_WORDS);
+      lock_reached_q <= 1'b0;
+      lock_old_q     <= 1'b0;
+    end else begin
+      if (lock_distance == 6'd0)
+        lock_reached_q <= 1'b1;
+      if (lock_reached_q && lock_distance[5])
+        lock_old_q <= 1'b1;
+    end
+  end
+
+  assign start_fill_reached = fill_q >= {1'b0, eb_start};
+
+  assign start_own     = start_fill_reached && locked && lock_reached_q && !read_before_lock &&
+                         !partner_running && !(lane_second && partner_fill >= {1'b0, eb_start});
+  assign start_partner = target_valid_q && partner_steady && locked && lock_reached_q && target_locked &&
+                         target_ahead && target_written && target_whole;
+  assign partner_place = !stop_forward && target_known_q && partner_running && target_ahead;
+
+  // A stopped read parks on the write pointer when it is unlocked at EB_START,
+  // because an unlocked lane cannot adjust, and from lock until both the
+  // writer and the read have passed the lock point. A read left before it by
+  // a partner that stopped is among those. Beside a running partner it parks
+  // there while its target lies past the write pointer. A parked read left
+  // behind lets the write side drop words that a later start would forward
+  // around.
+  assign park_at_write = !running_q && (partner_running ? target_known_q && target_room[5] :
+                                        locked ? !lock_reached_q || read_before_lock : start_fill_reached);
 
   // ---------------------------------------------------------------------------
   // Slot window
@@ -709,6 +764,25 @@
       checks_armed_q <= 1'b1;
   end
 
+  // The first word that a start reads was written while locked, unless lock
+  // was lost since.
+  logic first_read_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !running_q)
+      first_read_q <= 1'b1;
+    else if (launched_valid_q && !launched_generated_q)
+      first_read_q <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && checks_armed_q && running_q && first_read_q && lock_reached_q && launched_valid_q &&
+        !launched_generated_q) begin
+      assert (ram_tag != TAG_UNLOCKED)
+        else $error("rtmr_eb_read: read started on a word written before lock");
+    end
+  end
+
   // An empty slot is allowed only when the buffer itself ran dry.
   always_ff @(posedge clk) begin
     if (rst_n && checks_armed_q && running_q) begin
diff -ruN a/rtl/port/rtmr_port_regs.sv b/rtl/port/rtmr_port_regs.sv
--- a/rtl/port/rtmr_port_regs.sv
+++ b/rtl/port/rtmr_port_regs.sv
@@ -64,11 +64,13 @@
                            hit_prbs_errors || hit_skip_count || hit_scratch;
   assign write_access    = reg_request && reg_write && address_known && !refused;
 
-  // Thresholds outside the band of the specification are refused whole
+  // Thresholds outside the band of the specification are refused whole. The
+  // start sum is kept to six bits, because an EB_LOW that carries out of it
+  // already breaks the band rule.
   assign thresh_in_range = reg_write_data[5:0] >= EB_LOW_MIN &&
                            {1'b0, reg_write_data[5:0]} + EB_BAND_MIN <= {1'b0, reg_write_data[13:8]} &&
                            reg_write_data[13:8] <= EB_HIGH_MAX &&
-                           reg_write_data[5:0] <= reg_write_data[21:16] &&
+                           6'(reg_write_data[5:0] + EB_START_MARGIN) <= reg_write_data[21:16] &&
                            reg_write_data[21:16] <= reg_write_data[13:8];
   assign refused         = reg_write && hit_thresh && !thresh_in_range;
 
