# ==============================================================================
# flat_timing_views.tcl - netlist and parasitics of one level's database
# ==============================================================================

source flow/lib/flow.tcl

set stage $::env(STAGE)
set out   $::env(OUT)
file mkdir $out

open_stage $stage slow
if {$block eq "rtmr_top"} {
  read_partition_liberty slow
}
set ::clock_tree_built [regexp {^[4-6]_} $stage]
read_constraints
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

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
  write_spef $out/$block.spef
} else {
  estimate_parasitics -placement -spef_file $out/$block.spef
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps and fill have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$block.v

set record [open $out/$block.stage w]
puts $record "$stage [expr {$routed ? "extracted" : "estimated"}] clock_tree_built=$::clock_tree_built"
close $record
puts "views of $block at $stage, parasitics [expr {$routed ? "extracted" : "estimated from placement"}]"
