# ============================================================================
# check_floorplan.tcl
# Outline, pins, macros, layers and scan chains
# ============================================================================

set level_name    $::env(DESIGN)
set database_file $::env(ODB)
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_file $::env(FLOORPLAN_ODB)
} else {
  set floorplan_file [file join [file dirname $database_file] floorplan.odb]
}

# A level of the 1.1 GHz grade has settings of its own and the module of its
# release 1.0 level
if {![regexp {^(nxu_bank|nxu_top)(_g11)?$} $level_name -> design]} {
  error "DESIGN is $level_name, not nxu_bank, nxu_top, nxu_bank_g11 or nxu_top_g11"
}
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
} else {
  set settings_file flow/$level_name.tcl
}
foreach file [list $settings_file $database_file $floorplan_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# The level's flow settings, in an interpreter of their own
set settings [interp create]
$settings eval [list source $settings_file]

read_db $database_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $design} {
  error "$database_file holds [$block getName], not $design"
}

set failures 0
set items    0

proc judge {item passed text} {
  incr ::items
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-18s %-5s %s" $item [expr {$passed ? "pass" : "FAIL"}] $text]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc first_few {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

proc is_signal {object} {
  return [expr {[$object getSigType] ni {POWER GROUND}}]
}

lassign [box_microns [$block getDieArea]]  die_llx die_lly die_urx die_ury
lassign [box_microns [$block getCoreArea]] core_llx core_lly core_urx core_ury
set die_width   [expr {$die_urx - $die_llx}]
set die_height  [expr {$die_ury - $die_lly}]
if {$die_width <= 0 || $die_height <= 0} {
  error "$database_file has no die area"
}
set core_centre_x [expr {($core_llx + $core_urx) / 2}]
set core_centre_y [expr {($core_lly + $core_ury) / 2}]
puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um" $database_file \
  $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

# ============================================================================
# Utilization
# ============================================================================

# Counted as signoff counts utilisation_pct: cells with a signal pin, taps
# and macros, by their masters' area, over the core. The start figure is
# taken from the floorplan database, before placement adds buffers and
# resizes cells.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master  [$inst getMaster]
    set counted [expr {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"}]
    if {!$counted && [string match CORE* [$master getType]]} {
      foreach mterm [$master getMTerms] {
        if {[is_signal $mterm]} {
          set counted 1
          break
        }
      }
    }
    if {$counted} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
  return [expr {100.0 * $area / $core_area}]
}

set floorplan_database [odb::read_db [odb::dbDatabase_create] $floorplan_file]
set floorplan_block    [[$floorplan_database getChip] getBlock]
if {[$floorplan_block getName] ne $design} {
  error "$floorplan_file holds [$floorplan_block getName], not $design"
}
set start_utilization [utilization $floorplan_block]
set utilization_now   [utilization $block]

if {$design eq "nxu_bank"} {
  judge utilization [expr {abs($start_utilization - 48.0) <= 1.0}] \
    [format "%.2f%% at the floorplan (48 +/- 1), %.2f%% in this database" $start_utilization $utilization_now]
} else {
  puts [format "%-18s %-5s %.2f%% at the floorplan, %.2f%% in this database" utilization note $start_utilization $utilization_now]
}

# ============================================================================
# Outline and channels
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nxu_bank"} {
    lappend banks $inst
  }
}
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

