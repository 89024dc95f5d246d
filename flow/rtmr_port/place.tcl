# ==============================================================================
# place.tcl - rtmr_port electrical repair and detailed placement
# ==============================================================================

source flow/lib/flow.tcl

open_stage 3_1_global_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Port buffers, electrical and setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_design

# Scan enable is constant in the constraints of both modes, so repair passes
# over it. It is released while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair here gives the clock tree a placement that already meets timing
# with ideal clocks. Its threshold swaps count against the SLVT share.
repair_timing -setup -setup_margin 0 -max_passes 10
global_connect

estimate_parasitics -placement
save_stage 3_2_repair

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

foreach {name unit flops} $spare_clusters {
  puts "spare cluster $name: [place_spare_cluster $name $unit $flops] cells"
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_slvt_share $slvt_limit
save_stage 3_place
