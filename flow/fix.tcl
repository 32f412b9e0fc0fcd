# ============================================================================
# fix.tcl
# Last violations of a routed level, mended on its repaired database
# ============================================================================

# The fix stage runs between repair and finish on a level whose settings
# have a flow/LEVEL.fix.tcl. It mends what the routed layout still misses, and only
# that, with the rest of the layout held:
#   0. Nets that the router left open at a pin are routed again.
#   1. Clock pins named in fix_clock_advance are moved up their clock tree
#      by the given number of buffers, so that their registers launch
#      earlier; a buffer left without a load is removed.
#      Clock pins over fix_clock_slew at TT (flow/fix_slew.tcl finds them):
#      the far sinks of their net get a clock buffer of their own at their
#      centre, driven from the level above the net's driver, so that their
#      latency stays near that of their level.
#      Port registers whose clock arrives at SS more than fix_port_skew
#      ahead of the registers' mean: a chain of fix_port_delay_buffer cells
#      in front of their clock pin, so that sign-off's port skew holds.
#   2. Paths from the inputs that miss fix_input_setup at SS once the port
#      reference's offset from the SS mean is added, and paths into the
#      banks' pins that miss setup with fix_block_setup_uncertainty at the
#      banks' clock pins: their cells are sized up or moved to a faster Vt,
#      in up to fix_setup_rounds rounds while paths from the inputs still
#      miss after routing.
#   3. Hold misses under fix_hold_target at FF or SS, and paths from the
#      inputs under fix_input_hold at FF: a chain of the kit's delay cells
#      in front of the endpoint, only where setup keeps four times the
#      chain's delay above the repair's setup margin.
# New cells are placed with every other cell locked, only the nets whose
# pins changed are routed again, and extraction runs in a session of its
# own, as in the repair stage. The result is fixed.odb, which the finish
# stage reads.

source flow/common.tcl
source flow/$::env(DESIGN).fix.tcl
source flow/stage_report.tcl
source flow/edit.tcl

read_db $build_dir/repair.odb
read_timing_views
set ::clock_tree_built 1
read_flow_constraints constraints/$sdc_name.func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]
set new_insts {}
set round_start 0
set touched [dict create]
set fix_index 0

proc new_inst {prefix master_name} {
  global block db new_insts fix_index
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "fix: no master $master_name"
  }
  while {[$block findInst ${prefix}_$fix_index] ne "NULL"} {
    incr fix_index
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$fix_index]
  set net  [odb::dbNet_create $block ${prefix}_net_$fix_index]
  incr fix_index
  lappend new_insts $inst
  return [list $inst $net]
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

# Places the new cells with every other cell locked, routes the nets whose
# pins changed, writes fixed.odb and reads its extraction
proc place_and_route {stage} {
  global block new_insts round_start touched build_dir
  set fresh [lrange $new_insts $round_start end]
  set round_start [llength $new_insts]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fresh $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

  detailed_route_changed $stage
  write_db $build_dir/fixed.odb
  exec env EXTRACT_STAGE=fixed openroad -no_init -exit flow/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/fixed.spef
  }
  report_stage_timing $stage
  set touched [dict create]
}

report_stage_timing fix_start
global_route -start_incremental

# ============================================================================
# Open nets
# ============================================================================

# A net that the router left open at a pin has no parasitics at that pin
# (in layout T12 the clu3_ld_vld input buffer's output, whose pin in the
# crowded port band under u_bank3 was never reached). Its wire is routed
# again with the other changed nets.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_nets 0
set partial_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set partial_list 1
    continue
  }
  if {!$partial_list || ![regexp {^ (\S+)$} $line -> driver]} continue
  set net [$block findNet [db_name [get_full_name [get_nets -of_objects [get_pins [db_name $driver]]]]]]
  if {$net eq "NULL" || [dict exists $touched [$net getName]]} continue
  touch_net $net
  incr open_nets
  puts "fix open: [$net getName], driven by $driver"
}
puts "fix open: $open_nets nets"

# ============================================================================
# Clock advance
# ============================================================================