if {$design eq "nxu_top"} {
  set ratio [expr {$die_width / $die_height}]
  judge outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "width over height %.3f (1.8 to 2.2)" $ratio]

  set names [lmap bank $banks {$bank getName}]
  judge bank_count [expr {$names eq {u_bank0 u_bank1 u_bank2 u_bank3}}] "banks [join $names {, }]"

  # Banks in a row, west to east, all R0
  set faults {}
  set previous {}
  foreach bank $banks {
    lassign [box_microns [$bank getBBox]] llx lly urx ury
    if {[$bank getOrient] ne "R0"} {
      lappend faults "[$bank getName] is [$bank getOrient]"
    }
    if {$previous ne ""} {
      lassign $previous previous_name previous_lly previous_urx
      if {$llx <= $previous_urx} {
        lappend faults "[$bank getName] is not east of $previous_name"
      }
      if {abs($lly - $previous_lly) > 0.001} {
        lappend faults "[$bank getName] is not level with $previous_name"
      }
    }
    set previous [list [$bank getName] $lly $urx]
  }
  judge bank_row [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [first_few $faults] : "in a row, west to east, R0"}]

  # Channels between banks and from the outer banks to the die edges
  set channels {}
  if {[llength $banks] > 0} {
    lassign [box_microns [[lindex $banks 0] getBBox]] llx lly
    lappend channels west [expr {$llx - $die_llx}]
    lappend channels south [expr {$lly - $die_lly}]
    for {set index 1} {$index < [llength $banks]} {incr index} {
      set west_box [box_microns [[lindex $banks [expr {$index - 1}]] getBBox]]
      set east_box [box_microns [[lindex $banks $index] getBBox]]
      lappend channels "[[lindex $banks [expr {$index - 1}]] getName]-[[lindex $banks $index] getName]" \
        [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    }
    lappend channels east [expr {$die_urx - [lindex [box_microns [[lindex $banks end] getBBox]] 2]}]
  }
  set widest 0.0
  set text {}
  foreach {name width} $channels {
    set widest [expr {max($widest, $width)}]
    lappend text [format "%s %.2f" $name $width]
  }
  judge channels [expr {[llength $channels] > 0 && $widest <= 8.0}] "[join $text {, }] um (at most 8)"
}

# ============================================================================
# Pin sides
# ============================================================================

# {side centre_x centre_y} of a placed port
proc pin_place {bterm} {
  global die_llx die_lly die_urx die_ury
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      lappend boxes [box_microns $box]
    }
  }
  if {$boxes eq ""} {
    return {}
  }
  lassign [lindex $boxes 0] llx lly urx ury
  set tolerance 0.01
  if {abs($ury - $die_ury) < $tolerance} {
    set side north
  } elseif {abs($lly - $die_lly) < $tolerance} {
    set side south
  } elseif {abs($llx - $die_llx) < $tolerance} {
    set side west
  } elseif {abs($urx - $die_urx) < $tolerance} {
    set side east
  } else {
    set side inside
  }
  return [list $side [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
}

# The side a port must sit on, and the x span it must lie in
proc pin_rule {name} {
  global design banks die_llx die_urx
  # clu_reset comes from the command register in the strip, so only the
  # load and unload ports count as the bank's cluster port
  if {$design eq "nxu_bank"} {
    if {[regexp {^clu_(ld|ul)_} $name]} {
      return [list south $die_llx $die_urx]
    }
    return [list north $die_llx $die_urx]
  }
  if {[string match lnk* $name] || $name eq "xclk"} {
    return [list north $die_llx $die_urx]
  }
  if {[regexp {^clu(\d)_} $name -> index]} {
    set bank [lindex $banks $index]
    if {$bank eq ""} {
      return [list south 0 -1]
    }
    lassign [box_microns [$bank getBBox]] llx lly urx ury
    return [list south $llx $urx]
  }
  return [list west $die_llx $die_urx]
}

set faults {}
set counts [dict create]
set ports 0
foreach bterm [$block getBTerms] {
  if {![is_signal $bterm]} continue
  set name [string map {\\ {}} [$bterm getName]]
  incr ports
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend faults "$name unplaced"
    continue
  }
  lassign $place side x y
  lassign [pin_rule $name] wanted_side span_llx span_urx
  dict incr counts $side
  if {$side ne $wanted_side} {
    lappend faults "$name on $side, not $wanted_side"
  } elseif {$x < $span_llx || $x > $span_urx} {
    lappend faults [format "%s at x %.2f, outside %.2f to %.2f" $name $x $span_llx $span_urx]
  }
  if {$name eq "xclk" && abs($x - ($die_llx + $die_urx) / 2) > 2.0} {
    lappend faults [format "xclk at x %.2f, over 2 um from the centre %.2f" $x [expr {($die_llx + $die_urx) / 2}]]
  }
}
set summary [join [lmap {side count} $counts {list $side $count}] ", "]
judge pin_sides [expr {$ports > 0 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] of $ports: [first_few $faults]" : "$ports ports ($summary)"}]

# ============================================================================
# Macros
# ============================================================================

if {$design eq "nxu_bank"} {
  set faults {}
  set value_count 0
  set gather_count 0
  set scatter_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    lassign [box_microns [$inst getBBox]] llx lly urx ury
    set x [expr {($llx + $urx) / 2}]
    set y [expr {($lly + $ury) / 2}]
    set west [expr {$x < $core_centre_x}]
    set north [expr {$y > $core_centre_y}]

    # Pins are on the left edge, so the west column is mirrored
    set orient [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} {
      lappend faults "$name is [$inst getOrient], not $orient"
    }

    # Quadrant of each kind, by the macro's centre
    if {[$master getName] eq "fakeregfile_128x64"} {
      incr value_count
      if {!$north} {
        lappend faults "value macro $name is in the south half"
      }
    } elseif {[string match *gather* $name]} {
      incr gather_count
      if {$north || !$west} {
        lappend faults "gather list $name is not south-west"
      }
    } elseif {[string match *scatter* $name]} {
      incr scatter_count
      if {$north || $west} {
        lappend faults "scatter list $name is not south-east"
      }
    } else {
      lappend faults "$name ([$master getName]) is not a macro of the plan"
    }
  }
  if {$value_count < 2 || $value_count > 4 || $gather_count != 1 || $scatter_count != 1} {
    lappend faults "$value_count value macros, $gather_count gather and $scatter_count scatter lists"
  }
  judge macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [first_few $faults] \
    : "$value_count value macros north, gather list south-west, scatter list south-east, west column MY"}]
}

