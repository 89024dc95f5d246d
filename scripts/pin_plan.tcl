# ==============================================================================
# pin_plan.tcl - pin and keep-out plan of both levels
# ==============================================================================

# Reads the routed database of each level and writes the pin plan document.
# Every coordinate is taken from the database, so the document follows the
# layout exactly.
set partition_db $::env(PARTITION_DB)
set top_db       $::env(TOP_DB)
set out_path     $::env(OUT)

set lines {}
proc emit {args} {
  foreach line $args {
    lappend ::lines $line
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# A pin on the die boundary faces that edge, any other lies inside
proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Names sort by bus and then by bit, so that data[10] follows data[9]
proc pin_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} { return $order }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

proc table {widths headings rows} {
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  emit $rule
  set cells {}
  foreach width $widths heading $headings {
    lappend cells [format %-${width}s $heading]
  }
  emit [string trimright [join $cells "  "]]
  emit $rule
  foreach row $rows {
    set cells {}
    foreach width $widths value $row {
      lappend cells [format %-${width}s $value]
    }
    emit [string trimright [join $cells "  "]]
  }
  emit $rule ""
}

# ------------------------------------------------------------------------------
# Signal and supply pins of one level
# ------------------------------------------------------------------------------

proc level_pins {db_path title number} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies $bterm
    } else {
      lappend signals $bterm
    }
  }

  set rows {}
  set names {}
  foreach bterm $signals {
    lappend names [$bterm getName]
  }
  foreach name [lsort -command pin_order $names] {
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} {
      error "$name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list "``$name``" $direction [pin_edge $box $die] [[$box getTechLayer] getName] $x $y]
  }

  set heading "$number. $title"
  emit $heading [string repeat = [string length $heading]] ""
  emit "The die of \`\`[$block getName]\`\` spans [um [$die xMax]] x [um [$die yMax]] um. Its\
        [llength $signals] signal pins are listed below, each at the centre of its shape."
  emit ""
  table {40 9 7 5 9 9} {Pin Direction Edge Layer x y} $rows

  # Supply pins are straps. Short shapes where the straps meet the vias
  # below are part of the pin too, and are counted without positions.
  set rows {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supplies] {
    set straps {}
    set landings 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set width  [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
        set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
        if {$length >= 10 * $::dbu} {
          dict lappend straps [list [[$box getTechLayer] getName] $width] \
            [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          incr landings
        }
      }
    }
    dict for {key centres} $straps {
      lassign $key layer width
      set centres [lsort -integer -unique $centres]
      set positions [join [lmap centre $centres {um $centre}] ", "]
      lappend rows [list [$bterm getName] $layer [um $width] [llength $centres] $positions]
    }
    lappend rows [list [$bterm getName] "via landings" "" $landings ""]
  }
  emit "The supply pins are vertical straps, listed below by layer with the x of"\
       "each strap's centre. The via landings are the short shapes at which the"\
       "straps meet the vias below them."
  emit ""
  set position_width 0
  foreach row $rows {
    set position_width [expr {max($position_width, [string length [lindex $row 4]])}]
  }
  table [list 6 12 9 6 [expr {max($position_width, 12)}]] {Pin Layer Width Shapes "x of each strap"} $rows
  return $block
}

# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

emit ".. [string repeat = 77]" \
     ".. pin_plan.rst - pins of both levels and the PLL keep-out" \
     ".. [string repeat = 77]" \
     "" \
     ".. Written by scripts/pin_plan.tcl (make pin-plan) from the routed databases." \
     ".. Rerun it after any change of the floorplan instead of editing this file." \
     "" \
     "=======================" \
     "Tenrec-RTMR Pin Plan" \
     "=======================" \
     "" \
     "The pins of the partition \`\`rtmr_port\`\` and of the top \`\`rtmr_top\`\` are" \
     "listed as placed in their routed databases. Coordinates are in um from the" \
     "lower left corner of each level's die. The partition is listed as its" \
     "unmirrored master, whose inner long edge is west. \`\`u_port0\`\` and" \
     "\`\`u_port1\`\` are placed mirrored about the vertical axis (MY). The ECO keeps" \
     "every pin of the partition, so the table serves both revisions." \
     ""

level_pins $partition_db "Partition Pins" 1
set top [level_pins $top_db "Top Pins" 2]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

set keepout ""
foreach blockage [$top getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "the top has no hard placement blockage for the PLL keep-out"
}
set kx0 [$keepout xMin]
set ky0 [$keepout yMin]
set kx1 [$keepout xMax]
set ky1 [$keepout yMax]

set routing {}
foreach obstruction [$top getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $kx0 && [$box yMin] == $ky0 && [$box xMax] == $kx1 && [$box yMax] == $ky1} {
    lappend routing [[$box getTechLayer] getName]
  }
}

# Supply shapes inside the keep-out, and the edge of the grid around it
set inside 0
set edge_rows {}
foreach net [$top getNets] {
  if {![$net isSpecial]} continue
  set stops {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        incr inside
      }
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMin] >= $ky1 && [$box yMin] < $ky1 + 2 * $::dbu} {
        dict lappend stops "$layer north" [$box yMin]
      }
      if {[$box yMin] < $ky1 && [$box xMax] <= $kx0 && [$box xMax] > $kx0 - 2 * $::dbu} {
        dict lappend stops "$layer west" [$box xMax]
      }
      if {[$box yMin] < $ky1 && [$box xMin] >= $kx1 && [$box xMin] < $kx1 + 2 * $::dbu} {
        dict lappend stops "$layer east" [$box xMin]
      }
    }
  }
  dict for {key values} $stops {
    lassign $key layer side
    set values [lsort -integer -unique $values]
    lappend edge_rows [list [$net getName] $layer $side [llength $values] [um [lindex $values 0]]]
  }
}

set core_clk [$top findBTerm core_clk]
set clock_box [lindex [[lindex [$core_clk getBPins] 0] getBoxes] 0]

emit "3. PLL Keep-Out" "===============" ""
emit "The keep-out for the core PLL and its filter is listed below."
emit ""
table {26 50} {Item Value} [list \
  [list "Box" "x [um $kx0] to [um $kx1], y [um $ky0] to [um $ky1]"] \
  [list "Placement blockage" "hard, over the whole box"] \
  [list "Routing blockages" "[join $routing {, }], over the whole box"] \
  [list "Supply shapes inside" $inside] \
  [list "\`\`core_clk\`\` pin" "[[$clock_box getTechLayer] getName] at x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]], y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]"] \
]
emit "The grid stops at the keep-out. The supply shapes that end within 2 um of" \
     "its boundary are listed below, with the coordinate of the nearest end."
emit ""
table {6 6 6 6 12} {Net Layer Side Shapes "Ends at"} [lsort $edge_rows]

set file [open $out_path w]
puts -nonewline $file [join $lines \n]
close $file
puts "pin plan written to $out_path"
