# ============================================================================
# nxu_top_g11.shift.sdc
# Unit constraints of the grade, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name xclk -period 10000 [get_ports xclk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# In shift mode every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# In shift mode the reset pins drive the resets straight, past the synchronisers
set_case_analysis 1 [get_ports test_mode]

source constraints/nxu_top_g11.sdc

# The tester holds both resets inactive while the chains shift. With
# test_mode the xrst_n pin bypasses its synchroniser, and would otherwise be
# timed into the hclk synchroniser of the reset status under the crossing
# bound.
set_case_analysis 1 [get_ports {xrst_n hrst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set xclk_outside [at_mean_arrival xclk]
set hclk_outside [at_mean_arrival hclk]

# The tester's budget, 30% of the shift period on every port, against the
# clock of the logic behind it
set xclk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                              scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set xclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                              scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set xclk_inputs   [concat [get_ports {lnk*_rx_* lnk_start clu*_ld_data* clu*_ld_vld clu*_ul_rdy
                                      xrst_n scan_en test_mode}] $xclk_scan_in]
set xclk_outputs  [concat [get_ports {lnk*_tx_* clu*_ld_rdy clu*_ul_data* clu*_ul_vld}] $xclk_scan_out]
set hclk_inputs   [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                              ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* hrst_n scan_in[23]}]
set hclk_outputs  [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out[23]}]

set_input_delay  {*}$xclk_outside -max 3000 $xclk_inputs
set_input_delay  {*}$xclk_outside -min 0    $xclk_inputs
set_output_delay {*}$xclk_outside -max 3000 $xclk_outputs
set_output_delay {*}$xclk_outside -min 0    $xclk_outputs
set_input_delay  {*}$hclk_outside -max 3000 $hclk_inputs
set_input_delay  {*}$hclk_outside -min 0    $hclk_inputs
set_output_delay {*}$hclk_outside -max 3000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0    $hclk_outputs
