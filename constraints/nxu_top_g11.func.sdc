# ============================================================================
# nxu_top_g11.func.sdc
# Unit constraints of the 1.1 GHz grade, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name xclk -period 909 [get_ports xclk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# No shift in functional mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/nxu_top_g11.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# xrst_n and hrst_n are asynchronous and reach only the first stage of their
# own synchroniser. Each is referenced to that stage's clock, so that the
# stage is an endpoint, and the bound below takes the place of the period.
set_input_delay 0 -clock xclk [get_ports xrst_n]
set_input_delay 0 -clock hclk [get_ports hrst_n]

# Wire from each reset pin to its synchroniser within one xclk period. The
# bound ends at registers, because hrst_n also holds hreadyout high and hresp
# low through gates, and that path is timed against hclk like any input.
set_max_delay 909 -ignore_clock_latency -from [get_ports {xrst_n hrst_n}] -to [all_registers -data_pins]
# No hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {xrst_n hrst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set xclk_outside [at_mean_arrival xclk]
set hclk_outside [at_mean_arrival hclk]

# Cube links
set link_inputs  [get_ports {lnk*_rx_* lnk_start}]
set link_outputs [get_ports lnk*_tx_*]
set_input_delay  {*}$xclk_outside -max 400 $link_inputs
set_input_delay  {*}$xclk_outside -min 0   $link_inputs
set_output_delay {*}$xclk_outside -max 400 $link_outputs
set_output_delay {*}$xclk_outside -min 0   $link_outputs

# Cluster ports
set cluster_inputs  [get_ports {clu*_ld_data* clu*_ld_vld clu*_ul_rdy}]
set cluster_outputs [get_ports {clu*_ld_rdy clu*_ul_data* clu*_ul_vld}]
set_input_delay  {*}$xclk_outside -max 500 $cluster_inputs
set_input_delay  {*}$xclk_outside -min 0   $cluster_inputs
set_output_delay {*}$xclk_outside -max 500 $cluster_outputs
set_output_delay {*}$xclk_outside -min 0   $cluster_outputs

# AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                            ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# Scan ports carry no data in this mode but stay timed through SI. Inputs
# take a quarter period. Outputs take 50 ps, because a bank's chain end
# crosses the die to the west edge (-46.9 ps at global route with a quarter
# period, run T6), and shift mode times them at 10 ns. Chains 0
# to 22 are xclk chains and chain 23 the hclk chain.
set xclk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                              scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set xclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                              scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay  {*}$xclk_outside -max 250 $xclk_scan_in
set_input_delay  {*}$xclk_outside -min 0   $xclk_scan_in
set_output_delay {*}$xclk_outside -max 50  $xclk_scan_out
set_output_delay {*}$xclk_outside -min 0   $xclk_scan_out
set_input_delay  {*}$hclk_outside -max 250 [get_ports {scan_in[23]}]
set_input_delay  {*}$hclk_outside -min 0   [get_ports {scan_in[23]}]
set_output_delay {*}$hclk_outside -max 50  [get_ports {scan_out[23]}]
set_output_delay {*}$hclk_outside -min 0   [get_ports {scan_out[23]}]
