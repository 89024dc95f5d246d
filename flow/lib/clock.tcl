# ==============================================================================
# clock.tcl - macro clock pins around clock tree synthesis
# ==============================================================================

# Takes every macro clock pin of the level's macro_clock_pins table off its
# net and returns the list of {instance pin net} to attach again.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::macro_clock_pins $master]} continue
    foreach pin [dict get $::macro_clock_pins $master] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no clock net"
      }
      $iterm disconnect
      lappend detached [list $inst $pin $net]
    }
  }
  return $detached
}

# Leaf nets of a clock tree below one net, through the tree's buffers only,
# as a list of {net flop}
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
          lappend leaves [list $net $inst]
        }
        continue
      }
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# Joins each macro clock pin to the leaf net of the nearest flop on its own
# tree, so that the macro is clocked with the registers around it.
proc attach_macro_clocks {detached} {
  foreach item $detached {
    lassign $item inst pin root
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
      lassign $leaf net flop
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
    }
    $iterm connect $best
    puts [format "macro clock %s/%s on %s, %.1f um from its nearest flop" \
      [$inst getName] $pin [$best getName] \
      [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
}
