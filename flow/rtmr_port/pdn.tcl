# ==============================================================================
# pdn.tcl - rtmr_port supply grid, M1 rails to M5 pins
# ==============================================================================
#
# The partition may drop 1.0% of its supply, 7 mV at the typical corner. At an
# estimated 5.3 uA/um2 (40 mW over the core) each rail carries 1.4 uA/um. The
# M1 and M2 rails in parallel have 28 ohm/um, and each V2 to V4 stack 46 ohm.
# With a strap pair every 5.4 um the rail drops 0.15 mV between stacks and the
# stack 0.36 mV, so a local load five times the mean still stays near 2.5 mV.
# A register file draws 2.1 mA (1.5 mW) through its eleven M4 supply bars. At
# this pitch each file is crossed by at least one strap of each net, and the
# eleven via arrays under it drop about 1.2 mV. M5 straps are the partition's
# supply pins, and M6 and M7 stay free for the top.
#
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_32x46 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen
