# ============================================================================
# place.tcl
# Global placement, scan chains, repair and detailed placement
# ============================================================================

source flow/common.tcl

read_db $build_dir/floorplan.odb
read_timing_views
read_flow_constraints constraints/$sdc_name.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# SLVT is held back for timing repair
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

# ============================================================================
# Global placement
# ============================================================================

# The congestion estimate counts only the level's own routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $cell_padding -right $cell_padding

# Room for the ECO. Beside each cell of the groups that it joins, a tenth of
# the cell's width stays free, and at least one site.
if {$eco_room_cells ne ""} {
  set eco_cells [get_cells $eco_room_cells]
  foreach pins $eco_room_cones {
    set eco_cells [concat $eco_cells [get_fanin -to [get_pins $pins] -only_cells -levels 4]]
  }
  set eco_cells [concat $eco_cells [get_fanin -to [get_pins -of_objects $eco_cells -filter "direction == input"] -only_cells -levels 2]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set paddings [dict create]
  foreach cell [lsort -unique $eco_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    dict lappend paddings [expr {max(1, round($eco_room_fraction * $sites))}] $cell
  }
  dict for {sites cells} $paddings {
    set_placement_padding -instances $cells -right $sites
    puts "ECO room: $sites sites beside [llength $cells] cells"
  }
}

# Registers and clock gates that a port band of the settings names are held
# to it, so that the logic between the pins and them stays short
if {[info exists port_band_cells]} {
  set region [odb::dbRegion_create $block port_band]
  odb::dbBox_create $region {*}[lmap value $port_band_box {expr {round($value * [$block getDbUnitsPerMicron])}}]
  set group [odb::dbGroup_create $region port_band]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $port_band_cells {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Port band: $members cells in $port_band_box um"
}

# Cells between the banks and the address lists are held to
# corridor_density. Every east-west net of the strip passes there or over
# the lists on M6 alone.
if {[info exists corridor_density]} {
  set list_box  {}
  set bank_top  0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      if {$list_box eq ""} {
        set list_box [list [$box xMin] [$box yMin] [$box xMax]]
      }
      lassign $list_box x0 y0 x1
      set list_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}]]
    } elseif {[[$inst getMaster] isBlock]} {
      set bank_top [expr {max($bank_top, [$box yMax])}]
    }
  }
  lassign $list_box x0 y0 x1
  set corridor [lmap value [list $x0 $bank_top $x1 $y0] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  set corridor_blockage [create_blockage -region $corridor -max_density [expr {round($corridor_density * 100)}]]
  puts "Corridor: $corridor um at [expr {round($corridor_density * 100)}]%"
}
global_placement -timing_driven -routability_driven -density $place_density

# The detailed placer's check takes the rows under a partial blockage as
# blocked, so the corridor's blockage serves global placement alone
if {[info exists corridor_blockage]} {
  odb::dbBlockage_destroy $corridor_blockage
}

# Registers that drive ports on the south edge across the whole die go to
# the middle of the port band
set core [$block getCoreArea]
foreach name $port_band_registers {
  set inst [$block findInst $name]
  set x [expr {([$core xMin] + [$core xMax] - [[$inst getMaster] getWidth]) / 2}]
  set y [expr {[$core yMin] + 2 * [[$inst getMaster] getHeight]}]
  $inst setLocation $x $y
  puts "[$inst getName] placed at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

estimate_parasitics -placement
report_design_area

# ============================================================================
# Scan chains
# ============================================================================

# The root clock port of a flop, through clock gates and buffers
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$flop getName] has no root"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# The flop that a synchroniser's first stage feeds, through at most one
# inverter or buffer
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "D" && [string match ${::scan_flop}* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {$pin eq "A" && [llength $nets] == 1} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set dbu [$block getDbUnitsPerMicron]

# Flops by clock domain
array set domain_flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}x* [[$inst getMaster] getName]]} {
    lappend domain_flops([clock_root $inst]) $inst
  }
}

