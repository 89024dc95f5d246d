# ==============================================================================
# eco_repair.tcl - setup repair of a changed partition on its routing
# ==============================================================================

source flow/lib/flow.tcl

# ------------------------------------------------------------------------------
# Changed database and its timing
# ------------------------------------------------------------------------------

read_db $build/6_change.odb
read_liberty_views {slow fast}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_change.spef
}

proc corner_slack {corner delay} {
  set worst [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  return [sta::time_sta_ui [[lindex $worst 0] slack]]
}

proc report_slack {label} {
  set lines {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lappend lines [format "%-8s %-6s %-4s wns %8.1f" $label $corner $delay [corner_slack $corner $delay]]
    }
  }
  puts [join $lines \n]
  return $lines
}

set db_block [ord::get_db_block]
set before [report_slack before]
report_checks -path_delay max -group_path_count 5 -format end

set start_cells [dict create]
foreach inst [$db_block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Copied loads on base nets
# ------------------------------------------------------------------------------

# The copied cones take their inputs from base nets, and a base driver that
# gains their loads slows the base paths through it (an OR3x1 of the cap logic
# went from 2 loads to 9). On every base net of a path with less than
# 30 ps of setup slack, or whose driver's slew is near its limit, the loads
# that the change added move behind a buffer of their own, so that the
# driver sees its base loads and one buffer input.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(FROZEN)/6_final.odb
set base_cells [dict create]
set base_rows [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set base_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set box [$inst getBBox]
  dict lappend base_rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}
set base_loads [dict create]
foreach net [[[$base_db getChip] getBlock] getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set base_loads [$net getName] $pins
}
odb::dbDatabase_destroy $base_db

proc added_loads {net} {
  if {![dict exists $::base_loads [$net getName]]} {
    return {}
  }
  set base [dict get $::base_loads [$net getName]]
  set added {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $base} {
      incr kept
    } else {
      lappend added $iterm
    }
  }
  if {!$kept} {
    return {}
  }
  return $added
}

