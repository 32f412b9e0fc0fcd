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
# the cluster inputs 42 ps, in up to three rounds. The top reaches those
# through its port buffer, and read clu_ul_rdy into the banks at -12.5 ps
# against its own SS mean in layout GT3, with the views of layout GB6.
# Flat timing of the grade top reads the path from clu0_ul_rdy to
# u_bank0/clu_read_row[4]_reg some 51 to 53 ps under the bank's own slack
# from clu_ul_rdy: +2.9 ps flat with 54.3 ps in the bank (30 ps kept, run
# MS21), +9.6 ps flat with 62.4 ps (45 ps kept, run MS23). The grade keeps
# 5 ps on paths into its banks, so the bank keeps 42 ps, 59.4 ps with the
# reference's offset. One round of sizing (38 ps kept, run MS28) ended at
# 53.1 ps, since the routing of the sized cells undid its gain.
#
# With 45 ps kept, flat hold at FF from clu0_ul_rdy to
# u_bank0/u_cluster.unload_pointer[0]_reg fell to 4.4 ps, and the grade
# top's fix stage read hold into u_bank0/clu_ul_rdy at -7.7 ps at FF with
# too little setup for a delay cell there. The worst hold at FF from a
# cluster input inside the grade bank of run MS28 was 9.7 ps, and flat
# timing reads hold inside a bank 4 to 6 ps worse than alone. The cluster
# inputs therefore keep 12 ps of hold at FF inside the bank, with delay
# cells in front of the endpoints that fall short, so that the setup paths
# from the same inputs keep their speed.
set fix_input_clock       xclk
set fix_input_uncertainty 30
set fix_input_setup       {clu_ul_rdy 42 clu_ld_vld 42 clu_ld_data* 42 * 5}
set fix_setup_rounds      3
set fix_input_hold        {clu_ul_rdy 12 clu_ld_vld 12 clu_ld_data* 12}
