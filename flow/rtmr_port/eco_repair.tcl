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
# Repair
# ------------------------------------------------------------------------------

# Every cell of the changed database keeps its place and width, so the
# [frozen] check of the change still holds.

# The routed database holds no guides, so repair estimates its wires from a
# global route of the whole block. Only the nets that it changes are routed
# again in detail.
remove_fillers
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build/reports/eco_repair_congestion_start.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_passes 20 -skip_buffer_removal

# A start cell that repair made wider goes back to its own master, because it
# would overlap its locked neighbours. A swap of threshold voltage keeps the
# width and stays.
set db [ord::get_db]
set sized_back 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  set start_master [$db findMaster [lindex [dict get $start_cells $name] 0]]
  if {[$start_master getWidth] != [[$inst getMaster] getWidth]} {
    $inst swapMaster $start_master
    incr sized_back
  }
}
puts "start cells sized back: $sized_back"
repair_timing -setup -setup_margin 5 -max_passes 10 -sequence "vt_swap"
repair_timing -hold -hold_margin $hold_margin_ps -match_cell_footprint

# Only new cells move while they are legalised
set locked {}
foreach inst [$db_block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
global_route -end_incremental -congestion_report_file $build/reports/eco_repair_congestion.rpt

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
puts $figures [format "%-26s %d" nets_routed_again [dict size $edited]]
puts $figures [format "%-26s %d" routing_violations $routing_violations]
puts $figures [format "%-26s %d" antenna_violations $antenna_violations]
puts $figures [join [concat $before $after] \n]
close $figures
