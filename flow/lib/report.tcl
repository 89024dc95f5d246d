# ==============================================================================
# report.tcl - stage figures for the runs table
# ==============================================================================

# Placed standard cells without taps, fill or macros, and their area in um2.
proc standard_cells {} {
  set count 0
  set area 0.0
  set slvt 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $count $area $slvt]
}

proc core_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $used]
}

# Worst and total negative slack of one clock's setup paths, in ps.
proc clock_slack {clock} {
  set ends [find_timing_paths -path_group $clock -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  if {![llength $ends]} {
    set path [find_timing_paths -path_group $clock -group_path_count 1]
    if {[llength $path]} {
      set worst [sta::time_sta_ui [[lindex $path 0] slack]]
    }
  }
  return [list $worst $total [llength $ends]]
}

proc report_stage {name} {
  lassign [standard_cells] cells cell_area slvt
  lassign [core_figures] width height core_area used
  set lines [list \
    "stage            $name" \
    "cells            $cells" \
    "cell_area_um2    [format %.1f $cell_area]" \
    "slvt_pct         [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]" \
    "core_um          [format %.3f $width] x [format %.3f $height]" \
    "utilization_pct  [format %.1f [expr {100.0 * $used / $core_area}]]"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [clock_slack $clock_name] worst total failing
    lappend lines [format "wns_%-12s %.1f" $clock_name $worst]
    lappend lines [format "tns_%-12s %.1f" $clock_name $total]
  }
  set report [open $::build/reports/$name.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
