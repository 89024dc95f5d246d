# ==============================================================================
# scan.tcl - scan flop replacement and chain stitching
# ==============================================================================

# Synchronizer stages stay plain: a scan mux on a first stage would give it a
# second foreign input, and chains must not end on one.
proc scan_excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_twin {master_name} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> function flavour]} {
    return ""
  }
  if {![dict exists $::scan_twins $function]} {
    return ""
  }
  return [dict get $::scan_twins $function]_$flavour
}

# Replaces every plain flip-flop that has a scan twin by that twin, under the
# same name, and ties its enable to scan_en. The twins have more pins, so the
# master cannot simply be swapped.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [scan_excluded $inst]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr replaced
  }
  return $replaced
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Follows a clock port through buffers, inverters and clock gates to the clock
# pins of the flip-flops, and returns those flip-flops.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set visited {}
  set nets [list [[$block findBTerm $port] getNet]]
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
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {![string match ICG* [$master getName]]} {
          lappend sinks $inst
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Orders flops along rows of the given height, alternating direction, so that
# each scan connection is short.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  [[lindex $flops 0] findITerm SI] connect [$input getNet]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [[lindex $flops [expr {$i - 1}]] findITerm QN]
    [[lindex $flops $i] findITerm SI] connect [$previous getNet]
  }

  # The chain end replaces the tied driver that the output had in RTL
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  $output disconnect
  set last [[lindex $flops end] findITerm QN]
  $output connect [$last getNet]
  remove_unloaded $old
}

# Removes a net that drives nothing, with the buffers and ties that drove only it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Builds every chain of the block's scan_chains table from the placed scan
# flops of its clock. A clock with several chains is cut into bands by height.
proc stitch_scan_chains {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set chains_of {}
  foreach {index clock} $::scan_chains {
    dict lappend chains_of $clock $index
  }
  set lengths {}
  dict for {clock indices} $chains_of {
    set flops {}
    foreach inst [clock_sinks $clock] {
      if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      error "no scan flop is clocked by $clock"
    }
    set flops [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $flops]
    set count [llength $indices]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    foreach index $indices {
      set part [lrange $flops 0 [expr {$size - 1}]]
      set flops [lrange $flops $size end]
      set part [serpentine $part [expr {4 * $row_height}]]
      connect_chain $index $part
      dict set lengths $index [llength $part]
    }
  }
  return $lengths
}
