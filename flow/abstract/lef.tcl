# ==============================================================================
# lef.tcl - partition outline, pins and blockages for the top
# ==============================================================================

source flow/lib/flow.tcl

set stage    $::env(STAGE)
set abstract $::env(ABSTRACT)
file mkdir $abstract

read_db $build/$stage.odb

# Every layer that the partition uses is blocked over its whole outline, so the
# top routes over it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $abstract/$block.lef
