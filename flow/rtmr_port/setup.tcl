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
set min_clock_layer    M4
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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One cluster beside each lane's ordered-set decoder, with flops on the lane's
# receive clock and on the core clock of its EB read, and one beside the lane
# status registers of the ring node.
set spare_flop  DFFHQNx1_ASAP7_75t_L
set spare_gates {NAND2x1 4 NOR2x1 4 INVx1 4 AOI22x1 2 OAI22x1 2 AO21x1 2 NAND3x1 2 XOR2x1 1 XNOR2x1 1}

set spare_clusters {}
foreach lane {0 1 2 3} {
  set unit "g_lane\[$lane\].u_lane"
  lappend spare_clusters lane$lane $unit/u_lane_rx/u_os_detect/ \
    [list $unit/u_lane_rx/u_os_detect/ 4 $unit/u_eb_read/ 4]
}
lappend spare_clusters ring u_ring_node/u_port_regs/ {u_ring_node/u_port_regs/ 6}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set macro_clock_pins  {fakeregfile_32x46 {wclk rclk}}

# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, so hold is repaired with margin above the 8 ps uncertainty.
set hold_margin_ps 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Stock share of each layer's tracks held back from global routing
set routing_adjustment 0.25
