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

# The partition outline of release 1.0, so that the top takes the grade in
# the same places
set fixed_core_width  85.00
