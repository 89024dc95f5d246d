# ==============================================================================
# global_route.tcl - rtmr_top global routing and repair on its estimates
# ==============================================================================

source flow/lib/flow.tcl

open_stage 4_cts {slow fast}
read_partition_liberty {slow fast}
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -max_wire_length $max_wire_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

global_connect
check_placement -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
check_constrained
check_macros
set_mesh_rc
check_supplies
check_slvt_share $slvt_limit
save_stage 5_1_global_route
