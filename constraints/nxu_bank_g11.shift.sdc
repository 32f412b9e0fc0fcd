# ============================================================================
# nxu_bank_g11.shift.sdc
# Value bank constraints of the grade, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# xclk
# ----------------------------------------------------------------------------

create_clock -name xclk -period 10000 [get_ports xclk]
set_clock_uncertainty -setup 30 [get_clocks xclk]
set_clock_uncertainty -hold  10 [get_clocks xclk]

# In shift mode every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/nxu_bank_g11.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival xclk]

# The tester's budget, 30% of the shift period on every port
set rows [get_ports {tx_row* rx_row*}]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {[rt]x_row*} [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_input_delay  {*}$outside -max 3000 $other_inputs
set_input_delay  {*}$outside -min 0    $other_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# Rows come from the top's address-list macros in shift too, and change no
# earlier than the lists' clock to output, as in the functional mode. The
# functional mode's 60 ps of minimum delay holds here, and the flow repairs
# hold in the functional mode only.
set_input_delay  {*}$outside -max 3000 $rows
set_input_delay  {*}$outside -min 60   $rows
