# ============================================================================
# fix_slew.tcl
# Clock pins over the fix stage's slew bound at TT, for flow/fix.tcl
# ============================================================================

# A session of its own, at TT alone, as flow/clock_slew.tcl judges the
# finished layout: the repaired database with the routed extraction

source flow/common.tcl
source flow/$::env(DESIGN).fix.tcl

read_db $build_dir/repair.odb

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
read_spef $build_dir/route.spef

# Each register or clock-gate clock pin over the bound, with its net, its
# slew and its location
set channel [open $build_dir/reports/fix_clock_pins.txt w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $fix_clock_slew} continue
  set net [get_nets -of_objects $pin]
  puts $channel [list [get_full_name $pin] [get_full_name $net] [format %.1f $slew]]
  incr count
}
close $channel
puts "fix_slew: $count clock pins over $fix_clock_slew ps at TT"
