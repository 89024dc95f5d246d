# ==============================================================================
# rtmr_port.shift.sdc - partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives every clock port at 100 MHz during shift
set lanes  {h0 h1 d0 d1}
set clocks {core_clk ring_clk}
foreach lane $lanes {
  lappend clocks ${lane}_rx_clk
}

foreach clock $clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is held high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The elastic-buffer register file has a typical view only, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

set_load 5  [get_ports {*_tx_data* *_tx_valid}]
set_load 25 [get_ports {link_up_data* link_up_valid link_dn_ready ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Tester interface by domain
# ------------------------------------------------------------------------------

# Chains 0 to 3 follow the receive lanes, 4 to 7 core_clk and 8 ring_clk
set chain_clocks {h0_rx_clk h1_rx_clk d0_rx_clk d1_rx_clk core_clk core_clk core_clk core_clk ring_clk}

foreach lane $lanes {
  set tester [at_mean_arrival ${lane}_rx_clk]
  set_input_delay {*}$tester -max 3000 [get_ports "${lane}_rx_data* ${lane}_rx_valid"]
  set_input_delay {*}$tester -min 0    [get_ports "${lane}_rx_data* ${lane}_rx_valid"]
}

set tester [at_mean_arrival core_clk]
set_input_delay  {*}$tester -max 3000 [get_ports {link_dn_data* link_dn_valid link_up_ready}]
set_input_delay  {*}$tester -min 0    [get_ports {link_dn_data* link_dn_valid link_up_ready}]
set_output_delay {*}$tester -max 3000 [get_ports {*_tx_data* *_tx_valid link_up_data* link_up_valid link_dn_ready}]
set_output_delay {*}$tester -min 0    [get_ports {*_tx_data* *_tx_valid link_up_data* link_up_valid link_dn_ready}]

set tester [at_mean_arrival ring_clk]
set_input_delay  {*}$tester -max 3000 [get_ports ring_in_*]
set_input_delay  {*}$tester -min 0    [get_ports ring_in_*]
set_output_delay {*}$tester -max 3000 [get_ports ring_out_*]
set_output_delay {*}$tester -min 0    [get_ports ring_out_*]

foreach chain {0 1 2 3 4 5 6 7 8} clock $chain_clocks {
  set tester [at_mean_arrival $clock]
  set_input_delay  {*}$tester -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$tester -min 0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0    [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Reset pins are asserted asynchronously and released through a reset synchronizer
# in each domain, so they are bounded to one core period instead of timed.
set reset_pins [get_ports {core_rst_n ring_rst_n *_rx_rst_n}]
set_max_delay 941.1 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Synchronizers are left out of the chains, so their functional paths between
# the domains remain in shift and keep the functional bound of one core period.
foreach lane $lanes {
  set_max_delay 941.1 -ignore_clock_latency -from [get_clocks ${lane}_rx_clk] -to [get_clocks core_clk]
  set_max_delay 941.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ${lane}_rx_clk]
  set_false_path -hold -from [get_clocks ${lane}_rx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ${lane}_rx_clk]
}

# The ring's four-phase request and acknowledge levels cross the same way in shift
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
