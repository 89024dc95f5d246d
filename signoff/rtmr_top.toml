# ==============================================================================
# rtmr_top.toml - retimer top-level sign-off configuration
# ==============================================================================

include  = "signoff/rtmr_top.limits.toml"
design   = "designs/rtmr_top.json"
patience = 3

# The whole run reads the routed database. CI holds the constraints to their
# limits on the synthesized netlist:
# signoff run signoff/rtmr_top.toml --early build/rtmr_top/1_synth.v
[vars]
top      = "build/rtmr_top"
final    = "6_final"
abstract = "build/rtmr_port/abstract"

[files]
synth = "$top/1_synth.v"
odb   = "$top/$final.odb"
gds   = "$top/$final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The partition is a hardened block, timed by the abstract written from its
# routed database, one corner per session.
[[macro]]
name = "rtmr_port"
lef  = "$abstract/rtmr_port.lef"
gds  = "build/rtmr_port/6_final.gds"
lib  = { slow = "$abstract/rtmr_port_SS.lib", typical = "$abstract/rtmr_port_TT.lib", fast = "$abstract/rtmr_port_FF.lib" }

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
# fed at three points on every M9 strap of its net under the pad. The grid
# script writes these points to build/rtmr_top/reports/power_sources.toml, and
# they change only with the die or the mesh.
[power]
sources.VDD = [
  ["M9", 24.300, 11.260],
  ["M9", 24.300, 15.260],
  ["M9", 24.300, 19.260],
  ["M9", 15.660, 11.260],
  ["M9", 15.660, 15.260],
  ["M9", 15.660, 19.260],
  ["M9", 76.140, 11.260],
  ["M9", 76.140, 15.260],
  ["M9", 76.140, 19.260],
  ["M9", 67.500, 11.260],
  ["M9", 67.500, 15.260],
  ["M9", 67.500, 19.260],
  ["M9", 119.340, 11.260],
  ["M9", 119.340, 15.260],
  ["M9", 119.340, 19.260],
  ["M9", 274.860, 11.260],
  ["M9", 274.860, 15.260],
  ["M9", 274.860, 19.260],
  ["M9", 266.220, 11.260],
  ["M9", 266.220, 15.260],
  ["M9", 266.220, 19.260],
  ["M9", 326.700, 11.260],
  ["M9", 326.700, 15.260],
  ["M9", 326.700, 19.260],
  ["M9", 318.060, 11.260],
  ["M9", 318.060, 15.260],
  ["M9", 318.060, 19.260],
  ["M9", 369.900, 11.260],
  ["M9", 369.900, 15.260],
  ["M9", 369.900, 19.260],
  ["M9", 50.220, 36.260],
  ["M9", 50.220, 40.260],
  ["M9", 50.220, 44.260],
  ["M9", 41.580, 36.260],
  ["M9", 41.580, 40.260],
  ["M9", 41.580, 44.260],
  ["M9", 93.420, 36.260],
  ["M9", 93.420, 40.260],
  ["M9", 93.420, 44.260],
  ["M9", 145.260, 36.260],
  ["M9", 145.260, 40.260],
  ["M9", 145.260, 44.260],
  ["M9", 197.100, 36.260],
  ["M9", 197.100, 40.260],
  ["M9", 197.100, 44.260],
  ["M9", 188.460, 36.260],
  ["M9", 188.460, 40.260],
  ["M9", 188.460, 44.260],
  ["M9", 248.940, 36.260],
  ["M9", 248.940, 40.260],
  ["M9", 248.940, 44.260],
  ["M9", 240.300, 36.260],
  ["M9", 240.300, 40.260],
  ["M9", 240.300, 44.260],
  ["M9", 300.780, 36.260],
  ["M9", 300.780, 40.260],
  ["M9", 300.780, 44.260],
  ["M9", 292.140, 36.260],
  ["M9", 292.140, 40.260],
  ["M9", 292.140, 44.260],
  ["M9", 343.980, 36.260],
  ["M9", 343.980, 40.260],
  ["M9", 343.980, 44.260],
  ["M9", 24.300, 61.260],
  ["M9", 24.300, 65.260],
  ["M9", 24.300, 69.260],
  ["M9", 15.660, 61.260],
  ["M9", 15.660, 65.260],
  ["M9", 15.660, 69.260],
  ["M9", 76.140, 61.260],
  ["M9", 76.140, 65.260],
  ["M9", 76.140, 69.260],
  ["M9", 67.500, 61.260],
  ["M9", 67.500, 65.260],
  ["M9", 67.500, 69.260],
  ["M9", 119.340, 61.260],
  ["M9", 119.340, 65.260],
  ["M9", 119.340, 69.260],
  ["M9", 171.180, 61.260],
  ["M9", 171.180, 65.260],
  ["M9", 171.180, 69.260],
  ["M9", 223.020, 61.260],
  ["M9", 223.020, 65.260],
  ["M9", 223.020, 69.260],
  ["M9", 214.380, 61.260],
  ["M9", 214.380, 65.260],
  ["M9", 214.380, 69.260],
  ["M9", 274.860, 61.260],
  ["M9", 274.860, 65.260],
  ["M9", 274.860, 69.260],
  ["M9", 266.220, 61.260],
  ["M9", 266.220, 65.260],
  ["M9", 266.220, 69.260],
  ["M9", 326.700, 61.260],
  ["M9", 326.700, 65.260],
  ["M9", 326.700, 69.260],
  ["M9", 318.060, 61.260],
  ["M9", 318.060, 65.260],
  ["M9", 318.060, 69.260],
  ["M9", 369.900, 61.260],
  ["M9", 369.900, 65.260],
  ["M9", 369.900, 69.260],
  ["M9", 50.220, 86.260],
  ["M9", 50.220, 90.260],
  ["M9", 50.220, 94.260],
  ["M9", 41.580, 86.260],
  ["M9", 41.580, 90.260],
  ["M9", 41.580, 94.260],
  ["M9", 93.420, 86.260],
  ["M9", 93.420, 90.260],
  ["M9", 93.420, 94.260],
  ["M9", 145.260, 86.260],
  ["M9", 145.260, 90.260],
  ["M9", 145.260, 94.260],
  ["M9", 197.100, 86.260],
  ["M9", 197.100, 90.260],
  ["M9", 197.100, 94.260],
  ["M9", 188.460, 86.260],
  ["M9", 188.460, 90.260],
  ["M9", 188.460, 94.260],
  ["M9", 248.940, 86.260],
  ["M9", 248.940, 90.260],
  ["M9", 248.940, 94.260],
  ["M9", 240.300, 86.260],
  ["M9", 240.300, 90.260],
  ["M9", 240.300, 94.260],
  ["M9", 300.780, 86.260],
  ["M9", 300.780, 90.260],
  ["M9", 300.780, 94.260],
  ["M9", 292.140, 86.260],
  ["M9", 292.140, 90.260],
  ["M9", 292.140, 94.260],
  ["M9", 343.980, 86.260],
  ["M9", 343.980, 90.260],
  ["M9", 343.980, 94.260],
  ["M9", 24.300, 111.260],
  ["M9", 24.300, 115.260],
  ["M9", 24.300, 119.260],
  ["M9", 15.660, 111.260],
  ["M9", 15.660, 115.260],
  ["M9", 15.660, 119.260],
  ["M9", 76.140, 111.260],
  ["M9", 76.140, 115.260],
  ["M9", 76.140, 119.260],
  ["M9", 67.500, 111.260],
  ["M9", 67.500, 115.260],
  ["M9", 67.500, 119.260],
  ["M9", 119.340, 111.260],
  ["M9", 119.340, 115.260],
  ["M9", 119.340, 119.260],
  ["M9", 171.180, 111.260],
  ["M9", 171.180, 115.260],
  ["M9", 171.180, 119.260],
  ["M9", 223.020, 111.260],
  ["M9", 223.020, 115.260],
  ["M9", 223.020, 119.260],
  ["M9", 214.380, 111.260],
  ["M9", 214.380, 115.260],
  ["M9", 214.380, 119.260],
  ["M9", 274.860, 111.260],
  ["M9", 274.860, 115.260],
  ["M9", 274.860, 119.260],
  ["M9", 266.220, 111.260],
  ["M9", 266.220, 115.260],
  ["M9", 266.220, 119.260],
  ["M9", 326.700, 111.260],
  ["M9", 326.700, 115.260],
  ["M9", 326.700, 119.260],
  ["M9", 318.060, 111.260],
  ["M9", 318.060, 115.260],
  ["M9", 318.060, 119.260],
  ["M9", 369.900, 111.260],
  ["M9", 369.900, 115.260],
  ["M9", 369.900, 119.260],
  ["M9", 50.220, 136.260],
  ["M9", 50.220, 140.260],
  ["M9", 50.220, 144.260],
  ["M9", 41.580, 136.260],
  ["M9", 41.580, 140.260],
  ["M9", 41.580, 144.260],
  ["M9", 93.420, 136.260],
  ["M9", 93.420, 140.260],
  ["M9", 93.420, 144.260],
  ["M9", 145.260, 136.260],
  ["M9", 145.260, 140.260],
  ["M9", 145.260, 144.260],
  ["M9", 197.100, 136.260],
  ["M9", 197.100, 140.260],
  ["M9", 197.100, 144.260],
  ["M9", 188.460, 136.260],
  ["M9", 188.460, 140.260],
  ["M9", 188.460, 144.260],
  ["M9", 248.940, 136.260],
  ["M9", 248.940, 140.260],
  ["M9", 248.940, 144.260],
  ["M9", 240.300, 136.260],
  ["M9", 240.300, 140.260],
  ["M9", 240.300, 144.260],
  ["M9", 300.780, 136.260],
  ["M9", 300.780, 140.260],
  ["M9", 300.780, 144.260],
  ["M9", 292.140, 136.260],
  ["M9", 292.140, 140.260],
  ["M9", 292.140, 144.260],
  ["M9", 343.980, 136.260],
  ["M9", 343.980, 140.260],
  ["M9", 343.980, 144.260],
]
sources.VSS = [
  ["M9", 45.900, 11.260],
  ["M9", 45.900, 15.260],
  ["M9", 45.900, 19.260],
  ["M9", 97.740, 11.260],
  ["M9", 97.740, 15.260],
  ["M9", 97.740, 19.260],
  ["M9", 89.100, 11.260],
  ["M9", 89.100, 15.260],
  ["M9", 89.100, 19.260],
  ["M9", 149.580, 11.260],
  ["M9", 149.580, 15.260],
  ["M9", 149.580, 19.260],
  ["M9", 140.940, 11.260],
  ["M9", 140.940, 15.260],
  ["M9", 140.940, 19.260],
  ["M9", 244.620, 11.260],
  ["M9", 244.620, 15.260],
  ["M9", 244.620, 19.260],
  ["M9", 296.460, 11.260],
  ["M9", 296.460, 15.260],
  ["M9", 296.460, 19.260],
  ["M9", 348.300, 11.260],
  ["M9", 348.300, 15.260],
  ["M9", 348.300, 19.260],
  ["M9", 339.660, 11.260],
  ["M9", 339.660, 15.260],
  ["M9", 339.660, 19.260],
  ["M9", 19.980, 36.260],
  ["M9", 19.980, 40.260],
  ["M9", 19.980, 44.260],
  ["M9", 71.820, 36.260],
  ["M9", 71.820, 40.260],
  ["M9", 71.820, 44.260],
  ["M9", 63.180, 36.260],
  ["M9", 63.180, 40.260],
  ["M9", 63.180, 44.260],
  ["M9", 123.660, 36.260],
  ["M9", 123.660, 40.260],
  ["M9", 123.660, 44.260],
  ["M9", 115.020, 36.260],
  ["M9", 115.020, 40.260],
  ["M9", 115.020, 44.260],
  ["M9", 175.500, 36.260],
  ["M9", 175.500, 40.260],
  ["M9", 175.500, 44.260],
  ["M9", 166.860, 36.260],
  ["M9", 166.860, 40.260],
  ["M9", 166.860, 44.260],
  ["M9", 218.700, 36.260],
  ["M9", 218.700, 40.260],
  ["M9", 218.700, 44.260],
  ["M9", 270.540, 36.260],
  ["M9", 270.540, 40.260],
  ["M9", 270.540, 44.260],
  ["M9", 322.380, 36.260],
  ["M9", 322.380, 40.260],
  ["M9", 322.380, 44.260],
  ["M9", 313.740, 36.260],
  ["M9", 313.740, 40.260],
  ["M9", 313.740, 44.260],
  ["M9", 374.220, 36.260],
  ["M9", 374.220, 40.260],
  ["M9", 374.220, 44.260],
  ["M9", 365.580, 36.260],
  ["M9", 365.580, 40.260],
  ["M9", 365.580, 44.260],
  ["M9", 45.900, 61.260],
  ["M9", 45.900, 65.260],
  ["M9", 45.900, 69.260],
  ["M9", 97.740, 61.260],
  ["M9", 97.740, 65.260],
  ["M9", 97.740, 69.260],
  ["M9", 89.100, 61.260],
  ["M9", 89.100, 65.260],
  ["M9", 89.100, 69.260],
  ["M9", 149.580, 61.260],
  ["M9", 149.580, 65.260],
  ["M9", 149.580, 69.260],
  ["M9", 140.940, 61.260],
  ["M9", 140.940, 65.260],
  ["M9", 140.940, 69.260],
  ["M9", 201.420, 61.260],
  ["M9", 201.420, 65.260],
  ["M9", 201.420, 69.260],
  ["M9", 192.780, 61.260],
  ["M9", 192.780, 65.260],
  ["M9", 192.780, 69.260],
  ["M9", 244.620, 61.260],
  ["M9", 244.620, 65.260],
  ["M9", 244.620, 69.260],
  ["M9", 296.460, 61.260],
  ["M9", 296.460, 65.260],
  ["M9", 296.460, 69.260],
  ["M9", 348.300, 61.260],
  ["M9", 348.300, 65.260],
  ["M9", 348.300, 69.260],
  ["M9", 339.660, 61.260],
  ["M9", 339.660, 65.260],
  ["M9", 339.660, 69.260],
  ["M9", 19.980, 86.260],
  ["M9", 19.980, 90.260],
  ["M9", 19.980, 94.260],
  ["M9", 71.820, 86.260],
  ["M9", 71.820, 90.260],
  ["M9", 71.820, 94.260],
  ["M9", 63.180, 86.260],
  ["M9", 63.180, 90.260],
  ["M9", 63.180, 94.260],
  ["M9", 123.660, 86.260],
  ["M9", 123.660, 90.260],
  ["M9", 123.660, 94.260],
  ["M9", 115.020, 86.260],
  ["M9", 115.020, 90.260],
  ["M9", 115.020, 94.260],
  ["M9", 175.500, 86.260],
  ["M9", 175.500, 90.260],
  ["M9", 175.500, 94.260],
  ["M9", 166.860, 86.260],
  ["M9", 166.860, 90.260],
  ["M9", 166.860, 94.260],
  ["M9", 218.700, 86.260],
  ["M9", 218.700, 90.260],
  ["M9", 218.700, 94.260],
  ["M9", 270.540, 86.260],
  ["M9", 270.540, 90.260],
  ["M9", 270.540, 94.260],
  ["M9", 322.380, 86.260],
  ["M9", 322.380, 90.260],
  ["M9", 322.380, 94.260],
  ["M9", 313.740, 86.260],
  ["M9", 313.740, 90.260],
  ["M9", 313.740, 94.260],
  ["M9", 374.220, 86.260],
  ["M9", 374.220, 90.260],
  ["M9", 374.220, 94.260],
  ["M9", 365.580, 86.260],
  ["M9", 365.580, 90.260],
  ["M9", 365.580, 94.260],
  ["M9", 45.900, 111.260],
  ["M9", 45.900, 115.260],
  ["M9", 45.900, 119.260],
  ["M9", 97.740, 111.260],
  ["M9", 97.740, 115.260],
  ["M9", 97.740, 119.260],
  ["M9", 89.100, 111.260],
  ["M9", 89.100, 115.260],
  ["M9", 89.100, 119.260],
  ["M9", 149.580, 111.260],
  ["M9", 149.580, 115.260],
  ["M9", 149.580, 119.260],
  ["M9", 140.940, 111.260],
  ["M9", 140.940, 115.260],
  ["M9", 140.940, 119.260],
  ["M9", 201.420, 111.260],
  ["M9", 201.420, 115.260],
  ["M9", 201.420, 119.260],
  ["M9", 192.780, 111.260],
  ["M9", 192.780, 115.260],
  ["M9", 192.780, 119.260],
  ["M9", 244.620, 111.260],
  ["M9", 244.620, 115.260],
  ["M9", 244.620, 119.260],
  ["M9", 296.460, 111.260],
  ["M9", 296.460, 115.260],
  ["M9", 296.460, 119.260],
  ["M9", 348.300, 111.260],
  ["M9", 348.300, 115.260],
  ["M9", 348.300, 119.260],
  ["M9", 339.660, 111.260],
  ["M9", 339.660, 115.260],
  ["M9", 339.660, 119.260],
  ["M9", 19.980, 136.260],
  ["M9", 19.980, 140.260],
  ["M9", 19.980, 144.260],
  ["M9", 71.820, 136.260],
  ["M9", 71.820, 140.260],
  ["M9", 71.820, 144.260],
  ["M9", 63.180, 136.260],
  ["M9", 63.180, 140.260],
  ["M9", 63.180, 144.260],
  ["M9", 123.660, 136.260],
  ["M9", 123.660, 140.260],
  ["M9", 123.660, 144.260],
  ["M9", 115.020, 136.260],
  ["M9", 115.020, 140.260],
  ["M9", 115.020, 144.260],
  ["M9", 175.500, 136.260],
  ["M9", 175.500, 140.260],
  ["M9", 175.500, 144.260],
  ["M9", 166.860, 136.260],
  ["M9", 166.860, 140.260],
  ["M9", 166.860, 144.260],
  ["M9", 218.700, 136.260],
  ["M9", 218.700, 140.260],
  ["M9", 218.700, 144.260],
  ["M9", 270.540, 136.260],
  ["M9", 270.540, 140.260],
  ["M9", 270.540, 144.260],
  ["M9", 322.380, 136.260],
  ["M9", 322.380, 140.260],
  ["M9", 322.380, 144.260],
  ["M9", 313.740, 136.260],
  ["M9", 313.740, 140.260],
  ["M9", 313.740, 144.260],
  ["M9", 374.220, 136.260],
  ["M9", 374.220, 140.260],
  ["M9", 374.220, 144.260],
  ["M9", 365.580, 136.260],
  ["M9", 365.580, 140.260],
  ["M9", 365.580, 144.260],
]
