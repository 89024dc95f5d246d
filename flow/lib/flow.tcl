# ==============================================================================
# flow.tcl - views, stages and constraints for OpenROAD steps
# ==============================================================================

set block $::env(BLOCK)
set build $::env(BUILD)

source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/clock.tcl
source flow/$block/setup.tcl

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

proc read_liberty_views {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [liberty_files $corner]
    foreach macro $::macros {
      lappend files [macro_liberty $macro $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_layout_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc open_netlist {{corners slow}} {
  read_layout_views
  read_liberty_views $corners
  read_verilog $::build/1_synth.v
  link_design $::block
}

proc open_stage {name {corners slow}} {
  read_db $::build/$name.odb
  read_liberty_views $corners
}

proc save_stage {name} {
  write_db $::build/$name.odb
  report_stage $name
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An SDC that names something absent only warns in OpenSTA. Every warning raised
# while the file is read is collected, and any one of them stops the stage.
proc read_constraints {{mode ""}} {
  if {$mode eq ""} {
    set mode $::main_mode
  }
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc [dict get $::sdc_modes $mode]} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading the $mode constraints: $result"
  }
  if {[llength $::sdc_warnings]} {
    error "the $mode constraints name objects that are absent:\n[join $::sdc_warnings \n]"
  }
  source $::platform_dir/setRC.tcl
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Places the named ports in the given order, evenly over one stretch (in um) of
# a die edge, each on a routing track that no supply strap covers.
proc place_edge_pins {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set upright [expr {$edge in {north south}}]
  set layer [[ord::get_db_tech] findLayer [expr {$upright ? $::pin_layer_vertical : $::pin_layer_horizontal}]]
  set width [$layer getWidth]
  set depth [expr {round(0.084 * $dbu)}]
  set clearance [expr {$width / 2 + 3 * $width}]

  set pins {}
  foreach name $names {
    set matched {}
    foreach port [get_ports $name] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      error "no port matches $name"
    }
    lappend pins {*}[lsort -dictionary $matched]
  }

  # Supply straps on the pin layer block the tracks beneath them
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$upright} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set grid [$block findTrackGrid $layer]
  set tracks [expr {$upright ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  if {[llength $free] < [llength $pins]} {
    error "$edge edge from $from to $to um has [llength $free] free tracks for [llength $pins] pins"
  }

  set step [expr {[llength $pins] > 1 ? ([llength $free] - 1) / double([llength $pins] - 1) : 0}]
  set index 0
  foreach pin $pins {
    set track [lindex $free [expr {round($index * $step)}]]
    switch $edge {
      north { set location [list $track [$die yMax]] }
      south { set location [list $track [$die yMin]] }
      west  { set location [list [$die xMin] $track] }
      east  { set location [list [$die xMax] $track] }
    }
    set size [expr {$upright ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $pin -layer [$layer getName] \
      -location [lmap value $location {expr {$value / double($dbu)}}] \
      -pin_size [lmap value $size {expr {$value / double($dbu)}}] \
      -force_to_die_boundary
    incr index
  }
  return [llength $pins]
}

# ------------------------------------------------------------------------------
# Stream-out manifest
# ------------------------------------------------------------------------------

# Lists the LEF and GDS files that the GDS writer needs beside the DEF. A macro
# without a GDS (the kit's register files and RAMs are abstracts only) is named
# as allowed to stay empty.
proc write_layout_manifest {path} {
  set file [open $path w]
  puts $file "top $::block"
  puts $file "lef $::tech_lef"
  foreach lef $::cell_lefs {
    puts $file "lef $lef"
  }
  foreach gds $::cell_gds {
    puts $file "gds $gds"
  }
  foreach macro $::macros {
    puts $file "lef [macro_lef $macro]"
    if {[info exists ::macro_views] && [dict exists $::macro_views $macro gds]} {
      puts $file "gds [dict get $::macro_views $macro gds]"
    } else {
      puts $file "empty $macro"
    }
  }
  close $file
}
