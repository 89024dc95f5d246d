# ==============================================================================
# pdn.tcl - rtmr_port supply grid, M1 rails to M5 pins
# ==============================================================================
#
# The partition may drop 1.0% of its supply, 7 mV at the typical corner. At an
# estimated 5.3 uA/um2 (40 mW over the core) each rail carries 1.4 uA/um. The
# M1 and M2 rails in parallel have 28 ohm/um, and each V2 to V4 stack 46 ohm.
# With a strap pair every 5.4 um the rail drops 0.15 mV between stacks and the
# stack 0.36 mV, so a local load five times the mean still stays near 2.5 mV.
# A register file draws 2.1 mA (1.5 mW) through its eleven M4 supply bars. With
# the regular pitch alone the nearest strap pair ran 2.1 um from a west file's
# middle, and the bars dropped 15 mV (2.1%) on the routed partition. One more
# pair therefore runs over the middle of each column of files. M5 straps are
# the partition's supply pins, and M6 and M7 stay free for the top.
#
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.9

# Extra pair over the middle of the west and the east column of register files
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 2} {
  error "expected two columns of register files, found [llength $columns]"
}
set pair_width [expr {2 * 0.12 + 0.072}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -offset [expr {[lindex $columns 0] - $pair_width / 2}] \
  -pitch  [expr {[lindex $columns 1] - [lindex $columns 0]}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_32x46 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen
