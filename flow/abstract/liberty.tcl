# ==============================================================================
# liberty.tcl - partition timing view, one corner per session
# ==============================================================================

# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the top. Each corner is
# therefore written by a session of its own.
source flow/lib/flow.tcl
source flow/abstract/view.tcl

set corner   $::env(CORNER)
set stage    $::env(STAGE)
set abstract $::env(ABSTRACT)
set process  [dict get $corner_process $corner]
file mkdir $abstract

open_stage $stage $corner
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed stage is extracted, an earlier one estimated from its placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------

set view_sdc $abstract/${block}_view.sdc
write_view_constraints [dict get $sdc_modes $main_mode] $view_sdc

set ::clock_tree_built [regexp {^[4-6]_} $stage]
read_sdc $view_sdc

# The source latency belongs to the top's tree, not to the view
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set view $abstract/${block}_$process.lib
write_timing_model -library_name ${block}_$process -cell_name $block $view

restore_reset_checks $view
