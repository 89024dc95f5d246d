# ==============================================================================
# scan_cells.tcl - simulation models of the standard cells from Liberty
# ==============================================================================

yosys -import

source flow/lib/platform.tcl

# The functions are the same at every corner. Cells without one, such as the
# clock gate, are skipped here and come from the project's models.
foreach file [liberty_files typical] {
  read_liberty -ignore_miss_func $file
}
write_verilog -noattr $::env(CELLS)
