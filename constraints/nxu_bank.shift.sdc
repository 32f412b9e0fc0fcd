# ============================================================================
# nxu_bank.shift.sdc
# Value bank constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# xclk
# ----------------------------------------------------------------------------

create_clock -name xclk -period 10000 [get_ports xclk]
set_clock_uncertainty -setup 30 [get_clocks xclk]
set_clock_uncertainty -hold  10 [get_clocks xclk]

# In shift mode every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/nxu_bank.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival xclk]

# The tester's budget, 30% of the shift period on every port
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