# fix_clock_advance lists clock pins, each with a number of buffer stages:
# the pin is joined to the net that many buffers higher in its clock tree.
# Every buffer passed must be a one-input buffer; one that is left without
# a load is removed with its net.
set advanced_pins 0
set removed_cells {}
if {[info exists fix_clock_advance]} {
  foreach {pin_name stages} $fix_clock_advance {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "fix advance: cannot split $pin_name"
    }
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      error "fix advance: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "fix advance: no connected pin $pin_name"
    }
    set net [$iterm getNet]
    set passed {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        error "fix advance: [$net getName] ahead of $pin_name has no driving cell"
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![string match BUF* $master] || [$buffer findITerm A] eq "NULL"} {
        error "fix advance: [$buffer getName] ($master) ahead of $pin_name is not a buffer"
      }
      lappend passed $buffer
      set net [[$buffer findITerm A] getNet]
    }
    reconnect $iterm $net
    incr advanced_pins
    puts "fix advance: $pin_name joined to [$net getName], [llength $passed] buffers up ([join [lmap b $passed {$b getName}] {, }])"
    foreach buffer $passed {
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      foreach candidate [$output getITerms] {
        if {[$candidate getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
      if {$loads > 0} continue
      set input [[$buffer findITerm A] getNet]
      touch_net $input
      dict unset touched [$output getName]
      lappend removed_cells "[$buffer getName] [[$buffer getMaster] getName]"
      puts "fix advance: [$buffer getName] removed, it drives nothing now"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}
puts "fix advance: $advanced_pins clock pins advanced, [llength $removed_cells] buffers removed"

# ============================================================================
# Clock pins over the slew bound
# ============================================================================

exec openroad -no_init -exit flow/fix_slew.tcl > $build_dir/logs/fix_slew.log 2>@1
set channel [open $build_dir/reports/fix_clock_pins.txt]
set slow_pins [dict create]
foreach line [split [read -nonewline $channel] \n] {
  if {$line eq ""} continue
  lassign $line pin_name net_name slew
  dict lappend slow_pins $net_name $pin_name
}
close $channel

set clock_buffers 0
dict for {net_name pin_names} $slow_pins {
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    error "fix: no net $net_name"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "fix: clock net $net_name has no driving cell"
  }
  # The level above a buffer's output is its input net; a gate's or a
  # register's output is taken as it is
  set upstream $net
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set upstream [[$driver_inst findITerm A] getNet]
  }
  set sinks {}
  set x 0
  set y 0
  foreach pin_name $pin_names {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "fix: cannot split $pin_name"
    }
    set inst  [$block findInst [db_name $inst_name]]
    set iterm [$inst findITerm $term_name]
    lappend sinks $iterm
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $sinks]
  lassign [new_inst fix_clkbuf $fix_clock_buffer] buffer buffer_net
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  reconnect [$buffer findITerm A] $upstream
  reconnect [$buffer findITerm Y] $buffer_net
  foreach iterm $sinks {
    reconnect $iterm $buffer_net
  }
  incr clock_buffers
  puts "fix clock: $count pins of $net_name to [$buffer getName], driven from [$upstream getName]"
}
puts "fix clock: $clock_buffers clock buffers"

# ============================================================================
# Port registers clocked early
# ============================================================================

# A register on a path from an input or to an output whose clock arrives at
# SS more than fix_port_skew ahead of the mean of the registers gets a chain
# of fix_port_delay_buffer cells in front of its clock pin, at the register,
# of one cell for each fix_port_delay_step that it lies ahead of
# fix_port_skew_target. Sign-off holds port registers within 5% of the period
# of that mean, and no stage before this one measures it.
proc clock_pin_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]
  }
  return [list [expr {[dict get $means ss] * 1e12}] $arrivals]
}

set delayed_pins {}
set late_pins {}
set port_cells [dict create]
if {[info exists fix_port_skew] || [info exists fix_port_late]} {
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner ss \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[catch {dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1}]} continue
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -corner ss \
                 -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[catch {dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1}]} continue
  }
}

