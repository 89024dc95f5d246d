# ==============================================================================
# rtl2.cuts - cut points of rtl2.patch in release 1.0's ECO'd rtmr_port
# ==============================================================================

# Written from the patch and from the ECO stage's comparison of the base
# database's netlist with the twice-patched synthesis (its "changed d:"
# lines), and never from the ECO'd database. No register is cut or retyped.
# The lock point adds 32 registers, whose cones are new.

# ------------------------------------------------------------------------------
# Read start and the stopped read
# ------------------------------------------------------------------------------

# The lock term of the own start, the cases that follow the write pointer
# and the relaxed place of a stopped read reach the read pointer, the dibits
# left in the word and the running flag. The lock point of a start at the
# partner's delay also reaches the head.
endpoint g_lane[0].u_lane/u_eb_read/head_dibit_q[0]   D
endpoint g_lane[0].u_lane/u_eb_read/head_dibit_q[1]   D
endpoint g_lane[0].u_lane/u_eb_read/head_dibit_q[2]   D
endpoint g_lane[0].u_lane/u_eb_read/head_dibit_q[3]   D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[0]  D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[1]  D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[2]  D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[3]  D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[4]  D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[5]  D
endpoint g_lane[0].u_lane/u_eb_read/head_symbol_q[6]  D
endpoint g_lane[0].u_lane/u_eb_read/read_left_q[0]    D
endpoint g_lane[0].u_lane/u_eb_read/read_left_q[1]    D
endpoint g_lane[0].u_lane/u_eb_read/read_left_q[2]    D
endpoint g_lane[0].u_lane/u_eb_read/read_left_q[3]    D
endpoint g_lane[0].u_lane/u_eb_read/read_left_q[4]    D
endpoint g_lane[0].u_lane/u_eb_read/read_word_q[0]    D
endpoint g_lane[0].u_lane/u_eb_read/read_word_q[1]    D
endpoint g_lane[0].u_lane/u_eb_read/read_word_q[2]    D
endpoint g_lane[0].u_lane/u_eb_read/read_word_q[3]    D
endpoint g_lane[0].u_lane/u_eb_read/read_word_q[4]    D
endpoint g_lane[0].u_lane/u_eb_read/read_word_q[5]    D
endpoint g_lane[0].u_lane/u_eb_read/running_q         D
endpoint g_lane[1].u_lane/u_eb_read/head_dibit_q[0]   D
endpoint g_lane[1].u_lane/u_eb_read/head_dibit_q[1]   D
endpoint g_lane[1].u_lane/u_eb_read/head_dibit_q[2]   D
endpoint g_lane[1].u_lane/u_eb_read/head_dibit_q[3]   D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[0]  D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[1]  D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[2]  D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[3]  D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[4]  D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[5]  D
endpoint g_lane[1].u_lane/u_eb_read/head_symbol_q[6]  D
endpoint g_lane[1].u_lane/u_eb_read/read_left_q[0]    D
endpoint g_lane[1].u_lane/u_eb_read/read_left_q[1]    D
endpoint g_lane[1].u_lane/u_eb_read/read_left_q[2]    D
endpoint g_lane[1].u_lane/u_eb_read/read_left_q[3]    D
endpoint g_lane[1].u_lane/u_eb_read/read_left_q[4]    D
endpoint g_lane[1].u_lane/u_eb_read/read_word_q[0]    D
endpoint g_lane[1].u_lane/u_eb_read/read_word_q[1]    D
endpoint g_lane[1].u_lane/u_eb_read/read_word_q[2]    D
endpoint g_lane[1].u_lane/u_eb_read/read_word_q[3]    D
endpoint g_lane[1].u_lane/u_eb_read/read_word_q[4]    D
endpoint g_lane[1].u_lane/u_eb_read/read_word_q[5]    D
endpoint g_lane[1].u_lane/u_eb_read/running_q         D
endpoint g_lane[2].u_lane/u_eb_read/head_dibit_q[0]   D
endpoint g_lane[2].u_lane/u_eb_read/head_dibit_q[1]   D
endpoint g_lane[2].u_lane/u_eb_read/head_dibit_q[2]   D
endpoint g_lane[2].u_lane/u_eb_read/head_dibit_q[3]   D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[0]  D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[1]  D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[2]  D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[3]  D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[4]  D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[5]  D
endpoint g_lane[2].u_lane/u_eb_read/head_symbol_q[6]  D
endpoint g_lane[2].u_lane/u_eb_read/read_left_q[0]    D
endpoint g_lane[2].u_lane/u_eb_read/read_left_q[1]    D
endpoint g_lane[2].u_lane/u_eb_read/read_left_q[2]    D
endpoint g_lane[2].u_lane/u_eb_read/read_left_q[3]    D
endpoint g_lane[2].u_lane/u_eb_read/read_left_q[4]    D
endpoint g_lane[2].u_lane/u_eb_read/read_word_q[0]    D
endpoint g_lane[2].u_lane/u_eb_read/read_word_q[1]    D
endpoint g_lane[2].u_lane/u_eb_read/read_word_q[2]    D
endpoint g_lane[2].u_lane/u_eb_read/read_word_q[3]    D
endpoint g_lane[2].u_lane/u_eb_read/read_word_q[4]    D
endpoint g_lane[2].u_lane/u_eb_read/read_word_q[5]    D
endpoint g_lane[2].u_lane/u_eb_read/running_q         D
endpoint g_lane[3].u_lane/u_eb_read/head_dibit_q[0]   D
endpoint g_lane[3].u_lane/u_eb_read/head_dibit_q[1]   D
endpoint g_lane[3].u_lane/u_eb_read/head_dibit_q[2]   D
endpoint g_lane[3].u_lane/u_eb_read/head_dibit_q[3]   D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[0]  D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[1]  D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[2]  D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[3]  D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[4]  D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[5]  D
endpoint g_lane[3].u_lane/u_eb_read/head_symbol_q[6]  D
endpoint g_lane[3].u_lane/u_eb_read/read_left_q[0]    D
endpoint g_lane[3].u_lane/u_eb_read/read_left_q[1]    D
endpoint g_lane[3].u_lane/u_eb_read/read_left_q[2]    D
endpoint g_lane[3].u_lane/u_eb_read/read_left_q[3]    D
endpoint g_lane[3].u_lane/u_eb_read/read_left_q[4]    D
endpoint g_lane[3].u_lane/u_eb_read/read_word_q[0]    D
endpoint g_lane[3].u_lane/u_eb_read/read_word_q[1]    D
endpoint g_lane[3].u_lane/u_eb_read/read_word_q[2]    D
endpoint g_lane[3].u_lane/u_eb_read/read_word_q[3]    D
endpoint g_lane[3].u_lane/u_eb_read/read_word_q[4]    D
endpoint g_lane[3].u_lane/u_eb_read/read_word_q[5]    D
endpoint g_lane[3].u_lane/u_eb_read/running_q         D

