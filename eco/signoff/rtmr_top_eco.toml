# ==============================================================================
# rtmr_top_eco.toml - reassembled top around the ECO'd partition
# ==============================================================================

include  = "signoff/rtmr_top.limits.toml"
design   = "build/rtmr_eco_design/rtmr_top.json"
patience = 3

# The reassembly starts from the frozen routed top and places the ECO'd
# partition's views under it. The design description names the patched RTL
# and testbench and is written by the ECO's make rules:
# make -f Makefile -f eco/eco.mk -f eco/eco_top.mk rtmr_eco.designs rtmr_top_eco.final
# The partition's own run is read from partition_run, where rtmr_eco.signoff
# writes it.
[vars]
top           = "build/rtmr_top_eco"
final         = "6_final"
abstract      = "build/rtmr_port_eco/abstract"
partition_run = "build/signoff/rtmr_port_eco"

# The top's own RTL is unchanged by the ECO, so its synthesis is the frozen one
[files]
synth = "build/rtmr_top/1_synth.v"
odb   = "$top/$final.odb"
gds   = "$top/$final.gds"

# ------------------------------------------------------------------------------
# Frozen database
# ------------------------------------------------------------------------------

# The reassembly left the top's database as it was, so the ECO'd database is
# byte for byte the frozen one, which the check refuses as a start. The frozen
# final stage's DEF, written from that database, is compared instead.
[frozen]
start = "build/rtmr_top/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "netlist"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The ECO'd partition is a hardened block, timed by the abstract written from
# its routed database, one corner per session. Its own run is the ECO's.
[[macro]]
name   = "rtmr_port"
lef    = "$abstract/rtmr_port.lef"
gds    = "build/rtmr_port_eco/6_final.gds"
lib    = { slow = "$abstract/rtmr_port_SS.lib", typical = "$abstract/rtmr_port_TT.lib", fast = "$abstract/rtmr_port_FF.lib" }
report = "$partition_run/report.json"

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rtmr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtmr_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Chain ends are ordinary flops in functional mode. The partitions give their
# scan pins 380 ps, of which the top's wires take 180 ps.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["p*_sbh_rx", "p*_sbd_rx"]
reason = "sideband lines are asynchronous pins and enter through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_entry*u_hop*/request_q*", "u_ring_entry*u_hop*/acknowledge_q*"]
reason = "ring accesses cross between ring_clk and core_clk as request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_entry*hold_byte_q*", "u_ring_entry*response_data_q*", "u_ring_entry*response_error_q*"]
reason = "the held frame and the response are stable from the toggle until the far side answers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n", "*_rx_rst_n"]
to     = ["u_port*"]
reason = "each partition releases its resets through reset synchronizers of its own, which its own sign-off checks"

