# ==============================================================================
# floorplan.tcl - rtmr_top outline, partitions, keep-out, pins and grid
# ==============================================================================

source flow/lib/flow.tcl

read_layout_views
read_lef [macro_lef rtmr_port]
read_liberty_views slow
read_partition_liberty slow
read_verilog $build/1_synth.v
link_design $block
read_constraints

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

puts "scan flops: [replace_scan_flops]"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set partitions {}
set sram_insts {}
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "rtmr_port"} {
    dict set partitions [$inst getName] $inst
  } elseif {$master_name in $srams} {
    dict set sram_insts $master_name $inst
  }
}
if {[lsort [dict keys $partitions]] ne {u_port0 u_port1 u_port2 u_port3}} {
  error "expected partitions u_port0 to u_port3, found [dict keys $partitions]"
}
if {[dict size $sram_insts] != 2} {
  error "expected one fakeram7_256x32 and one fakeram_256x64, found [dict keys $sram_insts]"
}

set partition_master [[ord::get_db] findMaster rtmr_port]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# The column is fixed in the setup, so that the die and its bumps stay put. It
# must still hold the top's own cells at the column utilization, both SRAMs
# with their halos, and the keep-out.
lassign [standard_cells] cell_count cell_area
set sram_area 0.0
dict for {name inst} $sram_insts {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area +
    ([$master getWidth] / double($dbu) + 2 * [lindex $macro_halo 0]) *
    ([$master getHeight] / double($dbu) + 2 * [lindex $macro_halo 1])}]
}
set die_height  [expr {$partition_height + 2 * $lane_margin}]
set die_width   [expr {4 * $partition_width + 2 * $channel_width + $column_width}]
set column_need [expr {($cell_area / $column_utilization + $sram_area + $keepout_width * $keepout_height) / $die_height}]

puts [format "outline: %d cells, %.1f um2 of cells, %.1f um2 of SRAMs" $cell_count $cell_area $sram_area]
puts [format "outline: column %.3f um for %.3f um needed, die %.3f x %.3f um" \
  $column_width $column_need $die_width $die_height]
if {$column_need > $column_width} {
  error [format "the column needs %.3f um at %.0f%% utilization, more than its %.3f um" \
    $column_need [expr {100 * $column_utilization}] $column_width]
}

# Rows stop short of the north and south die edges, where a followpin rail on
# the boundary would lose its vias.
initialize_floorplan -site asap7sc7p5t \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "0 $row_inset $die_width [expr {$die_height - $row_inset}]"
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Two partitions stand on each side of the column. The western pair is mirrored
# so that every inner long edge, with the top link and the ring, faces the column.
set column_west [expr {2 * $partition_width + $channel_width}]
set column_east [expr {$column_west + $column_width}]
set middle      [expr {$die_width / 2}]

set partition_places [list \
  u_port0 0.0                                        MY \
  u_port1 [expr {$partition_width + $channel_width}] MY \
  u_port2 $column_east                               R0 \
  u_port3 [expr {$column_east + $partition_width + $channel_width}] R0]

foreach {name x orientation} $partition_places {
  place_macro -macro_name $name -location "$x $lane_margin" -orientation $orientation
  [dict get $partitions $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

# The core PLL and its filter sit in the middle of the south edge. No cell, no
# signal wire and no strap may enter, so every routing layer is blocked.
set keepout_west [expr {$middle - $keepout_width / 2}]
set keepout_east [expr {$middle + $keepout_width / 2}]
set keepout_box  [list [to_dbu $keepout_west] 0 [to_dbu $keepout_east] [to_dbu $keepout_height]]

odb::dbBlockage_create $db_block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $db_block $layer {*}$keepout_box
  }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Removes the stretch of every row that overlaps the box, so that neither
# cells, taps nor the followpin rails enter it.
proc cut_rows {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $site_width : 0}]
    set east_start [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL \
        $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL \
        $east_sites $site_width
    }
  }
}

cut_rows {*}$keepout_box

# The channels stay plain, so they get no rows. Placement would otherwise pull
# the outer ports' link registers into them, next to the partition pins. The
# longest crossing, from an outer partition's inner edge to the column, is
# about 100 um of M6 and M7 and needs no repeater. The rows of the lane
# margins run on across the channels' ends, because the outer margins reach
# the grid's M5 straps only there.
foreach {west east} {u_port0 u_port1 u_port2 u_port3} {
  set west_box [[dict get $partitions $west] getBBox]
  set east_box [[dict get $partitions $east] getBBox]
  cut_rows [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}

# The grid's straps stop at each partition's halo, so the rows inside it would
# keep a rail that reaches the grid only along the row. They are removed.
set halo_height [to_dbu [lindex $macro_halo 1]]
dict for {name inst} $partitions {
  set box [$inst getBBox]
  cut_rows [$box xMin] [expr {[$box yMin] - $halo_height}] [$box xMax] [$box yMin]
  cut_rows [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo_height}]
}

