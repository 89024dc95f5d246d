# ==============================================================================
# floorplan.tcl - rtmr_port outline, macros, pins, rows and grid
# ==============================================================================

source flow/lib/flow.tcl

open_netlist
read_constraints

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

puts "scan flops: [replace_scan_flops]"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "0 $row_margin $die_width [expr {$die_height - $row_margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Elastic-buffer register files
# ------------------------------------------------------------------------------

# Each register file goes flush into the corner beside its lane's receive pins.
# Its pins run down one long side, which is turned toward the partition's middle.
set corners {
  h0_rx_clk {west  north MY}
  h1_rx_clk {east  north R0}
  d0_rx_clk {west  south MY}
  d1_rx_clk {east  south R0}
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set clock [[[[$inst findITerm wclk] getNet] getBTerms] getName]
  lassign [dict get $corners $clock] side end orientation
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$side eq "west" ? [$die xMin] : [$die xMax] - [[$inst getMaster] getWidth]}]
  set y [expr {$end eq "south" ? [$die yMin] : [$die yMax] - [[$inst getMaster] getHeight]}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "expected four elastic-buffer register files, found $placed"
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/rtmr_port/pdn.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Lane 0 sits at the inner (west) end of each lane edge and lane 1 at the outer
# end, with the receive pins nearest the corner that holds the lane's buffer.
set clear  8.0
set middle [expr {$die_width / 2}]
set lane_zero [list $clear [expr {$middle - 2.0}]]
set lane_one  [list [expr {$middle + 2.0}] [expr {$die_width - $clear}]]

place_edge_pins {h0_rx_clk h0_rx_rst_n h0_rx_valid h0_rx_data* h0_tx_valid h0_tx_data*} north {*}$lane_zero
place_edge_pins {h1_tx_data* h1_tx_valid h1_rx_data* h1_rx_valid h1_rx_rst_n h1_rx_clk} north {*}$lane_one
place_edge_pins {d0_rx_clk d0_rx_rst_n d0_rx_valid d0_rx_data* d0_tx_valid d0_tx_data*} south {*}$lane_zero
place_edge_pins {d1_tx_data* d1_tx_valid d1_rx_data* d1_rx_valid d1_rx_rst_n d1_rx_clk} south {*}$lane_one

# The inner edge carries the top link at its middle, with the core clock and
# reset between the two directions, the ring above and scan at both ends.
set centre [expr {$die_height / 2}]

place_edge_pins {scan_en scan_in*} west [expr {$centre - 52.0}] [expr {$centre - 34.0}]
place_edge_pins {link_dn_ready link_dn_valid link_dn_data*} west [expr {$centre - 30.0}] [expr {$centre - 2.0}]
place_edge_pins {core_clk core_rst_n} west [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins {link_up_data* link_up_valid link_up_ready} west [expr {$centre + 2.0}] [expr {$centre + 30.0}]
place_edge_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} \
  west [expr {$centre + 33.0}] [expr {$centre + 43.0}]
place_edge_pins {scan_out*} west [expr {$centre + 46.0}] [expr {$centre + 52.0}]

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

check_macros
check_supplies

save_stage 2_floorplan
