# ============================================================================
# clock_slew.tcl
# Clock pin slew of the final layout at TT
# ============================================================================

source flow/common.tcl

read_db $build_dir/final.odb

# The memories have one typical view, which the SS copy carries
define_corners tt
foreach vt {R L SL} {
  foreach lib [kit_libs $vt TT] {
    read_liberty $lib
  }
}
foreach master $macro_masters {
  read_liberty [macro_lib $master ss]
}
foreach {master view_dir} $block_views {
  read_liberty $view_dir/${master}_ss.lib
}
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_constraints constraints/$sdc_name.func.sdc
read_spef $build_dir/final.spef

# Every pin of the tree, from the clock port to the sinks, is held to the
# limit of 60 ps at TT
set_max_transition 60 -clock_path [all_clocks]

set report $build_dir/reports/clock_slew.txt
set worst 0.0
set worst_pin {}
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set channel [open $report w]
puts $channel [format "Clock pins %d, worst slew %.1f ps at %s" $count $worst $worst_pin]
close $channel
report_check_types -max_slew -violators >> $report
puts [format "Clock pins %d, worst slew at TT %.1f ps at %s" $count $worst $worst_pin]
if {$worst > 60.0} {
  error [format "clock slew %.1f ps at %s, over 60 ps" $worst $worst_pin]
}
