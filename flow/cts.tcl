# ============================================================================
# cts.tcl
# Clock tree, macro clock pins and repair after the tree
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

read_db $build_dir/placed.odb
read_timing_views
read_flow_constraints constraints/$sdc_name.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# The platform's clock wire (51 ohm/um) is far above the M5 that the tree
# routes on, which would overbuffer it
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Test inputs
# ============================================================================

# Case analysis holds the test inputs in every mode, so the repair at
# placement left their nets unbuffered (scan_en alone reaches every flop).
# They are repaired with the case analysis lifted, then the constraints are
# read again.
unset_case_analysis [get_ports $held_test_ports]
estimate_parasitics -placement
repair_design {*}$repair_design_options
read_flow_constraints constraints/$sdc_name.func.sdc

# ============================================================================
# Tree
# ============================================================================

proc new_buffer {name master x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port's driving cell would carry the clock across the level to the
# root, so a buffer beside the port takes every load
set port      [$block findBTerm $clock_port]
set port_net  [$port getNet]
set port_box  [[lindex [$port getBPins] 0] getBBox]
set buffer_master [$db findMaster $cts_root_buffer]
set port_buffer [new_buffer clkbuf_port $buffer_master [$port_box xMin] [$port_box yMin]]
set root_net  [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net

# Each clock gate moves to the centre of its registers. Placement put some
# gates beside their enable logic, up to 100 um from their registers, and
# the gate's output wire then broke the clock slew limit (150 ps at TT in
# run R3) and came late to the registers, which cost hold at FF.
set gate_moves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} continue
  lassign [centre $output] gate_x gate_y
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_move_distance * $dbu} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - $gate_x}] [expr {$origin_y + $y - $gate_y}]
    incr gate_moves
  }
}
detailed_placement
check_placement -verbose
puts "Clock gates moved to their registers: $gate_moves"

# The memories' clock pins leave the clock net while the tree is built. The
# builder would otherwise give them a macro tree of their own, clocked well
# ahead of every register.
set macro_clock_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Memory clock pins held back: [llength $macro_clock_pins]"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -apply_ndr none -dont_use_dummy_load

# Nets of the ungated tree by depth: the root net, then every net that a
# tree buffer (clkbuf) drives from it. The delay chains (delaybuf) that
# balance the gated branches end the walk.
proc tree_nets {root_net {buffer_patterns clkbuf_*}} {
  set nets  [list [list $root_net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set matched 0
      foreach pattern $buffer_patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {[$iterm isInputSignal] && $matched && [$inst findITerm Y] ne "NULL"} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre $iterm]
    }
  }
  return {}
}

# ============================================================================
# Memory clock pins
# ============================================================================

# Each memory gets a buffer of its own beside its clock pins, fed from the
# nearest net one level below the root buffer. The memories are then clocked
# ahead of the registers, which covers most of their 50 ps hold time.
set branch_nets {}
foreach entry [tree_nets $root_net] {
  lassign $entry net depth
  if {$depth == 2} {
    lappend branch_nets $net
  }
}

# The builder balances the halves of the tree with delay chains, behind
# which a second-level net is not found by the walk above. A level that caps
# the memories on one net takes those nets too, at the level of the tree
# buffer that they follow.
if {[info exists memory_feed_limit]} {
  set branch_nets {}
  set walk [list [list $root_net 0]]
  for {set index 0} {$index < [llength $walk]} {incr index} {
    lassign [lindex $walk $index] net depth
    if {$depth == 2} {
      lappend branch_nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst findITerm Y] eq "NULL"} continue
      if {[string match clkbuf_* [$inst getName]]} {
        lappend walk [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[string match delaybuf_* [$inst getName]]} {
        lappend walk [list [[$inst findITerm Y] getNet] $depth]
      }
    }
  }
  puts "Memory feed nets: [join [lmap net $branch_nets {$net getName}] { }]"
}

set memory_pins [dict create]
foreach iterm $macro_clock_pins {
  dict lappend memory_pins [$iterm getInst] $iterm
}

