# ============================================================================
# nxu_top_eco.tcl
# ECO revision settings over the base top
# ============================================================================

source flow/nxu_top.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The patched copy of the frozen RTL (make eco-sources)
set eco_source_dir    build/eco/src
set rtl_files         [concat $eco_source_dir/rtl/nxu_pkg.sv [lsort [glob $eco_source_dir/rtl/lib/*.sv]] \
                         [lsort [glob $eco_source_dir/rtl/bank/*.sv]] [lsort [glob $eco_source_dir/rtl/top/*.sv]]]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed base top and the netlist it was built from
set eco_base_db       build/nxu_top/final.odb
set eco_base_synth    build/nxu_top/synth.v

# Each kept term of the patched RTL and where the base logic takes it in.
# A pin target ORs the term into that pin; a root target ORs it in at the
# first cell ahead of the pin that is not a buffer, so that the pin's whole
# buffer tree takes the new function.
set eco_or_cell       OR2x2_ASAP7_75t_SL

# A further join of a root term ANDs in the term's complement where
# synthesis took the term's inputs instead of its tree
set eco_and_cell      AND2x2_ASAP7_75t_SL
set eco_inv_cell      INVx1_ASAP7_75t_SL
set eco_targets       [list \
  u_seq.inv_stop        {root u_bank0/frz} \
  u_csr.inv_status_en   {pin u_csr.u_gate_status.g_x3.u_icg/ENA}]
foreach bit {0 1 2 3 4 5 6 7 8} {
  lappend eco_targets u_csr.inv_rdata\[$bit\] [list pin resp_rdata\[$bit\]_reg/D]
}
lappend eco_targets u_csr.inv_cause_rdata {pin resp_rdata[13]_reg/D}

# Paths that the ECO made or changed are held to 5 ps of hold after
# extraction, as the base top's last repair holds its own
set eco_hold_target   5

# The ECO spends the freeze path's reserve, and keeps the 30 ps by which
# flat timing read the path worse than the flow (run O1)
set freeze_path_margin 30

# A base signal is tapped at the nearest buffer of its tree with 60 ps of
# setup slack or more, and on the freeze path where it arrives earliest at
# the new cell, with 0.3 ps for each micron of wire
set eco_base_spef     build/nxu_top/final.spef
set eco_tap_ps_per_um 0.3
set eco_tap_slack     60

# After the first route, new gates whose output has less setup slack than
# this take a stronger drive
set eco_size_slack    40

# A net that the ECO changed or made keeps 20 ps under the slow corner's
# slew limit of 320 ps
set eco_slew_limit    300

# An OR gate that takes the place of a base buffer drives that buffer's wire
set eco_or_buffer_cell OR2x4_ASAP7_75t_SL
