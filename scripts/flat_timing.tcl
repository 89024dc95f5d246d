# ==============================================================================
# flat_timing.tcl - both levels timed flat across the partition boundary
# ==============================================================================

# One mode and one corner per session, so that no corner borrows another's
# latencies. Every view that cannot be read, and every negative slack on a
# path through a partition pin or anywhere in the chip, fails the run.
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(FLAT_SDC)
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]

source flow/lib/platform.tcl

if {$views eq ""} {
  set top_netlist       build/rtmr_top/6_final.v
  set top_spef          build/rtmr_top/6_final.spef
  set partition_netlist build/rtmr_port/6_final.v
  set partition_spef    build/rtmr_port/6_final.spef
  set ::clock_tree_built 1
} else {
  set top_netlist       $views/rtmr_top.v
  set top_spef          $views/rtmr_top.spef
  set partition_netlist $views/rtmr_port.v
  set partition_spef    $views/rtmr_port.spef
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}

set instances  {u_port0 u_port1 u_port2 u_port3}
set clock_pins {core_clk ring_clk h0_rx_clk h1_rx_clk d0_rx_clk d1_rx_clk}
set sram_views {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46}
set problems   {}

# ------------------------------------------------------------------------------
# Reading with every warning kept
# ------------------------------------------------------------------------------

# Runs a step with its output copied to a log, and counts the warnings and
# errors in it as problems of the step. Taps and fill have no timing view,
# so a netlist that keeps them links them as empty boxes, which is no fault.
proc read_step {name script} {
  set log /tmp/flat_timing_[pid]_$name.log
  log_begin $log
  set failed [catch {uplevel #0 $script} result]
  log_end
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  file delete $log
  foreach line $lines {
    if {[regexp {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found} $line]} continue
    if {[regexp {^(Warning|Error)} $line]} {
      lappend ::problems "$name: $line"
    }
  }
  if {$failed} {
    lappend ::problems "$name: $result"
  }
}

foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {![file readable $file]} {
    puts "flat timing failed: $file cannot be read"
    exit 1
  }
}

foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach sram $sram_views {
  read_liberty [macro_liberty $sram $corner]
}

read_step netlist {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design rtmr_top
}
read_step parasitics {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}

# The flat chip's constraints as handed off, with the partitions' rules
read_step constraints {
  read_sdc $sdc
}

# A case file may change the design or the constraints before they are judged
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Every net with a driver and a load must carry parasitics. Drivers of nets
# that nothing reads, such as spare cells, are left out, and so are ideal
# clock nets before the tree is built.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated "$name (not found)"
    continue
  }
  if {!$::clock_tree_built && $name in $clock_sources} continue
  set net [$pin net]
  if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  lappend problems "parasitics: [llength $unannotated] drivers without parasitics, such as [join [lrange $unannotated 0 4] {, }]"
}

if {[llength $problems]} {
  puts [join [lrange $problems 0 20] \n]
  puts "flat timing failed: [llength $problems] problems while reading the $mode views at $corner"
  exit 1
}

# ------------------------------------------------------------------------------
# Paths through the partition pins
# ------------------------------------------------------------------------------

proc boundary_pins {instance} {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[lindex [split [get_full_name $pin] /] end] ni $::clock_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_path {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

puts [format "%-8s %-6s %10s  %-40s %s" instance check "slack ps" startpoint endpoint]
set failures {}
set all_pins {}
foreach instance $instances {
  set pins [boundary_pins $instance]
  lappend all_pins {*}$pins
  foreach {check delay} {setup max hold min} {
    set path [worst_path $pins $delay]
    if {$path eq ""} {
      lappend failures "$instance $check: no constrained path"
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    set start [[[$path path] start_path] pin]
    puts [format "%-8s %-6s %10.1f  %-40s %s" $instance $check $slack \
      [get_full_name $start] [get_full_name [$path pin]]]
    if {$slack < 0} {
      lappend failures [format "%s %s %.1f ps" $instance $check $slack]
    }
  }
}

# ------------------------------------------------------------------------------
# Every path of the chip
# ------------------------------------------------------------------------------

# The worst path of the whole assembly, inside a partition, inside the top or
# across, reads differently flat than at its own level, because the clock
# arrives through the top's tree. It is judged as well.
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend failures "chip $check: no constrained path"
    continue
  }
  set slack [sta::time_sta_ui [$worst slack]]
  set start [[[$worst path] start_path] pin]
  puts [format "%-8s %-6s %10.1f  %-40s %s" chip $check $slack [get_full_name $start] [get_full_name [$worst pin]]]
  if {$slack < 0} {
    lappend failures [format "chip %s %.1f ps" $check $slack]
  }
}

report_checks -through $all_pins -path_delay max -format full_clock_expanded -digits 1
report_checks -through $all_pins -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

if {[llength $failures]} {
  puts "flat timing failed in $mode at $corner: [join $failures {, }]"
  exit 1
}
puts "flat timing passed in $mode at $corner"
