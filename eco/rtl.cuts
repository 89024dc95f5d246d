# ==============================================================================
# rtl.cuts - cut points of rtl.patch in the frozen rtmr_port
# ==============================================================================

# Written from the patch and from the ECO stage's comparison of the frozen and
# the patched synthesis (its "changed d:" and "still changed d:" lines), and
# never from the ECO'd database. Registers are named as in the base database,
# without the flip-flop type suffix that synthesis appends.

# ------------------------------------------------------------------------------
# Loads moved
# ------------------------------------------------------------------------------

# armed_effective replaces armed_q at every read. The 156 endpoints of
# rtmr_eb_read and rtmr_tx_realign that change only through it keep their
# frozen cones.
cut      g_lane[0].u_lane/u_eb_read/armed_q[0]
cut      g_lane[0].u_lane/u_eb_read/armed_q[1]
cut      g_lane[1].u_lane/u_eb_read/armed_q[0]
cut      g_lane[1].u_lane/u_eb_read/armed_q[1]
cut      g_lane[2].u_lane/u_eb_read/armed_q[0]
cut      g_lane[2].u_lane/u_eb_read/armed_q[1]
cut      g_lane[3].u_lane/u_eb_read/armed_q[0]
cut      g_lane[3].u_lane/u_eb_read/armed_q[1]

# ------------------------------------------------------------------------------
# Rebuilt cones
# ------------------------------------------------------------------------------

# EB_THRESH fields, whose write enable reads the changed EB_HIGH_MAX
endpoint u_ring_node/u_port_regs/eb_low_q[0]          D
endpoint u_ring_node/u_port_regs/eb_low_q[1]          D
endpoint u_ring_node/u_port_regs/eb_low_q[2]          D
endpoint u_ring_node/u_port_regs/eb_low_q[3]          D
endpoint u_ring_node/u_port_regs/eb_low_q[4]          D
endpoint u_ring_node/u_port_regs/eb_low_q[5]          D
endpoint u_ring_node/u_port_regs/eb_high_q[0]         D
endpoint u_ring_node/u_port_regs/eb_high_q[1]         D
endpoint u_ring_node/u_port_regs/eb_high_q[2]         D
endpoint u_ring_node/u_port_regs/eb_high_q[3]         D
endpoint u_ring_node/u_port_regs/eb_high_q[4]         D
endpoint u_ring_node/u_port_regs/eb_high_q[5]         D
endpoint u_ring_node/u_port_regs/eb_start_q[0]        D
endpoint u_ring_node/u_port_regs/eb_start_q[1]        D
endpoint u_ring_node/u_port_regs/eb_start_q[2]        D
endpoint u_ring_node/u_port_regs/eb_start_q[3]        D
endpoint u_ring_node/u_port_regs/eb_start_q[4]        D
endpoint u_ring_node/u_port_regs/eb_start_q[5]        D

# EB_THRESH refusal and LANE_STATUS bit 24
endpoint u_ring_node/u_port_regs/reg_refused_q        D
endpoint u_ring_node/u_port_regs/reg_read_data_q[24]  D

# ------------------------------------------------------------------------------
# Changed flip-flop types
# ------------------------------------------------------------------------------

# armed_q now loads in every cycle, so it loses its enable
retype   g_lane[0].u_lane/u_eb_read/armed_q[0]
retype   g_lane[0].u_lane/u_eb_read/armed_q[1]
retype   g_lane[1].u_lane/u_eb_read/armed_q[0]
retype   g_lane[1].u_lane/u_eb_read/armed_q[1]
retype   g_lane[2].u_lane/u_eb_read/armed_q[0]
retype   g_lane[2].u_lane/u_eb_read/armed_q[1]
retype   g_lane[3].u_lane/u_eb_read/armed_q[0]
retype   g_lane[3].u_lane/u_eb_read/armed_q[1]

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------

# The twelve new registers are on core_clk. Which spares they take depends on
# where the copied cells land, so every free one on that clock is named.
spares   core_clk
