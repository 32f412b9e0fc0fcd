# ============================================================================
# nxu_bank_g11.func.sdc
# Value bank constraints of the 1.1 GHz grade, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# xclk
# ----------------------------------------------------------------------------

create_clock -name xclk -period 909 [get_ports xclk]
set_clock_uncertainty -setup 30 [get_clocks xclk]
set_clock_uncertainty -hold  10 [get_clocks xclk]

# No shift in functional mode, so every flop captures D and the clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/nxu_bank_g11.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival xclk]

# Schedule, configuration and reset inputs come from top registers in the
# strip: 90 ps of clock to output, 110 ps for up to 200 um of buffered wire
# and a margin of 50 ps, as at 1.0 GHz
set from_registers [get_ports {xrst_n idle tx_vld tx_ptr* rx_vld rx_ptr* rx_bits* clu_reset
                               cfg_req cfg_wr cfg_space* cfg_index* cfg_word* cfg_wdata*}]
set_input_delay {*}$outside -max 250 $from_registers
set_input_delay {*}$outside -min 0   $from_registers

# The grade's freeze budget gives 100 ps to the flag launch and OR and
# 110 ps to the top distribution, and frz keeps 40 ps of margin on top
set_input_delay {*}$outside -max 250 [get_ports frz]
set_input_delay {*}$outside -min 0   [get_ports frz]

# Rows come from the address-list macros, with 240 ps of clock to output
# (218 ps and the macro derate), 150 ps of strip distribution and a margin
# of 60 ps. At FF a list's clock to output is at least 196 ps with the
# early derate, and the top clocks its lists at most 80 ps ahead of its
# registers, so rows change no earlier than 116 ps after the edge, of which
# the budget takes about half.
set_input_delay {*}$outside -max 450 [get_ports {tx_row* rx_row*}]
set_input_delay {*}$outside -min 60  [get_ports {tx_row* rx_row*}]

# Gathered bits and readback cross the strip to the link output registers
# and the readback register, with the absolute budget of 1.0 GHz
set to_strip [get_ports {gth_bits* cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max 500 $to_strip
set_output_delay {*}$outside -min 0   $to_strip

# Cluster ports run straight down to top ports, so they take the top's
# budget of 500 ps and 25 ps for the port buffer (a BUFx2, about 20 ps at
# SS) and under 10 um of wire. At 550 ps the unload pointer missed by
# 20.2 ps after routing.
set cluster_in  [get_ports {clu_ld_data* clu_ld_vld clu_ul_rdy}]
set cluster_out [get_ports {clu_ld_rdy clu_ul_data* clu_ul_vld}]
set_input_delay  {*}$outside -max 525 $cluster_in
set_input_delay  {*}$outside -min 0   $cluster_in
set_output_delay {*}$outside -max 525 $cluster_out
set_output_delay {*}$outside -min 0   $cluster_out

# Scan ports run to the top's west edge, so they take the top's
# functional-mode budget of 250 ps and 300 ps for up to 350 um of wire
set_input_delay  {*}$outside -max 550 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
