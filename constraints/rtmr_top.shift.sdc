# ==============================================================================
# rtmr_top.shift.sdc - retimer top, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives every clock port at 100 MHz, with the functional names kept
# so that the crossing bounds below read as in functional mode.
foreach port [get_ports "core_clk ring_clk *_rx_clk"] {
  create_clock -name [get_full_name $port] -period 10000.0 $port
}
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The two top SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds scan_en high, so every chain shifts and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain 9N+k belongs to u_portN, with k = 0 to 3 on the receive clocks, 4 to 7 on
# core_clk and 8 on ring_clk. Chains 36 and 37 are the top's core_clk chains and
# chain 38 its ring_clk chain.
set chain_clocks {}
foreach port_index {0 1 2 3} {
  foreach lane {h0 h1 d0 d1} {
    lappend chain_clocks p${port_index}_${lane}_rx_clk
  }
  lappend chain_clocks core_clk core_clk core_clk core_clk ring_clk
}
lappend chain_clocks core_clk core_clk ring_clk

set chain 0
foreach clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max 3000.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0.0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 3000.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0    [get_ports "scan_out\[$chain\]"]
  incr chain
}

# ------------------------------------------------------------------------------
# PHY receive data, per lane on its own receive clock
# ------------------------------------------------------------------------------

foreach clock [get_clocks *_rx_clk] {
  set lane [string range [get_name $clock] 0 end-7]
  set lane_inputs [get_ports "${lane}_rx_data* ${lane}_rx_valid"]
  set outside [at_mean_arrival [get_name $clock]]
  set_input_delay {*}$outside -max 3000.0 $lane_inputs
  set_input_delay {*}$outside -min 0.0    $lane_inputs
}

# ------------------------------------------------------------------------------
# PHY transmit data and sideband outputs on core_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set core_outputs [get_ports "*_tx_data* *_tx_valid p*_sbh_tx p*_sbd_tx"]
set_output_delay {*}$outside -max 3000.0 $core_outputs
set_output_delay {*}$outside -min 0.0    $core_outputs

# ------------------------------------------------------------------------------
# Register ring on ring_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports ring_in*]
set_input_delay {*}$outside -max 3000.0 $ring_inputs
set_input_delay {*}$outside -min 0.0    $ring_inputs

set ring_outputs [get_ports ring_out*]
set_output_delay {*}$outside -max 3000.0 $ring_outputs
set_output_delay {*}$outside -min 0.0    $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Sideband receive lines have no clock and enter through two-stage synchronizers.
# The functional bound of one core_clk period is kept in shift mode.
set_max_delay 941.1 -ignore_clock_latency -from [get_ports "p*_sbh_rx p*_sbd_rx"]
# Synchronizers resolve any arrival, so the sideband lines have no hold check.
set_false_path -hold -from [get_ports "p*_sbh_rx p*_sbd_rx"]

# Reset pins are asserted asynchronously and released through reset synchronizers.
# The functional bound of one core_clk period is kept in shift mode.
set_max_delay 941.1 -ignore_clock_latency -from [get_ports "core_rst_n ring_rst_n *_rx_rst_n"]
# Reset synchronizers absorb any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports "core_rst_n ring_rst_n *_rx_rst_n"]

# ------------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ------------------------------------------------------------------------------

# Chains never cross clocks, and the functional crossings of the ring entry node
# keep their bound of one core_clk period because the tester's clocks need not be
# in phase.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Synchronizers and held data leave no hold requirement between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
