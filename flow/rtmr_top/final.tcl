# ==============================================================================
# final.tcl - rtmr_top fill, extraction and hand-off views
# ==============================================================================

source flow/lib/flow.tcl

open_stage 5_route {slow fast}
read_partition_liberty {slow fast}
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
set_mesh_rc
check_supplies

# ------------------------------------------------------------------------------
# Database and layout
# ------------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# The partition is a macro only at layout, so the stream-out lists it here
lappend macros rtmr_port
write_layout_manifest $build/6_final.views

# ------------------------------------------------------------------------------
# Extraction, figures and netlist
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Extraction does not annotate the timer. The parasitics are read back for
# each corner, because one reading for both leaves the fast corner's hold off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_clock_skew -digits 1
report_stage 6_final

# Taps and fill have no timing view, so the netlist leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
