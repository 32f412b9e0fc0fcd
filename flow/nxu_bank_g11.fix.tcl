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
# tree stage can foresee. Hold misses under 5 ps at FF or SS get delay cells,
# since flat timing reads hold inside a bank 4 to 6 ps worse than alone.
set fix_clock_slew    55
set fix_clock_buffer  BUFx4_ASAP7_75t_L
set fix_hold_target   5
