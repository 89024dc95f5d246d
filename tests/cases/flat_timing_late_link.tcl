# ==============================================================================
# flat_timing_late_link.tcl - a boundary path the flat timing must fail
# ==============================================================================

# 400 ps more setup uncertainty on core_clk, which no top link path can absorb
set_clock_uncertainty -setup 428.3 [get_clocks core_clk]
