# ============================================================================
# nxu_top.tcl
# Unit settings by flow stage
# ============================================================================

set top_module        nxu_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_files         [concat rtl/nxu_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/bank/*.sv]] [lsort [glob rtl/top/*.sv]]]
set blackbox_modules  {nxu_bank}
set macro_masters     {fakeram7_64x28}
set clock_period      1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The banks enter as their own abstract and timing views
set block_views       {nxu_bank build/nxu_bank/views}

# Rows, south to north: a band of 8 rows for the cluster port buffers under
# the banks, the banks, and the strip. The strip holds the top's cells and
# the eight address lists at 45%, and never less than 90 rows (24.30 um).
# At 67 rows (18.09 um, 2,700 um2 of cells and lists at 43% over 350 um)
# the lists took 12 um of the strip's height at its centre, where about 700
# nets cross, and global routing overflowed on every horizontal layer there.
# The die is 362 x 185 um, 1.96:1.
set south_rows        8
set strip_utilization 0.45
set strip_min_rows    90
set core_margin       1.08
set channel_width     4.0

# The halo cuts the rows 2 um beside each macro, which empties the 4 um
# channels between banks, which would be too short for taps, and one row
# (0.54 um) over and under it. With no halo in y (run W3) the lowest supply
# rails of the strip lay on the banks' top edge and shorted to their M2
# obstruction in 8 places.
set macro_halo        {2.0 0.54}
# The power grid keeps no halo around the address lists. With 2 um (run W3)
# pdngen left the two rows under the lists with no via to the straps above,
# and their cells drew current along 40 um of M2 rail: 6.04% of drop.
set macro_grid_halo   {0 0 0 0}
set tap_distance      25

# Address lists at the strip centre, pins facing the sequencer between them.
# The send lists sit 1.08 um over the receive lists: abutting (run W3), a
# send list's lowest pin stood too close to the list below (4 M4 spacing
# markers).
set list_centre_gap   12.0
set list_pin_gap      4.0
set list_row_gap      1.08

# Links on the north edge by dimension. AHB, clocks, resets and test ports
# on the west edge beside the strip, AHB from its north end down. Placed
# beside bank 0 (run W3), where no row is, the test ports' buffers went
# into the port band, and 27 nets crossed the banks' 156 um unbuffered, so
# two scan outputs broke the slew limit at 4 pins.
set link_pin_pitch    0.480
set ahb_pin_pitch     0.144
set ahb_ports         {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq ahb_hsel ahb_haddr* ahb_htrans*
                       ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* hclk hrst_n}
set test_pin_pitch    0.144
set test_ports        {scan_out* scan_in* scan_en test_mode xrst_n}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Static drop at the top: 1.5% of 0.70 V is 10.5 mV from the chip grid's
# feeds on the M7 straps to the banks' M6 pins. The upper estimate is
# 230 mW, 330 mA a rail over 361 x 179 um, 5.1 uA/um2 on average.
#   M7, 0.544 um every 5.4 um (0.74 ohm/um), carries 5.4 um x 5.1 uA/um2 =
#     28 uA/um. Fed every 50 um along each strap it drops
#     28 uA/um x 0.74 ohm/um x 50^2 / 8 = 6.4 mV.
#   Each bank (76 mA) takes its current through about 450 crossings of M7
#     straps and M6 pins a net, 0.17 mA each, under 1 mV in the V6 cuts.
#   The strip's own 25 mA spreads over M6 straps every 5.4 um and M5 straps
#     every 4.32 um, as in the bank, under 1 mV.
# Sign-off read 11.9 mV at the banks' pins and 11.0 mV at the lists in run
# T9, about twice this estimate, so the M7 straps stand every 2.7 um. Each
# strap then carries half the current and the banks' pins and lists get
# twice the V6 arrays.
# M8 and M9 stay unused, since the kit gives them no resistance.
set supply_pin_layer  M7

# Each address list draws about 4.9 mA from its M4 rails. With the core
# grid alone three M5 straps crossed a list, and three V5 arrays under the
# one M6 strap over it carried its current (1.88% at a send list in run
# T7). M6 straps every 1.35 um over the lists overflowed M6 in global
# routing (T8), so the lists' grid has M5 straps every 1.08 um instead,
# about thirteen V5 arrays a list.
set macro_grid_straps  {-width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.540}
#                     layer  width  spacing  pitch  offset
set grid_straps       {M5    0.120  0.072    4.320  1.000
                       M6    0.288  0.096    5.400  1.000
                       M7    0.544  0.096    2.700  1.000}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.60 the strip's cells packed into clusters that the detailed router
# could not clear (1,180 markers after 9 passes, mostly M2 shorts and end of
# line). At 0.45 with the layer adjustments below it fell to 92 after 8.
# Control nets from the west end reach registers across the whole strip.
# With the resizer's own limit one BUFx2 drove 90 um and more (382 ps, and
# -152 ps of setup at global route in run T5), so repair wires are held to
# 60 um
set repair_design_options {-max_wire_length 60}

set place_density     0.45

# Under the address lists the strip is 11 um high, and every east-west net
# passes there or over the lists on M6. Its cut at x = 171 um overflowed by
# one track in the first global route of runs MS12 and MS13, with placed
# cells at 35 to 61% of the area there. Held to 30%, neither top overflowed.
set corridor_density  0.30

# Registers placed in the middle of the port band after global placement.
# The cluster ports' open register went there in run T9, since at global
# route of T7 its path to the ports missed by 24 ps, but its clock then
# came 160 um up a channel (257 ps of slew at TT), while T7's repair had
# met that path with the register in the strip (+33 ps at SS in W6).
set port_band_registers {}
set cell_padding      0
set setup_margin      0

# Seven xclk chains and one hclk chain. The banks' chains pass through the
# top's own scan ports.
set scan_chains       {xclk {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]
                             scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21]
                             scan_in[22] scan_out[22]}
                       hclk {scan_in[23] scan_out[23]}}
set max_chain_length  400
set scan_band_height  5.0
set first_stage_pattern *.stage1*_reg*

# Freeze path: every register path into the banks' frz pins. The ECO's OR
# stage lies behind the freeze gate, so it lengthens the paths from the
# enables, the run and frozen flags and the reset retime stage as much as
# those from the two match flags, and the flat check holds all of them to
# the reserve. Held from the match flags alone, the base top of run MS20
# kept 5.2 ps of the 40 ps into u_bank1 in flat timing.
set freeze_start      {all_registers -edge_triggered}
set freeze_end        {get_pins u_bank*/frz}