# ============================================================================
# Routing layers
# ============================================================================

set top_layer [dict get {nxu_bank M6 nxu_top M7} $design]
set top_level [string range $top_layer 1 end]

proc layer_level {name} {
  if {![regexp {^M(\d+)$} $name -> level]} {
    return 99
  }
  return $level
}

# The flow settings name the signal and clock routing layers
set setting_layers {}
foreach variable [$settings eval {info vars *_layers}] {
  if {$variable ni {signal_layers clock_layers}} {
    continue
  }
  foreach layer [regexp -all -inline {M\d+} [$settings eval [list set $variable]]] {
    lappend setting_layers [list $variable $layer]
  }
}
if {$setting_layers eq ""} {
  judge setting_layer 0 "$settings_file sets no signal_layers or clock_layers"
} else {
  set highest [lindex [lsort -integer -decreasing -index 1 [lmap entry $setting_layers {
    list [lindex $entry 0] [layer_level [lindex $entry 1]]
  }]] 0]
  judge setting_layer [expr {[lindex $highest 1] <= $top_level}] \
    "[lindex $highest 0] reaches M[lindex $highest 1] (at most $top_layer)"
}

# Port shapes
set faults {}
foreach bterm [$block getBTerms] {
  if {![is_signal $bterm]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_level $layer] > $top_level} {
        lappend faults "[$bterm getName] on $layer"
      }
    }
  }
}
judge pin_layers [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [first_few $faults] : "every signal port on $top_layer or below"}]

# Signal wires, decoded segment by segment
set decoder [odb::dbWireDecoder]
set routed_nets 0
set faults {}
foreach net [$block getNets] {
  if {![is_signal $net]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  set highest 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    set highest [expr {max($highest, $level)}]
  }
  if {$highest > $top_level} {
    lappend faults "[$net getName] reaches M$highest"
  }
}
if {$routed_nets == 0} {
  puts [format "%-18s %-5s %s" wire_layers note "no signal net is routed in this database"]
} else {
  judge wire_layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] of $routed_nets routed nets above $top_layer: [first_few $faults]" : "$routed_nets routed nets on $top_layer or below"}]
}

# ============================================================================
# Scan chains
# ============================================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_of $inst]]
}

# Buffers and inverters pass a scan or clock signal on from A to Y
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs reached from a net through repeaters: {flop inst}, {bank
# inst index} or {port index}
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} {
        lappend loads [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\\?\[(\d+)\\?\]$} $pin -> index]} {
        lappend loads [list bank $inst $index]
      } elseif {[is_repeater $inst] && $pin eq "A"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $loads
}

# The net on a bank's scan_out pin. The bank's LEF may keep the brackets of
# its pin names escaped.
proc bank_scan_output {bank index} {
  foreach iterm [$bank getITerms] {
    if {[regexp {^scan_out\\?\[(\d+)\\?\]$} [[$iterm getMTerm] getName] -> pin_index] && $pin_index == $index} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock port at the root of a flop's clock, through clock gates and repeaters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 1024 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match ICG* [master_of $driver]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "logic [$driver getName]"
    }
  }
  return "unknown"
}

