# ==============================================================================
# ir.tcl - rtmr_top static drop estimate from the bump points
# ==============================================================================

source flow/lib/flow.tcl

# The drop is judged at the typical corner. The partitions' typical view is
# not needed, because their power is set below.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
open_stage $stage typical
read_partition_liberty slow
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each partition and SRAM draws the power listed here in mW, the top's own
# cells their estimated power. The SRAMs take the specification's figures,
# the partition the workload power of its first sign-off run. The mesh is
# fed at the bump points that the grid script wrote, at the typical supply,
# as sign-off judges the drop.
set macro_power_mw {rtmr_port 45.7 fakeram7_256x32 2.0 fakeram_256x64 3.0}

# The enable's buffer tree would switch at the default activity and put its
# largest buffers among the worst loads, though the enable is constant in
# functional mode.
set_power_activity -input_ports [get_ports scan_en] -activity 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
  }
}

# ------------------------------------------------------------------------------
# Bump points and drop
# ------------------------------------------------------------------------------

set sources {VDD {} VSS {}}
set sources_file [open $build/reports/power_sources.toml]
foreach line [split [read $sources_file] \n] {
  regexp {^sources\.(\w+) = } $line -> net_name
  if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend sources $net_name [list $x $y]
  }
}
close $sources_file

set supply [dict get $corner_supply typical]
set_mesh_rc
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set vsrc [open $build/reports/${stage}_$net_name.vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $vsrc "[join $point {, }], 0.4, $voltage"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $build/reports/${stage}_$net_name.vsrc \
    -voltage_file $build/reports/${stage}_$net_name.voltage.csv
}
