# ==============================================================================
# dump_placement.tcl - instance boxes by unit for pictures
# ==============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Die and pins
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Cells by the unit of their hierarchical name
set units $::env(UNITS)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} { continue }
  set name [string map {\\ ""} [$inst getName]]
  set unit other
  if {[$master isBlock]} {
    set unit macro
  } else {
    foreach pattern $units {
      if {[string first $pattern $name] >= 0} {
        set unit $pattern
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
