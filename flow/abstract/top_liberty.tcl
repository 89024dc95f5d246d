# ==============================================================================
# top_liberty.tcl - top timing view from both levels, one corner per session
# ==============================================================================

# A timing model does not trace paths through a macro's own checks, so a view
# written over the partitions' Liberty views would lack every lane pin. The
# partitions are therefore read as netlists with their own parasitics, as in
# flat timing.
source flow/lib/platform.tcl
source flow/abstract/view.tcl

set corner    $::env(CORNER)
set top       $::env(TOP_BUILD)
set partition $::env(PARTITION_BUILD)
set views     $::env(VIEWS)
set process   [dict get $corner_process $corner]
file mkdir $views

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach sram {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
  read_liberty [macro_liberty $sram $corner]
}

read_verilog $partition/6_final.v
read_verilog $top/6_final.v
link_design rtmr_top

read_spef $top/6_final.spef
foreach instance {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $instance $partition/6_final.spef
}

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------

set view_sdc $views/rtmr_top_view.sdc
write_view_constraints constraints/rtmr_top.func.sdc $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc

# The source latency belongs to the chip's clock tree, not to the view
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set view $views/rtmr_top_$process.lib
write_timing_model -library_name rtmr_top_$process -cell_name rtmr_top $view

restore_reset_checks $view
