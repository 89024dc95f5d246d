# ==============================================================================
# scan_netlist.tcl - netlist of a stage's database for scan simulation
# ==============================================================================

read_db $::env(DATABASE)

# A case file may change the netlist before it is written
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

write_verilog $::env(NETLIST)

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------

set masters {}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan flip-flops: $scan_flops"

# ------------------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------------------

# Taps, fill and decaps have no signal pin and no Liberty function, so they get
# empty modules. A master with a signal pin is left to the cell models.
set stubs [open $::env(STUBS) w]
dict for {name master} $masters {
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $stubs "module $name;\nendmodule"
  }
}
close $stubs
