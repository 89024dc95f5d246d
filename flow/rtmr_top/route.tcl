# ==============================================================================
# route.tcl - rtmr_top detailed routing
# ==============================================================================

source flow/lib/flow.tcl

open_stage 5_1_global_route
read_partition_liberty slow
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  error "the global routing stage left no routes"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -output_maze $build/reports/5_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

check_antennas -report_file $build/reports/5_route_antennas.rpt
puts "routing violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
set_mesh_rc
save_stage 5_route
