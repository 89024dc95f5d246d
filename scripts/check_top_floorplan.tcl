# ==============================================================================
# check_top_floorplan.tcl - holds the placed top to its floorplan targets
# ==============================================================================

source flow/lib/flow.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build/$stage.odb

# A case file may change the design or the settings before they are judged
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set channel_limit    12.0
set keepout_target   {40.0 30.0}
set target_top_layer M7
set supply_layers    {M8 M9}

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

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# ------------------------------------------------------------------------------
# Partitions and channels
# ------------------------------------------------------------------------------

set partitions {}
set sram_insts {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "rtmr_port"} {
    dict set partitions [$inst getName] $inst
  } else {
    lappend sram_insts $inst
  }
}

set wrong {}
if {[lsort [dict keys $partitions]] ne {u_port0 u_port1 u_port2 u_port3}} {
  lappend wrong "partitions [lsort [dict keys $partitions]]"
  set partitions {}
}
set boxes {}
dict for {name inst} $partitions {
  set wanted [expr {$name in {u_port0 u_port1} ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    lappend wrong "$name is [$inst getOrient], not $wanted"
  }
  dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] == 4} {
  set order [lsort -command {apply {{a b} {
    expr {[[dict get $::boxes $a] xMin] - [[dict get $::boxes $b] xMin]}
  }}} [dict keys $boxes]]
  if {$order ne {u_port0 u_port1 u_port2 u_port3}} {
    lappend wrong "order from west $order"
  }
  foreach name [dict keys $boxes] {
    if {[[dict get $boxes $name] yMin] != [[dict get $boxes u_port0] yMin]} {
      lappend wrong "$name is out of the row"
    }
  }
}
judge partitions [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "u_port0 and u_port1 MY west of the column, u_port2 and u_port3 R0 east"}]

set channels {}
set wide {}
if {[dict size $boxes] == 4} {
  foreach {west east} {u_port0 u_port1 u_port2 u_port3} {
    set width [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]
    lappend channels [microns $width]
    if {$width > $channel_limit * $dbu || $width < 0} {
      lappend wide "$west to $east [microns $width] um"
    }
  }
  set column_west [[dict get $boxes u_port1] xMax]
  set column_east [[dict get $boxes u_port2] xMin]

  # A plain channel holds no row and no cell between its two partitions
  set inside 0
  foreach {west east} {u_port0 u_port1 u_port2 u_port3} {
    set x0 [[dict get $boxes $west] xMax]
    set x1 [[dict get $boxes $east] xMin]
    set y0 [[dict get $boxes $west] yMin]
    set y1 [[dict get $boxes $west] yMax]
    foreach row [$db_block getRows] {
      if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
        incr inside
      }
    }
    foreach inst [$db_block getInsts] {
      if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        incr inside
      }
    }
  }
  if {$inside} {
    lappend wide "$inside rows and cells in the channels"
  }
} else {
  lappend wide "no partition row"
  set column_west [$die xMin]
  set column_east [$die xMax]
}
judge channels [expr {![llength $wide]}] \
  [expr {[llength $wide] ? [join $wide ", "] : "[join $channels " and "] um, at most $channel_limit um, no row or cell inside"}]

set outside {}
foreach inst $sram_insts {
  set box [$inst getBBox]
  if {[$box xMin] < $column_west || [$box xMax] > $column_east} {
    lappend outside [$inst getName]
  }
}
judge column_srams [expr {[llength $sram_insts] == 2 && ![llength $outside]}] \
  [expr {[llength $outside] ? "outside the column: [join $outside {, }]" : "[llength $sram_insts] SRAMs inside the column"}]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

# The keep-out is the hard placement blockage that stands on the south edge
# and ends below the north edge, which the channels' blockages reach.
set keepout ""
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == [$die yMin] && [$box yMax] < [$die yMax]} {
    set keepout $box
  }
}