# Scan enable through buffers only, so that an inverter shows as a fault.
# The depth only guards against a loop: the top's tree reaches 64 buffers.
proc enable_root {inst} {
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 1024 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [master_of $driver]]} {
      return "other"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "other"
}

# Sequential cells: every flop must be a scan flop
set flops {}
set other_sequential {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} [master_of $inst]]} {
    lappend other_sequential "[$inst getName] ([master_of $inst])"
  }
}
judge scan_flops [expr {[llength $flops] > 0 && [llength $other_sequential] == 0}] \
  [expr {[llength $other_sequential] ? "not scan flops: [first_few $other_sequential]" : "[llength $flops] flops, all SDFH"}]

set faults {}
foreach flop $flops {
  if {[enable_root $flop] ne "scan_en"} {
    lappend faults [$flop getName]
  }
}
judge scan_enable [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "SE not buffered from scan_en: [first_few $faults]" : "every SE buffered from scan_en"}]

# Chains from each scan_in port
array set domain_of {}
foreach flop $flops {
  set domain_of([$flop getName]) [clock_root $flop]
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]

array set on_chain {}
set structure_faults {}
set length_faults {}
set domain_faults {}
set longest 0
foreach entry $scan_inputs {
  lassign $entry index bterm
  set net    [$bterm getNet]
  set count  0
  set banks_passed {}
  set domains {}
  set end    {}
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "an open net"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads on [$net getName]"
      break
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        set end "scan_out\[[lindex $load 1]\]"
        if {[lindex $load 1] != $index} {
          lappend structure_faults "scan_in\[$index\] ends at $end"
        }
      }
      bank {
        lassign $load kind bank bank_chain
        lappend banks_passed "[$bank getName]/$bank_chain"
        set net [bank_scan_output $bank $bank_chain]
      }
      flop {
        set flop [lindex $load 1]
        set name [$flop getName]
        if {[info exists on_chain($name)]} {
          set end "a loop at $name"
          break
        }
        set on_chain($name) $index
        incr count
        if {$domain_of($name) ni $domains} {
          lappend domains $domain_of($name)
        }
        set net [[$flop findITerm QN] getNet]
      }
    }
  }
  if {![string match scan_out* $end]} {
    lappend structure_faults "scan_in\[$index\] ends in $end"
  }
  if {$count > 400} {
    lappend length_faults "chain $index has $count flops"
  }
  # Chain 23 of the top is its hclk chain, every other chain an xclk chain
  set expected [expr {$design eq "nxu_top" && $index == 23 ? "hclk" : "xclk"}]
  if {[llength $domains] > 1} {
    lappend domain_faults "chain $index mixes [join $domains { and }]"
  } elseif {[llength $domains] == 1 && $domains ne $expected} {
    lappend domain_faults "chain $index holds $domains flops, not $expected"
  }
  set longest [expr {max($longest, $count)}]
  set through [expr {$banks_passed eq "" ? "" : " through [join $banks_passed {, }]"}]
  puts [format "  chain %2d  %4d flops  %-6s%s" $index $count [join $domains /] $through]
}

set missing {}
foreach flop $flops {
  if {![info exists on_chain([$flop getName])]} {
    lappend missing [$flop getName]
  }
}
judge scan_structure [expr {[llength $scan_inputs] > 0 && [llength $structure_faults] == 0}] \
  [expr {[llength $structure_faults] ? [first_few $structure_faults] : "[llength $scan_inputs] chains, each from scan_in to the scan_out of its index"}]
judge scan_coverage [expr {[llength $flops] > 0 && [llength $missing] == 0}] \
  [expr {[llength $missing] ? "[llength $missing] flops on no chain: [first_few $missing]" : "every flop on a chain"}]
judge scan_length [expr {[llength $length_faults] == 0}] \
  [expr {[llength $length_faults] ? [first_few $length_faults] : "longest chain $longest flops of this level (at most 400)"}]
judge scan_domains [expr {[llength $domain_faults] == 0}] \
  [expr {[llength $domain_faults] ? [first_few $domain_faults] : "no chain mixes clock domains, and each has its port's domain"}]

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan $level_name: FAIL, $failures of $items items"
  exit 1
}
puts "check_floorplan $level_name: PASS, $items items"
