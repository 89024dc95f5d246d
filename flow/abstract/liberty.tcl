# ==============================================================================
# liberty.tcl - partition timing view, one corner per session
# ==============================================================================

# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the top. Each corner is
# therefore written by a session of its own.
source flow/lib/flow.tcl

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

# write_timing_model counts the clock port's driving cell into every arc, about
# 25 ps, so the view is written from a copy of the functional constraints that
# drops every set_driving_cell. It drops the hold false paths too, so that the
# view keeps the removal checks of the reset pins. The top's constraints cut
# those holds themselves.
set source_file [open [dict get $sdc_modes $main_mode]]
set text [string map [list "\\\n" " "] [read $source_file]]
close $source_file

set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_false_path\s+-hold)\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $abstract/${block}_view.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file

set ::clock_tree_built [regexp {^[4-6]_} $stage]
read_sdc $view_sdc

# The source latency belongs to the top's tree, not to the view
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set view $abstract/${block}_$process.lib
write_timing_model -library_name ${block}_$process -cell_name $block $view

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

# write_timing_model turns the recovery and removal checks of a reset pin into
# setup and hold on the release edge alone, which leaves the asserting edge as
# an unconstrained endpoint at the top. A pin whose checks all lack a falling
# constraint is such a reset, and its checks get their own types back.
set view_file [open $view]
set lines [split [read $view_file] \n]
close $view_file

set out {}
set group {}
set indent ""
set resets {}
foreach line $lines {
  if {$indent eq "" && [regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent pin_name]} {
    set group [list $line]
    continue
  }
  if {$indent eq ""} {
    lappend out $line
    continue
  }
  lappend group $line
  if {[regexp {^(\s*)\}\s*$} $line -> closing] && $closing eq $indent} {
    set body [join $group \n]
    if {[string match *setup_rising* $body] && ![string match *fall_constraint* $body]} {
      set body [string map {setup_rising recovery_rising hold_rising removal_rising} $body]
      lappend resets $pin_name
    }
    lappend out $body
    set indent ""
  }
}

set view_file [open $view w]
puts -nonewline $view_file [join $out \n]
close $view_file
puts "reset pins with recovery and removal checks: $resets"
