# ============================================================================
# nxu_bank.sdc
# Value bank derates, drive and load for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile*]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# Top cells drive every pin, xclk too
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The timing model leaves out the driver on xclk, which write_timing_model
# would count into every arc
if {![info exists ::timing_model_session]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports xclk]
}
