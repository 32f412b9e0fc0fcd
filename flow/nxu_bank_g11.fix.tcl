# ============================================================================
# nxu_bank_g11.fix.tcl
# Settings of the grade bank's closing ECO (flow/fix.tcl)
# ============================================================================

# The stage mends only what the routed grade bank still misses, found by
# its own timing and slew reports. No clock pin is named.
set fix_clock_advance {}

# Clock pins over 55 ps at TT get a buffer of their own (the limit is 60 ps
# at TT). The clock wires' extraction read up to 2.4 times the tree stage's
# estimate on the memory branches of layout GB2, which no setting of the
# tree stage can foresee. The buffer is a BUFx8, because in run MS10 a BUFx4
# left 66.0 ps at TT on the six pins that it took over. Hold misses under
# 5 ps at FF or SS get delay cells, since flat timing reads hold inside a
# bank 4 to 6 ps worse than alone.
set fix_clock_slew    55
set fix_clock_buffer  BUFx8_ASAP7_75t_L
set fix_hold_target   5

# Paths from the inputs keep 5 ps at SS against sign-off's reference, and
# the cluster inputs 30 ps. The top reaches those through its port buffer,
# and read clu_ul_rdy into the banks at -12.5 ps against its own SS mean in
# layout GT3, with the views of layout GB6. The window is narrow: with 30 ps
# kept here, flat timing of the grade top of run MS21 read clu0_ul_rdy into
# u_bank0/clu_read_row[4]_reg at +2.9 ps at SS, under the 5 ps that the
# grade keeps on paths into its banks. Keeping 45 ps (run MS23), and 42 ps
# in up to three rounds with 12 ps of hold at FF behind the cluster inputs
# (fix_setup_rounds and fix_input_hold, run MS28), each moved the shortfall
# to flat hold at FF from clu0_ul_rdy (4.4 ps and 2.0 ps), and the second
# also to the setup of the grade top's longer cluster data wires (0.9 ps
# from clu3_ld_data[31]); record MS27.
set fix_input_clock       xclk
set fix_input_uncertainty 30
set fix_input_setup       {clu_ul_rdy 30 clu_ld_vld 30 clu_ld_data* 30 * 5}
