# ==============================================================================
# platform.tcl - ASAP7 kit files, corners and cell choices
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# The first flavour gives flip-flops, taps, ties and clock buffers.
set vt_flavours {LVT SLVT}
set vt_tags     {LVT L SLVT SL}

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $flavour]_1x_220121a.lef
}
set cell_gds {}
foreach flavour $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $flavour]_220121a.gds
}

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------

set corner_process {slow SS typical TT fast FF}

proc liberty_files {corner {flavours ""}} {
  global liberty_dir corner_process vt_flavours
  if {$flavours eq ""} { set flavours $vt_flavours }
  set process [dict get $corner_process $corner]
  set files {}
  foreach flavour $flavours {
    lappend files \
      $liberty_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      $liberty_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  return $files
}

# Supply of each corner, for power and drop analysis
set corner_supply {slow 0.63 typical 0.70 fast 0.77}

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# The kit's weakest sizes crowd the pins and are left out, as is DFFHQx4, which
# has no scan twin. Clock gates and scan flops are placed on purpose only.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  ICG*
}

set tap_cell       TAPCELL_ASAP7_75t_L
set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set buffer_cell    BUFx2_ASAP7_75t_L
set port_buffer    BUFx4_ASAP7_75t_L

# Fill of every flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour $vt_flavours {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_[dict get $vt_tags $flavour]
  }
}

# Scan twins by plain flip-flop
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Views of macros that the kit does not ship, such as a hardened partition, are
# given by a level's setup as macro_views: name {lef FILE slow FILE fast FILE ...}
proc macro_lef {name} {
  if {[info exists ::macro_views] && [dict exists $::macro_views $name lef]} {
    return [dict get $::macro_views $name lef]
  }
  return $::platform_dir/lef/$name.lef
}

proc macro_liberty {name {corner slow}} {
  if {[info exists ::macro_views] && [dict exists $::macro_views $name $corner]} {
    return [dict get $::macro_views $name $corner]
  }
  return $::liberty_dir/$name.lib
}
