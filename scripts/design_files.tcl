# ==============================================================================
# design_files.tcl - prints the RTL files of a design description
# ==============================================================================

package require json

set design [json::json2dict [read [open [lindex $argv 0]]]]
puts [join [dict get $design files] " "]
