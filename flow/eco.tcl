# ============================================================================
# eco.tcl
# Functional ECO on the routed base top
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl
source flow/edit.tcl

# ============================================================================
# Cells of the patch
# ============================================================================

set patch_file $build_dir/eco_cells.tcl
set terms {}
foreach {term target} $eco_targets {
  lassign $target kind pin_name
  lappend terms --term $term --$kind $term=$pin_name
}
exec python3 flow/eco_patch.py --base $eco_base_synth --eco $build_dir/synth.v \
  --liberty $::env(KIT_LIB_DIR)/*.lib {*}$terms --out $patch_file >@ stdout 2>@ stderr
source $patch_file

# ============================================================================
# Base layout
# ============================================================================

read_db $eco_base_db
read_timing_views
set ::clock_tree_built 1
read_flow_constraints constraints/$sdc_name.func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $eco_base_spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]
set base_insts [$block getInsts]

# Fill is redone once the new cells are placed
remove_fillers
set base_insts [lmap inst $base_insts {expr {[string match FILLER* [[$inst getMaster] getName]] ? [continue] : $inst}}]
global_route -start_incremental

# ============================================================================
# Netlist edits
# ============================================================================

# Every net whose pins change loses its wires and is routed again
set touched {}
set new_insts {}

# A base net that loses a base pin is routed again; the nets of new cells
# are added to the list once the cells are placed
proc eco_connect {inst pin net} {
  global new_set
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    if {![info exists new_set([$inst getName])]} {
      touch_net [$iterm getNet]
    }
    $iterm disconnect
  }
  $iterm connect $net
  if {![info exists new_set([$inst getName])]} {
    touch_net $net
  }
}

proc make_inst {name master_name} {
  global block db new_insts
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists in the base layout"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  set ::new_set($name) 1
  return $inst
}

proc make_net {name} {
  global block
  set name [db_name $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A port's signal, after its input buffer. An unread port gets a buffer of
# its own, as the base flow gives every port.
proc port_net {port} {
  global block port_buffer
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [make_inst eco_input_$port $port_buffer]
  set output [make_net eco_$port]
  eco_connect $buffer A $net
  eco_connect $buffer Y $output
  return $output
}

# A signal of the base layout is tapped, once the new cells have their
# first places, at the nearest buffer of the tree behind its driver that has
# eco_tap_slack of setup slack, and never at the driver's own net when a
# tree is there. On the driver's own net (run E1) a register's output took
# three new loads and 158 ps at SS, and the reset's first inverter thirteen
# (run E4, 66 ps on the banks' reset). Cells on the freeze path take the
# point where the signal arrives earliest at them instead, the driver's own
# net included, with eco_tap_ps_per_um for each micron of wire: at the
# nearest buffer (run E2) the freeze term took the reset from a leaf with 26
# loads, 120 ps late.
proc tree_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      lappend found $output
      lappend nets $output
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A reference of the patch: a pin of the base layout, a new net or a port
proc resolve {ref} {
  global block
  switch [lindex $ref 0] {
    base {
      lassign $ref kind inst_name pin
      set inst [$block findInst [db_name $inst_name]]
      if {$inst eq "NULL"} {
        error "the base layout has no instance $inst_name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$inst_name/$pin has no net"
      }
      return $net
    }
    new  { return [make_net [lindex $ref 1]] }
    port { return [port_net [lindex $ref 1]] }
  }
  error "unknown reference $ref"
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [make_inst $name $master]
  foreach connection $connections {
    lassign $connection pin ref
    eco_connect $inst $pin [resolve $ref]
  }
}

# ----------------------------------------------------------------------------
# Registers on their neighbours' clock-gate leaves and scan chains
# ----------------------------------------------------------------------------

# The flop whose scan input follows a register's output, through scan
# buffers; empty when the chain ends at a port there
proc chain_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

set stitched 0
foreach register $eco_registers {
  lassign $register name master data output neighbours
  regsub {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master
  set flop [make_inst $name $scan_master]
  eco_connect $flop D [resolve $data]
  eco_connect $flop QN [resolve $output]

  set buddy ""
  set successor ""
  foreach neighbour $neighbours {
    set candidate [$block findInst [db_name $neighbour]]
    if {$candidate eq "NULL"} continue
    set successor [chain_successor $candidate]
    if {$successor ne ""} {
      set buddy $candidate
      break
    }
  }
  if {$buddy eq ""} {
    error "$name: no neighbour on its clock gate leads to another scan flop"
  }
  eco_connect $flop CLK [[$buddy findITerm CLK] getNet]
  eco_connect $flop SE  [[$buddy findITerm SE] getNet]

  # Into the chain directly after the neighbour, ahead of its successor
  set scan_net [$successor getNet]
  eco_connect $flop SI $scan_net
  eco_connect [$successor getInst] SI [[$flop findITerm QN] getNet]
  dict set eco_buddy $name [$buddy getName]
  incr stitched
}
puts "ECO registers: $stitched stitched into the chains of their clock-gate neighbours"

# ----------------------------------------------------------------------------
# Terms ORed into the base logic
# ----------------------------------------------------------------------------

# The first cell ahead of a pin that is not a buffer, through the buffer
# tree that repair built
proc root_driver {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set iterm [$inst findITerm A]
  }
}

array set term_refs {}
foreach term $eco_terms {
  lassign $term name ref
  set term_refs($name) $ref
}

set term_index 0
set replaced_buffers {}
foreach {term target} $eco_targets {
  lassign $target kind pin_name
  set term_net [resolve $term_refs($term)]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "the base layout has no instance $inst_name"
  }
  set gate [make_inst eco_or_$term_index $eco_or_cell]
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  set joined [make_net eco_or_net_$term_index]
  incr term_index
  switch $kind {
    pin {
      # The pin takes the OR of its old signal and the term. Where a buffer
      # of its own drives the pin, the OR takes the buffer's place, so that
      # the path gains no stage: at the response flops an OR behind the
      # buffer cost 13 ps of setup at SS (run E7).
      set old [[$inst findITerm $pin] getNet]
      set driver [driver_of $old]
      set sinks [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
            && [llength $sinks] == 1 && [llength [$old getBTerms]] == 0} {
        set buffer [$driver getInst]
        set source [[$buffer findITerm A] getNet]
        $gate swapMaster [$db findMaster $eco_or_buffer_cell]
        $gate setLocation {*}[$buffer getLocation]
        touch_net $source
        touch_net $old
        lappend replaced_buffers [$buffer getName]
        set index [lsearch -exact $base_insts $buffer]
        set base_insts [lreplace $base_insts $index $index]
        odb::dbInst_destroy $buffer
        eco_connect $gate A $source
        eco_connect $gate B $term_net
        eco_connect $gate Y $old
        odb::dbNet_destroy $joined
      } else {
        eco_connect $gate A $old
        eco_connect $gate B $term_net
        eco_connect $gate Y $joined
        eco_connect $inst $pin $joined
      }
    }
    root {
      # The whole tree behind the pin takes the OR: the gate goes in at the
      # first cell ahead of it that is not a buffer
      set driver [root_driver [$inst findITerm $pin]]
      set tree_net [$driver getNet]
      $gate setLocation {*}[[$driver getInst] getLocation]
      eco_connect [$driver getInst] [[$driver getMTerm] getName] $joined
      eco_connect $gate A $joined
      eco_connect $gate B $term_net
      eco_connect $gate Y $tree_net
      set freeze_gate_net $tree_net
      puts "ECO term $term joins the tree of $pin_name at [[$driver getInst] getName]"
    }
    default {
      error "unknown target kind $kind"
    }
  }
}

# ----------------------------------------------------------------------------
# Further joins of a root term
# ----------------------------------------------------------------------------

# Loads that synthesis fed from a root term's inputs rather than from its
# tree (the address lists' enables, run MS18) take the term, or its
# complement, through a gate of their own. The loads of one net share a gate.
set join_index 0
foreach join $eco_joins {
  lassign $join term kind source moved
  set join_net [resolve $term_refs($term)]
  switch $kind {
    or      { set master $eco_or_cell }
    and_not {
      set master $eco_and_cell
      set inverter [make_inst eco_join_inv_$join_index $eco_inv_cell]
      set inverted [make_net eco_join_inv_net_$join_index]
      eco_connect $inverter A $join_net
      eco_connect $inverter Y $inverted
      set join_net $inverted
    }
    default { error "unknown join kind $kind" }
  }
  set groups [dict create]
  foreach pin_name $moved {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      error "the base layout has no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$pin_name has no net"
    }
    dict lappend groups [$net getName] [list $inst $pin]
  }
  set group_index 0
  dict for {net_name loads} $groups {
    set gate [make_inst eco_join_${join_index}_$group_index $master]
    set output [make_net eco_join_net_${join_index}_$group_index]
    eco_connect $gate A [$block findNet $net_name]
    eco_connect $gate B $join_net
    eco_connect $gate Y $output
    foreach load $loads {
      eco_connect {*}$load $output
    }
    incr group_index
  }
  puts "ECO term $term also joins [llength $moved] loads of [lindex $source 1]/[lindex $source 2] ($kind), through $group_index gates"
  incr join_index
}

# ----------------------------------------------------------------------------
# Freeze term
# ----------------------------------------------------------------------------

# The new cells ahead of the freeze gate lie on the freeze path, which has
# one period to every partition. They take the strongest drive of their
# function in LVT, and their base inputs are tapped where they arrive
# earliest.
proc drive_variant {master_name} {
  global db
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> stem drive suffix vt]} {
    return $master_name
  }
  foreach size {6 4 3 2} {
    foreach candidate [list ${stem}x${size}${suffix}_ASAP7_75t_L ${stem}x${size}_ASAP7_75t_L] {
      if {$size > $drive && [$db findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return ${stem}x${drive}${suffix}_ASAP7_75t_L
}

set critical {}
set nets [list $freeze_gate_net]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![info exists new_set([$inst getName])] || [dict exists $critical [$inst getName]]} continue
    dict set critical [$inst getName] $inst
    if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {CLK SE SI}} {
        lappend nets [$input getNet]
      }
    }
  }
}
dict for {name inst} $critical {
  set master [[$inst getMaster] getName]
  set stronger [drive_variant $master]
  if {$stronger ne $master && [$db findMaster $stronger] ne "NULL"} {
    $inst swapMaster [$db findMaster $stronger]
  }
}
puts "ECO: [dict size $critical] cells on the freeze path, each at its strongest LVT drive"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the centre of the cells it connects to, placed
# ones first, then legalised with every base cell locked
set unplaced [lmap inst $new_insts {expr {[$inst isPlaced] ? [continue] : $inst}}]
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced] || [[$peer getMaster] isBlock]} continue
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour"
}

# Base signals move to the nearest buffer of their trees
set retapped 0
foreach inst $new_insts {
  if {[string match eco_input_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco_* [$net getName]] || [$net getSigType] ni {SIGNAL}} continue
    if {[string match *CLK* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] in {SE SI}} continue
    set on_freeze_path [dict exists $critical [$inst getName]]
    set best $net
    set best_cost ""
    set candidates [tree_nets $net]

    # With no buffer of the tree at eco_tap_slack, the one with most slack
    set fallback ""
    set fallback_slack ""
    foreach candidate [lrange $candidates 1 end] {
      set driver [driver_of $candidate]
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack >= $eco_tap_slack} {
        set fallback ""
        break
      }
      if {$fallback_slack eq "" || $slack > $fallback_slack} {
        set fallback $candidate
        set fallback_slack $slack
      }
    }

    foreach candidate $candidates {
      set driver [driver_of $candidate]
      if {$driver eq ""} continue
      if {!$on_freeze_path && $candidate eq $net && [llength $candidates] > 1} continue
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin eq ""} continue
      if {$candidate ne $net && $candidate ne $fallback && [get_property $pin slack_max] < $eco_tap_slack} continue
      lassign [[$driver getInst] getLocation] cx cy
      set microns [expr {(abs($cx - $x) + abs($cy - $y)) / double([$block getDbUnitsPerMicron])}]
      set cost $microns
      if {$on_freeze_path} {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set cost [expr {$arrival + $eco_tap_ps_per_um * $microns}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best ne $net} {
      eco_connect $inst [[$iterm getMTerm] getName] $best
      incr retapped
    }
  }
}
puts "ECO: $retapped inputs moved to a nearer buffer of their signal's tree"

set locked {}
foreach inst $base_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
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

# ============================================================================
# Routing
# ============================================================================

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch_net [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
puts "ECO: [llength $new_insts] cells added, [dict size $touched] nets rerouted"
estimate_parasitics -global_routing
report_stage_timing eco_groute

# ============================================================================
# Detailed routing and hold of the new paths
# ============================================================================

# Extraction runs in a session of its own, as in the repair stage, because
# in this one it would drop the router's patches from the database (run E5:
# 7,543 minimum-area markers on M2 at sign-off)
# Detailed routing of the changed nets retries past DRT-1231 (flow/edit.tcl)
proc route_and_extract {stage} {
  global build_dir block
  detailed_route_changed $stage
  write_db $build_dir/route.odb
  exec openroad -no_init -exit flow/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
  file rename -force $build_dir/route.spef $build_dir/$stage.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  report_stage_timing $stage
}

route_and_extract eco_route
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -group_path_count 12 -endpoint_path_count 1 -format end

# New gates on paths short of setup take the strongest LVT drive of their
# function. Placed at the centre of their loads, x1 gates drove up to 18 fF
# with 277 ps of slew (run E5).
set sized {}
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {[regexp {^S?DFF|^SDF|^ICG|^HB} $master] || [string match eco_or_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || [get_property $pin slack_max] >= $eco_size_slack} continue
    set stronger [drive_variant $master]
    if {$stronger ne $master && [$db findMaster $stronger] ne "NULL"} {
      lappend sized [list $inst $stronger]
    }
  }
}
foreach entry $sized {
  lassign $entry inst stronger
  $inst swapMaster [$db findMaster $stronger]
}
puts "ECO: [llength $sized] new gates short of setup moved to a stronger drive"

# Hold misses on paths that the ECO made or changed get a chain of delay
# cells in front of their endpoint. The kit's hold buffers, which the base
# flow leaves out, give about 35 ps (HB4) and 12 ps (HB1) each at FF and
# twice that at SS, so a chain is only built where setup keeps twice its
# delay. The resizer's hold repair is not used here, because it needs global
# routes of every net and the base database keeps none.
set hold_cells {HB4xp67_ASAP7_75t_R 35 HB1xp67_ASAP7_75t_R 12}
set chains 0
set hold_index 0
global_route -start_incremental
# The misses are listed first, because the paths found go stale once the
# netlist changes
set misses {}
foreach corner {ff ss} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -group_path_count 400 -endpoint_path_count 1 -format end
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> end_name slack]} continue
    if {$slack >= $eco_hold_target || [dict exists $misses $end_name]} continue
    dict set misses $end_name [list $corner $slack]
  }
}
dict for {end_name miss} $misses {
  lassign $miss corner slack
  if {![regexp {^(.*)/([^/]+)$} $end_name -> inst_name pin_name]} continue
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {![info exists new_set([$inst getName])] && ![dict exists $touched [$net getName]]} {
    puts "ECO hold: $end_name at $corner, [format %.1f $slack] ps, left as the base has it"
    continue
  }
  set end_pin [get_pins -quiet [db_name $end_name]]
  if {$end_pin eq ""} {
    error "ECO hold: no pin $end_name"
  }
  set setup [get_property $end_pin slack_max]
  set need [expr {$eco_hold_target - $slack}]
  set chain {}
  foreach {cell step} $hold_cells {
    while {$need > 0 && $setup - 2 * $step > $repair_setup_margin && ($step > 20 || $need <= $step + 5)} {
      lappend chain $cell
      set need  [expr {$need - $step}]
      set setup [expr {$setup - 2 * $step}]
    }
  }
  if {[llength $chain] == 0} {
    puts "ECO hold: $end_name needs [format %.1f $need] ps and has no setup to spare"
    continue
  }
  set source $net
  foreach cell $chain {
    set delay  [make_inst eco_hold_$hold_index $cell]
    set output [make_net eco_hold_net_$hold_index]
    incr hold_index
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    eco_connect $delay A $source
    eco_connect $delay Y $output
    set source $output
  }
  eco_connect $inst $pin_name $source
  touch_net $net
  incr chains
  puts "ECO hold: $end_name at $corner, [format %.1f $slack] ps, [llength $chain] delay cells"
}
puts "ECO hold: $chains chains, $hold_index delay cells"

if {$hold_index || [llength $sized]} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  set rerouted [lmap entry $sized {lindex $entry 0}]
  foreach inst $new_insts {
    if {![string match eco_hold_* [$inst getName]] && [lsearch -exact $rerouted $inst] < 0} continue
    foreach iterm [$inst getITerms] {
      set hold_net [$iterm getNet]
      if {$hold_net ne "NULL" && [$hold_net getSigType] ni {POWER GROUND} && [$hold_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$hold_net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
  route_and_extract eco_hold
}
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 12 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -corner ss -group_path_count 12 -endpoint_path_count 1 -format end

# ============================================================================
# Base drivers of the freeze gate
# ============================================================================

# A gate on the freeze path may tap a base signal at its driver's own net,
# and its input is then a new load on the base paths behind that driver. On
# layout T15 the freeze gate's input on the reset's enable (an INVx1 in
# RVT) made that inverter 7 ps slower and the buffer after it 4.5 ps, and
# flat setup at SS from the reset synchroniser into u_bank3's gather list
# fell from +6.6 to -4.7 ps (run O11). Such a base driver moves to the SLVT
# cell of its footprint once every route is done: its place, pins and wires
# stay, and no cell is added or moved. (Swapped before routing, in layout
# E12, the changed nets were routed otherwise than in E11: the output net of
# rx_ptr[6]_reg took 23.3 fF of wire, and setup at SS with the flow's
# uncertainties fell from +4.8 to -26.5 ps.)
set faster_drivers {}
dict for {name inst} $critical {
  # The flag registers start the freeze path: their inputs are not on it
  if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco_* [$net getName]] || [$net getSigType] ni {SIGNAL}} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {[info exists new_set([$driver_inst getName])]} continue
    set master [[$driver_inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fastest]} continue
    if {[$db findMaster $fastest] eq "NULL"} continue
    $driver_inst swapMaster [$db findMaster $fastest]
    lappend faster_drivers "[$driver_inst getName] $master $fastest"
    puts "ECO: base driver [$driver_inst getName] of [$net getName], tapped by [$inst getName], $master to $fastest"
  }
}
puts "ECO: [llength $faster_drivers] base drivers tapped by the freeze path moved to SLVT"

# ============================================================================
# Slew on the changed nets
# ============================================================================

# A net that the ECO changed or made may reach the slew limit of the slow
# corner with its new loads and wire. On layout E13 the output net of
# rx_ptr[6]_reg, which a new gate of the ECO taps, took 19.5 fF of wire and
# 398.5 ps of slew at SS against 320 ps, in this extraction as at sign-off
# (record MS3); the register in SLVT gave 287.0 ps. The driver of each such
# net whose slew at SS exceeds eco_slew_limit moves to the SLVT cell of its
# footprint once every route is done, so that no wire or place changes. A
# net still over the limit after that is listed and fails the stage.
set slew_nets [dict keys $touched]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend slew_nets [$net getName]
    }
  }
}
proc worst_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [db_name $net_name]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slew_drivers {}
set slew_left {}
foreach net_name [lsort -unique $slew_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set slew [worst_slew $net_name]
  if {$slew <= $eco_slew_limit} continue
  set driver [driver_of $net]
  set moved 0
  if {$driver ne ""} {
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fastest] && [$db findMaster $fastest] ne "NULL"} {
      $driver_inst swapMaster [$db findMaster $fastest]
      set after [worst_slew $net_name]
      lappend slew_drivers [format "%s %s to %s (%.1f to %.1f ps)" [string map {\\ {}} [$driver_inst getName]] $master $fastest $slew $after]
      puts [format "ECO slew: %s of %s, %.1f ps at SS, %s to %s, now %.1f ps" [string map {\\ {}} [$driver_inst getName]] [string map {\\ {}} $net_name] $slew $master $fastest $after]
      set slew $after
      set moved 1
    }
  }
  if {$slew > $eco_slew_limit} {
    lappend slew_left [format "%s %.1f ps" $net_name $slew]
    puts [format "ECO slew: %s stays at %.1f ps at SS%s" $net_name $slew [expr {$moved ? "" : ", its driver has no SLVT cell"}]]
  }
}
puts "ECO slew: [llength $slew_drivers] drivers of changed nets moved to SLVT, [llength $slew_left] nets over $eco_slew_limit ps left"
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Setup at the slow corner
# ============================================================================

# A new load on a base net slows the base paths through it. On a trial of
# the ECO on the routed base of run MS18, the path from u_csr.state_q[2]_reg
# to resp_rdata[20]_reg read -3.4 ps at SS after the last route. Each path
# that then misses setup at SS has its gates moved to the SLVT cell of their
# footprint, as the freeze path's drivers are: place, pins and wires stay.
# Registers, clock cells and the hold buffers of the base and the ECO keep
# their cells: on MS20's ECO layout, two base hold buffers in SLVT left
# aw_data[6]_reg/D 2.5 ps short of hold at SS. Hold at both corners is read
# again afterwards; a moved cell on a path that then misses hold returns to
# its cell, and a miss that is left fails the stage.
proc path_cells {side corner} {
  sta::redirect_string_begin
  report_checks -path_delay $side -corner $corner -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format full
  set report [sta::redirect_string_end]
  set cells {}
  set in_data 0
  set start ""
  foreach line [split $report \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set in_data 0
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
      set start ""
      continue
    }
    if {![regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+)/(\w+) \((\S+)\)} $line -> inst pin master]} continue
    if {$start ne "" && $inst eq $start} {
      set in_data 1
      continue
    }
    if {$in_data && ![regexp {^(S?DFF|SDF|ICG|HB)} $master] && ![regexp {^(eco_)?hold} $inst]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}
proc setup_miss_cells {} {
  return [path_cells max ss]
}
proc find_named {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO setup: no instance $name"
  }
  return $inst
}
set setup_moved [dict create]
set setup_kept [dict create]
for {set round 0} {$round < 5} {incr round} {
  set names [setup_miss_cells]
  if {![llength $names]} break
  set swapped 0
  foreach name $names {
    set inst [find_named $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $setup_kept $name]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fastest] || [$db findMaster $fastest] eq "NULL"} continue
    $inst swapMaster [$db findMaster $fastest]
    dict set setup_moved $name $master
    puts "ECO setup: [string map {\\ {}} [$inst getName]] $master to $fastest"
    incr swapped
  }
  if {!$swapped} break
  # A moved cell on a path that now misses hold returns to its cell
  foreach corner {ff ss} {
    foreach name [path_cells min $corner] {
      if {![dict exists $setup_moved $name]} continue
      set inst [find_named $name]
      $inst swapMaster [$db findMaster [dict get $setup_moved $name]]
      puts "ECO setup: $name back to [dict get $setup_moved $name], on a path short of hold at [string toupper $corner]"
      dict unset setup_moved $name
      dict set setup_kept $name 1
    }
  }
}
set setup_swaps {}
dict for {name master} $setup_moved {
  set inst [find_named $name]
  lappend setup_swaps "[string map {\\ {}} $name] $master [[$inst getMaster] getName]"
}
set setup_left [llength [setup_miss_cells]]
puts "ECO setup: [llength $setup_swaps] cells on paths that missed setup at SS moved to SLVT, paths left with cells: $setup_left"
report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 -format end
set hold_left {}
foreach corner {ff ss} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> end_name slack]} {
      lappend hold_left "$end_name $slack ps at $corner"
    }
  }
}

# ============================================================================
# Count
# ============================================================================

set channel [open $build_dir/reports/eco_cells.txt w]
puts $channel [format "ECO cells added: %d, limit 150. Base cells moved: none, all are held." [llength $new_insts]]
puts $channel "Base buffers replaced by the OR gates of the ECO terms: [lsort $replaced_buffers]"
puts $channel "Base drivers moved to SLVT, tapped by the freeze path: [join $faster_drivers {; }]"
puts $channel "Drivers moved to SLVT for slew at SS over $eco_slew_limit ps: [join $slew_drivers {; }]"
puts $channel "Cells moved to SLVT on paths that missed setup at SS: [join $setup_swaps {; }]"
foreach inst $new_insts {
  puts $channel [format "%-60s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $channel
puts "ECO cells added: [llength $new_insts]"

write_db $build_dir/repair.odb
if {[llength $hold_left]} {
  error "ECO setup: hold misses after the SLVT moves: [join $hold_left {; }]"
}
if {[llength $slew_left]} {
  error "ECO slew: [llength $slew_left] changed nets over $eco_slew_limit ps at SS: [join $slew_left {; }]"
}
