# ==============================================================================
# eco_except.tcl - frozen cells that a patch removes, from its cut points
# ==============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------------------

# Registers by name without the flip-flop type suffix, which follows the
# reset and enable style and so changes with the type
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} key
  return $key
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict lappend registers [register_key [$inst getName]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "$::env(CUTS): no register $name in $::env(DATABASE)"
  }
  set insts [dict get $::registers $name]
  if {[llength $insts] != 1} {
    error "$::env(CUTS): $name names [llength $insts] registers"
  }
  return [lindex $insts 0]
}

# ------------------------------------------------------------------------------
# Cut points
# ------------------------------------------------------------------------------

# Records of the cut file:
#   cut REGISTER          its output loads move to a new term
#   endpoint REGISTER PIN its cone is rebuilt
#   port PORT             the output port's cone is rebuilt
#   retype REGISTER       its flip-flop type, and so its name, changes
#   spares CLOCK          free spare flip-flops on that clock may be taken
set cut_nets     [dict create]
set released     [dict create]
set start_nets   {}
set retyped      {}
set spare_clocks {}

set file [open $::env(CUTS)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $fields]} continue
  lassign $fields kind name pin
  switch -- $kind {
    cut {
      foreach iterm [[register $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set cut_nets [[$iterm getNet] getName] 1
        }
      }
    }
    endpoint {
      set iterm [[register $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::env(CUTS) line $line_number: $name has no connected pin $pin"
      }
      dict set released [$iterm getId] 1
      lappend start_nets [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$::env(CUTS) line $line_number: no connected port $name"
      }
      # The port buffer stays, and its input is released instead
      set input NULL
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set input [[$iterm getInst] findITerm A]
        }
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "$::env(CUTS) line $line_number: output port $name has no port buffer"
      }
      dict set released [$input getId] 1
      lappend start_nets [$input getNet]
    }
    retype {
      lappend retyped [register $name]
    }
    spares {
      if {[$block findBTerm $name] eq "NULL"} {
        error "$::env(CUTS) line $line_number: no clock port $name"
      }
      lappend spare_clocks $name
    }
    default {
      error "$::env(CUTS) line $line_number: unknown record $kind"
    }
  }
}
close $file

# ------------------------------------------------------------------------------
# Exclusive cones of the rebuilt endpoints
# ------------------------------------------------------------------------------

# Only logic cells are swept. Registers, macros, ties, fill, taps and spare
# gates stay, as do cells held by dont_touch.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

set swept [dict create]

# A net is free once every load is a released endpoint or a swept cell. Port
# and cut nets are never free.
proc free_net {net} {
  if {[llength [$net getBTerms]] || [dict exists $::cut_nets [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $::released [$iterm getId]]} continue
    if {[dict exists $::swept [[$iterm getInst] getName]]} continue
    return 0
  }
  return 1
}

# Each swept cell puts its input nets back on the stack, so a cell is checked
# again whenever one of its loads goes, up to a fixed point
set stack $start_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {![free_net $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [dict exists $swept [$driver getName]] || ![removable $driver]} continue
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![free_net [$iterm getNet]]} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} continue
  dict set swept [$driver getName] 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
}

# ------------------------------------------------------------------------------
# Free spare flip-flops
# ------------------------------------------------------------------------------

# Clock root through the buffers and inverters of the tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A spare flip-flop is free while its data input is on its cluster's tie net
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z0-9]+_[0-9]+$} [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$data eq "NULL" || ![string match spare_*_low [$data getName]] || $clock eq "NULL"} continue
  if {[clock_root $clock] in $spare_clocks} {
    lappend spares [$inst getName]
  }
}

# ------------------------------------------------------------------------------
# Except list
# ------------------------------------------------------------------------------

# Names as the sign-off command prints them
proc printed {name} {
  return [string map {\\ {} / .} $name]
}

set groups [list \
  registers [lsort [lmap inst $retyped {printed [$inst getName]}]] \
  spares    [lsort [lmap name $spares {printed $name}]] \
  gates     [lsort [lmap name [dict keys $swept] {printed $name}]]]

set comments {
  registers {Registers whose flip-flop type the patch changes, kept in their
  # places under the new type's name}
  spares    {Free spare flip-flops on the new registers' clocks, which a new
  # register can take over under its own name}
  gates     {Logic whose every load lies in the rebuilt cones, swept by the ECO
  # stage unless a copied cone reuses its net}
}

# The sign-off check fails on a listed name that matches no change. With FINAL
# set, names that the ECO'd database still holds are dropped, so the list can
# only shrink and never names a cell outside the cut points' reach.
set source "from $::env(DATABASE) and $::env(CUTS)"
if {[info exists ::env(FINAL)]} {
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $::env(FINAL)
  set held [dict create]
  foreach inst [[[$final_db getChip] getBlock] getInsts] {
    dict set held [printed [$inst getName]] 1
  }
  set narrowed {}
  foreach {group names} $groups {
    set kept {}
    foreach name $names {
      if {[dict exists $held $name]} {
        puts "kept in $::env(FINAL): $name"
      } else {
        lappend kept $name
      }
    }
    lappend narrowed $group $kept
  }
  set groups $narrowed
  append source ",\n# less the cells that $::env(FINAL) still holds"
}

set output [open $::env(EXCEPT) w]
puts $output "# Generated by scripts/eco_except.tcl $source."
puts $output "# Cells of the base database that the patch removes or renames, for the"
puts $output "# \[frozen\] check.\n"
puts $output "\[frozen\]"
puts $output "except = \["
foreach {group names} $groups {
  if {![llength $names]} continue
  puts $output "  # [dict get $comments $group] ([llength $names])"
  foreach name $names {
    puts $output "  \"$name\","
  }
}
puts $output "\]"
close $output

puts "except: [llength [lindex $groups 1]] registers, [llength [lindex $groups 3]] spares,\
  [llength [lindex $groups 5]] gates, from [llength $start_nets] endpoints and [dict size $cut_nets] cut nets"
