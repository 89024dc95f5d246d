# ==============================================================================
# rtmr_port_misplaced.tcl - floorplan faults the floorplan check must catch
# ==============================================================================

# Lane 0's register file turned with its pins toward the west edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [[[[$inst findITerm wclk] getNet] getBTerms] getName] eq "h0_rx_clk"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# A scan chain cut after its first flop
set first [lindex [[[[ord::get_db_block] findBTerm "scan_in\[4\]"] getNet] getITerms] 0]
set second [[[$first getInst] findITerm QN] getNet]
foreach iterm [$second getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# Routing allowed onto the top's layers
set max_routing_layer M7