if {[info exists fix_port_skew]} {
  lassign [clock_pin_arrivals $fix_port_clock] mean arrivals
  dict for {pin_name arrival} $arrivals {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} continue
    if {![dict exists $port_cells $inst_name]} continue
    set early [expr {$mean - $arrival}]
    if {$early <= $fix_port_skew} continue
    set count [expr {int(ceil(($early - $fix_port_skew_target) / $fix_port_delay_step))}]
    set inst  [$block findInst [db_name $inst_name]]
    set iterm [$inst findITerm $term_name]
    set source [$iterm getNet]
    touch_net $source
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [new_inst fix_clkdelay $fix_port_delay_buffer] buffer output
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      reconnect [$buffer findITerm A] $source
      reconnect [$buffer findITerm Y] $output
      set source $output
      lappend chain [$buffer getName]
    }
    reconnect $iterm $source
    lappend delayed_pins $pin_name
    puts "fix port skew: $pin_name [format %.1f $early] ps ahead of the SS mean, [join $chain { }]"
  }
  puts "fix port skew: [dict size $port_cells] port cells, [llength $delayed_pins] clock pins delayed"
}

# A port register whose clock arrives at SS more than fix_port_late after
# the mean is joined to the input net of its leaf buffer, one buffer
# earlier. The tree builder gives a clock gate far from its driver a
# subtree of its own, and the cluster port's gates lie at the bank's south
# edge, 90 um from the branch that feeds them.
if {[info exists fix_port_late]} {
  lassign [clock_pin_arrivals $fix_port_clock] mean arrivals
  dict for {pin_name arrival} $arrivals {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} continue
    if {![dict exists $port_cells $inst_name]} continue
    set late [expr {$arrival - $mean}]
    if {$late <= $fix_port_late} continue
    set inst  [$block findInst [db_name $inst_name]]
    set iterm [$inst findITerm $term_name]
    set net   [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "fix port late: $pin_name is [format %.1f $late] ps late and its clock net has no buffer to pass"
    }
    set upstream [[$driver findITerm A] getNet]
    touch_net $net
    touch_net $upstream
    reconnect $iterm $upstream
    lappend late_pins $pin_name
    incr advanced_pins
    puts "fix port late: $pin_name [format %.1f $late] ps after the SS mean, joined to [$upstream getName] ahead of [$driver getName]"
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
      puts "fix port late: [$driver getName] removed, it drives nothing now"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "fix port late: [llength $late_pins] clock pins advanced"
}

if {$clock_buffers > 0 || $open_nets > 0 || $advanced_pins > 0 || [llength $delayed_pins] > 0} {
  place_and_route fix_clock
  global_route -start_incremental
  if {[llength $delayed_pins] > 0} {
    lassign [clock_pin_arrivals $fix_port_clock] mean arrivals
    foreach pin_name $delayed_pins {
      puts "fix port skew: $pin_name now [format %.1f [expr {$mean - [dict get $arrivals $pin_name]}]] ps ahead of the SS mean"
    }
  }
  if {[llength $late_pins] > 0} {
    lassign [clock_pin_arrivals $fix_port_clock] mean arrivals
    foreach pin_name $late_pins {
      puts "fix port late: $pin_name now [format %.1f [expr {[dict get $arrivals $pin_name] - $mean}]] ps after the SS mean"
    }
  }
}

# ============================================================================
# Setup from the inputs and into the banks
# ============================================================================