# The lane margins above and below the partitions are meant for the lane
# pins' port buffers, which are placed after global placement. Soft blockages
# keep the column's logic from spreading into them.
foreach {x0 x1} [list 0 $column_west $column_east $die_width] {
  foreach {y0 y1} [list 0 $lane_margin [expr {$die_height - $lane_margin}] $die_height] {
    [odb::dbBlockage_create $db_block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]] setSoft
  }
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Both SRAMs stand back to back on the column's axis, just north of the clock
# root above the keep-out. Their pins, all on one long side, face outward to the
# logic on either side.
set west_sram [dict get $sram_insts fakeram7_256x32]
set east_sram [dict get $sram_insts fakeram_256x64]
set west_width [expr {[[$west_sram getMaster] getWidth] / double($dbu)}]
set east_width [expr {[[$east_sram getMaster] getWidth] / double($dbu)}]

# The pins run on M4 across the long side, so only the height is held to the
# track grid. The gap between the two is just their halos, so that no sliver
# of row is left between them.
set site_width [expr {[[[lindex [$db_block getRows] 0] getSite] getWidth] / double($dbu)}]
set sram_gap   [expr {2 * [lindex $macro_halo 0]}]
set sram_y [snap_up [expr {$keepout_height + $clock_root_gap}] $row_grid]
set west_x [snap_down [expr {$middle - ($west_width + $sram_gap + $east_width) / 2}] $site_width]
set east_x [snap_up [expr {$west_x + $west_width + $sram_gap}] $site_width]

place_macro -macro_name [$west_sram getName] -location "$west_x $sram_y" -orientation R0
place_macro -macro_name [$east_sram getName] -location "$east_x $sram_y" -orientation MY
$west_sram setPlacementStatus FIRM
$east_sram setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/rtmr_top/pdn.tcl

# ------------------------------------------------------------------------------
# Lane pins
# ------------------------------------------------------------------------------

# Every lane port stands on the die edge straight across from the partition pin
# that it feeds, host side north and device side south.
set lane_pins 0
foreach bterm [$db_block getBTerms] {
  if {![regexp {^p([0-3])_([hd][01]_.*)$} [$bterm getName] -> port_index pin_name]} continue
  set iterm [[dict get $partitions u_port$port_index] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$bterm getName] has no partition pin $pin_name"
  }
  set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
  set y [expr {[string index $pin_name 0] eq "h" ? $die_height : 0.0}]
  place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location "$x $y" \
    -pin_size {0.024 0.084} -force_to_die_boundary
  incr lane_pins
}
puts "lane pins: $lane_pins"

# ------------------------------------------------------------------------------
# Column pins
# ------------------------------------------------------------------------------

# core_clk comes from the PLL, so its pin sits inside the die at the keep-out's
# north side, where the clock root starts. It stands on the M5 track nearest
# the middle and 0.3 um north of the keep-out, because a pin 0.06 um from it
# left its wire too close to the keep-out's routing blockages.
set clock_track ""
foreach track [[$db_block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX] {
  if {$clock_track eq "" || abs($track - [to_dbu $middle]) < abs($clock_track - [to_dbu $middle])} {
    set clock_track $track
  }
}
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location "[expr {$clock_track / double($dbu)}] [expr {$keepout_height + 0.3}]" -pin_size {0.024 0.084}

# The column's north edge carries the western ports' sideband and scan pins on
# its west part, the ring, resets and the top's own chains in the middle, and
# the eastern ports' pins on its east part.
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 18} {
    lappend west_chains {*}$pair
  } else {
    lappend east_chains {*}$pair
  }
}
set middle_pins {ring_in* ring_clk ring_rst_n core_rst_n scan_en
  scan_in[36] scan_out[36] scan_in[37] scan_out[37] scan_in[38] scan_out[38] ring_out*}

set stretch [expr {($column_width - 4.0) / 5}]
set edge_from [expr {$column_west + 2.0}]
foreach names [list {p0_sb* p1_sb*} $west_chains $middle_pins $east_chains {p2_sb* p3_sb*}] {
  place_edge_pins $names north $edge_from [expr {$edge_from + $stretch}]
  set edge_from [expr {$edge_from + $stretch}]
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set_mesh_rc
check_macros
check_supplies

save_stage 2_floorplan
