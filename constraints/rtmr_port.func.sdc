# ==============================================================================
# rtmr_port.func.sdc - partition constraints, functional mode
# ==============================================================================
#
# Port budgets
#
# The budgets hold for the worst of the four placements in the top floorplan.
# Times are in ps and count from the mean clock arrival at the registers.
#
#   PHY receive data   The top gives 340 ps at its pin. Its input buffer and
#                      the few microns to the partition edge add 25 ps, so the
#                      partition pin sees 365 ps, budgeted as 370.
#   PHY transmit data  The top keeps 380 ps at its pin. The partition's pin
#                      reaches it through 25 ps of wire and output buffer, so
#                      the outside of the partition takes 410 ps.
#   Top link           An outer partition reaches the column's link registers
#                      over its neighbour, 100 to 150 um of M6 and M7 with one
#                      repeater. Register clock to output 45 ps, the wire and
#                      repeater 75 ps, detours around the column 30 ps, setup
#                      20 ps and skew between the levels 40 ps give 210 ps.
#                      The top side gets 380 ps of the 913 ps usable period,
#                      and the partition keeps 533 ps.
#   Register ring      The hops run between neighbours and to the column, at
#                      most 150 um. Each side of a hop gets 4.5 ns in and out
#                      of the 8 ns period, which leaves the top 1 ns of wire.
#
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set lanes {h0 h1 d0 d1}

create_clock -name core_clk -period 941.1 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]

foreach lane $lanes {
  create_clock -name ${lane}_rx_clk -period 969.7 [get_ports ${lane}_rx_clk]
  set_clock_uncertainty -setup 29.1 [get_clocks ${lane}_rx_clk]
}

create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is held low in functional mode, and the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]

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
# PHY receive, one interface per lane
# ------------------------------------------------------------------------------

foreach lane $lanes {
  set receive [at_mean_arrival ${lane}_rx_clk]
  set_input_delay {*}$receive -max 370 [get_ports "${lane}_rx_data* ${lane}_rx_valid"]
  set_input_delay {*}$receive -min 0   [get_ports "${lane}_rx_data* ${lane}_rx_valid"]
}

# ------------------------------------------------------------------------------
# PHY transmit, top link and register ring
# ------------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_output_delay {*}$core -max 410 [get_ports {*_tx_data* *_tx_valid}]
set_output_delay {*}$core -min 0   [get_ports {*_tx_data* *_tx_valid}]

set_input_delay  {*}$core -max 380 [get_ports {link_dn_data* link_dn_valid link_up_ready}]
set_input_delay  {*}$core -min 0   [get_ports {link_dn_data* link_dn_valid link_up_ready}]
set_output_delay {*}$core -max 380 [get_ports {link_up_data* link_up_valid link_dn_ready}]
set_output_delay {*}$core -min 0   [get_ports {link_up_data* link_up_valid link_dn_ready}]

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chain ends are ordinary flops in functional mode, so the scan ports take
# the top link's budget on the clock of their chain.
set chain_clocks {h0_rx_clk h1_rx_clk d0_rx_clk d1_rx_clk core_clk core_clk core_clk core_clk ring_clk}

foreach chain {0 1 2 3 4 5 6 7 8} clock $chain_clocks {
  set scan [at_mean_arrival $clock]
  set_input_delay  {*}$scan -max 380 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$scan -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan -max 380 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan -min 0   [get_ports "scan_out\[$chain\]"]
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

# Elastic-buffer pointers cross as Gray codes, and lock state and ordered-set
# events as levels and toggles, through two-stage synchronizers. The bound keeps
# the skew between pointer bits under one core period.
foreach lane $lanes {
  set_max_delay 941.1 -ignore_clock_latency -from [get_clocks ${lane}_rx_clk] -to [get_clocks core_clk]
  set_max_delay 941.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ${lane}_rx_clk]
  set_false_path -hold -from [get_clocks ${lane}_rx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ${lane}_rx_clk]
}

# Ring accesses cross by a four-phase request and acknowledge handshake with the address and data
# held until the far side answers, so the held words need only the same bound.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
