# ==============================================================================
# check_handoff_sdc.tcl - a hand-off SDC read in plain sta
# ==============================================================================

set sdc    $::env(SDC)
set design $::env(DESIGN)
set judge  $::env(JUDGE)

source flow/lib/platform.tcl

# One functional core_clk period, which bounds every crossing in both modes
set crossing_bound 941.1
set sram_views {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46}
set problems {}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set netlists {}
foreach {level variable} {rtmr_port PORT_NETLIST rtmr_top TOP_NETLIST} {
  if {[info exists ::env($variable)]} {
    lappend netlists $::env($variable)
  } else {
    lappend netlists build/$level/6_final.v
  }
}
if {$design eq "rtmr_port"} {
  set netlists [lrange $netlists 0 0]
}
foreach file [concat $netlists [list $sdc]] {
  if {![file readable $file]} {
    puts "hand-off constraints failed: $file cannot be read"
    exit 1
  }
}

# The kit's cells carry timing groups on output pins, which only warn
suppress_msg 1212
foreach file [liberty_files slow] {
  read_liberty $file
}
foreach sram $sram_views {
  read_liberty [macro_liberty $sram slow]
}
foreach file $netlists {
  read_verilog $file
}
link_design $design
puts "checking $sdc on $design"

# ------------------------------------------------------------------------------
# Reading without the sign-off installation
# ------------------------------------------------------------------------------

# The sign-off's helper is not installed where the hand-off goes, so every
# source is refused. Reading goes on past an error, so that the rules below
# judge whatever the file does set.
rename source source_refused
proc source {args} {
  error "sources [lindex $args end], which the hand-off does not carry"
}

set log /tmp/check_handoff_sdc_[pid].log
set sta_continue_on_error 1
sta::redirect_file_begin $log
set failed [catch {read_sdc $sdc} result]
sta::redirect_file_end
set sta_continue_on_error 0
rename source {}
rename source_refused source

set file [open $log]
set lines [split [read $file] \n]
close $file
file delete $log
foreach line $lines {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems "reading: $line"
  }
}
if {$failed} {
  lappend problems "reading: $result"
}

# A case file may break the constraints before they are judged
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# ------------------------------------------------------------------------------
# Crossings between a receive clock or ring_clk and core_clk
# ------------------------------------------------------------------------------

proc port_clock {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  return ""
}

# Pins of a clock's flip-flops. The SRAMs are left out, because each of their
# ports is timed on its own clock whichever clock the macro is listed under,
# and no path crosses inside them.
proc register_pins {clock kind} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered $kind] {
    if {[get_property [$pin instance] ref_name] ni $::sram_views} {
      lappend pins $pin
    }
  }
  return $pins
}