# ------------------------------------------------------------------------------
# Pairing window
# ------------------------------------------------------------------------------

# The window of 40 cycles changes its expiry and, through the lost pair, the
# pairing state and the decision
endpoint g_direction[0].u_lane_align/adjust_q[0]      D
endpoint g_direction[0].u_lane_align/adjust_q[1]      D
endpoint g_direction[0].u_lane_align/adjust_q[2]      D
endpoint g_direction[0].u_lane_align/adjust_q[3]      D
endpoint g_direction[0].u_lane_align/arm_q[0]         D
endpoint g_direction[0].u_lane_align/arm_q[1]         D
endpoint g_direction[0].u_lane_align/decide_q[0]      D
endpoint g_direction[0].u_lane_align/decide_q[1]      D
endpoint g_direction[0].u_lane_align/decide_q[2]      D
endpoint g_direction[0].u_lane_align/paired_q         D
endpoint g_direction[0].u_lane_align/pending_q[0]     D
endpoint g_direction[0].u_lane_align/pending_q[1]     D
endpoint g_direction[0].u_lane_align/window_q[3]      D
endpoint g_direction[0].u_lane_align/window_q[5]      D
endpoint g_direction[1].u_lane_align/adjust_q[0]      D
endpoint g_direction[1].u_lane_align/adjust_q[1]      D
endpoint g_direction[1].u_lane_align/adjust_q[2]      D
endpoint g_direction[1].u_lane_align/adjust_q[3]      D
endpoint g_direction[1].u_lane_align/arm_q[0]         D
endpoint g_direction[1].u_lane_align/arm_q[1]         D
endpoint g_direction[1].u_lane_align/decide_q[0]      D
endpoint g_direction[1].u_lane_align/decide_q[1]      D
endpoint g_direction[1].u_lane_align/decide_q[2]      D
endpoint g_direction[1].u_lane_align/paired_q         D
endpoint g_direction[1].u_lane_align/pending_q[0]     D
endpoint g_direction[1].u_lane_align/pending_q[1]     D
endpoint g_direction[1].u_lane_align/window_q[3]      D
endpoint g_direction[1].u_lane_align/window_q[5]      D

# ------------------------------------------------------------------------------
# EB_THRESH range
# ------------------------------------------------------------------------------

# The start rule EB_LOW + 4 <= EB_START reaches the write enable of the three
# fields and the refusal
endpoint u_ring_node/u_port_regs/eb_high_q[0]         D
endpoint u_ring_node/u_port_regs/eb_high_q[1]         D
endpoint u_ring_node/u_port_regs/eb_high_q[2]         D
endpoint u_ring_node/u_port_regs/eb_high_q[3]         D
endpoint u_ring_node/u_port_regs/eb_high_q[4]         D
endpoint u_ring_node/u_port_regs/eb_high_q[5]         D
endpoint u_ring_node/u_port_regs/eb_low_q[0]          D
endpoint u_ring_node/u_port_regs/eb_low_q[1]          D
endpoint u_ring_node/u_port_regs/eb_low_q[2]          D
endpoint u_ring_node/u_port_regs/eb_low_q[3]          D
endpoint u_ring_node/u_port_regs/eb_low_q[4]          D
endpoint u_ring_node/u_port_regs/eb_low_q[5]          D
endpoint u_ring_node/u_port_regs/eb_start_q[0]        D
endpoint u_ring_node/u_port_regs/eb_start_q[1]        D
endpoint u_ring_node/u_port_regs/eb_start_q[2]        D
endpoint u_ring_node/u_port_regs/eb_start_q[3]        D
endpoint u_ring_node/u_port_regs/eb_start_q[4]        D
endpoint u_ring_node/u_port_regs/eb_start_q[5]        D
endpoint u_ring_node/u_port_regs/reg_refused_q        D

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------

# The 32 registers of the lock point are on core_clk. Which spares they take
# depends on where the copied cells land, so every free one on that clock is
# named.
spares   core_clk
