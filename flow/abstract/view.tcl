# ==============================================================================
# view.tcl - constraints and reset checks of a timing view
# ==============================================================================

# write_timing_model counts the clock port's driving cell into every arc, about
# 25 ps, so a view is written from a copy of the functional constraints that
# drops every set_driving_cell. It drops the hold false paths too, so that the
# view keeps the removal checks of the reset pins. The constraints of the level
# above cut those holds themselves.
proc write_view_constraints {source_path view_sdc} {
  set source_file [open $source_path]
  set text [string map [list "\\\n" " "] [read $source_file]]
  close $source_file

  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(set_driving_cell|set_false_path\s+-hold)\M} $line]} {
      lappend kept $line
    }
  }
  file mkdir [file dirname $view_sdc]
  set sdc_file [open $view_sdc w]
  puts $sdc_file [join $kept \n]
  close $sdc_file
}

# write_timing_model turns the recovery and removal checks of a reset pin into
# setup and hold on the release edge alone, which leaves the asserting edge as
# an unconstrained endpoint at the level above. A pin whose checks all lack a
# falling constraint is such a reset, and its checks get their own types back.
proc restore_reset_checks {view} {
  set view_file [open $view]
  set lines [split [read $view_file] \n]
  close $view_file

  set out {}
  set group {}
  set indent ""
  set resets {}
  foreach line $lines {
    if {$indent eq "" && [regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent pin_name]} {
      set group [list $line]
      continue
    }
    if {$indent eq ""} {
      lappend out $line
      continue
    }
    lappend group $line
    if {[regexp {^(\s*)\}\s*$} $line -> closing] && $closing eq $indent} {
      set body [join $group \n]
      if {[string match *setup_rising* $body] && ![string match *fall_constraint* $body]} {
        set body [string map {setup_rising recovery_rising hold_rising removal_rising} $body]
        lappend resets $pin_name
      }
      lappend out $body
      set indent ""
    }
  }

  set view_file [open $view w]
  puts -nonewline $view_file [join $out \n]
  close $view_file
  puts "reset pins with recovery and removal checks: $resets"
}
