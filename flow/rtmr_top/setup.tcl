# ==============================================================================
# setup.tcl - rtmr_top block settings by stage
# ==============================================================================

set block       rtmr_top
set design_json designs/rtmr_top.json
set srams       {fakeram7_256x32 fakeram_256x64}

# The partition's register file is listed too, because synthesis parses the
# partition's RTL for the black box's ports and must know every cell it names.
set macros [concat $srams fakeregfile_32x46]

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The partition is a hardened block. Synthesis keeps it as a black box, and
# layout reads its abstract, one Liberty file per corner.
set black_boxes {rtmr_port}

if {[info exists ::env(ABSTRACT)]} {
  set abstract_dir $::env(ABSTRACT)
} else {
  set abstract_dir build/rtmr_port/abstract
}

set macro_views [dict create rtmr_port [dict create \
  lef     $abstract_dir/rtmr_port.lef \
  gds     build/rtmr_port/6_final.gds \
  slow    $abstract_dir/rtmr_port_SS.lib \
  typical $abstract_dir/rtmr_port_TT.lib \
  fast    $abstract_dir/rtmr_port_FF.lib]]

proc read_partition_liberty {corners} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner [macro_liberty rtmr_port $corner]
    } else {
      read_liberty [macro_liberty rtmr_port $corner]
    }
  }
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_period_ps 941.1
set synth_flavours  {LVT}
set slvt_limit      28.0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc_modes {func constraints/rtmr_top.func.sdc shift constraints/rtmr_top.shift.sdc}
set main_mode func

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Column from the first synthesis: 4,610 um2 of cells after scan replacement at
# 50% need 9,220 um2, the two SRAMs with their halos 1,174 um2 and the keep-out
# 1,200 um2. Over the die height of 155.52 um that is 74.5 um, rounded up to a
# multiple of 0.864 um. The die is then 4 x 73.44 + 2 x 10.368 + 75.168 um wide.
# Widths are multiples of 0.432 um and heights of 2.16 um, as in the partition,
# so that mirrored copies keep their pins and straps on the top's tracks.
set column_width       75.168
set channel_width      10.368
set lane_margin        4.32
set row_inset          0.54
set column_utilization 0.50
set keepout_width      40.0
set keepout_height     30.0
set clock_root_gap     6.48
set row_grid           2.16

set macro_orientations   {R0 MY}
set macro_halo           {0.54 0.54}
set tap_distance         25
set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M4
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set m6_width     0.544
set m6_pitch     5.4
set m6_spacing   0.096
set m7_width     0.288
set m7_pitch     2.7
set m7_spacing   [expr {$m7_pitch / 2 - $m7_width}]
set mesh_width   2.0
set mesh_pitch   8.64
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_spacing   0.4

set bump_pitch 25.0
set bump_pad   16.0
set bump_feed_step 2.0

# The kit gives M8 and M9 no resistance, which stops the grid checks. These are
# the extraction rules' values, in kohm/um.
proc set_mesh_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_exclude {*sync_stage1_q* *sync_stage2_q*}

# The top's own chains follow the partitions' 36 chains
set scan_chains {
  36 core_clk
  37 core_clk
  38 ring_clk
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set macro_clock_pins  {fakeram7_256x32 clk fakeram_256x64 clk}

# Hold is repaired with 15 ps, above the 8 ps uncertainty, because the
# extracted top reads hold up to 10 ps below what repair sees on estimates.
# A change inside the partition moves only the partition's own view, and the
# paths across its pins held +36 ps in flat timing, so the top's 15 ps margin
# is not what a partition change consumes. A margin of 25 ps asked for more
# than 7,500 hold buffers, mostly on scan inputs, and stopped at the buffer
# limit (RSZ-0060).
set hold_margin_ps 15

# Setup is repaired with 15 ps to spare. With the fanout limit below, repair
# at no margin left +3.5 ps at global route, and the routed top read 5.4 ps
# less on the split select nets of the event log's queues.
set setup_margin_ps 15

# Electrical repair aims below the limits. The nets from the outer partitions
# cross a neighbour on M6 and M7 for over 100 um, and routed parasitics on them
# read up to 20% more slew than the global-route estimate.
set slew_margin_pct 20
set cap_margin_pct  10

# One select net in each sideband engine reaches 74 loads from one buffer,
# and the ring entry drives u_port0's ring input across 120 um of wire, both
# over the slew limit once routed. Repair splits such nets.
set max_fanout      24
set max_wire_um     80

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Stock share of each layer's tracks held back from global routing
set routing_adjustment 0.25
