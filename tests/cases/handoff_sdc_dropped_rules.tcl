# ==============================================================================
# handoff_sdc_dropped_rules.tcl - hand-off constraint faults the check must catch
# ==============================================================================

# The register files back at the 5% derate of the cells around them
set_timing_derate -cell_delay -early 0.95 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.05 [get_lib_cells */fakeregfile_32x46]

# The d1 lanes' crossings cut by clock groups instead of bounded
set_clock_groups -asynchronous -group [get_clocks *d1_rx_clk] -group [get_clocks core_clk]
