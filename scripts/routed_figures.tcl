# ==============================================================================
# routed_figures.tcl - utilization, SLVT share and port-register clocks
# ==============================================================================

source flow/lib/flow.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
open_stage $stage
set ::clock_tree_built 1
read_constraints
read_spef $build/$stage.spef

# ------------------------------------------------------------------------------
# Area figures
# ------------------------------------------------------------------------------

lassign [standard_cells] cells cell_area slvt
lassign [core_figures] width height core_area used
set slvt_pct [expr {100.0 * $slvt / $cells}]
set lines {}
lappend lines [format "%-36s %s" level $block]
lappend lines [format "%-36s %s" stage $stage]
lappend lines [format "%-36s %d" cells $cells]
lappend lines [format "%-36s %.1f" slvt_pct $slvt_pct]
lappend lines [format "%-36s %.1f" utilization_pct [expr {100.0 * $used / $core_area}]]

# ------------------------------------------------------------------------------
# Clock arrival at the registers of port paths
# ------------------------------------------------------------------------------

# A port register is the first or last register of a path from a clocked input
# port or to an output port in the main mode. Clocks, asynchronous resets and
# scan enable are left out. Its insertion delay is the late clock arrival at
# its clock pin.
proc port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match *_clk $name] && ![string match *rst_n $name] && $name ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_name [get_property $path endpoint_clock]]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_name [get_property $path startpoint_clock]]
  }
  return $registers
}

set arrivals {}
dict for {register clock} [port_registers] {
  set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/CLK"]
  if {$clock_pin eq ""} continue
  dict lappend arrivals $clock [get_property $clock_pin arrival_max_rise]
}

foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lappend lines [format "%-36s %d" port_registers_$clock [llength $values]]
  lappend lines [format "%-36s %.1f %.1f %.1f" insertion_ps_min_mean_max_$clock $low $mean $high]
  lappend lines [format "%-36s %.1f" port_skew_ps_$clock [expr {$high - $low}]]
}

set report [open $build/reports/${stage}_figures.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

# A case file may change the limits, to show that the gate fails
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# The sign-off command does not count threshold flavours
if {$slvt_pct > $slvt_limit} {
  error [format "%.1f%% of the cells are SLVT, above %.0f%%" $slvt_pct $slvt_limit]
}
if {![dict size $arrivals]} {
  error "no port register was found"
}