# Orders the flops of a stripe in bands of scan_band_height, with the
# direction alternating from band to band. Bands follow from north to south,
# or from south to north when up is set.
proc snake {entries up} {
  set bands [dict create]
  foreach entry $entries {
    lassign $entry flop x y
    dict lappend bands [expr {int(($up ? $y : -$y) / $::scan_band_height)}] $entry
  }
  set ordered {}
  set flip 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 0]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

foreach domain [array names domain_flops] {
  if {![dict exists $scan_chains $domain]} {
    error "[llength $domain_flops($domain)] flops on $domain have no chain"
  }
}

# Each domain is cut into vertical stripes of equal count, one for each
# chain. A chain runs down the west half of its stripe and back up the east
# half, so that it starts and ends near the north edge, where the bank's scan
# pins are. A synchroniser's second stage follows its first stage, so that
# no chain ends on a first stage and the first stage feeds nothing else.
set scan_buffer_index 0
foreach {domain ports} $scan_chains {
  set flops  $domain_flops($domain)
  set chains [expr {[llength $ports] / 2}]
  set length [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$length > $max_chain_length} {
    error "$domain: $length flops a chain, above $max_chain_length"
  }
  puts "Scan domain $domain: [llength $flops] flops in $chains chains of up to $length"

  set second_stages {}
  set followers {}
  foreach flop $flops {
    if {[string match $first_stage_pattern [$flop getName]]} {
      set next [second_stage $flop]
      if {$next eq ""} {
        error "synchroniser stage [$flop getName] feeds no flop of its own"
      }
      dict set followers [$flop getName] $next
      lappend second_stages [$next getName]
    }
  }

  set by_x [lsort -real -index 1 [lmap flop $flops {
    if {[$flop getName] in $second_stages} continue
    list $flop {*}[location $flop]
  }]]
  set stripe_length [expr {int(ceil(double([llength $by_x]) / $chains))}]

  foreach {scan_in scan_out} $ports {
    set stripe [lrange $by_x 0 [expr {$stripe_length - 1}]]
    set by_x   [lrange $by_x $stripe_length end]
    set half   [expr {[llength $stripe] / 2}]

    set ordered {}
    foreach flop [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 0] [snake [lrange $stripe $half end] 1]] {
      lappend ordered $flop
      if {[dict exists $followers [$flop getName]]} {
        lappend ordered [dict get $followers [$flop getName]]
      }
    }

    set net [[$block findBTerm $scan_in] getNet]
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_scan]
        $output connect $net
      }
    }

    # The output port's constant driver gives way to a buffer
    set port_net [[$block findBTerm $scan_out] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$scan_buffer_index]
    incr scan_buffer_index
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $ordered end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Chain $scan_in to $scan_out: [llength $ordered] flops"
  }
}

# A port band register's scan load lies in the strip, so it is driven from
# a buffer of its own, away from the register's path to the ports
foreach name $port_band_registers {
  set inst   [$block findInst $name]
  set output [$inst findITerm QN]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_branch_$name]
  set branch [odb::dbNet_create $block ${name}_scan]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect [$output getNet]
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Constant drivers left without a load
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [list [lindex $tie_low 0] [lindex $tie_high 0] $port_buffer]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
    }
  }
}

estimate_parasitics -placement
check_constraints

# ============================================================================
# Repair
# ============================================================================

buffer_ports -buffer_cell $port_buffer
repair_design {*}$repair_design_options
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# SLVT may now enter where setup needs it
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement

# Legalization moves cells, so timing is repaired and legalized once more
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# ============================================================================
# Checks, reports and database
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
check_constraints

set report $build_dir/reports/place_timing.txt
report_worst_slack -max -digits 1                               >  $report
report_tns -max -digits 1                                       >> $report
report_checks -path_delay max -group_path_count 5 -format full  >> $report
if {[info exists freeze_end]} {
  report_checks -path_delay max -from [{*}$freeze_start] -to [{*}$freeze_end] -format full_clock_expanded >> $report
} else {
  report_checks -path_delay max -from [{*}$freeze_start] -format full_clock_expanded >> $report
}
report_design_area                                              >> $report

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set line [format "Placed cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $line
set channel [open $report a]
puts $channel $line
close $channel

write_db $build_dir/placed.odb