# With both corners in one session, the port budgets count from the one
# register nearest the mean clock arrival at both corners. At SS it can sit
# ahead of the SS mean that sign-off counts from, one corner a session
# (19.4 ps in layout GB6), and paths from the inputs then read that much
# too well. fix_input_setup gives a setup target for each input pattern,
# the first match binding. input_setup_scan returns, for each endpoint of
# a path from an input within 200 ps of its target, the path's slack less
# the difference and the target, and sets those of the paths that miss as
# setup uncertainty at their capturing clock pins, over
# fix_input_uncertainty, the constraints' own.
proc input_setup_scan {} {
  global fix_input_setup fix_input_clock fix_input_uncertainty setup_pins bank_clock_pins block_pin_uncertainty
  lassign [::clock_arrival::measure $fix_input_clock] clock_name clock_pins means
  set chosen [array names ::clock_arrival::chosen $clock_name,*]
  if {[llength $chosen] != 1} {
    error "fix input: [llength $chosen] reference pins of $clock_name"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set arrivals [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  set offset [expr {max(0.0, ([dict get $means ss] - [dict get $arrivals $clock_name ss]) * 1e12)}]
  puts "fix input: reference [lindex $chosen 0], [format %.1f $offset] ps ahead of the SS mean"
  set shortfalls [dict create]
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    set target ""
    foreach {pattern value} $fix_input_setup {
      if {[string match $pattern $port_name]} {
        set target $value
        break
      }
    }
    if {$target eq ""} continue
    foreach end [find_timing_paths -from $port -path_delay max -corner ss -slack_max [expr {$offset + $target + 200}] \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end_name [get_full_name [[$end path] pin]]
      set left [expr {[get_property $end slack] - $offset - $target}]
      if {![dict exists $shortfalls $end_name] || [dict get $shortfalls $end_name] > $left} {
        dict set shortfalls $end_name $left
      }
      if {$left >= 0} continue
      puts "fix input: $port_name to $end_name, [format %.1f [get_property $end slack]] ps, target [format %.1f [expr {$offset + $target}]] ps"
      set clock_pin [get_full_name [[$end target_clk_path] pin]]
      set base [expr {$clock_pin in $bank_clock_pins ? [dict get $block_pin_uncertainty setup] : $fix_input_uncertainty}]
      set value [expr {$base + $offset + $target}]
      if {![dict exists $setup_pins $clock_pin] || [dict get $setup_pins $clock_pin] < $value} {
        dict set setup_pins $clock_pin $value
      }
    }
  }
  return $shortfalls
}

set setup_pins [dict create]
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $block_views [[$inst getMaster] getName]]} {
    lappend bank_clock_pins [get_full_name [get_pins [$inst getName]/$::clock_port]]
  }
}
if {[info exists fix_input_setup]} {
  input_setup_scan
}

# Paths into the banks' pins are timed with the fix stage's own uncertainty
# at the banks' clock pins
if {[info exists fix_block_setup_uncertainty]} {
  foreach clock_pin $bank_clock_pins {
    if {![dict exists $setup_pins $clock_pin] || [dict get $setup_pins $clock_pin] < $fix_block_setup_uncertainty} {
      dict set setup_pins $clock_pin $fix_block_setup_uncertainty
    }
  }
}

# The resizer sizes the cells of the paths that miss up or moves them to a
# faster Vt, and adds no buffer. A cell that changes its footprint is placed
# again and its nets are routed again.
# It also runs where a register-to-register path misses setup at SS after
# the route, as the base top's read_select[2]_reg to trig_hit_reg did in
# run MS20 (-4.0 ps), with no pin uncertainty of its own.
set sized_cells {}

