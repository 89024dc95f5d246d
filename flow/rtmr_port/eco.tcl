# ==============================================================================
# eco.tcl - minimum-count SKIP ECO on the routed partition
# ==============================================================================

source flow/lib/flow.tcl

set frozen   $::env(FROZEN)
set work     $build/eco
file mkdir $work

# A later ECO starts from a database that an earlier ECO changed (BASE_ECO),
# may name other registers to cut at (CUT_PATTERN, empty for none) and may be
# held to spare cells (METAL_ONLY).
set base_eco    [expr {[info exists ::env(BASE_ECO)] && $::env(BASE_ECO)}]
set metal_only  [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY)}]
set cut_pattern {/u_eb_read/armed_q\[[0-9]+\]$}
if {[info exists ::env(CUT_PATTERN)]} {
  set cut_pattern $::env(CUT_PATTERN)
}

# ------------------------------------------------------------------------------
# Timing by corner
# ------------------------------------------------------------------------------

# Worst and total negative slack of one corner, in ps
proc corner_slack {corner delay} {
  set ends [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  set worst [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $ends]]
}

proc report_timing_summary {label} {
  set lines {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lassign [corner_slack $corner $delay] worst total failing
      lappend lines [format "%-8s %-6s %-4s wns %8.1f  tns %9.1f  failing %d" \
                       $label $corner $delay $worst $total $failing]
    }
  }
  puts [join $lines \n]
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  return $lines
}

# One session holds the constraints of one mode, so the shift mode of the
# frozen and of the changed database is read in sessions of its own
if {[info exists ::env(MODE)]} {
  set database $::env(DATABASE)
  read_db $database/6_final.odb
  read_liberty_views {slow fast}
  set ::clock_tree_built 1
  read_constraints $::env(MODE)
  foreach corner {slow fast} {
    read_spef -corner $corner $database/6_final.spef
  }
  set lines [report_timing_summary $::env(LABEL)]
  set report [open $build/reports/eco_timing_$::env(MODE)_$::env(LABEL).txt w]
  puts $report [join $lines \n]
  close $report
  exit
}

# ------------------------------------------------------------------------------
# Frozen database and its timing
# ------------------------------------------------------------------------------

read_db $frozen/6_final.odb
read_liberty_views {slow fast}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $frozen/6_final.spef
}

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set timing_before [report_timing_summary before]

# ------------------------------------------------------------------------------
# Flat netlists of both syntheses
# ------------------------------------------------------------------------------

