# ============================================================================
# nxu_top.fix.tcl
# Settings of the top's fix stage (flow/fix.tcl)
# ============================================================================

# Kept apart from flow/nxu_top.tcl, so that the stages before the fix do
# not run again when these change. A level with this file has a fix stage,
# and its finish stage reads fixed.odb.

# Clock advance. The top's tree is balanced to the banks' flip-flops, and
# the banks clock their value macros earlier than their flip-flops, so that
# a top register launching into a value macro has some 100 ps less than a
# period at SS. Flat timing of layout T11 (run O4) read -12.7 ps at SS on
# the 32 configuration write-data registers behind the capture_data gate
# into u_bank3's value macros (wdata_in), and, once those were advanced,
# -8.1 ps on the registers behind the capture_address gate (list_dim and
# list_step) into the same macros' read addresses (raddr_in). Each gate's
# clock pin is joined one buffer higher in its tree: about 25 ps at SS for
# the first (delaybuf_30_xclk) and 33 ps for the second
# (clkbuf_branch_19). The hold paths from these registers that this leaves
# short get delay cells in the hold step below.
#
# The reset's retime register launches xrst_n into the four banks, whose
# views take 281 ps of setup at that pin at SS. In run MS22 the top's tree
# clocked it at 637.8 ps, and after routing and repair the path into
# u_bank1/xrst_n read -29.9 ps at SS in the flow (-16.9 ps into u_bank3,
# -4.6 ps into u_bank2), which the setup repair could not raise by sizing.
# Its clock pin is joined three buffers higher (ahead of
# clkbuf_1_0__f_clknet_port_regs, delaybuf_port_0 and the subtree's root
# buffer). Two buffers (about 54 ps at SS, layout T17) left the path
# +10.9 ps in the flow but +0.1 ps in flat timing at SS, and the ECO
# revision, whose taps on the reset's tree slow its first two gates, read
# -8.7 ps flat (run O35); one buffer (25 ps) would leave the path short of
# the flow's 50 ps of uncertainty at the bank pins. The freeze paths that
# it launches gain the same; its hold paths get delay cells in the hold
# step where they fall short.
set fix_clock_advance {
  u_csr.u_gate_capture_data.g_x4.u_icg/CLK    1
  u_csr.u_gate_capture_address.g_x2.u_icg/CLK 1
  u_xrst_sync.g_retime.stage3_n_reg/CLK       3
}

# Clock pins over 55 ps at TT get a buffer of their own (the limit is 60 ps
# at TT), and hold misses under 5 ps at FF or SS get delay cells.
set fix_clock_slew    55
set fix_clock_buffer  BUFx4_ASAP7_75t_L
set fix_hold_target   5
