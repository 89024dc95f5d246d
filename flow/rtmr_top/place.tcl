# ==============================================================================
# place.tcl - rtmr_top port buffers, repair and detailed placement
# ==============================================================================

source flow/lib/flow.tcl

open_stage 3_1_global_place
read_partition_liberty slow
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Port buffers, electrical and setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by
# hand, just inside its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_en_box [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
set scan_en_x [expr {[$scan_en_box xCenter] / double($dbu)}]
set scan_en_y [expr {[$scan_en_box yMin] / double($dbu) - 1.0}]
insert_buffer -buffer_cell $port_buffer -net scan_en -location "$scan_en_x $scan_en_y" \
  -buffer_name scan_en_input_buffer -net_name scan_en_buffered

repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# repair_design leaves a net under case analysis alone, which would leave
# scan_en driving every scan flop from one buffer. The enable is released
# while the design is repaired and held again by the constraints after it.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -max_wire_length $max_wire_um
read_constraints
repair_timing -setup -setup_margin 0 -max_passes 10
global_connect

estimate_parasitics -placement
save_stage 3_2_repair

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

check_macros
set_mesh_rc
check_supplies
save_stage 3_place
