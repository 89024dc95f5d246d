# ==============================================================================
# lef.tcl - block outline, pins and blockages
# ==============================================================================

source flow/lib/flow.tcl

set stage    $::env(STAGE)
if {[info exists ::env(VIEWS)]} {
  set abstract $::env(VIEWS)
} else {
  set abstract $::env(ABSTRACT)
}
file mkdir $abstract

read_db $build/$stage.odb

# Every layer that the block uses is blocked over its whole outline. Over the
# partition the top then routes on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $abstract/$block.lef
