# ==============================================================================
# global_route.tcl - rtmr_port global routing and repair on its estimates
# ==============================================================================

source flow/lib/flow.tcl

open_stage 4_cts {slow fast}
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

# The global-route estimate of a net to the partition edge gives about 25%
# less capacitance than extraction and too little resistance: a 105 um net
# from an INVx1 read 0.25 ns here and 0.34 ns at sign-off. Nets are buffered
# at 80 um, and slew and capacitance keep a 10% margin.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 80
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 80
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_passes 10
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
report_worst_slack -max
report_worst_slack -min
check_constrained
check_supplies
check_slvt_share $slvt_limit
save_stage 5_1_global_route
