# ==============================================================================
# rtmr_port.toml - port partition sign-off configuration
# ==============================================================================

include = "signoff/rtmr_port.limits.toml"
design  = "designs/rtmr_port.json"

# The whole run reads the routed database. A placed one serves for early checks:
# signoff run signoff/rtmr_port.toml --early build/rtmr_port/3_1_global_place.odb
[vars]
final = "6_final"

[files]
synth = "build/rtmr_port/1_synth.v"
odb   = "build/rtmr_port/$final.odb"
gds   = "build/rtmr_port/$final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rtmr_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtmr_port.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets from the top floorplan
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name     = ["*_rx_data*", "*_rx_valid"]
modes    = ["func"]
input_ns = [0.0, 0.37]              # PHY receive data on the lane's rx clock

[[timing.port]]
name      = ["*_tx_data*", "*_tx_valid"]
modes     = ["func"]
output_ns = [0.0, 0.41]             # PHY transmit data on core_clk

[[timing.port]]
name     = ["link_dn_data*", "link_dn_valid", "link_up_ready"]
modes    = ["func"]
input_ns = [0.0, 0.38]              # top link from the column

[[timing.port]]
name      = ["link_up_data*", "link_up_valid", "link_dn_ready"]
modes     = ["func"]
output_ns = [0.0, 0.38]             # top link toward the column
load_ff   = 25.0

[[timing.port]]
name     = "ring_in*"
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 4.5]
load_ff   = 25.0

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.38]
load_ff   = 25.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0
input_ns  = [0.0, 3.0]              # tester at 100 MHz
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["link_up_data[30]", "link_up_data[31]"]
reason = "the upper two bits of the link word type are zero in both word types sent toward the top"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane.u_lane_rx.write_gray_q", "g_lane[*].u_lane.u_eb_read.read_gray_q",
          "g_lane[*].u_lane.framing_132_q", "g_lane[*].u_lane.u_lane_rx.u_block_lock.locked_q",
          "g_lane[*].u_lane.u_eb_read.rate_epoch_q", "g_lane[*].u_lane.u_lane_rx.u_block_lock.rate_epoch_q",
          "g_lane[*].u_lane.u_lane_rx.u_eb_write.overflow_q", "g_lane[*].u_lane.u_lane_rx.u_os_detect.skip_toggle_q",
          "g_lane[*].u_lane.u_lane_rx.u_os_detect.slos_q", "g_lane[*].u_lane.u_lane_rx.u_os_detect.ts1_q",
          "g_lane[*].u_lane.u_lane_rx.u_os_detect.ts2_q",
          "u_ring_node.u_ring_hop.request_q", "u_ring_node.u_ring_hop.acknowledge_q"]
reason = "elastic-buffer pointers in Gray code, lock level, ordered-set and rate epoch toggles, framing select and the ring handshake toggles"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_lane.u_lane_rx.u_os_detect.skip_count_q"]
to     = ["g_lane[*].u_lane.skip_count_q"]
reason = "the SKIP count is held in the receive domain and taken when its synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_ring_hop.hold_byte_q"]
to     = ["u_ring_node.u_ring_hop.reg_address_q", "u_ring_node.u_ring_hop.reg_write_data_q",
          "u_ring_node.u_ring_hop.reg_write_q"]
reason = "the ring frame is held until the synchronized request is seen on the core side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_ring_hop.response_data_q", "u_ring_node.u_ring_hop.response_error_q"]
to     = ["u_ring_node.u_ring_hop.hold_byte_q"]
reason = "the response is held until the synchronized acknowledge is seen on the ring side"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ring_rst_n", "h0_rx_rst_n", "h1_rx_rst_n", "d0_rx_rst_n", "d1_rx_rst_n"]
reason = "reset pins are asserted asynchronously and released through a reset synchronizer in each domain"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The outline fixed at RTL freeze, 73.44 x 146.88 um
[[goal]]
figure = "die_area_um2"
max    = 10787