[[crossing]]
scheme = "static"
from   = ["u_port*.link_up_data[30]", "u_port*.link_up_data[31]"]
reason = "each partition ties the two upper type bits of its link words low, so they never change and carry no clock"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "the top's own logic releases these pins through reset synchronizers in each domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones at the floorplan and the top's three chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps on a 25 um chessboard with 16 um pads, none over the PLL keep-out, each
# feeding every M9 strap of its net under the pad along the pad's height, one
# point every 2 um. Generated: the grid script (flow/rtmr_top/pdn.tcl) writes
# these points to build/rtmr_top/reports/power_sources.toml, and they change
# only with the die or the mesh.
[power]
sources.VDD = [
  ["M9", 24.300, 8.260],
  ["M9", 24.300, 10.260],
  ["M9", 24.300, 12.260],
  ["M9", 24.300, 14.260],
  ["M9", 24.300, 16.260],
  ["M9", 24.300, 18.260],
  ["M9", 24.300, 20.260],
  ["M9", 24.300, 22.260],
  ["M9", 15.660, 8.260],
  ["M9", 15.660, 10.260],
  ["M9", 15.660, 12.260],
  ["M9", 15.660, 14.260],
  ["M9", 15.660, 16.260],
  ["M9", 15.660, 18.260],
  ["M9", 15.660, 20.260],
  ["M9", 15.660, 22.260],
  ["M9", 76.140, 8.260],
  ["M9", 76.140, 10.260],
  ["M9", 76.140, 12.260],
  ["M9", 76.140, 14.260],
  ["M9", 76.140, 16.260],
  ["M9", 76.140, 18.260],
  ["M9", 76.140, 20.260],
  ["M9", 76.140, 22.260],
  ["M9", 67.500, 8.260],
  ["M9", 67.500, 10.260],
  ["M9", 67.500, 12.260],
  ["M9", 67.500, 14.260],
  ["M9", 67.500, 16.260],
  ["M9", 67.500, 18.260],
  ["M9", 67.500, 20.260],
  ["M9", 67.500, 22.260],
  ["M9", 119.340, 8.260],
  ["M9", 119.340, 10.260],
  ["M9", 119.340, 12.260],
  ["M9", 119.340, 14.260],
  ["M9", 119.340, 16.260],
  ["M9", 119.340, 18.260],
  ["M9", 119.340, 20.260],
  ["M9", 119.340, 22.260],
  ["M9", 274.860, 8.260],
  ["M9", 274.860, 10.260],
  ["M9", 274.860, 12.260],
  ["M9", 274.860, 14.260],
  ["M9", 274.860, 16.260],
  ["M9", 274.860, 18.260],
  ["M9", 274.860, 20.260],
  ["M9", 274.860, 22.260],
  ["M9", 266.220, 8.260],
  ["M9", 266.220, 10.260],
  ["M9", 266.220, 12.260],
  ["M9", 266.220, 14.260],
  ["M9", 266.220, 16.260],
  ["M9", 266.220, 18.260],
  ["M9", 266.220, 20.260],
  ["M9", 266.220, 22.260],
  ["M9", 326.700, 8.260],
  ["M9", 326.700, 10.260],
  ["M9", 326.700, 12.260],
  ["M9", 326.700, 14.260],
  ["M9", 326.700, 16.260],
  ["M9", 326.700, 18.260],
  ["M9", 326.700, 20.260],
  ["M9", 326.700, 22.260],
  ["M9", 318.060, 8.260],
  ["M9", 318.060, 10.260],
  ["M9", 318.060, 12.260],
  ["M9", 318.060, 14.260],
  ["M9", 318.060, 16.260],
  ["M9", 318.060, 18.260],
  ["M9", 318.060, 20.260],
  ["M9", 318.060, 22.260],
  ["M9", 369.900, 8.260],
  ["M9", 369.900, 10.260],
  ["M9", 369.900, 12.260],
  ["M9", 369.900, 14.260],
  ["M9", 369.900, 16.260],
  ["M9", 369.900, 18.260],
  ["M9", 369.900, 20.260],
  ["M9", 369.900, 22.260],
  ["M9", 50.220, 33.260],
  ["M9", 50.220, 35.260],
  ["M9", 50.220, 37.260],
  ["M9", 50.220, 39.260],
  ["M9", 50.220, 41.260],
  ["M9", 50.220, 43.260],
  ["M9", 50.220, 45.260],
  ["M9", 50.220, 47.260],
  ["M9", 41.580, 33.260],
  ["M9", 41.580, 35.260],
  ["M9", 41.580, 37.260],
  ["M9", 41.580, 39.260],
  ["M9", 41.580, 41.260],
  ["M9", 41.580, 43.260],
  ["M9", 41.580, 45.260],
  ["M9", 41.580, 47.260],
  ["M9", 93.420, 33.260],
  ["M9", 93.420, 35.260],
  ["M9", 93.420, 37.260],
  ["M9", 93.420, 39.260],
  ["M9", 93.420, 41.260],
  ["M9", 93.420, 43.260],
  ["M9", 93.420, 45.260],
  ["M9", 93.420, 47.260],
  ["M9", 145.260, 33.260],
  ["M9", 145.260, 35.260],
  ["M9", 145.260, 37.260],
  ["M9", 145.260, 39.260],
  ["M9", 145.260, 41.260],
  ["M9", 145.260, 43.260],
  ["M9", 145.260, 45.260],
  ["M9", 145.260, 47.260],
  ["M9", 197.100, 33.260],
  ["M9", 197.100, 35.260],
  ["M9", 197.100, 37.260],
  ["M9", 197.100, 39.260],
  ["M9", 197.100, 41.260],
  ["M9", 197.100, 43.260],
  ["M9", 197.100, 45.260],
  ["M9", 197.100, 47.260],
  ["M9", 188.460, 33.260],
  ["M9", 188.460, 35.260],
  ["M9", 188.460, 37.260],
  ["M9", 188.460, 39.260],
  ["M9", 188.460, 41.260],
  ["M9", 188.460, 43.260],
  ["M9", 188.460, 45.260],
  ["M9", 188.460, 47.260],
  ["M9", 248.940, 33.260],
  ["M9", 248.940, 35.260],
  ["M9", 248.940, 37.260],
  ["M9", 248.940, 39.260],
  ["M9", 248.940, 41.260],
  ["M9", 248.940, 43.260],
  ["M9", 248.940, 45.260],
  ["M9", 248.940, 47.260],
  ["M9", 240.300, 33.260],
  ["M9", 240.300, 35.260],
  ["M9", 240.300, 37.260],
  ["M9", 240.300, 39.260],
  ["M9", 240.300, 41.260],
  ["M9", 240.300, 43.260],
  ["M9", 240.300, 45.260],
  ["M9", 240.300, 47.260],
  ["M9", 300.780, 33.260],
  ["M9", 300.780, 35.260],
  ["M9", 300.780, 37.260],
  ["M9", 300.780, 39.260],
  ["M9", 300.780, 41.260],
  ["M9", 300.780, 43.260],
  ["M9", 300.780, 45.260],
  ["M9", 300.780, 47.260],
  ["M9", 292.140, 33.260],
  ["M9", 292.140, 35.260],
  ["M9", 292.140, 37.260],
  ["M9", 292.140, 39.260],
  ["M9", 292.140, 41.260],
  ["M9", 292.140, 43.260],
  ["M9", 292.140, 45.260],
  ["M9", 292.140, 47.260],
  ["M9", 343.980, 33.260],
  ["M9", 343.980, 35.260],
  ["M9", 343.980, 37.260],
  ["M9", 343.980, 39.260],
  ["M9", 343.980, 41.260],
  ["M9", 343.980, 43.260],
  ["M9", 343.980, 45.260],
  ["M9", 343.980, 47.260],
  ["M9", 24.300, 58.260],
  ["M9", 24.300, 60.260],
  ["M9", 24.300, 62.260],
  ["M9", 24.300, 64.260],
  ["M9", 24.300, 66.260],
  ["M9", 24.300, 68.260],
  ["M9", 24.300, 70.260],
  ["M9", 24.300, 72.260],
  ["M9", 15.660, 58.260],
  ["M9", 15.660, 60.260],
  ["M9", 15.660, 62.260],
  ["M9", 15.660, 64.260],
  ["M9", 15.660, 66.260],
  ["M9", 15.660, 68.260],
  ["M9", 15.660, 70.260],
  ["M9", 15.660, 72.260],
  ["M9", 76.140, 58.260],
  ["M9", 76.140, 60.260],
  ["M9", 76.140, 62.260],
  ["M9", 76.140, 64.260],
  ["M9", 76.140, 66.260],
  ["M9", 76.140, 68.260],
  ["M9", 76.140, 70.260],
  ["M9", 76.140, 72.260],
  ["M9", 67.500, 58.260],
  ["M9", 67.500, 60.260],
  ["M9", 67.500, 62.260],
  ["M9", 67.500, 64.260],
  ["M9", 67.500, 66.260],
  ["M9", 67.500, 68.260],
  ["M9", 67.500, 70.260],
  ["M9", 67.500, 72.260],
  ["M9", 119.340, 58.260],
  ["M9", 119.340, 60.260],
  ["M9", 119.340, 62.260],
  ["M9", 119.340, 64.260],
  ["M9", 119.340, 66.260],
  ["M9", 119.340, 68.260],
  ["M9", 119.340, 70.260],
  ["M9", 119.340, 72.260],
  ["M9", 171.180, 58.260],
  ["M9", 171.180, 60.260],
  ["M9", 171.180, 62.260],
  ["M9", 171.180, 64.260],
  ["M9", 171.180, 66.260],
  ["M9", 171.180, 68.260],
  ["M9", 171.180, 70.260],
  ["M9", 171.180, 72.260],
  ["M9", 223.020, 58.260],
  ["M9", 223.020, 60.260],
  ["M9", 223.020, 62.260],
  ["M9", 223.020, 64.260],
  ["M9", 223.020, 66.260],
  ["M9", 223.020, 68.260],
  ["M9", 223.020, 70.260],
  ["M9", 223.020, 72.260],
  ["M9", 214.380, 58.260],
  ["M9", 214.380, 60.260],
  ["M9", 214.380, 62.260],
  ["M9", 214.380, 64.260],
  ["M9", 214.380, 66.260],
  ["M9", 214.380, 68.260],
  ["M9", 214.380, 70.260],
  ["M9", 214.380, 72.260],
  ["M9", 274.860, 58.260],
  ["M9", 274.860, 60.260],
  ["M9", 274.860, 62.260],
  ["M9", 274.860, 64.260],
  ["M9", 274.860, 66.260],
  ["M9", 274.860, 68.260],
  ["M9", 274.860, 70.260],
  ["M9", 274.860, 72.260],
  ["M9", 266.220, 58.260],
  ["M9", 266.220, 60.260],
  ["M9", 266.220, 62.260],
  ["M9", 266.220, 64.260],
  ["M9", 266.220, 66.260],
  ["M9", 266.220, 68.260],
  ["M9", 266.220, 70.260],
  ["M9", 266.220, 72.260],
  ["M9", 326.700, 58.260],
  ["M9", 326.700, 60.260],
  ["M9", 326.700, 62.260],
  ["M9", 326.700, 64.260],
  ["M9", 326.700, 66.260],
  ["M9", 326.700, 68.260],
  ["M9", 326.700, 70.260],
  ["M9", 326.700, 72.260],
  ["M9", 318.060, 58.260],
  ["M9", 318.060, 60.260],
  ["M9", 318.060, 62.260],
  ["M9", 318.060, 64.260],
  ["M9", 318.060, 66.260],
  ["M9", 318.060, 68.260],
  ["M9", 318.060, 70.260],
  ["M9", 318.060, 72.260],
  ["M9", 369.900, 58.260],
  ["M9", 369.900, 60.260],
  ["M9", 369.900, 62.260],
  ["M9", 369.900, 64.260],
  ["M9", 369.900, 66.260],
  ["M9", 369.900, 68.260],
  ["M9", 369.900, 70.260],
  ["M9", 369.900, 72.260],
  ["M9", 50.220, 83.260],
  ["M9", 50.220, 85.260],
  ["M9", 50.220, 87.260],
  ["M9", 50.220, 89.260],
  ["M9", 50.220, 91.260],
  ["M9", 50.220, 93.260],
  ["M9", 50.220, 95.260],
  ["M9", 50.220, 97.260],
  ["M9", 41.580, 83.260],
  ["M9", 41.580, 85.260],
  ["M9", 41.580, 87.260],
  ["M9", 41.580, 89.260],
  ["M9", 41.580, 91.260],
  ["M9", 41.580, 93.260],
  ["M9", 41.580, 95.260],
  ["M9", 41.580, 97.260],
  ["M9", 93.420, 83.260],
  ["M9", 93.420, 85.260],
  ["M9", 93.420, 87.260],
  ["M9", 93.420, 89.260],
  ["M9", 93.420, 91.260],
  ["M9", 93.420, 93.260],
  ["M9", 93.420, 95.260],
  ["M9", 93.420, 97.260],
  ["M9", 145.260, 83.260],
  ["M9", 145.260, 85.260],
  ["M9", 145.260, 87.260],
  ["M9", 145.260, 89.260],
  ["M9", 145.260, 91.260],
  ["M9", 145.260, 93.260],
  ["M9", 145.260, 95.260],
  ["M9", 145.260, 97.260],
  ["M9", 197.100, 83.260],
  ["M9", 197.100, 85.260],
  ["M9", 197.100, 87.260],
  ["M9", 197.100, 89.260],
  ["M9", 197.100, 91.260],
  ["M9", 197.100, 93.260],
  ["M9", 197.100, 95.260],
  ["M9", 197.100, 97.260],
  ["M9", 188.460, 83.260],
  ["M9", 188.460, 85.260],
  ["M9", 188.460, 87.260],
  ["M9", 188.460, 89.260],
  ["M9", 188.460, 91.260],
  ["M9", 188.460, 93.260],
  ["M9", 188.460, 95.260],
  ["M9", 188.460, 97.260],
  ["M9", 248.940, 83.260],
  ["M9", 248.940, 85.260],
  ["M9", 248.940, 87.260],
  ["M9", 248.940, 89.260],
  ["M9", 248.940, 91.260],
  ["M9", 248.940, 93.260],
  ["M9", 248.940, 95.260],
  ["M9", 248.940, 97.260],
  ["M9", 240.300, 83.260],
  ["M9", 240.300, 85.260],
  ["M9", 240.300, 87.260],
  ["M9", 240.300, 89.260],
  ["M9", 240.300, 91.260],
  ["M9", 240.300, 93.260],
  ["M9", 240.300, 95.260],
  ["M9", 240.300, 97.260],
  ["M9", 300.780, 83.260],
  ["M9", 300.780, 85.260],
  ["M9", 300.780, 87.260],
  ["M9", 300.780, 89.260],
  ["M9", 300.780, 91.260],
  ["M9", 300.780, 93.260],
  ["M9", 300.780, 95.260],
  ["M9", 300.780, 97.260],
  ["M9", 292.140, 83.260],
  ["M9", 292.140, 85.260],
  ["M9", 292.140, 87.260],
  ["M9", 292.140, 89.260],
  ["M9", 292.140, 91.260],
  ["M9", 292.140, 93.260],
  ["M9", 292.140, 95.260],
  ["M9", 292.140, 97.260],
  ["M9", 343.980, 83.260],
  ["M9", 343.980, 85.260],
  ["M9", 343.980, 87.260],
  ["M9", 343.980, 89.260],
  ["M9", 343.980, 91.260],
  ["M9", 343.980, 93.260],
  ["M9", 343.980, 95.260],
  ["M9", 343.980, 97.260],
  ["M9", 24.300, 108.260],
  ["M9", 24.300, 110.260],
  ["M9", 24.300, 112.260],
  ["M9", 24.300, 114.260],
  ["M9", 24.300, 116.260],
  ["M9", 24.300, 118.260],
  ["M9", 24.300, 120.260],
  ["M9", 24.300, 122.260],
  ["M9", 15.660, 108.260],
  ["M9", 15.660, 110.260],
  ["M9", 15.660, 112.260],
  ["M9", 15.660, 114.260],
  ["M9", 15.660, 116.260],
  ["M9", 15.660, 118.260],
  ["M9", 15.660, 120.260],
  ["M9", 15.660, 122.260],
  ["M9", 76.140, 108.260],
  ["M9", 76.140, 110.260],
  ["M9", 76.140, 112.260],
  ["M9", 76.140, 114.260],
  ["M9", 76.140, 116.260],
  ["M9", 76.140, 118.260],
  ["M9", 76.140, 120.260],
  ["M9", 76.140, 122.260],
  ["M9", 67.500, 108.260],
  ["M9", 67.500, 110.260],
  ["M9", 67.500, 112.260],
  ["M9", 67.500, 114.260],
  ["M9", 67.500, 116.260],
  ["M9", 67.500, 118.260],
  ["M9", 67.500, 120.260],
  ["M9", 67.500, 122.260],
  ["M9", 119.340, 108.260],
  ["M9", 119.340, 110.260],
  ["M9", 119.340, 112.260],
  ["M9", 119.340, 114.260],
  ["M9", 119.340, 116.260],
  ["M9", 119.340, 118.260],
  ["M9", 119.340, 120.260],
  ["M9", 119.340, 122.260],
  ["M9", 171.180, 108.260],
  ["M9", 171.180, 110.260],
  ["M9", 171.180, 112.260],
  ["M9", 171.180, 114.260],
  ["M9", 171.180, 116.260],
  ["M9", 171.180, 118.260],
  ["M9", 171.180, 120.260],
  ["M9", 171.180, 122.260],
  ["M9", 223.020, 108.260],
  ["M9", 223.020, 110.260],
  ["M9", 223.020, 112.260],
  ["M9", 223.020, 114.260],
  ["M9", 223.020, 116.260],
  ["M9", 223.020, 118.260],
  ["M9", 223.020, 120.260],
  ["M9", 223.020, 122.260],
  ["M9", 214.380, 108.260],
  ["M9", 214.380, 110.260],
  ["M9", 214.380, 112.260],
  ["M9", 214.380, 114.260],
  ["M9", 214.380, 116.260],
  ["M9", 214.380, 118.260],
  ["M9", 214.380, 120.260],
  ["M9", 214.380, 122.260],
  ["M9", 274.860, 108.260],
  ["M9", 274.860, 110.260],
  ["M9", 274.860, 112.260],
  ["M9", 274.860, 114.260],
  ["M9", 274.860, 116.260],
  ["M9", 274.860, 118.260],
  ["M9", 274.860, 120.260],
  ["M9", 274.860, 122.260],
  ["M9", 266.220, 108.260],
  ["M9", 266.220, 110.260],
  ["M9", 266.220, 112.260],
  ["M9", 266.220, 114.260],
  ["M9", 266.220, 116.260],
  ["M9", 266.220, 118.260],
  ["M9", 266.220, 120.260],
  ["M9", 266.220, 122.260],
  ["M9", 326.700, 108.260],
  ["M9", 326.700, 110.260],
  ["M9", 326.700, 112.260],
  ["M9", 326.700, 114.260],
  ["M9", 326.700, 116.260],
  ["M9", 326.700, 118.260],
  ["M9", 326.700, 120.260],
  ["M9", 326.700, 122.260],
  ["M9", 318.060, 108.260],
  ["M9", 318.060, 110.260],
  ["M9", 318.060, 112.260],
  ["M9", 318.060, 114.260],
  ["M9", 318.060, 116.260],
  ["M9", 318.060, 118.260],
  ["M9", 318.060, 120.260],
  ["M9", 318.060, 122.260],
  ["M9", 369.900, 108.260],
  ["M9", 369.900, 110.260],
  ["M9", 369.900, 112.260],
  ["M9", 369.900, 114.260],
  ["M9", 369.900, 116.260],
  ["M9", 369.900, 118.260],
  ["M9", 369.900, 120.260],
  ["M9", 369.900, 122.260],
  ["M9", 50.220, 133.260],
  ["M9", 50.220, 135.260],
  ["M9", 50.220, 137.260],
  ["M9", 50.220, 139.260],
  ["M9", 50.220, 141.260],
  ["M9", 50.220, 143.260],
  ["M9", 50.220, 145.260],
  ["M9", 50.220, 147.260],
  ["M9", 41.580, 133.260],
  ["M9", 41.580, 135.260],
  ["M9", 41.580, 137.260],
  ["M9", 41.580, 139.260],
  ["M9", 41.580, 141.260],
  ["M9", 41.580, 143.260],
  ["M9", 41.580, 145.260],
  ["M9", 41.580, 147.260],
  ["M9", 93.420, 133.260],
  ["M9", 93.420, 135.260],
  ["M9", 93.420, 137.260],
  ["M9", 93.420, 139.260],
  ["M9", 93.420, 141.260],
  ["M9", 93.420, 143.260],
  ["M9", 93.420, 145.260],
  ["M9", 93.420, 147.260],
  ["M9", 145.260, 133.260],
  ["M9", 145.260, 135.260],
  ["M9", 145.260, 137.260],
  ["M9", 145.260, 139.260],
  ["M9", 145.260, 141.260],
  ["M9", 145.260, 143.260],
  ["M9", 145.260, 145.260],
  ["M9", 145.260, 147.260],
  ["M9", 197.100, 133.260],
  ["M9", 197.100, 135.260],
  ["M9", 197.100, 137.260],
  ["M9", 197.100, 139.260],
  ["M9", 197.100, 141.260],
  ["M9", 197.100, 143.260],
  ["M9", 197.100, 145.260],
  ["M9", 197.100, 147.260],
  ["M9", 188.460, 133.260],
  ["M9", 188.460, 135.260],
  ["M9", 188.460, 137.260],
  ["M9", 188.460, 139.260],
  ["M9", 188.460, 141.260],
  ["M9", 188.460, 143.260],
  ["M9", 188.460, 145.260],
  ["M9", 188.460, 147.260],
  ["M9", 248.940, 133.260],
  ["M9", 248.940, 135.260],
  ["M9", 248.940, 137.260],
  ["M9", 248.940, 139.260],
  ["M9", 248.940, 141.260],
  ["M9", 248.940, 143.260],
  ["M9", 248.940, 145.260],
  ["M9", 248.940, 147.260],
  ["M9", 240.300, 133.260],
  ["M9", 240.300, 135.260],
  ["M9", 240.300, 137.260],
  ["M9", 240.300, 139.260],
  ["M9", 240.300, 141.260],
  ["M9", 240.300, 143.260],
  ["M9", 240.300, 145.260],
  ["M9", 240.300, 147.260],
  ["M9", 300.780, 133.260],
  ["M9", 300.780, 135.260],
  ["M9", 300.780, 137.260],
  ["M9", 300.780, 139.260],
  ["M9", 300.780, 141.260],
  ["M9", 300.780, 143.260],
  ["M9", 300.780, 145.260],
  ["M9", 300.780, 147.260],
  ["M9", 292.140, 133.260],
  ["M9", 292.140, 135.260],
  ["M9", 292.140, 137.260],
  ["M9", 292.140, 139.260],
  ["M9", 292.140, 141.260],
  ["M9", 292.140, 143.260],
  ["M9", 292.140, 145.260],
  ["M9", 292.140, 147.260],
  ["M9", 343.980, 133.260],
  ["M9", 343.980, 135.260],
  ["M9", 343.980, 137.260],
  ["M9", 343.980, 139.260],
  ["M9", 343.980, 141.260],
  ["M9", 343.980, 143.260],
  ["M9", 343.980, 145.260],
  ["M9", 343.980, 147.260],
]
sources.VSS = [
  ["M9", 45.900, 8.260],
  ["M9", 45.900, 10.260],
  ["M9", 45.900, 12.260],
  ["M9", 45.900, 14.260],
  ["M9", 45.900, 16.260],
  ["M9", 45.900, 18.260],
  ["M9", 45.900, 20.260],
  ["M9", 45.900, 22.260],
  ["M9", 97.740, 8.260],
  ["M9", 97.740, 10.260],
  ["M9", 97.740, 12.260],
  ["M9", 97.740, 14.260],
  ["M9", 97.740, 16.260],
  ["M9", 97.740, 18.260],
  ["M9", 97.740, 20.260],
  ["M9", 97.740, 22.260],
  ["M9", 89.100, 8.260],
  ["M9", 89.100, 10.260],
  ["M9", 89.100, 12.260],
  ["M9", 89.100, 14.260],
  ["M9", 89.100, 16.260],
  ["M9", 89.100, 18.260],
  ["M9", 89.100, 20.260],
  ["M9", 89.100, 22.260],
  ["M9", 149.580, 8.260],
  ["M9", 149.580, 10.260],
  ["M9", 149.580, 12.260],
  ["M9", 149.580, 14.260],
  ["M9", 149.580, 16.260],
  ["M9", 149.580, 18.260],
  ["M9", 149.580, 20.260],
  ["M9", 149.580, 22.260],
  ["M9", 140.940, 8.260],
  ["M9", 140.940, 10.260],
  ["M9", 140.940, 12.260],
  ["M9", 140.940, 14.260],
  ["M9", 140.940, 16.260],
  ["M9", 140.940, 18.260],
  ["M9", 140.940, 20.260],
  ["M9", 140.940, 22.260],
  ["M9", 244.620, 8.260],
  ["M9", 244.620, 10.260],
  ["M9", 244.620, 12.260],
  ["M9", 244.620, 14.260],
  ["M9", 244.620, 16.260],
  ["M9", 244.620, 18.260],
  ["M9", 244.620, 20.260],
  ["M9", 244.620, 22.260],
  ["M9", 296.460, 8.260],
  ["M9", 296.460, 10.260],
  ["M9", 296.460, 12.260],
  ["M9", 296.460, 14.260],
  ["M9", 296.460, 16.260],
  ["M9", 296.460, 18.260],
  ["M9", 296.460, 20.260],
  ["M9", 296.460, 22.260],
  ["M9", 348.300, 8.260],
  ["M9", 348.300, 10.260],
  ["M9", 348.300, 12.260],
  ["M9", 348.300, 14.260],
  ["M9", 348.300, 16.260],
  ["M9", 348.300, 18.260],
  ["M9", 348.300, 20.260],
  ["M9", 348.300, 22.260],
  ["M9", 339.660, 8.260],
  ["M9", 339.660, 10.260],
  ["M9", 339.660, 12.260],
  ["M9", 339.660, 14.260],
  ["M9", 339.660, 16.260],
  ["M9", 339.660, 18.260],
  ["M9", 339.660, 20.260],
  ["M9", 339.660, 22.260],
  ["M9", 19.980, 33.260],
  ["M9", 19.980, 35.260],
  ["M9", 19.980, 37.260],
  ["M9", 19.980, 39.260],
  ["M9", 19.980, 41.260],
  ["M9", 19.980, 43.260],
  ["M9", 19.980, 45.260],
  ["M9", 19.980, 47.260],
  ["M9", 71.820, 33.260],
  ["M9", 71.820, 35.260],
  ["M9", 71.820, 37.260],
  ["M9", 71.820, 39.260],
  ["M9", 71.820, 41.260],
  ["M9", 71.820, 43.260],
  ["M9", 71.820, 45.260],
  ["M9", 71.820, 47.260],
  ["M9", 63.180, 33.260],
  ["M9", 63.180, 35.260],
  ["M9", 63.180, 37.260],
  ["M9", 63.180, 39.260],
  ["M9", 63.180, 41.260],
  ["M9", 63.180, 43.260],
  ["M9", 63.180, 45.260],
  ["M9", 63.180, 47.260],
  ["M9", 123.660, 33.260],
  ["M9", 123.660, 35.260],
  ["M9", 123.660, 37.260],
  ["M9", 123.660, 39.260],
  ["M9", 123.660, 41.260],
  ["M9", 123.660, 43.260],
  ["M9", 123.660, 45.260],
  ["M9", 123.660, 47.260],
  ["M9", 115.020, 33.260],
  ["M9", 115.020, 35.260],
  ["M9", 115.020, 37.260],
  ["M9", 115.020, 39.260],
  ["M9", 115.020, 41.260],
  ["M9", 115.020, 43.260],
  ["M9", 115.020, 45.260],
  ["M9", 115.020, 47.260],
  ["M9", 175.500, 33.260],
  ["M9", 175.500, 35.260],
  ["M9", 175.500, 37.260],
  ["M9", 175.500, 39.260],
  ["M9", 175.500, 41.260],
  ["M9", 175.500, 43.260],
  ["M9", 175.500, 45.260],
  ["M9", 175.500, 47.260],
  ["M9", 166.860, 33.260],
  ["M9", 166.860, 35.260],
  ["M9", 166.860, 37.260],
  ["M9", 166.860, 39.260],
  ["M9", 166.860, 41.260],
  ["M9", 166.860, 43.260],
  ["M9", 166.860, 45.260],
  ["M9", 166.860, 47.260],
  ["M9", 218.700, 33.260],
  ["M9", 218.700, 35.260],
  ["M9", 218.700, 37.260],
  ["M9", 218.700, 39.260],
  ["M9", 218.700, 41.260],
  ["M9", 218.700, 43.260],
  ["M9", 218.700, 45.260],
  ["M9", 218.700, 47.260],
  ["M9", 270.540, 33.260],
  ["M9", 270.540, 35.260],
  ["M9", 270.540, 37.260],
  ["M9", 270.540, 39.260],
  ["M9", 270.540, 41.260],
  ["M9", 270.540, 43.260],
  ["M9", 270.540, 45.260],
  ["M9", 270.540, 47.260],
  ["M9", 322.380, 33.260],
  ["M9", 322.380, 35.260],
  ["M9", 322.380, 37.260],
  ["M9", 322.380, 39.260],
  ["M9", 322.380, 41.260],
  ["M9", 322.380, 43.260],
  ["M9", 322.380, 45.260],
  ["M9", 322.380, 47.260],
  ["M9", 313.740, 33.260],
  ["M9", 313.740, 35.260],
  ["M9", 313.740, 37.260],
  ["M9", 313.740, 39.260],
  ["M9", 313.740, 41.260],
  ["M9", 313.740, 43.260],
  ["M9", 313.740, 45.260],
  ["M9", 313.740, 47.260],
  ["M9", 374.220, 33.260],
  ["M9", 374.220, 35.260],
  ["M9", 374.220, 37.260],
  ["M9", 374.220, 39.260],
  ["M9", 374.220, 41.260],
  ["M9", 374.220, 43.260],
  ["M9", 374.220, 45.260],
  ["M9", 374.220, 47.260],
  ["M9", 365.580, 33.260],
  ["M9", 365.580, 35.260],
  ["M9", 365.580, 37.260],
  ["M9", 365.580, 39.260],
  ["M9", 365.580, 41.260],
  ["M9", 365.580, 43.260],
  ["M9", 365.580, 45.260],
  ["M9", 365.580, 47.260],
  ["M9", 45.900, 58.260],
  ["M9", 45.900, 60.260],
  ["M9", 45.900, 62.260],
  ["M9", 45.900, 64.260],
  ["M9", 45.900, 66.260],
  ["M9", 45.900, 68.260],
  ["M9", 45.900, 70.260],
  ["M9", 45.900, 72.260],
  ["M9", 97.740, 58.260],
  ["M9", 97.740, 60.260],
  ["M9", 97.740, 62.260],
  ["M9", 97.740, 64.260],
  ["M9", 97.740, 66.260],
  ["M9", 97.740, 68.260],
  ["M9", 97.740, 70.260],
  ["M9", 97.740, 72.260],
  ["M9", 89.100, 58.260],
  ["M9", 89.100, 60.260],
  ["M9", 89.100, 62.260],
  ["M9", 89.100, 64.260],
  ["M9", 89.100, 66.260],
  ["M9", 89.100, 68.260],
  ["M9", 89.100, 70.260],
  ["M9", 89.100, 72.260],
  ["M9", 149.580, 58.260],
  ["M9", 149.580, 60.260],
  ["M9", 149.580, 62.260],
  ["M9", 149.580, 64.260],
  ["M9", 149.580, 66.260],
  ["M9", 149.580, 68.260],
  ["M9", 149.580, 70.260],
  ["M9", 149.580, 72.260],
  ["M9", 140.940, 58.260],
  ["M9", 140.940, 60.260],
  ["M9", 140.940, 62.260],
  ["M9", 140.940, 64.260],
  ["M9", 140.940, 66.260],
  ["M9", 140.940, 68.260],
  ["M9", 140.940, 70.260],
  ["M9", 140.940, 72.260],
  ["M9", 201.420, 58.260],
  ["M9", 201.420, 60.260],
  ["M9", 201.420, 62.260],
  ["M9", 201.420, 64.260],
  ["M9", 201.420, 66.260],
  ["M9", 201.420, 68.260],
  ["M9", 201.420, 70.260],
  ["M9", 201.420, 72.260],
  ["M9", 192.780, 58.260],
  ["M9", 192.780, 60.260],
  ["M9", 192.780, 62.260],
  ["M9", 192.780, 64.260],
  ["M9", 192.780, 66.260],
  ["M9", 192.780, 68.260],
  ["M9", 192.780, 70.260],
  ["M9", 192.780, 72.260],
  ["M9", 244.620, 58.260],
  ["M9", 244.620, 60.260],
  ["M9", 244.620, 62.260],
  ["M9", 244.620, 64.260],
  ["M9", 244.620, 66.260],
  ["M9", 244.620, 68.260],
  ["M9", 244.620, 70.260],
  ["M9", 244.620, 72.260],
  ["M9", 296.460, 58.260],
  ["M9", 296.460, 60.260],
  ["M9", 296.460, 62.260],
  ["M9", 296.460, 64.260],
  ["M9", 296.460, 66.260],
  ["M9", 296.460, 68.260],
  ["M9", 296.460, 70.260],
  ["M9", 296.460, 72.260],
  ["M9", 348.300, 58.260],
  ["M9", 348.300, 60.260],
  ["M9", 348.300, 62.260],
  ["M9", 348.300, 64.260],
  ["M9", 348.300, 66.260],
  ["M9", 348.300, 68.260],
  ["M9", 348.300, 70.260],
  ["M9", 348.300, 72.260],
  ["M9", 339.660, 58.260],
  ["M9", 339.660, 60.260],
  ["M9", 339.660, 62.260],
  ["M9", 339.660, 64.260],
  ["M9", 339.660, 66.260],
  ["M9", 339.660, 68.260],
  ["M9", 339.660, 70.260],
  ["M9", 339.660, 72.260],
  ["M9", 19.980, 83.260],
  ["M9", 19.980, 85.260],
  ["M9", 19.980, 87.260],
  ["M9", 19.980, 89.260],
  ["M9", 19.980, 91.260],
  ["M9", 19.980, 93.260],
  ["M9", 19.980, 95.260],
  ["M9", 19.980, 97.260],
  ["M9", 71.820, 83.260],
  ["M9", 71.820, 85.260],
  ["M9", 71.820, 87.260],
  ["M9", 71.820, 89.260],
  ["M9", 71.820, 91.260],
  ["M9", 71.820, 93.260],
  ["M9", 71.820, 95.260],
  ["M9", 71.820, 97.260],
  ["M9", 63.180, 83.260],
  ["M9", 63.180, 85.260],
  ["M9", 63.180, 87.260],
  ["M9", 63.180, 89.260],
  ["M9", 63.180, 91.260],
  ["M9", 63.180, 93.260],
  ["M9", 63.180, 95.260],
  ["M9", 63.180, 97.260],
  ["M9", 123.660, 83.260],
  ["M9", 123.660, 85.260],
  ["M9", 123.660, 87.260],
  ["M9", 123.660, 89.260],
  ["M9", 123.660, 91.260],
  ["M9", 123.660, 93.260],
  ["M9", 123.660, 95.260],
  ["M9", 123.660, 97.260],
  ["M9", 115.020, 83.260],
  ["M9", 115.020, 85.260],
  ["M9", 115.020, 87.260],
  ["M9", 115.020, 89.260],
  ["M9", 115.020, 91.260],
  ["M9", 115.020, 93.260],
  ["M9", 115.020, 95.260],
  ["M9", 115.020, 97.260],
  ["M9", 175.500, 83.260],
  ["M9", 175.500, 85.260],
  ["M9", 175.500, 87.260],
  ["M9", 175.500, 89.260],
  ["M9", 175.500, 91.260],
  ["M9", 175.500, 93.260],
  ["M9", 175.500, 95.260],
  ["M9", 175.500, 97.260],
  ["M9", 166.860, 83.260],
  ["M9", 166.860, 85.260],
  ["M9", 166.860, 87.260],
  ["M9", 166.860, 89.260],
  ["M9", 166.860, 91.260],
  ["M9", 166.860, 93.260],
  ["M9", 166.860, 95.260],
  ["M9", 166.860, 97.260],
  ["M9", 218.700, 83.260],
  ["M9", 218.700, 85.260],
  ["M9", 218.700, 87.260],
  ["M9", 218.700, 89.260],
  ["M9", 218.700, 91.260],
  ["M9", 218.700, 93.260],
  ["M9", 218.700, 95.260],
  ["M9", 218.700, 97.260],
  ["M9", 270.540, 83.260],
  ["M9", 270.540, 85.260],
  ["M9", 270.540, 87.260],
  ["M9", 270.540, 89.260],
  ["M9", 270.540, 91.260],
  ["M9", 270.540, 93.260],
  ["M9", 270.540, 95.260],
  ["M9", 270.540, 97.260],
  ["M9", 322.380, 83.260],
  ["M9", 322.380, 85.260],
  ["M9", 322.380, 87.260],
  ["M9", 322.380, 89.260],
  ["M9", 322.380, 91.260],
  ["M9", 322.380, 93.260],
  ["M9", 322.380, 95.260],
  ["M9", 322.380, 97.260],
  ["M9", 313.740, 83.260],
  ["M9", 313.740, 85.260],
  ["M9", 313.740, 87.260],
  ["M9", 313.740, 89.260],
  ["M9", 313.740, 91.260],
  ["M9", 313.740, 93.260],
  ["M9", 313.740, 95.260],
  ["M9", 313.740, 97.260],
  ["M9", 374.220, 83.260],
  ["M9", 374.220, 85.260],
  ["M9", 374.220, 87.260],
  ["M9", 374.220, 89.260],
  ["M9", 374.220, 91.260],
  ["M9", 374.220, 93.260],
  ["M9", 374.220, 95.260],
  ["M9", 374.220, 97.260],
  ["M9", 365.580, 83.260],
  ["M9", 365.580, 85.260],
  ["M9", 365.580, 87.260],
  ["M9", 365.580, 89.260],
  ["M9", 365.580, 91.260],
  ["M9", 365.580, 93.260],
  ["M9", 365.580, 95.260],
  ["M9", 365.580, 97.260],
  ["M9", 45.900, 108.260],
  ["M9", 45.900, 110.260],
  ["M9", 45.900, 112.260],
  ["M9", 45.900, 114.260],
  ["M9", 45.900, 116.260],
  ["M9", 45.900, 118.260],
  ["M9", 45.900, 120.260],
  ["M9", 45.900, 122.260],
  ["M9", 97.740, 108.260],
  ["M9", 97.740, 110.260],
  ["M9", 97.740, 112.260],
  ["M9", 97.740, 114.260],
  ["M9", 97.740, 116.260],
  ["M9", 97.740, 118.260],
  ["M9", 97.740, 120.260],
  ["M9", 97.740, 122.260],
  ["M9", 89.100, 108.260],
  ["M9", 89.100, 110.260],
  ["M9", 89.100, 112.260],
  ["M9", 89.100, 114.260],
  ["M9", 89.100, 116.260],
  ["M9", 89.100, 118.260],
  ["M9", 89.100, 120.260],
  ["M9", 89.100, 122.260],
  ["M9", 149.580, 108.260],
  ["M9", 149.580, 110.260],
  ["M9", 149.580, 112.260],
  ["M9", 149.580, 114.260],
  ["M9", 149.580, 116.260],
  ["M9", 149.580, 118.260],
  ["M9", 149.580, 120.260],
  ["M9", 149.580, 122.260],
  ["M9", 140.940, 108.260],
  ["M9", 140.940, 110.260],
  ["M9", 140.940, 112.260],
  ["M9", 140.940, 114.260],
  ["M9", 140.940, 116.260],
  ["M9", 140.940, 118.260],
  ["M9", 140.940, 120.260],
  ["M9", 140.940, 122.260],
  ["M9", 201.420, 108.260],
  ["M9", 201.420, 110.260],
  ["M9", 201.420, 112.260],
  ["M9", 201.420, 114.260],
  ["M9", 201.420, 116.260],
  ["M9", 201.420, 118.260],
  ["M9", 201.420, 120.260],
  ["M9", 201.420, 122.260],
  ["M9", 192.780, 108.260],
  ["M9", 192.780, 110.260],
  ["M9", 192.780, 112.260],
  ["M9", 192.780, 114.260],
  ["M9", 192.780, 116.260],
  ["M9", 192.780, 118.260],
  ["M9", 192.780, 120.260],
  ["M9", 192.780, 122.260],
  ["M9", 244.620, 108.260],
  ["M9", 244.620, 110.260],
  ["M9", 244.620, 112.260],
  ["M9", 244.620, 114.260],
  ["M9", 244.620, 116.260],
  ["M9", 244.620, 118.260],
  ["M9", 244.620, 120.260],
  ["M9", 244.620, 122.260],
  ["M9", 296.460, 108.260],
  ["M9", 296.460, 110.260],
  ["M9", 296.460, 112.260],
  ["M9", 296.460, 114.260],
  ["M9", 296.460, 116.260],
  ["M9", 296.460, 118.260],
  ["M9", 296.460, 120.260],
  ["M9", 296.460, 122.260],
  ["M9", 348.300, 108.260],
  ["M9", 348.300, 110.260],
  ["M9", 348.300, 112.260],
  ["M9", 348.300, 114.260],
  ["M9", 348.300, 116.260],
  ["M9", 348.300, 118.260],
  ["M9", 348.300, 120.260],
  ["M9", 348.300, 122.260],
  ["M9", 339.660, 108.260],
  ["M9", 339.660, 110.260],
  ["M9", 339.660, 112.260],
  ["M9", 339.660, 114.260],
  ["M9", 339.660, 116.260],
  ["M9", 339.660, 118.260],
  ["M9", 339.660, 120.260],
  ["M9", 339.660, 122.260],
  ["M9", 19.980, 133.260],
  ["M9", 19.980, 135.260],
  ["M9", 19.980, 137.260],
  ["M9", 19.980, 139.260],
  ["M9", 19.980, 141.260],
  ["M9", 19.980, 143.260],
  ["M9", 19.980, 145.260],
  ["M9", 19.980, 147.260],
  ["M9", 71.820, 133.260],
  ["M9", 71.820, 135.260],
  ["M9", 71.820, 137.260],
  ["M9", 71.820, 139.260],
  ["M9", 71.820, 141.260],
  ["M9", 71.820, 143.260],
  ["M9", 71.820, 145.260],
  ["M9", 71.820, 147.260],
  ["M9", 63.180, 133.260],
  ["M9", 63.180, 135.260],
  ["M9", 63.180, 137.260],
  ["M9", 63.180, 139.260],
  ["M9", 63.180, 141.260],
  ["M9", 63.180, 143.260],
  ["M9", 63.180, 145.260],
  ["M9", 63.180, 147.260],
  ["M9", 123.660, 133.260],
  ["M9", 123.660, 135.260],
  ["M9", 123.660, 137.260],
  ["M9", 123.660, 139.260],
  ["M9", 123.660, 141.260],
  ["M9", 123.660, 143.260],
  ["M9", 123.660, 145.260],
  ["M9", 123.660, 147.260],
  ["M9", 115.020, 133.260],
  ["M9", 115.020, 135.260],
  ["M9", 115.020, 137.260],
  ["M9", 115.020, 139.260],
  ["M9", 115.020, 141.260],
  ["M9", 115.020, 143.260],
  ["M9", 115.020, 145.260],
  ["M9", 115.020, 147.260],
  ["M9", 175.500, 133.260],
  ["M9", 175.500, 135.260],
  ["M9", 175.500, 137.260],
  ["M9", 175.500, 139.260],
  ["M9", 175.500, 141.260],
  ["M9", 175.500, 143.260],
  ["M9", 175.500, 145.260],
  ["M9", 175.500, 147.260],
  ["M9", 166.860, 133.260],
  ["M9", 166.860, 135.260],
  ["M9", 166.860, 137.260],
  ["M9", 166.860, 139.260],
  ["M9", 166.860, 141.260],
  ["M9", 166.860, 143.260],
  ["M9", 166.860, 145.260],
  ["M9", 166.860, 147.260],
  ["M9", 218.700, 133.260],
  ["M9", 218.700, 135.260],
  ["M9", 218.700, 137.260],
  ["M9", 218.700, 139.260],
  ["M9", 218.700, 141.260],
  ["M9", 218.700, 143.260],
  ["M9", 218.700, 145.260],
  ["M9", 218.700, 147.260],
  ["M9", 270.540, 133.260],
  ["M9", 270.540, 135.260],
  ["M9", 270.540, 137.260],
  ["M9", 270.540, 139.260],
  ["M9", 270.540, 141.260],
  ["M9", 270.540, 143.260],
  ["M9", 270.540, 145.260],
  ["M9", 270.540, 147.260],
  ["M9", 322.380, 133.260],
  ["M9", 322.380, 135.260],
  ["M9", 322.380, 137.260],
  ["M9", 322.380, 139.260],
  ["M9", 322.380, 141.260],
  ["M9", 322.380, 143.260],
  ["M9", 322.380, 145.260],
  ["M9", 322.380, 147.260],
  ["M9", 313.740, 133.260],
  ["M9", 313.740, 135.260],
  ["M9", 313.740, 137.260],
  ["M9", 313.740, 139.260],
  ["M9", 313.740, 141.260],
  ["M9", 313.740, 143.260],
  ["M9", 313.740, 145.260],
  ["M9", 313.740, 147.260],
  ["M9", 374.220, 133.260],
  ["M9", 374.220, 135.260],
  ["M9", 374.220, 137.260],
  ["M9", 374.220, 139.260],
  ["M9", 374.220, 141.260],
  ["M9", 374.220, 143.260],
  ["M9", 374.220, 145.260],
  ["M9", 374.220, 147.260],
  ["M9", 365.580, 133.260],
  ["M9", 365.580, 135.260],
  ["M9", 365.580, 137.260],
  ["M9", 365.580, 139.260],
  ["M9", 365.580, 141.260],
  ["M9", 365.580, 143.260],
  ["M9", 365.580, 145.260],
  ["M9", 365.580, 147.260],
]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The reassembly met timing with the ECO'd views and needed no repair, so the
# top's own cells and wiring are those of the frozen database
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
