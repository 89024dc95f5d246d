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
@@ -205,11 +207,20 @@
   assign target_written = !target_room[5] && target_room[4:1] != 4'd0;
   assign target_whole   = !target_symbol_q[0] || target_dibit_q == 4'd0;
 
-  assign start_own     = fill_q >= {1'b0, eb_start} && !partner_running &&
+  assign start_fill_reached = fill_q >= {1'b0, eb_start};
+
+  assign start_own     = start_fill_reached && locked && !partner_running &&
                          !(lane_second && partner_fill >= {1'b0, eb_start});
   assign start_partner = target_valid_q && partner_steady && locked && target_ahead && target_written &&
                          target_whole;
-  assign partner_place = !stop_forward && target_known_q && partner_running && target_ahead && target_written;
+  assign partner_place = !stop_forward && target_known_q && partner_running && target_ahead;
+
+  // A stopped read parks on the write pointer when it is unlocked at EB_START,
+  // because an unlocked lane cannot adjust, and when its target lies past the
+  // write pointer. A parked read left behind lets the write side drop words
+  // that a later start would forward around.
+  assign park_at_write = !running_q && (partner_running ? target_known_q && target_room[5] :
+                                                          start_fill_reached && !locked);
 
   // ---------------------------------------------------------------------------
   // Slot window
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
 
