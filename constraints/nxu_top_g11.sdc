# ============================================================================
# nxu_top_g11.sdc
# Unit derates, drive, load and crossings of the grade
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The address-list macros have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The timing model leaves out the drivers on the clocks, which
# write_timing_model would count into every arc
if {![info exists ::timing_model_session]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {xclk hclk}]
}

# ----------------------------------------------------------------------------
# hclk and xclk crossings
# ----------------------------------------------------------------------------

# The clocks meet only at the request and acknowledge of the AHB handshake,
# the interrupt and the reset status, each through a two-stage synchroniser,
# and at the request's address and data, which stay stable until the
# acknowledge returns. Each such path is bounded to one xclk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks xclk]
# Same bound from xclk to hclk
set_max_delay 909 -ignore_clock_latency -from [get_clocks xclk] -to [get_clocks hclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks xclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks xclk] -to [get_clocks hclk]