# A level may cap the memories on one net, since six branches from one
# net carry its slew past the limit
set memory_master [$db findMaster $memory_clock_buffer]
set index 0
set fed [dict create]
dict for {memory pins} $memory_pins {
  lassign [centre [lindex $pins 0]] x y
  set best {}
  set best_distance {}
  foreach net $branch_nets {
    if {[info exists memory_feed_limit] && [dict exists $fed $net] && [dict get $fed $net] >= $memory_feed_limit} continue
    lassign [driver_location $net] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [new_buffer clkbuf_memory_$index $memory_master $x $y]
  set net    [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict incr fed $best
  puts [format "%s: %d clock pins on %s, fed from %s" [$memory getName] [llength $pins] [$buffer getName] [$best getName]]
  incr index
}

# ============================================================================
# Long branches
# ============================================================================

# The builder clusters registers, not clock gates, so a tree buffer can
# reach gates across half the level. Sinks farther than the limit from their
# driver get a buffer halfway to them, one for each group within 10 um, to
# keep the slew at every gate under 60 ps at TT.
set branch_master [$db findMaster $branch_buffer]
set limit [expr {$branch_length * $dbu}]
set group_size [expr {10 * $dbu}]
set index 0
foreach entry [tree_nets $root_net $branch_walk] {
  set net [lindex $entry 0]
  lassign [driver_location $net] driver_x driver_y
  if {$driver_x eq ""} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
    set placed 0
    for {set group 0} {$group < [llength $groups]} {incr group} {
      lassign [lindex $groups $group] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $group_size} {
        lset groups $group [list $group_x $group_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group x y members
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
    set buffer [new_buffer clkbuf_branch_$index $branch_master $x $y]
    set branch [odb::dbNet_create $block clknet_branch_$index]
    $branch setSigType CLOCK
    foreach iterm $members {
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr index
  }
}
puts "Branch buffers: $index"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement
report_stage_timing cts_tree

# ============================================================================
# Repair
# ============================================================================

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again
set ::clock_tree_built 1
read_flow_constraints constraints/$sdc_name.func.sdc
estimate_parasitics -placement

# A hardened block's registers sit at its clock pin's arrival plus the mean
# arrival that its views record. Delay buffers go in front of each block's
# clock pin until those registers meet the mean of this level's own
# registers at SS.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times $::clock_port $corner]]
}

proc balance_blocks {suffix} {
  global block_views db block block_delay_buffer block_delay_step clock_port
  foreach {master view_dir} $block_views {
    set channel [open $view_dir/${master}_ss.latency]
    set inner [string trim [read $channel]]
    close $channel
    set delay_master [$db findMaster $block_delay_buffer]
    set outer [mean_clock_arrival $clock_port ss]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set pin  [$inst findITerm $clock_port]
      set name [$inst getName]
      for {set count 0} {$count < 16} {incr count} {
        set lag [expr {$outer - [pin_arrival [get_pins $name/$clock_port] ss] - $inner}]
        if {$lag < $block_delay_step / 2} break
        lassign [centre $pin] x y
        set buffer [new_buffer clkbuf_${name}_$suffix$count $delay_master $x $y]
        set net    [odb::dbNet_create $block clknet_${name}_$suffix$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        estimate_parasitics -placement
      }
      puts [format "%s: %d delay buffers, registers %.1f ps from the mean of %.1f ps" $name $count $lag $outer]
    }
  }
}
balance_blocks {}

# Where the registers sit far down the tree, behind the banks' latency, a
# memory fed one level below the root is clocked hundreds of ps ahead of
# them, and its inputs lose that time (-77.5 ps at global route on the top's
# address lists). Delay buffers go in front of each memory's clock buffer
# until it is clocked no more than the lead ahead of the mean.
if {$memory_clock_lead ne ""} {
  set delay_master [$db findMaster $block_delay_buffer]
  set outer [mean_clock_arrival $clock_port ss]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    set clock_iterm [$inst findITerm clk]
    for {set count 0} {$count < 24} {incr count} {
      set lead [expr {$outer - [pin_arrival [get_pins $name/clk] ss]}]
      if {$lead < $memory_clock_lead + $block_delay_step / 2} break
      set driver {}
      foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set input [$driver findITerm A]
      lassign [centre $input] x y
      set buffer [new_buffer delaybuf_${name}_$count $delay_master $x $y]
      set net    [odb::dbNet_create $block clknet_delay_${name}_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input connect $net
      estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers, clocked %.1f ps ahead of the mean of %.1f ps" $name $count $lead $outer]
  }
}

# Registers on port paths must be clocked within 50 ps of the mean at every
# corner. The tree builder left three groups 54 to 77 ps early at SS in run
# W3 (the cluster port's open register on a branch of its own, and two
# link slices). Delay buffers go in front of the driver of each such leaf
# until its port registers are within the window of the mean at SS.
proc port_registers {} {
  set clock_pins {}
  foreach direction {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach end [find_timing_paths $direction $ports -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![regexp {^S?DFF|^SDF} [get_property $cell ref_name]]} continue
        foreach cell_pin [get_pins -of_objects $cell] {
          if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
            dict set clock_pins [get_full_name $cell_pin] $cell_pin
          }
        }
      }
    }
  }
  return [dict values $clock_pins]
}

if {$port_register_window ne ""} {
  set delay_master [$db findMaster $block_delay_buffer]
  set mean [mean_clock_arrival $clock_port ss]
  set leaves [dict create]
  foreach pin [port_registers] {
    if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock_port]} continue
    dict lappend leaves [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $pin
  }
  puts [format "Port registers: %d on %d leaves, mean %.1f ps" [llength [concat {*}[dict values $leaves]]] [dict size $leaves] $mean]
  set index 0
  dict for {net_name pins} $leaves {
    set net [$block findNet $net_name]
    for {set count 0} {$count < 8} {incr count} {
      set arrivals [lmap pin $pins {pin_arrival $pin ss}]
      set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
      set late  [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      if {$early <= $port_register_window || $late + $block_delay_step > $port_register_window} break
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
      lassign [centre $input] x y
      set buffer [new_buffer delaybuf_port_$index $delay_master $x $y]
      set delay_net [odb::dbNet_create $block clknet_delay_port_$index]
      $delay_net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $delay_net
      $input connect $delay_net
      estimate_parasitics -placement
      incr index
    }
    if {$count > 0} {
      puts [format "%s: %d delay buffers, port registers %.1f ps early and %.1f ps late" $net_name $count $early $late]
    }
  }
}

# The port registers' delays move the mean later than the banks were
# balanced to, by about 50 ps at SS in the grade's first top, so a level
# that asks for it balances the banks again
if {[info exists rebalance_blocks] && $rebalance_blocks} {
  balance_blocks r
}

repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
check_macros

# ============================================================================
# Checks, reports and database
# ============================================================================

global_connect
estimate_parasitics -placement
check_constraints
report_stage_timing cts
report_clock_skew -setup -digits 1 >> $build_dir/reports/cts_timing.txt
report_clock_skew -hold  -digits 1 >> $build_dir/reports/cts_timing.txt
report_clock_latency -digits 1     >> $build_dir/reports/cts_timing.txt

write_db $build_dir/cts.odb