# A level that sets fix_setup_rounds repeats the repair while paths from its
# inputs still miss their targets in the extraction after the round's
# routing: in the grade bank of run MS28 the one round took
# clu_ul_rdy to clu_read_row[4]_reg from 54.3 ps to 53.1 ps against a
# target of 55.4 ps, since the routing of the sized cells undid what the
# repair had gained on its estimate.
set setup_rounds [expr {[info exists fix_setup_rounds] ? $fix_setup_rounds : 1}]
for {set setup_round 1} {$setup_round <= $setup_rounds} {incr setup_round} {
  if {$setup_round > 1} {
    set setup_pins [dict create]
    set short 0
    dict for {end_name left} [input_setup_scan] {
      if {$left < 0} {
        incr short
      }
    }
    if {$short == 0} break
    puts "fix setup: round $setup_round, $short endpoints short of their input targets after routing"
    if {[info exists fix_block_setup_uncertainty]} {
      foreach clock_pin $bank_clock_pins {
        if {![dict exists $setup_pins $clock_pin] || [dict get $setup_pins $clock_pin] < $fix_block_setup_uncertainty} {
          dict set setup_pins $clock_pin $fix_block_setup_uncertainty
        }
      }
    }
  }
  set round_sized {}
  set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
  if {$setup_worst < 0} {
    puts [format "fix setup: %.1f ps at SS before the repair" $setup_worst]
  }
  if {[dict size $setup_pins] == 0 && $setup_worst >= 0} break
  dict for {clock_pin value} $setup_pins {
    set_clock_uncertainty -setup $value [get_pins $clock_pin]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  report_stage_timing fix_setup_target
  set unrouted [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      dict set unrouted [$net getName] 1
    }
  }

  # Pin swaps are skipped: a swap rewires two nets of a cell without
  # changing its master (two open nets in the bank of run MS18). A sizing
  # that the resizer tries and takes back also leaves its cell's master as
  # it was, but takes up the wires of its nets (net _13267_ of the grade
  # bank in run MS19). Every net that has lost its wire is therefore routed
  # again with the nets of the sized cells.
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,vt_swap -skip_pin_swap -skip_gate_cloning
  dict for {clock_pin value} $setup_pins {
    if {$clock_pin in $bank_clock_pins} {
      set_clock_uncertainty -setup [dict get $block_pin_uncertainty setup] [get_pins $clock_pin]
    } else {
      unset_clock_uncertainty -setup [get_pins $clock_pin]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "fix setup: the resizer added $name"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend round_sized $inst
      puts "fix setup: $name from [dict get $masters $name] to [[$inst getMaster] getName]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          touch_net $net
        }
      }
    }
  }
  puts "fix setup: [llength $round_sized] cells sized or moved to a faster Vt"
  foreach inst $round_sized {
    if {[lsearch -exact $sized_cells $inst] < 0} {
      lappend sized_cells $inst
    }
  }
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![dict exists $unrouted [$net getName]] && ![dict exists $touched [$net getName]]} {
      puts "fix setup: [$net getName] lost its wire with no sized cell on it, and is routed again"
      touch_net $net
      incr unwired
    }
  }
  puts "fix setup: $unwired further nets routed again"
  if {[llength $round_sized] == 0 && $unwired == 0} break
  foreach inst $round_sized {
    if {[lsearch -exact $new_insts $inst] < 0} {
      lappend new_insts $inst
    }
  }
  place_and_route [expr {$setup_round == 1 ? "fix_setup" : "fix_setup_$setup_round"}]
  global_route -start_incremental
}

# ============================================================================
# Hold
# ============================================================================

# The misses are listed first, because the paths found go stale once the
# netlist changes
set misses [dict create]
foreach corner {ff ss} {
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $fix_hold_target \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set pin   [get_property $end endpoint]
    set name  [get_full_name $pin]
    set slack [expr {[get_property $end slack] * 1.0}]
    if {![dict exists $misses $name]} {
      dict set misses $name [list $corner $slack $pin $fix_hold_target]
    }
  }
}

# fix_input_hold gives a hold target at FF for each input pattern, the first
# match binding, above fix_hold_target: flat timing reads hold inside a
# bank worse than the bank alone, and the grade's top reaches the bank's
# cluster inputs through one port buffer. In run MS23 flat hold at FF from
# clu0_ul_rdy to u_bank0/u_cluster.unload_pointer[0]_reg was 4.4 ps, under
# the 5 ps that the grade keeps on paths into its banks. The worst hold
# from each such input is logged; an endpoint under its input's target
# takes the larger of the two needs.
if {[info exists fix_input_hold]} {
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    set target ""
    foreach {pattern value} $fix_input_hold {
      if {[string match $pattern $port_name]} {
        set target $value
        break
      }
    }
    if {$target eq ""} continue
    # A path end goes stale at the next search, so each is read before it
    set worst [lindex [find_timing_paths -from $port -path_delay min -corner ff] 0]
    if {$worst ne ""} {
      puts "fix hold input: $port_name, worst hold at FF [format %.1f [get_property $worst slack]] ps to [get_full_name [get_property $worst endpoint]], target $target ps"
    }
    foreach end [find_timing_paths -from $port -path_delay min -corner ff -slack_max $target \
                   -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin   [get_property $end endpoint]
      set name  [get_full_name $pin]
      set slack [expr {[get_property $end slack] * 1.0}]
      if {[dict exists $misses $name]} {
        lassign [dict get $misses $name] old_corner old_slack old_pin old_target
        if {$old_target - $old_slack >= $target - $slack} continue
      }
      dict set misses $name [list ff $slack $pin $target]
      puts "fix hold input: $port_name to $name, [format %.1f $slack] ps at FF, target $target ps"
    }
  }
}