# Data pins of the capturing clock's registers reached from the launching
# clock's flip-flops, through enabled arcs only, so that a path that the
# mode's case analysis blocks is no crossing.
proc crossing_ends {from to} {
  set launch [register_pins $from -output_pins]
  if {![llength $launch]} {
    return {}
  }
  set capture {}
  foreach pin [register_pins $to -data_pins] {
    dict set capture [get_full_name $pin] 1
  }
  set ends {}
  foreach pin [get_fanout -from $launch -endpoints_only -flat] {
    if {[dict exists $capture [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return $ends
}

# Each end needs a path bounded by a maximum delay of at most one core_clk
# period, and none of its paths from the other clock may keep a hold check.
proc judge_crossing {from to kind} {
  set label "$kind crossing [get_name $from] to [get_name $to]"
  set ends [crossing_ends $from $to]
  if {![llength $ends]} {
    lappend ::problems "$label: no crossing path found"
    return
  }
  set count [expr {[llength $ends] + 1}]

  set bounded {}
  set clocked {}
  set loose {}
  foreach end [find_timing_paths -from $from -to $ends -path_delay max -unconstrained \
                 -group_path_count $count -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {[$end is_unconstrained]} continue
    if {![$end is_path_delay]} {
      dict set clocked $name 1
    } elseif {[sta::time_sta_ui [$end data_required_time]] > $::crossing_bound} {
      dict set loose $name [format %.1f [sta::time_sta_ui [$end data_required_time]]]
    } else {
      dict set bounded $name 1
    }
  }
  set held {}
  foreach end [find_timing_paths -from $from -to $ends -path_delay min \
                 -group_path_count $count -endpoint_path_count 1] {
    if {![$end is_unconstrained]} {
      dict set held [get_full_name [$end pin]] 1
    }
  }

  set unbounded {}
  foreach end $ends {
    set name [get_full_name $end]
    if {![dict exists $bounded $name] && ![dict exists $clocked $name] && ![dict exists $loose $name]} {
      lappend unbounded $name
    }
  }
  set total [llength $ends]
  if {[dict size $clocked]} {
    lappend ::problems "$label: [dict size $clocked] of $total ends timed as synchronous paths, such as [lindex [dict keys $clocked] 0]"
  }
  if {[dict size $loose]} {
    lassign [lrange $loose 0 1] name required
    lappend ::problems "$label: [dict size $loose] of $total ends bounded above $::crossing_bound ps, such as $name ($required ps)"
  }
  if {[llength $unbounded]} {
    lappend ::problems "$label: [llength $unbounded] of $total ends unbounded, such as [lindex $unbounded 0]"
  }
  if {[dict size $held]} {
    lappend ::problems "$label: [dict size $held] of $total ends keep a hold check, such as [lindex [dict keys $held] 0]"
  }
  puts [format "%-44s %5d ends %5d bounded" $label $total [dict size $bounded]]
}

# ------------------------------------------------------------------------------
# Register file derate
# ------------------------------------------------------------------------------

# The read arc's delay in the worst path from the register file
proc read_delay {instance side} {
  # with_output_to_variable runs its body in a frame of its own, so the
  # command is put together here
  with_output_to_variable report [list report_checks -from $instance -path_delay $side \
                                    -unconstrained -format full -digits 3]
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+\S+/rdata_out\[\d+\]\s} $line -> delay]} {
      return $delay
    }
  }
  return ""
}

# The read arc's late and early delay over its delay in the graph, which
# carries no derate, or nothing if the arc is not timed
proc derate_factors {instance} {
  set clock_pin ""
  set data_pin  ""
  foreach pin [get_pins -of_objects $instance] {
    switch -exact [$pin port_name] {
      rclk           { set clock_pin $pin }
      "rdata_out[0]" { set data_pin $pin }
    }
  }
  set edge [lindex [get_timing_edges -from $clock_pin -to $data_pin] 0]
  set delays [$edge arc_delays [lindex [$edge timing_arcs] 0]]

  set factors {}
  foreach {side table_delay} [list max [tcl::mathfunc::max {*}$delays] min [tcl::mathfunc::min {*}$delays]] {
    set delay [read_delay $instance $side]
    if {$delay eq ""} {
      return {}
    }
    lappend factors [format %.3f [expr {$delay / [sta::time_sta_ui $table_delay]}]]
  }
  return $factors
}

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

# A crossing timed as a synchronous path warns of the clocks' periods at
# every search, which the problems below already say
suppress_msg 1010

if {$judge} {
  set core [port_clock core_clk]
  if {$core eq ""} {
    lappend problems "no clock on core_clk"
  } else {
    foreach port [concat [get_ports *_rx_clk] [get_ports ring_clk]] {
      set port_name [get_full_name $port]
      set clock [port_clock $port_name]
      if {$clock eq ""} {
        lappend problems "no clock on $port_name"
        continue
      }
      set kind [expr {$port_name eq "ring_clk" ? "ring" : "receive"}]
      judge_crossing $clock $core $kind
      judge_crossing $core $clock $kind
    }
  }

  set instances [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
  if {![llength $instances]} {
    lappend problems "no fakeregfile_32x46 instance found"
  }
  set seen {}
  foreach instance $instances {
    dict lappend seen [derate_factors $instance] [get_full_name $instance]
  }
  dict for {factors names} $seen {
    set count [llength $names]
    if {![llength $factors]} {
      lappend problems "register files: $count with an untimed read arc, such as [lindex $names 0]"
      continue
    }
    lassign $factors late early
    puts "register files: $count with read arc derated $late late, $early early"
    if {$late < 1.099 || $early > 0.901} {
      lappend problems "register files: $count derated $late late and $early early, not 1.10 and 0.90, such as [lindex $names 0]"
    }
  }
}

if {[llength $problems]} {
  puts [join [lrange $problems 0 40] \n]
  puts "hand-off constraints failed: [llength $problems] problems in $sdc"
  exit 1
}
puts "hand-off constraints passed: $sdc"
