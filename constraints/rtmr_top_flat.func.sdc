# ==============================================================================
# rtmr_top_flat.func.sdc - partition rules for the flat chip, functional mode
# ==============================================================================

# Read after the top's own constraints, when both levels are timed as one
# netlist. The top sees each partition as a block, so it cannot carry these.

# ------------------------------------------------------------------------------
# Receive clocks and core_clk inside the partitions
# ------------------------------------------------------------------------------

# Elastic-buffer pointers cross as Gray codes, and lock state and ordered-set
# events as levels and toggles, through two-stage synchronizers. The bound keeps
# the skew between pointer bits under one core period, as in the partition.
foreach index {0 1 2 3} {
  foreach lane {h0 h1 d0 d1} {
    set receive [get_clocks p${index}_${lane}_rx_clk]
    set_max_delay 941.1 -ignore_clock_latency -from $receive -to [get_clocks core_clk]
    set_max_delay 941.1 -ignore_clock_latency -from [get_clocks core_clk] -to $receive
    set_false_path -hold -from $receive -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $receive
  }
}

# The ring handshake of every partition falls under the top's own bound
# between ring_clk and core_clk.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# The elastic-buffer register file has a typical view only, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]