# The kit's delay cells give about 35 ps (HB4) and 12 ps (HB1) each at FF.
# At SS they are slower still, and slowest on a long wire, so a chain is
# placed at the endpoint's pin and is only built where setup keeps four
# times its FF delay above the repair's setup margin, or for a path from an
# input above its target. (In the first fix of
# layout T12 the chains sat at the instance's origin, which for a bank pin
# is the bank's corner: one HB1 then drove 100 um and took 166 ps at SS.)
set shortfalls [dict create]
if {[info exists fix_input_setup]} {
  set shortfalls [input_setup_scan]
}
set chains 0
set delay_cells 0
dict for {end_name miss} $misses {
  lassign $miss corner slack pin target
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "fix hold: $end_name at $corner, [format %.1f $slack] ps, not a cell pin of this level"
    continue
  }
  set inst  [$iterm getInst]
  set setup [get_property $pin slack_max]
  if {[dict exists $shortfalls $end_name]} {
    set setup [expr {min($setup, [dict get $shortfalls $end_name] + $repair_setup_margin)}]
  }
  set need  [expr {$target - $slack}]
  set chain {}
  while {$need > 0} {
    lassign [expr {$need <= 12 ? {HB1xp67_ASAP7_75t_R 12} : {HB4xp67_ASAP7_75t_R 35}}] cell step
    if {$setup - 4 * $step <= $repair_setup_margin} break
    lappend chain $cell
    set need  [expr {$need - $step}]
    set setup [expr {$setup - 4 * $step}]
  }
  if {[llength $chain] == 0} {
    puts "fix hold: $end_name at $corner, [format %.1f $slack] ps, left: too little setup for a delay cell"
    continue
  }
  set source [$iterm getNet]
  touch_net $source
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach cell $chain {
    lassign [new_inst fix_hold $cell] delay output
    $delay setLocation $pin_x $pin_y
    $delay setPlacementStatus PLACED
    reconnect [$delay findITerm A] $source
    reconnect [$delay findITerm Y] $output
    set source $output
    incr delay_cells
  }
  reconnect $iterm $source
  incr chains
  puts "fix hold: $end_name at $corner, [format %.1f $slack] ps, [join $chain { }]"
}
puts "fix hold: $chains chains, $delay_cells delay cells"
if {$chains > 0} {
  place_and_route fix_hold
} elseif {$clock_buffers == 0 && $open_nets == 0 && $advanced_pins == 0 && [llength $delayed_pins] == 0 && [llength $sized_cells] == 0} {
  # Nothing to mend: the repaired database and its extraction go on as they are
  write_db $build_dir/fixed.odb
  file copy -force $build_dir/route.spef $build_dir/fixed.spef
}

report_stage_timing fix
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end

set channel [open $build_dir/reports/fix_cells.txt w]
set added [lsearch -all -inline -glob [lmap inst $new_insts {$inst getName}] fix_*]
puts $channel "Fix stage: [llength $added] cells added, [llength $removed_cells] removed, $open_nets open nets routed again, $advanced_pins clock pins advanced, $clock_buffers clock buffers, [llength $delayed_pins] clock pins delayed, [llength $sized_cells] cells sized, $chains hold chains"
foreach removed $removed_cells {
  puts $channel "removed: $removed"
}
foreach inst $new_insts {
  puts $channel [format "%-40s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $channel