if {$keepout eq ""} {
  judge keep_out 0 "no hard placement blockage on the south edge"
} else {
  set x0 [$keepout xMin]
  set y0 [$keepout yMin]
  set x1 [$keepout xMax]
  set y1 [$keepout yMax]
  set problems {}

  lassign $keepout_target target_width target_height
  if {abs(($x1 - $x0) - $target_width * $dbu) > 1 || abs(($y1 - $y0) - $target_height * $dbu) > 1} {
    lappend problems "size [microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um"
  }
  if {abs(($x0 + $x1) - ([$die xMin] + [$die xMax])) > 2} {
    lappend problems "centre at [microns [expr {($x0 + $x1) / 2}]] um"
  }

  # Every signal layer carries a routing blockage over the whole keep-out
  set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
  set covered {}
  foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      dict set covered [[$box getTechLayer] getName] 1
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {![dict exists $covered [$layer getName]]} {
      lappend problems "no routing blockage on [$layer getName]"
    }
  }

  foreach inst [$db_block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend problems "[$inst getName] inside"
    }
  }
  foreach row [$db_block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend problems "row [$row getName] inside"
    }
  }

  # The grid stops at the boundary, so no supply shape reaches inside
  foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          lappend problems "[$net getName] grid inside"
          break
        }
      }
    }
  }

  judge keep_out [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] ", "] :
      "[microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um centred on the south edge, blocked on M1 to $target_top_layer, no cell, row or grid inside"}]

  # Utilization of the column outside the keep-out, the top's own cells and
  # its SRAMs against the column's area
  set column_used 0.0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $column_west && [$box xMax] <= $column_east} {
      set column_used [expr {$column_used + double([$box getDX]) * [$box getDY]}]
    }
  }
  set column_area [expr {double($column_east - $column_west) * ([$die yMax] - [$die yMin]) - double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "%-20s %.1f%% of %.0f um2 outside the keep-out" column_utilization \
    [expr {100.0 * $column_used / $column_area}] [expr {$column_area / $dbu / $dbu}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_box {name} {
  set bterm [$::db_block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# core_clk leaves the PLL at the keep-out's north side
set box [pin_box core_clk]
if {$box eq "" || $keepout eq ""} {
  judge core_clk_pin 0 "no core_clk pin or no keep-out"
} else {
  set north [expr {[$box yMin] >= [$keepout yMax] && [$box yMin] - [$keepout yMax] <= $dbu}]
  set over  [expr {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax]}]
  judge core_clk_pin [expr {$north && $over}] \
    "at ([microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [$box yMin]]) um, keep-out north side at y [microns [$keepout yMax]] um"
}

# Sideband, ring, reset and scan pins stand on the column's north edge, and
# lane pins over or under their own partition.
set misplaced {}
set counted 0
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
  set box [pin_box $name]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[regexp {^p([0-3])_([hd])[01]_} $name -> index side]} {
    set partition [expr {[dict size $boxes] == 4 ? [dict get $boxes u_port$index] : $die}]
    set edge_y [expr {$side eq "h" ? [$die yMax] : [$die yMin]}]
    set on_edge [expr {$side eq "h" ? [$box yMax] == $edge_y : [$box yMin] == $edge_y}]
    set x0 [$partition xMin]
    set x1 [$partition xMax]
  } else {
    set on_edge [expr {[$box yMax] == [$die yMax]}]
    set x0 $column_west
    set x1 $column_east
  }
  if {!$on_edge || [$box xMin] < $x0 || [$box xMax] > $x1} {
    lappend misplaced "$name at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  incr counted
}
judge pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] :
    "$counted pins, lanes at their partition, sideband, ring, reset and scan on the column's north edge"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set high {}
if {$max_routing_layer ne $target_top_layer} {
  lappend high "the flow routes up to $max_routing_layer"
}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_found {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $supply_layers} {
        dict set supply_found [$layer getName] 1
      }
    }
  }
}
foreach layer $supply_layers {
  if {![dict exists $supply_found $layer]} {
    lappend high "no supply mesh on $layer"
  }
}
judge routing_layers [expr {![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 3] ", "] : "signals and pins on $target_top_layer and below, mesh on [join $supply_layers { and }]"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "top floorplan check failed: [join $failures {, }]"
  exit 1
}
puts "top floorplan check passed"
