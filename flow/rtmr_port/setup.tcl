# ==============================================================================
# setup.tcl - rtmr_port block settings by stage
# ==============================================================================

set block       rtmr_port
set design_json designs/rtmr_port.json
set macros      {fakeregfile_32x46}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC's delay target is the core clock, the tightest of the block. ABC picks
# the flavour of each gate, and at most 28% of the cells may be SLVT.
set synth_period_ps 941.1
set synth_flavours  {LVT SLVT}
set slvt_limit      28.0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc_modes {func constraints/rtmr_port.func.sdc shift constraints/rtmr_port.shift.sdc}
set main_mode func

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis: 4,917 um2 of cells, 345 um2 more for scan
# flops and 330 um2 of register files give 5,592 um2, which at 52% needs
# 10,754 um2. Width is a multiple of 0.432 um and height of 2.16 um, so that
# sites and the M4 to M7 tracks line up in every mirrored placement.
set die_width  73.440
set die_height 146.880

# One empty row at the north and south edges keeps the outer rails and their
# vias inside the outline. The register files still sit flush with the die.
set row_margin 0.270

set macro_orientations {R0 MY}
set macro_halo         {0.54 0.54}
set tap_distance       25
set min_routing_layer  M2
set max_routing_layer  M5
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Synchronizer stages stay out of the chains
set scan_exclude {*sync_stage1_q* *sync_stage2_q*}

# One chain per receive domain, four on core_clk, one on ring_clk
set scan_chains {
  0 h0_rx_clk
  1 h1_rx_clk
  2 d0_rx_clk
  3 d1_rx_clk
  4 core_clk
  5 core_clk
  6 core_clk
  7 core_clk
  8 ring_clk
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.62
