# ============================================================================
# nxu_top_g11.fix.tcl
# Settings of the grade top's closing ECO (flow/fix.tcl)
# ============================================================================

# The stage mends only what the routed grade top still misses, found by
# its own timing and slew reports. No clock pin is named.
set fix_clock_advance {}

# Clock pins over 58 ps at TT get a buffer of their own (the limit is 60 ps
# at TT), and hold misses under 5 ps at FF or SS get delay cells, which is
# the margin that the grade keeps on paths into the banks. At 55 ps the
# stage took the input of a trunk's branch buffer in layout GT4 (57.9 ps),
# and its buffer, driven from the trunk's level above, put 114.9 ps on that
# net.
set fix_clock_slew    58
set fix_clock_buffer  BUFx4_ASAP7_75t_L
set fix_hold_target   5

# Port registers more than 35 ps ahead of the mean clock arrival at SS get
# BUFx2 delay cells of their own in front of the clock pin, one for each
# 15 ps ahead of 20 ps. The limit is 5% of the period, 45.5 ps, and the four
# copies of the cluster enable were 53 to 63 ps ahead in layout GT5 (W37),
# with at least 118 ps of setup on their own inputs.
set fix_port_clock        xclk
set fix_port_skew         35
set fix_port_skew_target  20
set fix_port_delay_step   15
set fix_port_delay_buffer BUFx2_ASAP7_75t_L

# Paths from the link and cluster inputs are timed against sign-off's SS
# reference, as the banks' are, and held 5 ps above it: in run MS21 the
# flow read +10.6 ps at SS after this stage and sign-off -1.5 ps, from
# lnk3_rx_vld to the link's input gate (W69).
set fix_input_clock       xclk
set fix_input_uncertainty 30
set fix_input_setup       {lnk* 5 clu* 5}
