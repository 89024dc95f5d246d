# ==============================================================================
# final.tcl - rtmr_port fill, hand-off views and extraction
# ==============================================================================

source flow/lib/flow.tcl

open_stage 5_route
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written before it.
save_stage 6_final
write_verilog $build/6_final.v
write_def $build/6_final.def
write_layout_manifest $build/6_final.views

# ------------------------------------------------------------------------------
# Extraction and figures
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

report_worst_slack -max
report_worst_slack -min
report_clock_skew
