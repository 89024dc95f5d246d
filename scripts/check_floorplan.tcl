# ==============================================================================
# check_floorplan.tcl - holds a placed partition to its floorplan and scan targets
# ==============================================================================

source flow/lib/flow.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global_place"}]
open_stage $stage

# A case file may change the design or the settings before they are judged
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set target_utilization 52.0
set utilization_margin 4.0
set target_top_layer   M5
set slvt_target        28.0

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set die      [$db_block getDieArea]
set failures {}

proc judge {name passed detail} {
  puts [format "%-20s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    lappend ::failures $name
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ------------------------------------------------------------------------------
# Utilization and flavours
# ------------------------------------------------------------------------------

lassign [core_figures] width height core_area used
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_margin]

lassign [standard_cells] cells cell_area slvt
set share [expr {100.0 * $slvt / $cells}]
judge slvt_share [expr {$share <= $slvt_target && $slvt_limit <= $slvt_target}] \
  [format "%.1f%% of %d cells, at most %.0f%%, flow limit %.0f%%" $share $cells $slvt_target $slvt_limit]

judge aspect [expr {abs([$die dy] - 2.0 * [$die dx]) <= 0.02 * [$die dy]}] \
  "[microns [$die dx]] x [microns [$die dy]] um, width to height 1:2"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
set lane_x {}
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    h* { set wanted north }
    d* { set wanted south }
    default { set wanted west }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  }
  if {[regexp {^([hd][01])_} $name -> lane]} {
    lassign [$bterm getFirstPinLocation] found x y
    dict lappend lane_x $lane $x
  }
}
judge pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "host side north, device side south, the rest west"}]

set ordered 1
foreach side {h d} {
  if {[tcl::mathfunc::max {*}[dict get $lane_x ${side}0]] >= [tcl::mathfunc::min {*}[dict get $lane_x ${side}1]]} {
    set ordered 0
  }
}
judge lane_order $ordered "lane 0 at the inner end of each lane edge, lane 1 at the outer"

# ------------------------------------------------------------------------------
# Register files and keep-out
# ------------------------------------------------------------------------------

set corners {h0 {west north} h1 {east north} d0 {west south} d1 {east south}}
set wrong {}
set found 0
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr found
  set name [$inst getName]
  set box [$inst getBBox]
  set lane [string range [[[[$inst findITerm wclk] getNet] getBTerms] getName] 0 1]
  lassign [dict get $corners $lane] side end
  set flush [expr {($side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]) &&
                   ($end eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax])}]
  if {!$flush} {
    lappend wrong "$name is not flush in the $end-$side corner"
  }
  # The register file's pins lie on its west side in R0 and its east side in MY
  set facing [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  if {[$inst getOrient] ni {R0 MY MX R180} || $facing eq $side} {
    lappend wrong "$name ([$inst getOrient]) turns its pins away from the centre"
  }
}
judge register_files [expr {$found == 4 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "four, flush in their lanes' corners, pins toward the centre"}]

set blocked {}
lassign [lmap value $macro_halo {expr {round($value * $dbu)}}] halo_x halo_y
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$db_block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$area xMax] &&
        [$area yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$area yMax]} {
      lappend blocked "[$row getName] under [$inst getName]"
    }
  }
}
judge keep_out [expr {![llength $blocked]}] \
  [expr {[llength $blocked] ? [join [lrange $blocked 0 3] ", "] : "no row under a register file or inside its halo"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set high {}
if {$max_routing_layer ne $target_top_layer} {
  lappend high "the flow routes up to $max_routing_layer"
}
foreach bterm [$db_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$db_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
judge routing_layers [expr {![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 3] ", "] : "pins, grid and routing on $target_top_layer and below"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set enable [[$db_block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$db_block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

# The nets that a net reaches through buffers and inverters, itself first
proc buffered_nets {net} {
  set reached [list $net]
  for {set i 0} {$i < [llength $reached]} {incr i} {
    foreach iterm [[lindex $reached $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && $output ni $reached} {
        lappend reached $output
      }
    }
  }
  return $reached
}

set enable_nets [buffered_nets $enable]
set broken {}
set lengths {}
foreach {index clock} $scan_chains {
  set sinks {}
  foreach inst [clock_sinks $clock] {
    dict set sinks [$inst getName] 1
  }
  set net [[$db_block findBTerm "scan_in\[$index\]"] getNet]
  set output [[$db_block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  while {1} {
    set reached [buffered_nets $net]
    if {$output in $reached} break
    set next ""
    foreach candidate $reached {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      lappend broken "chain $index stops after $length flops"
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      lappend broken "$name is in two chains"
      break
    }
    dict set scan_flops $name 1
    if {![dict exists $sinks $name]} {
      lappend broken "$name in chain $index is not clocked by $clock"
    }
    if {[scan_excluded $next]} {
      lappend broken "$name in chain $index is a synchronizer stage"
    }
    if {[[$next findITerm SE] getNet] ni $enable_nets} {
      lappend broken "$name in chain $index is not enabled by scan_en"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
dict for {name used} $scan_flops {
  if {!$used} {
    lappend broken "$name is in no chain"
  }
}
judge scan_chains [expr {![llength $broken]}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 3] ", "] : "[llength $lengths] chains of [join $lengths /] flops, one clock each"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "floorplan check failed: [join $failures {, }]"
  exit 1
}
puts "floorplan check passed"
