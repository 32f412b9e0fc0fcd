# ============================================================================
# finish.tcl
# Fill, final database, parasitics and GDS
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

# A level with a fix stage (flow/LEVEL.fix.tcl) finishes its fixed database
read_db $build_dir/[expr {[file exists flow/$::env(DESIGN).fix.tcl] ? "fixed" : "repair"}].odb
read_timing_views
set ::clock_tree_built 1
read_constraints constraints/$sdc_name.func.sdc

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Final database
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Parasitics and timing
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_timing final

# ============================================================================
# GDS
# ============================================================================

set lefs [list $tech_lef {*}$cell_lefs]
foreach master $macro_masters {
  lappend lefs [macro_lef $master]
}
foreach {master view_dir} $block_views {
  lappend lefs [file normalize $view_dir/$master.lef]
}
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]

exec $::env(PYTHON_EXE) flow/stream.py --tech $platform_dir/KLayout/asap7.lyt \
  --def $build_dir/final.def --top $top_module --lef {*}$lefs --cells {*}$cell_gds \
  --blocks {*}$stream_macros --out $build_dir/final.gds >@ stdout 2>@ stderr
