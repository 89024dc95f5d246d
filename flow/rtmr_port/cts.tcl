# ==============================================================================
# cts.tcl - rtmr_port clock trees, then setup and hold repair
# ==============================================================================

source flow/lib/flow.tcl

open_stage 3_place {slow fast}
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire estimate is M2-like. Trunks are routed on M5.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Register files off the macro tree
# ------------------------------------------------------------------------------

# The tree builder would put the register files on a macro tree of their own,
# clocked well before the flops around them. Their clock pins are taken off
# and later joined to the register tree next to them.
set register_file_clocks [detach_macro_clocks]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

attach_macro_clocks $register_file_clocks

# ------------------------------------------------------------------------------
# Timing repair with propagated clocks
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
check_constrained
check_supplies
check_slvt_share $slvt_limit
save_stage 4_cts