# Yosys flattens each netlist with '/' between levels, which gives the
# database's instance names with the brackets unescaped.
proc flatten_netlist {netlist blif} {
  set script $::work/[file rootname [file tail $blif]].ys
  set file [open $script w]
  foreach liberty [glob $::build/lib/*.lib] {
    puts $file "read_liberty -lib $liberty"
  }
  foreach macro $::macros {
    puts $file "read_liberty -lib [macro_liberty $macro]"
  }
  puts $file "read_verilog $netlist"
  puts $file "hierarchy -top $::block"
  puts $file "flatten -separator /"
  puts $file "opt_clean"
  puts $file "write_blif -cname -conn -impltf $blif"
  close $file
  exec yosys -q -l $::work/[file rootname [file tail $blif]].log -s $script
}

# A later ECO compares against the base database's own netlist, because an
# earlier ECO placed cells there under names that no synthesis gives. Taps,
# fill and decaps have no Liberty view and no connection, and are left out.
set base_netlist $frozen/1_synth.v
if {$base_eco} {
  write_verilog $work/base.v
  set source [open $work/base.v]
  set logic [open $work/base_logic.v w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*\S+ \S+ \(\);$} $line]} {
      puts $logic $line
    }
  }
  close $source
  close $logic
  set base_netlist $work/base_logic.v
}
flatten_netlist $base_netlist $work/frozen.blif
flatten_netlist $build/1_synth.v $work/changed.blif

proc find_net {name} {
  global alias
  set root $name
  while {[info exists alias($root)]} {
    set root $alias($root)
  }
  if {$root ne $name} {
    set alias($name) $root
  }
  return $root
}

proc pin_direction {master pin} {
  global pin_directions
  if {![info exists pin_directions($master,$pin)]} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    set pin_directions($master,$pin) [$mterm getIoType]
  }
  return $pin_directions($master,$pin)
}

proc is_state_master {master} {
  set db_master [[ord::get_db] findMaster $master]
  return [expr {[$db_master isSequential] || [$db_master isBlock]}]
}

# Register names differ between syntheses only in the suffix that names the
# inferred flip-flop type, which follows the reset and enable style.
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} key
  return $key
}

# Reads a flat BLIF into arrays indexed by design: cell masters and pins,
# net drivers and loads, ports and state cells by register key.
proc read_flat {design path} {
  global alias cell_master cell_pins net_driver net_loads design_cells
  global design_inputs design_outputs state_cell
  array unset alias
  set raw_cells {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      ".inputs *"  { set design_inputs($design) [lrange $line 1 end] }
      ".outputs *" { set design_outputs($design) [lrange $line 1 end] }
      ".subckt *"  { set subckt [lrange $line 1 end] }
      ".cname *"   { lappend raw_cells [string range $line 7 end] $subckt }
      ".conn *" {
        set from [find_net [lindex $line 1]]
        set to [find_net [lindex $line 2]]
        if {$from ne $to} {
          set alias($to) $from
        }
      }
    }
  }
  close $file

  set design_cells($design) {}
  foreach {name subckt} $raw_cells {
    set master [lindex $subckt 0]
    set pins {}
    foreach connection [lrange $subckt 1 end] {
      set split [string first = $connection]
      set pin [string range $connection 0 [expr {$split - 1}]]
      set net [find_net [string range $connection [expr {$split + 1}] end]]
      lappend pins $pin $net
      if {[pin_direction $master $pin] eq "OUTPUT"} {
        set net_driver($design,$net) [list cell $name $pin]
      } else {
        lappend net_loads($design,$net) [list cell $name $pin]
      }
    }
    set cell_master($design,$name) $master
    set cell_pins($design,$name) $pins
    lappend design_cells($design) $name
    if {[is_state_master $master]} {
      set state_cell($design,[register_key $name]) $name
    }
  }
  foreach port $design_inputs($design) {
    set ::port_net($design,$port) [find_net $port]
    set net_driver($design,$::port_net($design,$port)) [list port $port]
  }
  foreach port $design_outputs($design) {
    set ::port_net($design,$port) [find_net $port]
    lappend net_loads($design,$::port_net($design,$port)) [list port $port]
  }
  array unset alias
}

read_flat frozen  $work/frozen.blif
read_flat changed $work/changed.blif

# ------------------------------------------------------------------------------
# Next-state comparison, register by register
# ------------------------------------------------------------------------------

# Every state cell is cut: its outputs become inputs named after the register
# and its inputs become outputs, as do the design's output ports. Yosys then
# proves each output of the changed synthesis equal to the frozen one over the
# same named inputs. An unproven output is a changed endpoint.
proc io_name {name} {
  global io_names io_keys
  if {![info exists io_names($name)]} {
    set io_names($name) io[array size io_names]
    set io_keys($io_names($name)) $name
  }
  return $io_names($name)
}

proc source_name {design net prefix} {
  global net_driver internal_names
  if {[info exists ::net_override($design,$net)]} {
    return $::net_override($design,$net)
  }
  if {![info exists net_driver($design,$net)]} {
    return [io_name "float:$design:$net"]
  }
  lassign $net_driver($design,$net) kind name pin
  if {$kind eq "port"} {
    return [io_name "port:$name"]
  }
  if {[is_state_master $::cell_master($design,$name)]} {
    return [io_name "q:[register_key $name]:$pin"]
  }
  if {![info exists internal_names($prefix,$design,$net)]} {
    set internal_names($prefix,$design,$net) $prefix[array size internal_names]
  }
  return $internal_names($prefix,$design,$net)
}

# Endpoints of a design: state inputs and output ports, each with its net
proc design_endpoints {design} {
  global cell_master cell_pins
  set endpoints {}
  foreach name $::design_cells($design) {
    set master $cell_master($design,$name)
    if {![is_state_master $master]} continue
    foreach {pin net} $cell_pins($design,$name) {
      if {[pin_direction $master $pin] ne "OUTPUT"} {
        dict set endpoints "d:[register_key $name]:$pin" $net
      }
    }
  }
  foreach port $::design_outputs($design) {
    dict set endpoints "port:$port" $::port_net($design,$port)
  }
  return $endpoints
}

proc design_sources {design} {
  global cell_master cell_pins
  set sources {}
  foreach name $::design_cells($design) {
    set master $cell_master($design,$name)
    if {![is_state_master $master]} continue
    foreach {pin net} $cell_pins($design,$name) {
      if {[pin_direction $master $pin] eq "OUTPUT"} {
        lappend sources "q:[register_key $name]:$pin"
      }
    }
  }
  foreach port $::design_inputs($design) {
    lappend sources "port:$port"
  }
  return $sources
}

# Writes the combinational cells of a design, or only the named ones
proc compare_body {design prefix outputs endpoints {cells ""}} {
  global cell_master cell_pins
  if {$cells eq ""} {
    set cells $::design_cells($design)
  }
  set body {}
  set index 0
  foreach name $cells {
    set master $cell_master($design,$name)
    if {[is_state_master $master]} continue
    set connections {}
    foreach {pin net} $cell_pins($design,$name) {
      lappend connections ".$pin\([source_name $design $net $prefix]\)"
    }
    lappend body "  $master ${prefix}c[incr index] ([join $connections {, }]);"
  }
  # Each output is mixed with one shared input, so that no output is an alias
  # of an input, a constant or a buffered net and every unproven cell names it
  foreach endpoint $outputs {
    set net [dict get $endpoints $endpoint]
    lappend body "  assign [io_name $endpoint] = [source_name $design $net $prefix] ^ [io_name mix];"
  }
  set wires [lsort -unique [lmap {key value} [array get ::internal_names $prefix,$design,*] {set value}]]
  return [list $wires $body]
}

proc write_compare_module {module inputs outputs wires body path} {
  set input_names [lmap name $inputs {io_name $name}]
  set output_names [lmap name $outputs {io_name $name}]
  set file [open $path w]
  puts $file "module $module ([join [concat $input_names $output_names] {, }]);"
  foreach name $input_names {
    puts $file "  input $name;"
  }
  foreach name $output_names {
    puts $file "  output $name;"
  }
  foreach name $wires {
    puts $file "  wire $name;"
  }
  puts $file [join $body \n]
  puts $file "endmodule"
  close $file
}

# Proves each named output of the gate design equal to the gold one, with
# both designs' endpoints given as dictionaries of nets. A gold net named in
# the override array reads a wire driven by the cells given as gold_extra.
proc prove_outputs {gold gate tag gold_endpoints gate_endpoints outputs {gold_extra ""}} {
  global io_names io_keys internal_names
  array unset io_names
  array unset io_keys
  array unset internal_names

  set sources [lsort -unique [concat [design_sources $gold] [design_sources $gate]]]
  lassign [compare_body $gold a $outputs $gold_endpoints] gold_wires gold_body
  lassign [compare_body $gate b $outputs $gate_endpoints] gate_wires gate_body
  if {$gold_extra ne ""} {
    lassign $gold_extra extra_design extra_cells extra_assigns
    set extra_lines {}
    foreach assign $extra_assigns {
      lassign $assign wire net invert
      lappend gold_wires $wire
      lappend extra_lines "  assign $wire = [expr {$invert ? "~" : ""}][source_name $extra_design $net e];"
    }
    lassign [compare_body $extra_design e {} {} $extra_cells] extra_wires extra_body
    lappend gold_wires {*}$extra_wires
    lappend gold_body {*}$extra_body {*}$extra_lines
  }

  # Undriven nets become inputs of their own, which both modules declare
  set floating [array names io_names float:*]
  foreach name $floating {
    puts "$tag: undriven net $name"
  }
  set inputs [concat $sources $floating mix]
  write_compare_module gold $inputs $outputs $gold_wires $gold_body $::work/${tag}_gold.v
  write_compare_module gate $inputs $outputs $gate_wires $gate_body $::work/${tag}_gate.v

  set script [open $::work/$tag.ys w]
  foreach liberty [glob $::build/lib/*.lib] {
    puts $script "read_liberty -ignore_miss_func $liberty"
  }
  puts $script "read_verilog $::work/${tag}_gold.v $::work/${tag}_gate.v"
  puts $script "hierarchy -check"
  puts $script "flatten"
  puts $script "equiv_make gold gate equiv"
  puts $script "hierarchy -top equiv"
  puts $script "equiv_simple"
  puts $script "equiv_status"
  close $script
  exec yosys -q -l $::work/$tag.log -s $::work/$tag.ys

  # Unproven cells are listed with the gold and gate signals they compare
  set changed {}
  set log [open $::work/$tag.log]
  while {[gets $log line] >= 0} {
    if {[regexp {Unproven \$equiv .*\\(io[0-9]+)_gold} $line -> io]} {
      lappend changed $io_keys($io)
    }
    if {[regexp {Of those cells ([0-9]+) are proven and ([0-9]+) are unproven} $line -> proven unproven]} {
      set proven_count $proven
      set unproven_count $unproven
    }
    if {[regexp {Found 0 unproven} $line]} {
      set proven_count [llength $outputs]
      set unproven_count 0
    }
  }
  close $log
  if {![info exists proven_count]} {
    error "$tag: the comparison gave no summary, see $::work/$tag.log"
  }
  if {[llength $changed] != $unproven_count} {
    error "$tag: [llength $changed] of $unproven_count unproven outputs were named, see $::work/$tag.log"
  }
  puts "$tag: compared [llength $outputs], proven equal $proven_count"
  return [lsort -unique $changed]
}

# Compares the endpoints of two flat designs and returns the changed ones,
# those only in the second design and those only in the first
proc compare_designs {gold gate tag} {
  set gold_endpoints [design_endpoints $gold]
  set gate_endpoints [design_endpoints $gate]
  set common {}
  set added {}
  foreach endpoint [dict keys $gate_endpoints] {
    if {[dict exists $gold_endpoints $endpoint]} {
      lappend common $endpoint
    } else {
      lappend added $endpoint
    }
  }
  set dropped {}
  foreach endpoint [dict keys $gold_endpoints] {
    if {![dict exists $gate_endpoints $endpoint]} {
      lappend dropped $endpoint
    }
  }
  set changed [prove_outputs $gold $gate $tag $gold_endpoints $gate_endpoints $common]
  puts "$tag: changed [llength $changed], only in $gate [llength $added], only in $gold [llength $dropped]"
  return [list $changed $added $dropped]
}

lassign [compare_designs frozen changed compare] changed_points new_endpoints dropped_endpoints
foreach endpoint $changed_points {
  puts "  changed $endpoint"
}
foreach endpoint $dropped_endpoints {
  puts "  dropped $endpoint"
}
# The base database of a later ECO also holds the scan pins of its flip-flops,
# its spare flip-flops and its stitched scan outputs, which no synthesis has.
# Registers that only the scan chain reads, directly or through other such
# registers, are kept there by the chain, while the flattened synthesis sweeps
# them.
proc scan_only_registers {registers} {
  set group [dict create]
  foreach register $registers {
    if {[info exists ::state_cell(frozen,$register)]} {
      dict set group $::state_cell(frozen,$register) $register
    }
  }
  set result {}
  dict for {name register} $group {
    set seen [dict create]
    set stack {}
    foreach {pin net} $::cell_pins(frozen,$name) {
      if {[pin_direction $::cell_master(frozen,$name) $pin] eq "OUTPUT"} {
        lappend stack $net
      }
    }
    set only 1
    while {$only && [llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      if {![info exists ::net_loads(frozen,$net)]} continue
      foreach load $::net_loads(frozen,$net) {
        lassign $load kind load_name pin
        if {$kind ne "cell"} {
          set only 0
          break
        }
        if {$pin eq "SI" || [dict exists $group $load_name]} continue
        if {[is_state_master $::cell_master(frozen,$load_name)]} {
          set only 0
          break
        }
        foreach {out_pin out_net} $::cell_pins(frozen,$load_name) {
          if {[pin_direction $::cell_master(frozen,$load_name) $out_pin] eq "OUTPUT"} {
            lappend stack $out_net
          }
        }
      }
    }
    if {$only} {
      lappend result $register
    }
  }
  return $result
}

if {$base_eco} {
  set dropped_registers {}
  foreach endpoint $dropped_endpoints {
    if {[regexp {^d:(.*):(D|CLK)$} $endpoint -> register]} {
      lappend dropped_registers $register
    }
  }
  set scan_only [scan_only_registers [lsort -unique $dropped_registers]]
  puts "base registers that only the scan chain reads: [llength $scan_only]"
  set kept {}
  foreach endpoint $dropped_endpoints {
    if {[regexp {^d:(spare_[^:]*:.*|.*:(SI|SE))$} $endpoint]} continue
    if {[regexp {^d:(.*):[A-Z]+$} $endpoint -> register] && $register in $scan_only} continue
    lappend kept $endpoint
  }
  foreach endpoint $kept {
    puts "  dropped and read $endpoint"
  }
  set dropped_endpoints $kept
  set changed_points [lsearch -all -inline -not -glob $changed_points port:scan_out*]
}
if {[llength $dropped_endpoints]} {
  error "the changed synthesis drops endpoints of the frozen one"
}

# ------------------------------------------------------------------------------
# Database objects by register and port
# ------------------------------------------------------------------------------

# Fill is removed and placed again, so it is no start cell
set start_cells [dict create]
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} continue
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {[$master isSequential] || [$master isBlock]} {
    set db_state([register_key [$inst getName]]) $inst
  }
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set edited_nets [dict create]
set net_index 0
proc new_net {} {
  while {[[ord::get_db_block] findNet eco_net_$::net_index] ne "NULL"} {
    incr ::net_index
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_net_$::net_index]
  dict set ::edited_nets [$net getName] 1
  return $net
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::edited_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::edited_nets [$net getName] 1
  return $old
}

# Input ports pass through the port buffers that the frozen flow inserted
proc port_source_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "the database has no port $port"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc state_instance {register} {
  if {[info exists ::db_state($register)]} {
    return $::db_state($register)
  }
  if {[info exists ::new_state($register)]} {
    return $::new_state($register)
  }
  error "register $register is not in the database"
}

proc source_net {source} {
  if {[regexp {^port:(.*)$} $source -> port]} {
    return [port_source_net $port]
  }
  regexp {^q:(.*):([^:]+)$} $source -> register pin
  set iterm [[state_instance $register] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    connect_pin $iterm [new_net]
  }
  return [$iterm getNet]
}

# Output ports are driven through port buffers, whose input is the sink
proc sink_iterm {endpoint} {
  if {[regexp {^port:(.*)$} $endpoint -> port]} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [$buffer findITerm A]
        }
      }
    }
    error "output port $port has no port buffer to reconnect"
  }
  regexp {^d:(.*):([^:]+)$} $endpoint -> register pin
  set iterm [[state_instance $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "register $register has no pin $pin in the database"
  }
  return $iterm
}

# Clock root of a database net, through clock buffers
proc database_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "cell:[register_key [$driver getName]]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc synthesis_clock_root {net} {
  while {1} {
    lassign $::net_driver(changed,$net) kind name pin
    if {$kind eq "port"} {
      return $name
    }
    if {![string match BUF* $::cell_master(changed,$name)]} {
      return "cell:[register_key $name]"
    }
    set net [dict get $::cell_pins(changed,$name) A]
  }
}

proc function_of {master} {
  regexp {^(.*?)x[0-9]} $master -> function
  return $function
}

# ------------------------------------------------------------------------------
# Database netlist against the changed synthesis
# ------------------------------------------------------------------------------

# The comparison covers every endpoint that both netlists share. Scan-out ports
# are tied low in synthesis and end the chains after it, so they are left out.
proc check_database_netlist {netlist tag} {
  set source [open $netlist]
  set logic [open $::work/${tag}_logic.v w]
  while {[gets $source line] >= 0} {
    # Taps, fill and decaps have no Liberty view and no connection
    if {![regexp {^\s*\S+ \S+ \(\);$} $line]} {
      puts $logic $line
    }
  }
  close $source
  close $logic
  flatten_netlist $::work/${tag}_logic.v $::work/$tag.blif
  read_flat $tag $::work/$tag.blif
  lassign [compare_designs $tag changed ${tag}_compare] differing
  set differing [lsearch -all -inline -not $differing port:scan_out*]
  foreach endpoint $differing {
    puts "  differs $endpoint"
  }
  if {[llength $differing]} {
    error "the $tag netlist differs from the changed synthesis at [llength $differing] endpoints"
  }
}

# ------------------------------------------------------------------------------
# Cones to copy
# ------------------------------------------------------------------------------

# Frozen cells by function and input nets, with buffers seen through
proc through_buffers {design net} {
  while {[info exists ::net_driver($design,$net)]} {
    lassign $::net_driver($design,$net) kind name pin
    if {$kind ne "cell" || ![string match BUF* $::cell_master($design,$name)]} break
    set net [dict get $::cell_pins($design,$name) A]
  }
  return $net
}

proc cell_signature {design name nets} {
  set master $::cell_master($design,$name)
  set inputs {}
  foreach {pin net} $::cell_pins($design,$name) {
    if {[pin_direction $master $pin] ne "OUTPUT"} {
      lappend inputs $pin=[dict get $nets $pin]
    }
  }
  return "[function_of $master] [lsort $inputs]"
}

foreach name $design_cells(frozen) {
  set master $cell_master(frozen,$name)
  if {[is_state_master $master] || [string match BUF* $master]} continue
  set nets {}
  foreach {pin net} $cell_pins(frozen,$name) {
    dict set nets $pin [through_buffers frozen $net]
  }
  set signature [cell_signature frozen $name $nets]
  foreach {pin net} $cell_pins(frozen,$name) {
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      set frozen_cell_output($signature|$pin) $net
    }
  }
}

# A net of the changed synthesis matches a frozen net where the same cells
# compute it from the same registers and ports. The match is built from the
# registers forward, so it implies equal function.
proc match_net {net} {
  global matched
  set net [through_buffers changed $net]
  if {[info exists matched($net)]} {
    return $matched($net)
  }
  set matched($net) ""
  if {![info exists ::net_driver(changed,$net)]} {
    return ""
  }
  lassign $::net_driver(changed,$net) kind name pin
  if {$kind eq "port"} {
    if {[info exists ::port_net(frozen,$name)]} {
      set matched($net) [through_buffers frozen $::port_net(frozen,$name)]
    }
    return $matched($net)
  }
  set master $::cell_master(changed,$name)
  if {[is_state_master $master]} {
    set register [register_key $name]
    if {[info exists ::state_cell(frozen,$register)]} {
      set matched($net) [dict get $::cell_pins(frozen,$::state_cell(frozen,$register)) $pin]
    }
    return $matched($net)
  }
  set nets {}
  foreach {input_pin input_net} $::cell_pins(changed,$name) {
    if {[pin_direction $master $input_pin] eq "OUTPUT"} continue
    set frozen_net [match_net $input_net]
    if {$frozen_net eq ""} {
      return ""
    }
    dict set nets $input_pin [through_buffers frozen $frozen_net]
  }
  set key "[cell_signature changed $name $nets]|$pin"
  if {[info exists ::frozen_cell_output($key)] && ![dict exists $::affected $::frozen_cell_output($key)]} {
    set matched($net) $::frozen_cell_output($key)
  }
  return $matched($net)
}

# Source of a net of the base synthesis or of the database, through buffers:
# a port, a register or a combinational cell, by name
proc synthesis_source {net} {
  set net [through_buffers frozen $net]
  if {![info exists ::net_driver(frozen,$net)]} {
    return ""
  }
  lassign $::net_driver(frozen,$net) kind name pin
  if {$kind eq "port"} {
    return port:$name
  }
  if {[is_state_master $::cell_master(frozen,$name)]} {
    return q:[register_key $name]
  }
  return cell:$name
}

proc database_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return q:[register_key [$inst getName]]
    }
    set key [$master getName],[[$driver getMTerm] getName]
    if {![info exists ::cell_function($key)] || $::cell_function($key) ne "A"} {
      return cell:[string map {\\ {}} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Database net of a frozen net, found through its driver's instance name. An
# earlier ECO copied cells under names of its own, so a base synthesis name
# can name another cell in its database. There a cell is taken only with the
# same function and, at every input, the same source.
proc frozen_database_net {net} {
  lassign $::net_driver(frozen,$net) kind name pin
  if {$kind eq "port"} {
    return [port_source_net $name]
  }
  if {[is_state_master $::cell_master(frozen,$name)]} {
    return [source_net q:[register_key $name]:$pin]
  }
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {$::base_eco} {
    set master $::cell_master(frozen,$name)
    if {[function_of [[$inst getMaster] getName]] ne [function_of $master]} {
      return NULL
    }
    foreach {input_pin input_net} $::cell_pins(frozen,$name) {
      if {[pin_direction $master $input_pin] eq "OUTPUT"} continue
      set input_iterm [$inst findITerm $input_pin]
      if {$input_iterm eq "NULL" || [$input_iterm getNet] eq "NULL"} {
        return NULL
      }
      set source [synthesis_source $input_net]
      if {$source eq "" || $source ne [database_source [$input_iterm getNet]]} {
        return NULL
      }
    }
  }
  return [$iterm getNet]
}

# Cell functions from the Liberty views, as Tcl expressions on wide words
set function_files [glob $build/lib/*.lib]
foreach liberty $function_files {
  set file [open $liberty]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell \(([^)]+)\)} $line -> cell]} continue
    if {[regexp {^\s*pin \(([^)]+)\)} $line -> pin]} continue
    if {[regexp {^\s*function : "([^"]*)"} $line -> function]} {
      set cell_function($cell,$pin) $function
    }
  }
  close $file
}

set word_bits 2048
set word_mask [expr {(1 << $word_bits) - 1}]
proc function_command {master pin} {
  global cell_function
  set command evaluate_${master}_$pin
  if {[info commands $command] ne ""} {
    return $command
  }
  if {![info exists cell_function($master,$pin)]} {
    error "no Liberty function for $master/$pin"
  }
  set function $cell_function($master,$pin)
  set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set body [string map {! ~ * & + |} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
  if {$body eq "1"} {
    set body $::word_mask
  }
  proc $command $arguments "expr {($body) & $::word_mask}"
  return $command
}

# Values of random patterns, common to both syntheses by source name
proc source_value {name} {
  global source_values
  if {![info exists source_values($name)]} {
    set value 0
    for {set bit 0} {$bit < $::word_bits} {incr bit 32} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    set source_values($name) $value
  }
  return $source_values($name)
}

proc net_value {design net} {
  global net_values
  if {[info exists net_values($design,$net)]} {
    return $net_values($design,$net)
  }
  if {![info exists ::net_driver($design,$net)]} {
    return [set net_values($design,$net) [source_value float:$design:$net]]
  }
  lassign $::net_driver($design,$net) kind name pin
  if {$kind eq "port"} {
    return [set net_values($design,$net) [source_value port:$name]]
  }
  set master $::cell_master($design,$name)
  if {[is_state_master $master]} {
    return [set net_values($design,$net) [source_value q:[register_key $name]:$pin]]
  }
  set command [function_command $master $pin]
  set arguments {}
  foreach argument [info args $command] {
    lappend arguments [net_value $design [dict get $::cell_pins($design,$name) $argument]]
  }
  return [set net_values($design,$net) [$command {*}$arguments]]
}

interp recursionlimit {} 20000
expr {srand(1)}

# ------------------------------------------------------------------------------
# Cut at the loads of the armed registers
# ------------------------------------------------------------------------------

# The changed RTL reads the registers of cut_pattern only through a new term.
# Their frozen loads keep their cells and move to a net of the changed
# synthesis that carries the term, so the frozen cones behind them stay in
# place.

proc state_output {design register} {
  set name $::state_cell($design,$register)
  set outputs {}
  foreach {pin net} $::cell_pins($design,$name) {
    if {[pin_direction $::cell_master($design,$name) $pin] eq "OUTPUT"} {
      lappend outputs $pin $net
    }
  }
  if {[llength $outputs] != 2} {
    error "register $register has [expr {[llength $outputs] / 2}] outputs in the $design synthesis"
  }
  return $outputs
}

# Combinational nets reached from the given nets, each with its depth
proc forward_nets {design start {depth_limit 1000}} {
  set seen [dict create]
  set front $start
  for {set depth 1} {$depth <= $depth_limit && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {![info exists ::net_loads($design,$net)]} continue
      foreach load $::net_loads($design,$net) {
        lassign $load kind name pin
        if {$kind ne "cell" || [is_state_master $::cell_master($design,$name)]} continue
        foreach {out_pin out_net} $::cell_pins($design,$name) {
          if {[pin_direction $::cell_master($design,$name) $out_pin] ne "OUTPUT"} continue
          if {[dict exists $seen $out_net]} continue
          dict set seen $out_net $depth
          lappend next $out_net
        }
      }
    }
    set front $next
  }
  return $seen
}

set cut_groups [dict create]
foreach key [lsort [array names state_cell frozen,*]] {
  set register [string range $key 7 end]
  if {$cut_pattern ne "" && [regexp $cut_pattern $register] && [info exists state_cell(changed,$register)]} {
    dict lappend cut_groups [file dirname $register] $register
  }
}
if {$cut_pattern ne "" && ![dict size $cut_groups]} {
  error "no register of both syntheses matches $cut_pattern"
}

# Frozen nets behind the cut registers change function once their loads move
set affected [dict create]
foreach register [concat {*}[dict values $cut_groups]] {
  set frozen_output [lindex [state_output frozen $register] 1]
  dict set cut_frozen_net $register $frozen_output
  dict set cut_reach $register [forward_nets frozen [list $frozen_output]]
  set affected [dict merge $affected [dict get $cut_reach $register]]
}

# Frozen values with the cut registers' outputs replaced
proc substituted_value {net} {
  global substitute substituted
  if {[dict exists $substitute $net]} {
    return [dict get $substitute $net]
  }
  if {![dict exists $::affected $net]} {
    return [net_value frozen $net]
  }
  if {[info exists substituted($net)]} {
    return $substituted($net)
  }
  lassign $::net_driver(frozen,$net) kind name pin
  set command [function_command $::cell_master(frozen,$name) $pin]
  set arguments {}
  foreach argument [info args $command] {
    lappend arguments [substituted_value [dict get $::cell_pins(frozen,$name) $argument]]
  }
  return [set substituted($net) [$command {*}$arguments]]
}

proc substitution_holds {choice endpoints} {
  global substitute substituted
  array unset substituted
  set substitute [dict create]
  dict for {register candidate} $choice {
    lassign $candidate net invert
    set value [net_value changed $net]
    if {$invert} {
      set value [expr {~$value & $::word_mask}]
    }
    dict set substitute [dict get $::cut_frozen_net $register] $value
  }
  foreach endpoint $endpoints {
    set frozen_value [substituted_value [dict get $::frozen_endpoints $endpoint]]
    if {$frozen_value != [net_value changed [dict get $::changed_state_endpoints $endpoint]]} {
      return 0
    }
  }
  return 1
}

proc reads_other_source {design net own} {
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists ::net_driver($design,$net)]} {
      return 1
    }
    lassign $::net_driver($design,$net) kind name pin
    if {$kind ne "cell" || [is_state_master $::cell_master($design,$name)]} {
      if {$net ni $own} {
        return 1
      }
      continue
    }
    foreach {input_pin input_net} $::cell_pins($design,$name) {
      if {[pin_direction $::cell_master($design,$name) $input_pin] ne "OUTPUT"} {
        lappend stack $input_net
      }
    }
  }
  return 0
}

# Every choice of one candidate per register, tried in order until one holds
proc find_choice {registers candidates endpoints {choice {}}} {
  if {![llength $registers]} {
    if {[substitution_holds $choice $endpoints]} {
      return $choice
    }
    return ""
  }
  set register [lindex $registers 0]
  foreach candidate [dict get $candidates $register] {
    set found [find_choice [lrange $registers 1 end] $candidates $endpoints \
                 [dict merge $choice [dict create $register $candidate]]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set frozen_endpoints [design_endpoints frozen]
set changed_state_endpoints [design_endpoints changed]
set cut_choice [dict create]
set cut_endpoints {}
dict for {group registers} $cut_groups {
  # Shared endpoints behind the group, each with the registers it reads
  set group_endpoints {}
  set reads [dict create]
  dict for {endpoint net} $frozen_endpoints {
    if {![dict exists $changed_state_endpoints $endpoint]} continue
    set read {}
    foreach register $registers {
      if {[dict exists [dict get $cut_reach $register] $net]} {
        lappend read $register
      }
    }
    if {[llength $read]} {
      lappend group_endpoints $endpoint
      dict set reads $endpoint $read
    }
  }

  # Nets within four gates of the changed register are tried in either
  # polarity, nearest first, and an inverted one costs an inverter. Endpoints
  # that read one register alone sort its candidates out before the joint test.
  set candidates [dict create]
  set group_outputs [lmap register $registers {lindex [state_output changed $register] 1}]
  foreach register $registers {
    set changed_output [lindex [state_output changed $register] 1]
    set list {}
    dict for {net depth} [forward_nets changed [list $changed_output] 4] {
      # A net that reads only the group's registers is a copy of them and no
      # new term, even where the random patterns cannot tell them apart
      if {![reads_other_source changed $net $group_outputs]} continue
      lappend list [list $net 0 $depth] [list $net 1 $depth]
    }
    set list [lsort -integer -index 2 [lsort -integer -index 1 $list]]
    set own {}
    foreach endpoint $group_endpoints {
      if {[dict get $reads $endpoint] eq [list $register]} {
        lappend own $endpoint
      }
    }
    set kept {}
    foreach candidate $list {
      if {[substitution_holds [dict create $register $candidate] $own]} {
        lappend kept [lrange $candidate 0 1]
      }
    }
    puts "cut $register: [llength $list] candidates, [llength $kept] hold at [llength $own] own endpoints"
    dict set candidates $register $kept
  }
  set choice [find_choice $registers $candidates $group_endpoints]
  if {$choice eq ""} {
    error "no net of the changed synthesis replaces the registers of $group at their loads"
  }
  dict for {register candidate} $choice {
    puts "cut $register: loads move to [lindex $candidate 0][expr {[lindex $candidate 1] ? " through an inverter" : ""}]"
  }
  set cut_choice [dict merge $cut_choice $choice]
  lappend cut_endpoints {*}$group_endpoints
}

# The proof repeats the comparison with the frozen loads on the chosen nets
set cut_nets_changed [lsort -unique [lmap {register candidate} $cut_choice {lindex $candidate 0}]]
proc back_cone {design nets} {
  set cells [dict create]
  set stack $nets
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists ::net_driver($design,$net)]} continue
    lassign $::net_driver($design,$net) kind name pin
    if {$kind ne "cell" || [is_state_master $::cell_master($design,$name)]} continue
    if {[dict exists $cells $name]} continue
    dict set cells $name 1
    foreach {input_pin input_net} $::cell_pins($design,$name) {
      if {[pin_direction $::cell_master($design,$name) $input_pin] ne "OUTPUT"} {
        lappend stack $input_net
      }
    }
  }
  return [dict keys $cells]
}

set assigns {}
set index 0
dict for {register candidate} $cut_choice {
  lassign $candidate net invert
  set wire cut[incr index]
  set net_override(frozen,[dict get $cut_frozen_net $register]) $wire
  lappend assigns [list $wire $net $invert]
}
set outputs [lsort -unique [concat $changed_points $cut_endpoints]]
set remaining [prove_outputs frozen changed cut_compare $frozen_endpoints $changed_state_endpoints $outputs \
                 [list changed [back_cone changed $cut_nets_changed] $assigns]]
array unset net_override
puts "cut_compare: [llength $changed_points] changed before the cut, [llength $remaining] after"
foreach endpoint $remaining {
  puts "  still changed $endpoint"
}

set eco_endpoints {}
foreach endpoint [concat $remaining $new_endpoints] {
  # Clock pins of new registers join an existing tree leaf below
  if {[regexp {^d:(.*):CLK$} $endpoint]} continue
  lappend eco_endpoints $endpoint
}

foreach name $design_cells(frozen) {
  set master $cell_master(frozen,$name)
  if {[is_state_master $master]} continue
  foreach {pin net} $cell_pins(frozen,$name) {
    if {[pin_direction $master $pin] eq "OUTPUT" && ![dict exists $affected $net]} {
      set value [net_value frozen $net]
      if {$value != 0 && $value != $word_mask} {
        lappend frozen_by_value($value) $net
      }
    }
  }
}

# A net whose random patterns equal those of a frozen net is a candidate,
# taken only where the frozen net is in the database and only once proved.
proc candidate_net {net} {
  set value [net_value changed $net]
  if {![info exists ::frozen_by_value($value)]} {
    return NULL
  }
  foreach frozen_net $::frozen_by_value($value) {
    if {[frozen_database_net $frozen_net] ne "NULL"} {
      return $frozen_net
    }
  }
  return ""
}

# Combinational cells behind every changed endpoint, up to registers, ports
# and matched frozen nets. The survey passes through the candidates and
# collects them; the cut stops at those proved equal.
proc collect_cone {mode} {
  global net_driver cell_master cell_pins
  set ::cone_cells {}
  set ::reused_nets [dict create]
  set ::candidate_pairs [dict create]
  set visited [dict create]
  set stack [lmap endpoint $::eco_endpoints {dict get $::changed_state_endpoints $endpoint}]
  lappend stack {*}$::cut_nets_changed
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    if {![info exists net_driver(changed,$net)]} {
      error "net $net of the changed synthesis has no driver"
    }
    lassign $net_driver(changed,$net) kind name pin
    if {$kind ne "cell" || [is_state_master $cell_master(changed,$name)]} continue
    set frozen_net [match_net $net]
    if {$frozen_net ne ""} {
      set database [frozen_database_net $frozen_net]
      if {$database ne "NULL"} {
        dict set ::reused_nets $net $database
        continue
      }
    }
    if {$mode eq "cut" && [dict exists $::proven_pairs $net]} {
      dict set ::reused_nets $net [frozen_database_net [dict get $::proven_pairs $net]]
      continue
    }
    if {$mode eq "survey"} {
      set frozen_net [candidate_net $net]
      if {$frozen_net ne ""} {
        dict set ::candidate_pairs $net $frozen_net
      }
    }
    lappend ::cone_cells $name
    foreach {input_pin input_net} $cell_pins(changed,$name) {
      if {[pin_direction $cell_master(changed,$name) $input_pin] ne "OUTPUT"} {
        lappend stack $input_net
      }
    }
  }
  set ::cone_cells [lsort -unique $::cone_cells]
}

collect_cone survey
puts "full cones: [llength $cone_cells] cells, candidate frozen nets: [dict size $candidate_pairs]"

set gold_points [dict create]
set gate_points [dict create]
set pair_names {}
set pair_index 0
dict for {net frozen_net} $candidate_pairs {
  set name "pair:[incr pair_index]"
  dict set gold_points $name $frozen_net
  dict set gate_points $name $net
  dict set pair_of $name $net
  lappend pair_names $name
}
set proven_pairs [dict create]
if {[llength $pair_names]} {
  set failed [prove_outputs frozen changed candidates $gold_points $gate_points $pair_names]
  foreach name $pair_names {
    if {$name ni $failed} {
      set net [dict get $pair_of $name]
      dict set proven_pairs $net [dict get $candidate_pairs $net]
    }
  }
}
collect_cone cut
puts "frozen nets reused: [dict size $reused_nets], proved candidates: [dict size $proven_pairs]"

set new_registers {}
foreach key [array names state_cell changed,*] {
  set register [string range $key 8 end]
  if {![info exists state_cell(frozen,$register)]} {
    lappend new_registers $state_cell($key)
  }
}
puts "cone cells to copy: [llength $cone_cells], new registers: [llength $new_registers]"

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

# A changed register whose flip-flop type changed takes the new name
set renamed 0
foreach key [array names state_cell changed,*] {
  set register [string range $key 8 end]
  if {![info exists db_state($register)]} continue
  set name [database_name $state_cell($key)]
  set inst $db_state($register)
  if {[$inst getName] ne $name} {
    puts "rename [$inst getName] to $name"
    $inst rename $name
    incr renamed
  }
}

# ------------------------------------------------------------------------------
# Fill and incremental routing
# ------------------------------------------------------------------------------

# A metal-only change leaves every cell of the base, fill included, in place
if {!$metal_only} {
  remove_fillers
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# ------------------------------------------------------------------------------
# Loads of the cut registers
# ------------------------------------------------------------------------------

proc is_buffer {master} {
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  set key [$master getName],$output
  return [expr {[info exists ::cell_function($key)] && $::cell_function($key) eq "A"}]
}

# Scan-in pins stay on the register, as do buffers that feed nothing else, so
# the chains shift as before. Every other load moves to the new term.
proc functional_loads {net} {
  set moves {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
      incr kept
      continue
    }
    if {[is_buffer $master]} {
      set output NULL
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {$output ne "NULL"} {
        lassign [functional_loads $output] below below_kept
        if {$below_kept} {
          lappend moves {*}$below
          incr kept
          continue
        }
      }
    }
    lappend moves $iterm
  }
  return [list $moves $kept]
}

set cut_moves [dict create]
dict for {register candidate} $cut_choice {
  lassign [state_output changed $register] pin
  set net [[[state_instance $register] findITerm $pin] getNet]
  lassign [functional_loads $net] moves kept
  puts "cut $register: [llength $moves] loads move, $kept stay on [$net getName]"
  dict set cut_moves $register $moves
}

# ------------------------------------------------------------------------------
# Target places of the copied cells
# ------------------------------------------------------------------------------

# Each copied cell and new register is placed at the mean of the cells it
# connects to, found by repeated averaging from the fixed cells of the start.
set movable [concat $cone_cells $new_registers]
set is_movable [dict create]
foreach name $movable {
  dict set is_movable $name 1
}

proc fixed_position {kind name pin} {
  if {$kind eq "port"} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [centre [lindex [$bterm getBPins] 0]]
  }
  set register [register_key $name]
  if {[info exists ::db_state($register)]} {
    return [centre $::db_state($register)]
  }
  return ""
}

proc database_driver_position {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [centre [lindex [$bterm getBPins] 0]]
  }
  return ""
}

set neighbours [dict create]
foreach name $movable {
  set list {}
  foreach {pin net} $cell_pins(changed,$name) {
    if {$pin eq "CLK"} continue
    if {[dict exists $reused_nets $net]} {
      set place [database_driver_position [dict get $reused_nets $net]]
      if {$place ne ""} {
        lappend list [list fixed $place]
      }
    }
    set ends {}
    if {[info exists net_driver(changed,$net)]} {
      lappend ends $net_driver(changed,$net)
    }
    if {[info exists net_loads(changed,$net)]} {
      lappend ends {*}$net_loads(changed,$net)
    }
    foreach end $ends {
      lassign $end kind other other_pin
      if {$other eq $name} continue
      if {$kind eq "cell" && [dict exists $is_movable $other]} {
        lappend list [list movable $other]
        continue
      }
      # Loads outside the copy count only where they are changed endpoints
      if {$kind eq "cell"} {
        if {![is_state_master $cell_master(changed,$other)]} continue
        if {[pin_direction $cell_master(changed,$other) $other_pin] ne "OUTPUT" &&
            "d:[register_key $other]:$other_pin" ni $eco_endpoints} continue
      }
      set place [fixed_position $kind $other $other_pin]
      if {$place ne ""} {
        lappend list [list fixed $place]
      }
    }
  }
  dict set neighbours $name $list
}

# The new term sits between its inputs and the loads that it takes over
dict for {register candidate} $cut_choice {
  lassign $net_driver(changed,[lindex $candidate 0]) kind name
  if {$kind ne "cell" || ![dict exists $is_movable $name]} continue
  set list [dict get $neighbours $name]
  foreach iterm [dict get $cut_moves $register] {
    lappend list [list fixed [centre [$iterm getInst]]]
  }
  dict set neighbours $name $list
}

set core [$db_block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach name $movable {
  dict set position $name $core_centre
}

proc average_positions {names rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $names {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach neighbour [dict get $::neighbours $name] {
        lassign $neighbour kind value
        if {$kind eq "movable"} {
          lassign [dict get $::position $value] x y
        } else {
          lassign $value x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count} {
        dict set ::position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
average_positions $movable 60

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A spare is free while its output drives nothing (gates) or its data input is
# still on the cluster's tie net (flip-flops).
set free_spares {}
foreach inst [$db_block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [string match spare_*_low [$data getName]]} {
      lappend free_spares [list $inst $cluster [function_of [$master getName]] \
        [database_clock_root [[$inst findITerm CLK] getNet]]]
    }
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    lappend free_spares [list $inst $cluster [function_of [$master getName]] ""]
  }
}

# Nearest free spare of the same function, closest pairs first, within reach
set spare_reach [expr {20 * $dbu}]
set pairs {}
foreach name $movable {
  set master $cell_master(changed,$name)
  set function [function_of $master]
  set clock ""
  if {[is_state_master $master]} {
    set clock [synthesis_clock_root [dict get $cell_pins(changed,$name) CLK]]
  }
  lassign [dict get $position $name] x y
  foreach spare $free_spares {
    lassign $spare inst cluster spare_function spare_clock
    if {$spare_function ne $function || $spare_clock ne $clock} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    if {[lsort $pins] ne [lsort [dict keys $cell_pins(changed,$name)]]} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $spare_reach} {
      lappend pairs [list $distance $name $inst $cluster]
    }
  }
}

set placed_cell [dict create]
set spare_use [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name inst cluster
  if {[dict exists $placed_cell $name] || [dict exists $taken [$inst getName]]} continue
  dict set placed_cell $name $inst
  dict set taken [$inst getName] 1
  $inst setDoNotTouch 0
  dict incr spare_use $cluster
}

# Cells left without a spare are placed again around those that found one
set fresh {}
foreach name $movable {
  if {[dict exists $placed_cell $name]} {
    dict set neighbours $name {}
    dict set position $name [centre [dict get $placed_cell $name]]
  } else {
    lappend fresh $name
  }
}
average_positions $fresh 60
if {$metal_only && [llength $fresh]} {
  error "metal-only change: [llength $fresh] copied cells find no free spare within reach"
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

set db [ord::get_db]
set cell_index 0
set added_cells {}
foreach name $fresh {
  set master [$db findMaster $cell_master(changed,$name)]
  if {[is_state_master $cell_master(changed,$name)]} {
    set inst_name [database_name $name]
  } else {
    while {[$db_block findInst eco_cell_$cell_index] ne "NULL"} {
      incr cell_index
    }
    set inst_name eco_cell_$cell_index
  }
  set inst [odb::dbInst_create $db_block $master $inst_name]
  lassign [dict get $position $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set placed_cell $name $inst
  lappend added_cells [$inst getName]
}

# Spare flip-flops take the new register's name
foreach name $new_registers {
  set inst [dict get $placed_cell $name]
  if {[$inst getName] ne [database_name $name]} {
    $inst rename [database_name $name]
  }
  set new_state([register_key $name]) $inst
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The spare ties are released while their loads move and held again after
set spare_ties [lsearch -all -inline -glob [lmap net [$db_block getNets] {$net getName}] spare_*_low]
foreach name $spare_ties {
  [$db_block findNet $name] setDoNotTouch 0
}

# Database net of a net of the changed synthesis
set mapped_net [dict create]
proc database_net {net} {
  if {[dict exists $::mapped_net $net]} {
    return [dict get $::mapped_net $net]
  }
  if {[dict exists $::reused_nets $net]} {
    return [dict get $::reused_nets $net]
  }
  lassign $::net_driver(changed,$net) kind name pin
  if {$kind eq "port"} {
    set result [source_net port:$name]
  } elseif {[dict exists $::placed_cell $name]} {
    set iterm [[dict get $::placed_cell $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      connect_pin $iterm [new_net]
    }
    set result [$iterm getNet]
  } else {
    set result [source_net q:[register_key $name]:$pin]
  }
  dict set ::mapped_net $net $result
  return $result
}

foreach name $cone_cells {
  set inst [dict get $placed_cell $name]
  foreach {pin net} $cell_pins(changed,$name) {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      database_net $net
    } else {
      connect_pin $iterm [database_net $net]
    }
  }
}

# Frozen loads of the cut registers move to the new term
set moved_loads 0
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
dict for {register candidate} $cut_choice {
  lassign $candidate net invert
  set target [database_net $net]
  if {$invert} {
    # A free spare inverter within reach first, else a new one where cells
    # may be added
    lassign [database_driver_position $target] x y
    set inverter ""
    set best $spare_reach
    foreach spare $free_spares {
      lassign $spare inst cluster function
      if {$function ne "INV" || [dict exists $taken [$inst getName]]} continue
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $best} {
        set best $distance
        set inverter $inst
        set inverter_cluster $cluster
      }
    }
    if {$inverter ne ""} {
      dict set taken [$inverter getName] 1
      $inverter setDoNotTouch 0
      dict incr spare_use $inverter_cluster
    } elseif {$metal_only} {
      error "metal-only change: no free spare inverter within reach of the cut of $register"
    } else {
      while {[$db_block findInst eco_cell_$cell_index] ne "NULL"} {
        incr cell_index
      }
      set inverter [odb::dbInst_create $db_block $inverter_master eco_cell_$cell_index]
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      lappend added_cells [$inverter getName]
    }
    connect_pin [$inverter findITerm A] $target
    set target [new_net]
    connect_pin [$inverter findITerm Y] $target
  }
  foreach iterm [dict get $cut_moves $register] {
    connect_pin $iterm $target
    incr moved_loads
  }
}
puts "loads moved to the new terms: $moved_loads"

# New registers without a spare join the clock leaf of the nearest register
# on the same root
foreach name $new_registers {
  set inst [dict get $placed_cell $name]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  set root [synthesis_clock_root [dict get $cell_pins(changed,$name) CLK]]
  lassign [dict get $position $name] x y
  set best ""
  foreach register [array names db_state] {
    set other $db_state($register)
    set other_clock [$other findITerm CLK]
    if {$other_clock eq "NULL" || [$other_clock getNet] eq "NULL"} continue
    if {![info exists state_cell(changed,$register)]} continue
    set synthesis_clock [dict get $cell_pins(changed,$state_cell(changed,$register)) CLK]
    if {[synthesis_clock_root $synthesis_clock] ne $root} continue
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$other_clock getNet]]
    }
  }
  if {$best eq ""} {
    error "no register on clock root $root for $name"
  }
  connect_pin $clock_pin [lindex $best 1]
}

# Changed endpoints move to the copied cones, and what fed them alone is swept
set cut_nets {}
foreach endpoint $eco_endpoints {
  set iterm [sink_iterm $endpoint]
  set old [connect_pin $iterm [database_net [dict get $changed_state_endpoints $endpoint]]]
  if {$old ne "NULL"} {
    lappend cut_nets $old
  }
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

# Nets are kept by name, since one can be reached again after it is destroyed
set removed_cells {}
set removed_nets 0
set stack [lmap net $cut_nets {$net getName}]
if {$metal_only} {
  set stack {}
}
while {[llength $stack]} {
  set net [$db_block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    if {![removable $driver]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [[$iterm getNet] getName]
        dict set edited_nets [[$iterm getNet] getName] 1
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset edited_nets [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
}
set removed_cells [lsort -unique $removed_cells]
foreach name $spare_ties {
  [$db_block findNet $name] setDoNotTouch 1
}
global_connect

# The connected netlist is compared before any placement or routing time is
# spent on it
write_verilog $work/connected.v
check_database_netlist $work/connected.v connected


puts "copied cells: [llength $movable], from spares: [dict size $taken], new cells: [llength $added_cells]"
puts "removed cells: [llength $removed_cells], removed nets: $removed_nets, renamed registers: $renamed"
foreach cluster [lsort [dict keys $spare_use]] {
  puts "spares used in cluster $cluster: [dict get $spare_use $cluster]"
}

# ------------------------------------------------------------------------------
# Incremental placement
# ------------------------------------------------------------------------------

# Start cells are locked while the new ones are legalised, so only new and
# resized cells move.
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

if {!$metal_only} {
  place_new_cells
}
global_connect
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Repair of the new cells
# ------------------------------------------------------------------------------

# Nets that the change left alone are held by dont_touch, so repair buffers
# only what the change added or reconnected. Start cells stay free, because
# buffering ahead of a dont_touch load stops repair (RSZ-3006).
# A metal-only change adds no cell, so it is not repaired.
if {!$metal_only} {
  estimate_parasitics -global_routing
  set held {}
  foreach net [$db_block getNets] {
    if {![dict exists $edited_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -max_passes 10
  repair_timing -hold -hold_margin $hold_margin_ps
  place_new_cells
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repair.rpt

  foreach object $held {
    $object setDoNotTouch 0
  }
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Every net with a new, removed or moved pin loses its wires and is routed
# again from its new guides.
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] start_master start_location start_orient
    if {$start_master eq [$master getName] && $start_location eq [$inst getLocation] &&
        $start_orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set edited_nets [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $edited_nets] {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"

detailed_route \
  -output_drc $build/reports/eco_route_drc.rpt \
  -output_maze $build/reports/eco_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
set routing_violations [detailed_route_num_drvs]
puts "routing violations: $routing_violations"

# Rerouted nets can break the antenna rule again. The kit's LEFs hold no
# diode cell, so repair adds jumpers and the router runs once more.
set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.rpt]
if {$antenna_violations} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc $build/reports/eco_route_drc_antennas.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  set routing_violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.rpt]
  puts "after antenna repair: routing violations $routing_violations, antenna violations $antenna_violations"
}
if {![design_is_routed]} {
  error "some nets are left unrouted"
}

# ------------------------------------------------------------------------------
# Fill and views
# ------------------------------------------------------------------------------

if {!$metal_only} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose
check_supplies

save_stage 6_final
write_verilog $build/6_final.v
write_def $build/6_final.def
write_layout_manifest $build/6_final.views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Timing reads the written SPEF at both corners, as before the change, and
# not the estimates that repair left in force
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set timing_after [report_timing_summary after]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set final_names [dict create]
set added_count 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* $name]} continue
  dict set final_names $name 1
  if {![dict exists $start_cells $name]} {
    incr added_count
  }
}
set removed_count 0
foreach name [dict keys $start_cells] {
  if {![dict exists $final_names $name]} {
    incr removed_count
  }
}
set figures [open $build/reports/eco_figures.txt w]
puts $figures [format "%-26s %d" changed_endpoints [llength $eco_endpoints]]
puts $figures [format "%-26s %d" new_registers [llength $new_registers]]
puts $figures [format "%-26s %d" copied_cells [llength $movable]]
puts $figures [format "%-26s %d" from_spares [dict size $taken]]
puts $figures [format "%-26s %d" cells_added $added_count]
puts $figures [format "%-26s %d" cells_removed $removed_count]
puts $figures [format "%-26s %d" registers_renamed $renamed]
puts $figures [format "%-26s %d" nets_rerouted $rerouted]
puts $figures [format "%-26s %d" cut_loads_moved $moved_loads]
puts $figures [format "%-26s %d" routing_violations $routing_violations]
puts $figures [format "%-26s %d" antenna_violations $antenna_violations]
foreach cluster [lsort [dict keys $spare_use]] {
  puts $figures [format "%-26s %d" spares_used_$cluster [dict get $spare_use $cluster]]
}
puts $figures [join [concat $timing_before $timing_after] \n]
close $figures
puts [read [open $build/reports/eco_figures.txt]]

# ------------------------------------------------------------------------------
# Routed netlist against the changed synthesis
# ------------------------------------------------------------------------------

check_database_netlist $build/6_final.v routed
