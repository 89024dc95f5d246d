# ==============================================================================
# scan_chain_short.tcl - scan chain 8 bypasses its hundredth flop
# ==============================================================================

# Sourced by scan_netlist.tcl before the netlist is written. The 101st flop of
# chain 8 takes its scan input from the 99th, so the chain is one flop short
# of the flow's count and the shift must fail on its length.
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

set net [[[ord::get_db_block] findBTerm "scan_in\[8\]"] getNet]
for {set position 1} {$position <= 101} {incr position} {
  if {$position == 100} {
    set bypass $net
  }
  set input [next_scan_input $net]
  set net [[[$input getInst] findITerm QN] getNet]
}
puts "case: scan input of [[$input getInst] getName] taken from [$bypass getName]"
$input disconnect
$input connect $bypass
