# ==============================================================================
# synth.tcl - hierarchical Yosys synthesis onto ASAP7
# ==============================================================================

package require json
yosys -import

set block $::env(BLOCK)
set build $::env(BUILD)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

file mkdir $build/lib $build/reports

# ------------------------------------------------------------------------------
# Liberty copies
# ------------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the slow views are unpacked beside the build.
set cell_liberty {}
foreach file [liberty_files slow $synth_flavours] {
  set copy $build/lib/[regsub {\.gz$} [file tail $file] ""]
  exec gzip -dcf $file > $copy
  lappend cell_liberty $copy
}
set seq_liberty [lsearch -inline $cell_liberty *SEQ*]

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read the design
# ------------------------------------------------------------------------------

set top $block
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [dict get [json::json2dict [read [open $design_json]]] files]
}

foreach file $cell_liberty {
  read_liberty -lib $file
}
foreach macro $macros {
  read_liberty -lib [macro_liberty $macro]
}

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $assignment
  }
}

set black_box_args {}
if {[info exists black_boxes]} {
  foreach module $black_boxes {
    lappend black_box_args --blackboxed-module $module
  }
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$black_box_args {*}$parameters {*}$rtl_files
hierarchy -check -top $top

# A black box keeps no parameters, so the netlist instantiates it plainly
if {[info exists black_boxes]} {
  foreach module $black_boxes {
    tee -q -o $build/reports/black_box_$module.txt dump t:$module
    set dump [read [open $build/reports/black_box_$module.txt]]
    foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
      if {[string match "*parameter*" $name]} continue
      setparam -unset $name t:$module
    }
  }
}

# ------------------------------------------------------------------------------
# Coarse synthesis, every module kept
# ------------------------------------------------------------------------------

synth -top $top -run :fine
keep_hierarchy
synth -top $top -run coarse:fine

# The stock full-adder map gives slow ripple chains at this clock, so adders
# are left to the Kogge-Stone carry map and ABC.
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $seq_liberty {*}$dont_use
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach file $cell_liberty {
  lappend liberty_args -liberty $file
}

# The kit flow's area script maps for delay first, then recovers area.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use \
  -constr $build/abc.constr -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf $buffer_cell A Y

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check -mapped
set liberty_stat {}
foreach file $cell_liberty {
  lappend liberty_stat -liberty $file
}
foreach macro $macros {
  lappend liberty_stat -liberty [macro_liberty $macro]
}
tee -o $build/reports/synth_stat.txt stat -top $top {*}$liberty_stat

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
