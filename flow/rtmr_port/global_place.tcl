# ==============================================================================
# global_place.tcl - rtmr_port timing-driven global placement and scan chains
# ==============================================================================

source flow/lib/flow.tcl

open_stage 2_floorplan
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

dict for {chain length} [stitch_scan_chains] {
  puts "scan chain $chain: $length flops"
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
check_macros
check_supplies 0

save_stage 3_1_global_place
