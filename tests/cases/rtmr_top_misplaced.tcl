# ==============================================================================
# rtmr_top_misplaced.tcl - top floorplan faults the check must catch
# ==============================================================================

set case_block [ord::get_db_block]
set case_dbu   [$case_block getDbUnitsPerMicron]

# u_port1 unmirrored, so its inner edge faces away from the column
set partition [$case_block findInst u_port1]
lassign [$partition getLocation] case_x case_y
$partition setPlacementStatus PLACED
$partition setOrient R0
$partition setLocation $case_x $case_y
$partition setPlacementStatus FIRM

# u_port3 moved 2 um east, which widens its channel to 12.368 um
set partition [$case_block findInst u_port3]
lassign [$partition getLocation] case_x case_y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$case_x + 2 * $case_dbu}] $case_y
$partition setPlacementStatus FIRM

# The keep-out's M3 routing blockage removed
foreach obstruction [$case_block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# core_clk moved 5 um north of the keep-out
place_pin -pin_name core_clk -layer M5 -location {194.832 35.0} -pin_size {0.024 0.084}

# A sideband pin moved onto the west die edge
place_pin -pin_name p0_sbh_rx -layer M4 -location {0.0 77.76} -pin_size {0.084 0.024} \
  -force_to_die_boundary

# A VDD strap left inside the keep-out
set strap [odb::dbSWire_create [$case_block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M8] \
  [expr {190 * $case_dbu}] [expr {5 * $case_dbu}] [expr {192 * $case_dbu}] [expr {25 * $case_dbu}] STRIPE