set isolate [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max 30 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[llength [added_loads $net]]} {
      dict set isolate [$net getName] $net
    }
  }
}
set slew_limit 288.0
set unmatched 0
foreach net [$db_block getNets] {
  if {[dict exists $isolate [$net getName]] || ![llength [added_loads $net]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      incr unmatched
    } elseif {[get_property $pin slew_max] > $slew_limit} {
      dict set isolate [$net getName] $net
    }
  }
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set isolation_index 0
dict for {name net} $isolate {
  set loads [added_loads $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set inst [odb::dbInst_create $db_block $buffer_master eco_isolate_$isolation_index]
  set new_net [odb::dbNet_create $db_block eco_isolate_net_$isolation_index]
  incr isolation_index
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
if {$unmatched} {
  error "$unmatched drivers of base nets not found in the timing graph"
}
puts "base nets with their added loads behind a buffer: [dict size $isolate]"

# Cells of the base and of the change stay locked while new cells are
# legalised. A cell of the change that overlaps a base cell set back to its
# place moves too. Letting every cell of the change move spread the router's
# rip-up over most of the block, and its result broke corner spacing and
# minimum area rules that it did not report.
set restored {}
proc legalise_new_cells {} {
  set locked {}
  foreach inst [$::db_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $::base_cells $name]} {
      if {![dict exists $::start_cells $name]} continue
      set box [$inst getBBox]
      set overlap 0
      foreach other $::restored {
        lassign $other x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
          set overlap 1
        }
      }
      if {$overlap} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Base cells and the room around them
set core [[$db_block getCoreArea] xMax]
set keep_out {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
foreach blockage [$db_block getBlockages] {
  lappend keep_out [$blockage getBBox]
}

# A base cell keeps its place. One that a repair, here or in the change
# stage, made wider stays so when the wider cell still clears every other
# base cell of its row, and otherwise goes back to its own master. A swap of
# threshold voltage keeps the width. The resizer centres a resized cell, and
# the change stage legalised its resized cells, so the origin is set back too.
proc settle_base_cells {} {
  set db [ord::get_db]
  set kept 0
  set sized_back 0
  foreach inst [$::db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} continue
    lassign [dict get $::base_cells $name] start_master start_location start_orient
    set master [$inst getMaster]
    if {$start_master eq [$master getName] && $start_location eq [$inst getLocation] &&
        $start_orient eq [$inst getOrient]} continue
    lassign $start_location x y
    $inst setOrient $start_orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    lappend ::restored [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set start_width [[$db findMaster $start_master] getWidth]
    if {[$master getWidth] <= $start_width} continue
    set x_end [expr {$x + [$master getWidth]}]
    set clear [expr {$x_end <= $::core}]
    set row [[$inst getBBox] yMin]
    foreach cell [expr {[dict exists $::base_rows $row] ? [dict get $::base_rows $row] : {}}] {
      lassign $cell other_min other_max other
      if {$other ne $name && $other_min < $x_end && $other_max > $x} {
        set clear 0
        break
      }
    }
    foreach box $::keep_out {
      if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y + [$master getHeight] &&
          [$box yMax] > $y} {
        set clear 0
      }
    }
    if {$clear} {
      incr kept
    } else {
      $inst swapMaster [$db findMaster $start_master]
      incr sized_back
    }
  }
  puts "base cells kept wider: $kept, sized back: $sized_back"
}


# The routed database holds no guides, so repair estimates its wires from a
# global route of the whole block. Only the nets that it changes are routed
# again in detail.
remove_fillers
settle_base_cells
legalise_new_cells
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -congestion_report_file $build/reports/eco_repair_congestion_start.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
global_route -start_incremental


# Setup by every move, the widths settled, and threshold swaps last
repair_timing -setup -setup_margin 5 -max_passes 20 -skip_buffer_removal
settle_base_cells
repair_timing -setup -setup_margin 5 -max_passes 20 -skip_buffer_removal
settle_base_cells
repair_timing -setup -setup_margin 5 -max_passes 10 -sequence "vt_swap"
repair_timing -hold -hold_margin $hold_margin_ps -match_cell_footprint
settle_base_cells

legalise_new_cells
check_placement -verbose
global_connect

# Every net with a new, removed or moved pin loses its wires
set edited [dict create]
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] start_master start_location start_orient
    if {$start_master eq [$master getName] && $start_location eq [$inst getLocation] &&
        $start_orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set edited [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $edited] {
  set net [$db_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $edited]"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_repair_congestion.rpt

detailed_route \
  -output_drc $build/reports/eco_repair_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set routing_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/reports/eco_repair_antennas.rpt]
if {$antenna_violations} {
  repair_antennas -jumper_only
  detailed_route -drc_report_iter_step 5 -verbose 1
  set routing_violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $build/reports/eco_repair_antennas.rpt]
}
puts "routing violations: $routing_violations, antenna violations: $antenna_violations"
if {![design_is_routed]} {
  error "some nets are left unrouted"
}

# ------------------------------------------------------------------------------
# Fill and views
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database keeps the router's patches only if it is written before the
# extraction, which drops them
save_stage 6_final
write_verilog $build/6_final.v
write_def $build/6_final.def
write_layout_manifest $build/6_final.views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set after [report_slack after]
report_checks -path_delay max -group_path_count 5 -format end

set figures [open $build/reports/eco_repair_figures.txt w]
puts $figures [format "%-26s %d" base_nets_isolated [dict size $isolate]]
puts $figures [format "%-26s %d" nets_routed_again [dict size $edited]]
puts $figures [format "%-26s %d" routing_violations $routing_violations]
puts $figures [format "%-26s %d" antenna_violations $antenna_violations]
puts $figures [join [concat $before $after] \n]
close $figures
