# ==============================================================================
# scan_chain_cut.tcl - scan chain 4 cut after its hundredth flop
# ==============================================================================

# Sourced by scan_netlist.tcl before the netlist is written. The scan input of
# the 101st flop of chain 4 is left unconnected, so the shift must fail.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  # A buffer that repair placed on the chain is followed to its output
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "the chain ends at net [$net getName]"
}

set net [[[ord::get_db_block] findBTerm "scan_in\[4\]"] getNet]
for {set position 1} {$position <= 101} {incr position} {
  set input [next_scan_input $net]
  set net [[[$input getInst] findITerm QN] getNet]
}
puts "case: scan input of [[$input getInst] getName] left open"
$input disconnect
