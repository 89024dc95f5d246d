# ==============================================================================
# global_place.tcl - rtmr_top timing-driven global placement and scan chains
# ==============================================================================

source flow/lib/flow.tcl

open_stage 2_floorplan
read_partition_liberty slow
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The pins are already fixed beside the partition pins that they feed, so they
# take part in the wirelength and pull the port buffers to the edges.
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

dict for {chain length} [stitch_scan_chains] {
  puts "scan chain $chain: $length flops"
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
check_constrained
check_macros
set_mesh_rc
check_supplies 0

save_stage 3_1_global_place
