# ==============================================================================
# eco_swap.tcl - threshold swaps of a repaired partition on its extraction
# ==============================================================================

source flow/lib/flow.tcl

# ------------------------------------------------------------------------------
# Repaired database and its extraction
# ------------------------------------------------------------------------------

# No extraction runs in this session, so the router's patches stay in the
# database, and the swaps below keep every wire of the extraction valid.
read_db $build/6_final.odb
read_liberty_views {slow fast}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set db_block [ord::get_db_block]

proc corner_slack {corner delay} {
  set worst [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  return [sta::time_sta_ui [[lindex $worst 0] slack]]
}

# ------------------------------------------------------------------------------
# Threshold swaps on the extraction
# ------------------------------------------------------------------------------

# The global route's estimates read the cap paths about 200 ps faster than
# their extraction, so the repair above does not see the last misses. They
# are mended here on the extracted wires: every LVT cell of the worst path
# below 5 ps of slack takes the SLVT master of its size, which keeps its
# footprint, its pins and its wires, until no such path is left.
set db [ord::get_db]
set swapped 0
while 1 {
  set worst [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -slack_max 5 -sort_by_slack]
  if {![llength $worst]} break
  set changed 0
  foreach pin [[[lindex $worst 0] path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast]} continue
    set fast_master [$db findMaster $fast]
    if {$fast_master ne "NULL"} {
      $inst swapMaster $fast_master
      incr swapped
      set changed 1
    }
  }
  if {!$changed} break
}
puts "cells swapped to SLVT on the extraction: $swapped"

# A driver whose far loads see a slew above the limit on the extraction
# takes the SLVT master of its size too
set slew_swaps 0
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= 320.0} continue
    foreach term [[$iterm getNet] getITerms] {
      if {![$term isOutputSignal]} continue
      set source [$term getInst]
      if {[regsub {_ASAP7_75t_L$} [[$source getMaster] getName] {_ASAP7_75t_SL} fast] &&
          [$db findMaster $fast] ne "NULL"} {
        $source swapMaster [$db findMaster $fast]
        incr slew_swaps
      }
    }
  }
}
puts "drivers swapped to SLVT for slew: $slew_swaps"


save_stage 6_final
write_verilog $build/6_final.v
write_def $build/6_final.def
write_layout_manifest $build/6_final.views

set lines {}
foreach corner {slow fast} {
  foreach delay {max min} {
    lappend lines [format "%-8s %-6s %-4s wns %8.1f" swapped $corner $delay [corner_slack $corner $delay]]
  }
}
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -format end

set figures [open $build/reports/eco_repair_figures.txt a]
puts $figures [format "%-26s %d" slvt_swaps_setup $swapped]
puts $figures [format "%-26s %d" slvt_swaps_slew $slew_swaps]
puts $figures [join $lines \n]
close $figures
