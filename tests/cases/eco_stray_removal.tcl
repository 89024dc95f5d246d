# ==============================================================================
# eco_stray_removal.tcl - ECO run that also removes an unrelated gate
# ==============================================================================

# A frozen gate of lane 2's PRBS checker, far from every cut point, goes
# missing from the ECO'd database. The [frozen] check must fail on it.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  if {[string match {g_lane\\\[2\\\].u_lane/u_prbs_check/*} [$inst getName]] &&
      ![string match BUF* [$master getName]]} {
    lappend gates [$inst getName]
  }
}
set stray [lindex [lsort $gates] 0]
puts "case: [string map {\\ {} / .} $stray] removed"
odb::dbInst_destroy [$block findInst $stray]

write_db $::env(OUTPUT)
