# ==============================================================================
# eco.tcl - rtmr_top reassembled around the ECO'd partition
# ==============================================================================

source flow/lib/flow.tcl

set frozen    $::env(FROZEN)
set partition $::env(PARTITION)

# The layout stream takes the ECO'd partition's GDS. Its LEF and Liberty views
# come from the abstract folder that setup.tcl reads from ABSTRACT.
dict set macro_views rtmr_port gds $partition/6_final.gds

read_db $frozen/6_final.odb
set db_block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partition abstract against the frozen one
# ------------------------------------------------------------------------------

# The frozen top holds the partition's master as it was placed and routed. The
# ECO'd LEF is read into a database of its own and must match that master in
# outline and in every pin shape, or the top is not reassembled. A pin's use is
# not compared, because the frozen top's database gives the master's clock pins
# as CLOCK where the LEF gives SIGNAL.
proc master_shapes {master} {
  set lines [list "size [$master getWidth] [$master getHeight]" \
                  "origin [$master getOrigin]" "class [$master getType]" \
                  "symmetry [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]"]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lines "pin $name [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $lines]
}

set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
odb::read_lef $lef_db [macro_lef rtmr_port]
set eco_master [$lef_db findMaster rtmr_port]
if {$eco_master eq "NULL"} {
  error "[macro_lef rtmr_port] defines no rtmr_port"
}
set frozen_shapes [master_shapes [[ord::get_db] findMaster rtmr_port]]
set eco_shapes    [master_shapes $eco_master]

set differences {}
foreach line $frozen_shapes {
  if {$line ni $eco_shapes} {
    lappend differences "frozen only: $line"
  }
}
foreach line $eco_shapes {
  if {$line ni $frozen_shapes} {
    lappend differences "ECO only:    $line"
  }
}
if {[llength $differences]} {
  puts [join [lrange $differences 0 40] \n]
  error "the ECO'd partition's outline or pins differ from the frozen ones in [llength $differences] lines"
}
set pin_count [llength [lsearch -all $eco_shapes "pin *"]]
set shape_count [llength [lsearch -all $eco_shapes "shape *"]]
puts "partition abstract: outline, $pin_count pins and $shape_count pin shapes identical to the frozen master"
odb::dbDatabase_destroy $lef_db

# ------------------------------------------------------------------------------
# Timing with the ECO'd views
# ------------------------------------------------------------------------------

read_liberty_views {slow fast}
read_partition_liberty {slow fast}
set ::clock_tree_built 1
read_constraints

# The frozen top's extraction, read once per corner as in its final stage
foreach corner {slow fast} {
  read_spef -corner $corner $frozen/6_final.spef
}

proc corner_slacks {label} {
  set slacks {}
  foreach corner {slow fast} {
    puts "$label, corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
                         -group_path_count 1] 0]
      set slack [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
      lappend slacks $corner $delay $slack
      puts [format "worst %s slack at %s: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
    }
  }
  return $slacks
}

set needs_repair 0
foreach {corner delay slack} [corner_slacks "ECO'd partition views"] {
  if {$slack < 0} {
    set needs_repair 1
  }
}

# ------------------------------------------------------------------------------
# Repair, only where the new views miss
# ------------------------------------------------------------------------------

# Every start cell is locked, so only the new buffers are legalised, and the
# nets that repair touched are routed again from incremental guides.
if {$needs_repair} {
  puts "repair: the ECO'd views leave negative slack"
  set start_cells [dict create]
  foreach inst [$db_block getInsts] {
    dict set start_cells [$inst getName] 1
  }
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  }
  set start_nets [dict create]
  foreach net [$db_block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
  }

  remove_fillers
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental

  # Buffers only, so that no start cell is resized or swapped
  repair_timing -setup -setup_margin 0 -max_passes 10 -sequence buffer -skip_last_gasp
  repair_timing -hold -hold_margin 0

  set locked {}
  foreach inst [$db_block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  # Nets with a new, moved or lost pin lose their wires and are routed again
  set rerouted 0
  foreach net [$db_block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "nets routed again: $rerouted"

  detailed_route \
    -output_drc $build/reports/eco_route_drc.rpt \
    -output_maze $build/reports/eco_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  puts "routing violations: [detailed_route_num_drvs]"
  check_antennas -report_file $build/reports/eco_antennas.rpt
  if {![design_is_routed]} {
    error "some nets are left unrouted"
  }

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set_mesh_rc
  check_supplies
} else {
  puts "repair: none, every slack holds with the ECO'd views"
}

# ------------------------------------------------------------------------------
# Database and layout
# ------------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def

lappend macros rtmr_port
write_layout_manifest $build/6_final.views

# ------------------------------------------------------------------------------
# Extraction, figures and netlist
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
corner_slacks "reassembled top"
report_stage 6_final

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
