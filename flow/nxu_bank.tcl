# ============================================================================
# nxu_bank.tcl
# Value bank settings by flow stage
# ============================================================================

set top_module        nxu_bank

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_files         [concat rtl/nxu_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/bank/*.sv]]]
set blackbox_modules  {}
set macro_masters     {fakeregfile_128x64 fakeram_256x128}
set clock_period      1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set block_views       {}

# The core height follows the macro column of two value macros over one list
# macro, 2 x 33.60 + 84.00 = 151.20 um. 571 rows of 0.27 um give 154.17 um, which
# leaves 2.97 um under the value pair, inside the macros' 2 um halos, so no
# short row is left between them.
set core_rows         571
set core_margin       1.08
set macro_halo        {2.0 2.0}
set macro_grid_halo   {2.0 2.0 2.0 2.0}
set macro_grid_straps {}

# The core width puts cells, taps and macros at 48% of the core. Taps at a 25 um
# pitch, with an endcap at each end of the centre rows, take 0.35% of it.
# With 2,298 um2 of cells (scan flops included) and 3,933 um2 of macros
# this gives 84.8 x 154.2 um.
set utilization       0.48
set tap_fraction      0.0035
set tap_distance      25

# Since the RTL change after the freeze (commit f76d878) the outline is kept
# at that of releases 1.0 and 1.1, 1,574 sites of 0.054 um: the area rule
# gave 1,572 sites for the changed netlist, and the top, the ECO and the
# chip's floorplan take the partition at its frozen size.
set fixed_core_width  84.996

# Pins in the order of the strip above, with xclk at the centre
set north_pin_pitch   0.240
set north_west_ports  {scan_en scan_in* scan_out* cfg_req cfg_wr cfg_space* cfg_index* cfg_word* cfg_wdata* cfg_ack cfg_rdata* clu_reset tx_vld tx_ptr* tx_row* gth_bits*}
set north_east_ports  {xrst_n frz idle rx_vld rx_ptr* rx_row* rx_bits*}
set south_pin_pitch   0.288
set south_ports       {clu_ld_* clu_ul_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Static drop inside the bank: 1.5% of 0.70 V is 10.5 mV from the M6 pins,
# which the top's M7 straps feed at every crossing. The upper estimate is
# 53 mW, 76 mA a rail, and a value macro (7.4 mW with its two clocks) is the
# densest load, 10.5 mA over 8.36 x 33.60 um.
#   M5, 0.120 um every 4.32 um (3.8 ohm/um): two straps of each net cross a
#     value macro and carry 5.3 mA over 33.6 um, 0.16 mA/um. Fed by M6
#     straps every 5.4 um from both ends, they drop
#     0.16 mA/um x 3.8 ohm/um x 5.4^2 / 8 = 2.2 mV.
#   Macro M4 rails to the nearest strap 0.4 mV, V4 cuts 0.7 mV, and the V5
#     cuts under each M6 strap (0.9 mA into about three cuts of 12 ohm)
#     3.5 mV.
#   Logic, 1.9 uA/um2 and twice that in the crossbars, drops under 0.1 mV in
#     the M1 and M2 rails between M5 straps.
# The value macros' path comes to about 7 mV of the 10.5 mV.
set supply_pin_layer  M6
#                     layer  width  spacing  pitch  offset
set grid_straps       {M5    0.120  0.072    4.320  1.000
                       M6    0.288  0.096    5.400  1.000}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells take 31% of the free area. At a target density of 0.60 they packed
# into the centre column, and the congestion estimate over M2 to M6 stayed at
# 1.02 after 17 rounds of inflation. At 0.45 it falls to 1.00.
# Repair wires take the resizer's own length limit
set repair_design_options {}

set place_density     0.45
set port_band_registers {}
set cell_padding      0
set setup_margin      0

# Four xclk chains of about 190 flops, stitched in bands 5 um high
set scan_chains       {xclk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]
                             scan_in[2] scan_out[2] scan_in[3] scan_out[3]}}
set max_chain_length  400
set scan_band_height  5.0
set first_stage_pattern *.stage1*_reg*

# Freeze path from the frz pin to the clock-gate and macro enables
set freeze_start      {get_ports frz}
set freeze_path_margin {}

# The bank holds no ECO cells
set eco_room_cells    {}
set eco_room_cones    {}
set eco_room_fraction 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers keep the slew at the gates' clock pins under 60 ps at TT
set clock_port        xclk
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size  12
set cts_cluster_diameter 30
set memory_clock_buffer BUFx12_ASAP7_75t_L
set branch_buffer     BUFx8_ASAP7_75t_L
set branch_length     30
set branch_walk       {clkbuf_*}
set held_test_ports   {scan_en}

# A clock gate further than this from the centre of its registers is moved
# there before the tree is built
set gate_move_distance 10

# The memories stay on the taps one level below the root, where they are
# clocked about 75 ps ahead of the registers (run R4)
set memory_clock_lead {}
set port_register_window {}

# Hold at FF read 9 ps worse after extraction than in the global-route
# estimate (runs R1 and R2, on cluster and scan inputs), and flat timing
# reads hold inside a bank 4 to 6 ps worse than alone, so the bank keeps
# 15 ps in hand
set hold_margin       15
set hold_buffer_percent 20
set cts_setup_margin  10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     M2-M6
set clock_layers      M4-M6

# With the full capacity the global route had no overflow, but the first
# pass of the detailed router left about 56,000 markers, 82% of them end of
# line, spacing and shorts on M2 and M3, where pin access takes the tracks.
# Those layers, and M4 next to them, are held back in the global route.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.20}

# The global-route estimate read the scatter-list paths 80 ps better than
# extraction after detailed routing, so repair there keeps 60 ps in hand.
# The last repair, on extracted parasitics, keeps 10 ps and 20% of slew
# and capacitance.
set route_setup_margin  60
set repair_setup_margin 10
set hold_vt_slack       {}
set repair_slew_margin  20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The filler of each row matches the Vt of the cells beside it
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set stream_macros     {}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view_source       final