# The ECO needs 40 ps of the freeze path in flat timing. In run T7 flat
# timing read the path into bank 3 43 ps worse than the top did with the
# banks' views, 23 ps beyond the banks' extra setup uncertainty, so the
# flow holds it to 70 ps against that uncertainty.
set freeze_path_margin 70

# The ECO joins the link slices (input registers and alignment buffers) and
# the freeze term, whose cone ends at the banks' frz pins
set eco_room_cells    {u_dsw.g_link*}
set eco_room_cones    {u_bank*/frz}
set eco_room_fraction 0.10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The banks are sinks whose insertion delay comes from their timing views
set clock_port        xclk
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size  12
set cts_cluster_diameter 30
set memory_clock_buffer BUFx12_ASAP7_75t_L
set branch_buffer     BUFx8_ASAP7_75t_L
set branch_length     30
# The search for long branches goes on through the builder's delay chains.
# A gate on a leaf below one was left 75 um from its driver in run W3
# (148 ps at TT).
set branch_walk       {clkbuf_* delaybuf_*}
set held_test_ports   {scan_en test_mode}

# A clock gate further than this from the centre of its registers is moved
# there before the tree is built
set gate_move_distance 10

# The address lists are clocked at most 80 ps ahead of the registers' mean,
# which covers their 50 ps of hold and leaves their inputs most of the cycle
set memory_clock_lead 80

# Registers on port paths are held within 25 ps of the mean at SS, half of
# the limit, before repair and routing move them
set port_register_window 25

# Delay buffers in front of the banks' clock pins, each about a step
set block_delay_buffer BUFx4_ASAP7_75t_L
set block_delay_step  20

# Routing took 6 ps of hold from an input register's path after a 5 ps
# margin (-1.0 ps at FF in run W3). Hold buffers may reach 40% of the
# cells, since the banks' inputs take some 2,000 (RSZ-0060 at 20%).
set hold_margin       10
set hold_buffer_percent 40

# Flat timing of run T6 (O1) read paths into the banks at least 22 ps worse
# for setup and 13 ps worse for hold than the top did with the banks' views
# and a 5 ps hold margin, so the flow gives the banks' clock pins 20 ps more
# setup and 8 ps more hold uncertainty than sign-off does
set block_pin_uncertainty {setup 50 hold 18}
set cts_setup_margin  10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
# M2 to M4 are held back a little, as in the bank, for pin access. The
# bank's 0.50, 0.35 and 0.20 overflowed the strip in global routing.
set layer_adjustments {M2 0.30 M3 0.20 M4 0.10}

# Repair at global route keeps 30 ps in hand against the extracted result,
# and the last repair, on extracted parasitics, 10 ps and 20% of slew and
# capacitance.
set route_setup_margin  30
set repair_setup_margin 10
set repair_slew_margin  20

# Registers that launch paths under 5 ps of hold at FF after routing move
# to a slower Vt, which costs up to 20 ps of their setup slack at SS
set hold_vt_slack       5
set hold_vt_setup_cost  20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The filler of each row matches the Vt of the cells beside it
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set stream_macros     {build/nxu_bank/final.gds}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view_source       final
