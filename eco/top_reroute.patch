diff -ruN a/flow/rtmr_top/final.tcl b/flow/rtmr_top/final.tcl
--- a/flow/rtmr_top/final.tcl
+++ b/flow/rtmr_top/final.tcl
@@ -10,6 +10,27 @@
 read_constraints
 
 # ------------------------------------------------------------------------------
+# Routing repair
+# ------------------------------------------------------------------------------
+
+set block [ord::get_db_block]
+set repair_nets {u_sideband3/u_host_frame_rx/u_crc/_004_ u_sideband3/u_host_frame_rx/u_crc/_095_}
+set si_inst [$block findInst {u_event_log/g_link_queue\[0\].u_queue/count_q\[2\]$_SDFFE_PN0P_}]
+set si_pin [expr {$si_inst eq "NULL" ? "NULL" : [$si_inst findITerm SI]}]
+if {$si_pin ne "NULL"} { lappend repair_nets [[$si_pin getNet] getName] }
+foreach name $repair_nets {
+  set net [$block findNet $name]
+  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
+}
+puts "nets routed again: $repair_nets"
+set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
+detailed_route -output_drc $build/reports/6_repair_drc.rpt -verbose 1
+puts "routing violations: [detailed_route_num_drvs]"
+if {![design_is_routed]} {
+  error "some nets are left unrouted after the repair"
+}
+
+# ------------------------------------------------------------------------------
 # Fill
 # ------------------------------------------------------------------------------
 
