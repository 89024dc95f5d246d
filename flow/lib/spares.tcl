# ==============================================================================
# spares.tcl - spare-cell clusters for metal-only changes
# ==============================================================================

# Hierarchical names carry escaped brackets in the database. Units are found
# by the plain prefix of their instance names.
proc in_unit {inst prefix} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[string first $prefix $name] == 0}]
}

# Centre of the placed instances of a unit, in DBU
proc placed_centre {prefix} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![in_unit $inst $prefix]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    error "no placed instance lies in $prefix"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Clock net of the first flip-flop of a unit
proc clock_net_of {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![in_unit $inst $prefix]} continue
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [$clock getNet]
    }
  }
  error "no flip-flop with a clock lies in $prefix"
}

# Places one cluster around the centre of the named unit. Every input is tied
# low by the cluster's own tie cell. Gates and the tie are dont_touch so that
# repair leaves them alone. Flip-flops stay free, with their clock pin on the
# unit's clock net, so that the tree builder balances them like any sink.
proc place_spare_cluster {name near flop_clocks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [placed_centre $near] centre_x centre_y
  set step [expr {round(1.0 * $dbu)}]

  set cells {}
  foreach {function count} $::spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $function
    }
  }

  set tie [odb::dbInst_create $block [$db findMaster [lindex $::tie_low_cell 0]] spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm [lindex $::tie_low_cell 1]] connect $tie_net
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED
  set placed [list $tie]

  set index 0
  foreach function $cells {
    set master [$db findMaster ${function}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spare cell $function has no master"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend placed $inst
    incr index
  }

  foreach {unit count} $flop_clocks {
    set clock_net [clock_net_of $unit]
    puts "spare cluster $name: $count flops on [$clock_net getName]"
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $::spare_flop] spare_${name}_$index]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $tie_net
      lappend placed $inst
      incr index
    }
  }

  # A loose grid around the centre, which detailed placement legalises
  set side [expr {int(ceil(sqrt([llength $placed])))}]
  set position 0
  foreach inst $placed {
    set x [expr {$centre_x + ($position % $side - $side / 2) * 2 * $step}]
    set y [expr {$centre_y + ($position / $side - $side / 2) * $step}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr position
  }

  # Supplies first, since global connection skips dont_touch cells
  global_connect
  set_dont_touch [get_cells spare_${name}_tie]
  set_dont_touch [get_nets spare_${name}_low]
  foreach inst $placed {
    if {![[$inst getMaster] isSequential] && $inst ne $tie} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  return [llength $placed]
}
