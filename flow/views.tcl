# ============================================================================
# views.tcl
# Abstract and timing model of a hardened level
# ============================================================================

source flow/common.tcl

# One corner a session, because with several loaded every model gets the
# slow clock to output
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

set view_source $::env(VIEW_SOURCE)
read_db $build_dir/$view_source.odb
read_timing_views $corner
set timing_model_session 1
if {$view_source eq "placed"} {
  read_constraints constraints/$sdc_name.func.sdc
  estimate_parasitics -placement
} elseif {$view_source eq "final"} {
  set ::clock_tree_built 1
  read_constraints constraints/$sdc_name.func.sdc
  read_spef $build_dir/final.spef
} else {
  set ::clock_tree_built 1
  read_constraints constraints/$sdc_name.func.sdc
  estimate_parasitics -placement
}

# Mean clock arrival at the registers, to which the level above balances
# its own tree
set channel [open $view_dir/${top_module}_$corner.latency w]
puts $channel [format "%.1f" [mean_clock_arrival $clock_port]]
close $channel

set lib_file $view_dir/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner $lib_file

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
}
