# ============================================================================
# nxu_bank_g11.tcl
# Value bank settings of the 1.1 GHz grade
# ============================================================================

source flow/nxu_bank.tcl

set sdc_name          nxu_bank_g11

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The ECO revision's RTL with the grade's own patch (make g11-sources)
set g11_source_dir    build/g11/src
set rtl_files         [concat $g11_source_dir/rtl/nxu_pkg.sv [lsort [glob $g11_source_dir/rtl/lib/*.sv]] \
                         [lsort [glob $g11_source_dir/rtl/bank/*.sv]]]
set clock_period      909

# LVT first, so that flops and buffers are LVT. The grade's Vt limit bars
# only SLVT, which stays with timing repair.
set synth_vts         {L R}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partition outline of release 1.0, 1,574 sites of 0.054 um, so that
# the top takes the grade in the same places
set fixed_core_width  84.996

# The clock gates' enables are timed against a clock one branch ahead of
# their registers, and the RVT gate's own setup took 71 ps of the cluster
# load gate's path at SS (the gating check into u_load_low_gate at -70.7 ps
# after the tree), where the LVT gate needs about 45
set clock_gate_vt     L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cluster port's registers and gates lie in the centre column at the
# south edge, between the list macros and over the cluster pins. Placed
# freely, the load pointer went beside the value macros 140 um from
# clu_ld_vld, which arrives 550 ps into the period (-64.1 ps at the first
# global route). The read-row registers share the unload gate, whose clock
# net reached 105.2 ps of slew at TT with them beside the value macros. The
# box leaves the macros' 2 um halos.
set port_band_cells   {u_cluster.* clu_write_data* clu_ul_data* clu_read_row*}
set port_band_box     {19.80 1.08 67.35 16.20}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# All six memory buffers hung from the one second-level net in the south
# half, since the north one lay behind the builder's delay chain, and the
# far branches to the value macros reached 145.8 ps of slew at TT. The
# memories' clock was then wire-bound, 33 ps ahead of the registers at SS
# but 49 ps behind them at FF, and the rows missed the value macros' hold
# by 8.9 ps. With the north net found, the four value macros take it and
# the two list macros the south one.
set memory_feed_limit 4

# Leaf nets of 30 um across and 12 sinks left the scatter gates' clock pins
# at up to 88.6 ps at TT, and at 20 um still 95.3 ps after extraction
set cts_cluster_diameter 20
set cts_cluster_size  8

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The timing views carry the bank's derates and the slew at each input, so
# that the top's repair sees paths into the banks as flat timing does. On
# the 1.0 layouts the views without them read these paths up to 59 ps
# better than flat timing, and with them within 1.1 ps at SS setup and FF
# hold.
set view_derates      1
