# ==============================================================================
# pdn.tcl - rtmr_top supply mesh, bumps to partition straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Mesh and column grid
# ------------------------------------------------------------------------------

# The drop analysis draws each partition's current from its M5 straps at their
# mid-height, which is the die's middle row. An M6 pair and an M8 pair straddle
# that row, VDD below it and VSS above, so that both nets reach it over short
# M5 and M7 paths. An offset counts from the core edge to the centre of the
# pair's first strap.
set middle_row [expr {$die_height / 2 - $row_inset}]
set m6_offset  [expr {fmod($middle_row - $m6_spacing / 2 - $m6_width / 2, $m6_pitch)}]
set m8_offset  [expr {fmod($middle_row - $m8_spacing / 2 - $mesh_width / 2, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12        -spacing 0.072         -pitch 5.4         -offset 0.9
add_pdn_stripe -grid core -layer M6 -width $m6_width   -spacing $m6_spacing   -pitch $m6_pitch   -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width   -spacing $m7_spacing   -pitch $m7_pitch   -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing   -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and between V7 cuts, and 57 nm between
# V8 cuts, more than pdngen leaves by default. These pitches give 46, 46 and
# 74 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition's supply pins are its M5 straps. The M6 straps that cross the
# partition drop onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells rtmr_port -halo $macro_halo
add_pdn_connect -grid partitions -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells $srams -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Bumps stand on a square array centred on the die, VDD and VSS alternating like
# a chessboard, with none over the PLL keep-out. Each bump feeds the M9 straps
# of its net that run under its pad, along the pad's whole height, as a row of
# points one feed step apart. The points are written out for the power sources
# of the sign-off configuration.
set columns [expr {int($die_width / $bump_pitch)}]
set rows    [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set half_pad [expr {$bump_pad / 2}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set keepout_x0 [expr {$die_width / 2 - $keepout_width / 2 - $half_pad}]
set keepout_x1 [expr {$die_width / 2 + $keepout_width / 2 + $half_pad}]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {$x > $keepout_x0 && $x < $keepout_x1 && $y - $half_pad < $keepout_height} continue
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net_name
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $half_pad - $mesh_width / 2} continue
      for {set offset [expr {$bump_feed_step / 2 - $half_pad}]} {$offset < $half_pad} \
          {set offset [expr {$offset + $bump_feed_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu < $y0 || $point_y * $dbu > $y1} continue
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}

set sources_file [open $build/reports/power_sources.toml w]
dict for {net_name points} $sources {
  puts $sources_file "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps on $net_name: [dict get $bumps $net_name], source points: [llength $points]"
}
close $sources_file
