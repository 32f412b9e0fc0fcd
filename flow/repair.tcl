# ============================================================================
# repair.tcl
# Timing repair on extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

read_db $build_dir/route.odb
read_timing_views
set ::clock_tree_built 1
read_flow_constraints constraints/$sdc_name.func.sdc
set_dont_use $dont_use_cells

# ============================================================================
# Parasitics of the routed layout
# ============================================================================

# The global-route estimate read the scatter-list paths of the bank 80 ps
# better than extraction did, so the last repair works on extracted values.
# Extraction runs in a session of its own, since it drops the router's
# patches from its database.
exec openroad -no_init -exit flow/extract.tcl > $build_dir/logs/extract.log 2>@1
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
report_stage_timing route_extracted

# ============================================================================
# Repair
# ============================================================================

# Cells are only swapped to a faster Vt, whose layout is the same, so that
# every pin keeps its place and the routing stands as it is. Buffers and
# new wires would need an incremental detailed route, which rerouted the whole
# partition and left 400,000 markers in a trial on R1.
# The resizer reports each swap to the global router, which needs its
# routing grid first (without it swapMaster stops on a null grid). The guides
# it makes are not used, since no wire is routed again.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -sequence vt_swap

# A driver whose net is over the slew limit at SS moves to a faster Vt,
# which keeps its layout too
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
for {set round 0} {$round < 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set swaps 0
  foreach name [lsort -unique $drivers] {
    set master [get_property [get_cells $name] ref_name]
    set target [string map $faster $master]
    if {$target ne $master} {
      replace_cell $name $target
      incr swaps
    }
  }
  puts "Slew round $round: $swaps drivers moved to a faster Vt"
  if {$swaps == 0} break
}
# A register that launches a hold miss at FF moves to a slower Vt, where its
# output keeps the setup slack at SS for it. Routing took a few ps of hold
# from paths between neighbouring flops (-2.6 ps in sign-off of T10).
if {$hold_vt_slack ne ""} {
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  set starts {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_vt_slack -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $end startpoint]]
    if {$cell ne "" && [regexp {^S?DFF|^SDF} [get_property $cell ref_name]]} {
      lappend starts [get_full_name $cell]
    }
  }
  set swaps 0
  foreach name [lsort -unique $starts] {
    set master [get_property [get_cells $name] ref_name]
    set target [string map $slower $master]
    set output [get_pins $name/QN]
    if {$target ne $master && [get_property $output slack_max] > $repair_setup_margin + $hold_vt_setup_cost} {
      replace_cell $name $target
      incr swaps
    }
  }
  puts "Hold: $swaps launching registers moved to a slower Vt"
}
# The routed wires stay, so only a change of Vt, which keeps the cell's
# footprint and pins, may stand. The resizer also sized up four cells of
# layout T12 with the Vt sequence alone, and the wider BUFx12f left the
# routed net of input2412 open at its output pin; such changes are undone.
proc vt_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}
set undone 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set before [dict get $masters $name]
  if {[vt_family $before] ne [vt_family [[$inst getMaster] getName]]} {
    replace_cell $name $before
    incr undone
  }
}
puts "Repair: $undone changes other than of Vt undone"
report_stage_timing repair

# The swaps go to a fresh session on the routed database, since the nets of
# each cell that the resizer swapped here have lost their wires
set channel [open $build_dir/repair_swaps.txt w]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    if {[vt_family [dict get $masters $name]] ne [vt_family $master]} {
      error "repair: $name changed from [dict get $masters $name] to $master, not only in Vt"
    }
    puts $channel [list $name $master]
  }
}
close $channel
exec openroad -no_init -exit flow/swap.tcl > $build_dir/logs/swap.log 2>@1
