# ==============================================================================
# checks.tcl - stage gates that stop the flow
# ==============================================================================

# Endpoints without a required time, registers without a clock and loops.
proc check_constrained {} {
  set problems [sta::check_timing_cmd 0 0 0 1 1 1 0]
  if {[llength $problems]} {
    set lines {}
    foreach problem $problems {
      lappend lines [lindex $problem 0]
      foreach object [lrange $problem 1 10] {
        lappend lines "  $object"
      }
    }
    error "constraints leave paths untimed:\n[join $lines \n]"
  }
}

# Every macro is placed and fixed, inside the die, on the manufacturing grid,
# in a legal orientation and clear of the other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set die [$block getDieArea]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
}

# Every supply pin of every instance sits on a supply net, and each supply net
# forms one grid that reaches its pins. Before detailed placement the cells are
# off their rows, so only the grid and the macros are traced.
proc check_supplies {{legal 1}} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $problems]} {
    error "unconnected supply pins ([llength $problems]):\n[join [lrange $problems 0 20] \n]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set trace [expr {$legal ? {} : {-floorplanning}}]
      if {![check_power_grid -net [$net getName] {*}$trace]} {
        error "the [$net getName] grid is not connected"
      }
    }
  }
}

# The share of standard cells in the SLVT flavour, which repair can raise.
proc check_slvt_share {limit} {
  lassign [standard_cells] cells area slvt
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $limit} {
    error [format "%.1f%% of the cells are SLVT, above %.0f%%" $share $limit]
  }
}
