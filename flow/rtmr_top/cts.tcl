# ==============================================================================
# cts.tcl - rtmr_top clock trees, then setup and hold repair
# ==============================================================================

source flow/lib/flow.tcl

open_stage 3_place {slow fast}
read_partition_liberty {slow fast}
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire estimate is M2-like. Trunks are routed on M5.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# SRAMs off the macro tree
# ------------------------------------------------------------------------------

# The tree builder would put both SRAMs on the macro tree with the partitions,
# balanced against the partitions' insertion delay and so clocked well before
# the column's flops. Their clock pins are taken off and later joined to the
# register tree next to them.
set sram_clocks [detach_macro_clocks]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# core_clk grows from its pin on the keep-out's north side and ring_clk from
# the column's north edge. The partitions' core_clk pins stay on the macro
# tree, which is balanced against the register tree by the insertion delay
# that the partition's timing view states. With two corners loaded the tree
# builder finds no layout for the Liberty cell that it picks as a dummy load
# (CTS-0118), so no dummy loads are placed.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

attach_macro_clocks $sram_clocks

# ------------------------------------------------------------------------------
# Timing repair with propagated clocks
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

report_clock_skew -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
check_constrained
check_macros
set_mesh_rc
check_supplies
check_slvt_share $slvt_limit
save_stage 4_cts
