# ============================================================================
# database_damage.tcl
# One named fault written into a copy of a database
# ============================================================================

set damage $::env(DAMAGE)
read_db $::env(ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc port {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

# The first scan flop that a net reaches through buffers
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set found [first_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

# The buffer that drives an output port, and the net at its input
proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$bterm getName] has no driver"
}

proc flops {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc reconnect {iterm net_name} {
  $iterm disconnect
  $iterm connect [odb::dbNet_create $::block $net_name]
}

switch $damage {
  pin_side {
    # scan_en from the north edge to the south edge
    place_pin -pin_name scan_en -layer M5 -location [list [microns [expr {[$die xMax] / 3}]] 0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
  pin_layer {
    set name [expr {[$block getName] eq "nxu_bank" ? "M7" : "M8"}]
    place_pin -pin_name scan_en -layer $name -location [list [microns [expr {[$die xMax] / 3}]] [microns [$die yMax]]] \
      -pin_size {0.064 0.320} -force_to_die_boundary
  }
  wire_layer {
    # A short signal wire one layer above the level's limit
    set name [expr {[$block getName] eq "nxu_bank" ? "M7" : "M8"}]
    set layer [$tech findLayer $name]
    set net [[port scan_en] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    set x [expr {[$die xMax] / 2}]
    set y [expr {[$die yMax] / 2}]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 4000}] $y
    $encoder end
  }
  macro_orient {
    # The first west value macro turned to face the die edge
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
      }
    }
  }
  scan_break {
    # One flop's scan input cut from its chain
    set flop [lindex [flops] 100]
    reconnect [$flop findITerm SI] damaged_scan_input
  }
  scan_enable {
    set flop [lindex [flops] 100]
    reconnect [$flop findITerm SE] damaged_scan_enable
  }
  scan_domain {
    # One flop clocked from a new input port
    set net [odb::dbNet_create $block damaged_clock]
    set bterm [odb::dbBTerm_create $net damaged_clock]
    $bterm setIoType INPUT
    set flop [lindex [flops] 100]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
  }
  scan_length {
    # Every chain that starts on a flop of this level hung behind the one
    # before it, so the first holds them all
    set chains {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index] && [first_flop [$bterm getNet]] ne ""} {
        lappend chains $index
      }
    }
    set chains [lsort -integer $chains]
    foreach previous [lrange $chains 0 end-1] index [lrange $chains 1 end] {
      set first [first_flop [[port "scan_in\[$index\]"] getNet]]
      set buffer [port_driver [port "scan_out\[$previous\]"]]
      set chain_end [[$buffer findITerm A] getNet]
      [$first findITerm SI] disconnect
      [$first findITerm SI] connect $chain_end
      reconnect [$buffer findITerm A] damaged_scan_output_$previous
    }
  }
  utilization {
    # Two more value macros in the floorplan
    set master [$db findMaster fakeregfile_128x64]
    odb::dbInst_create $block $master damaged_macro_0
    odb::dbInst_create $block $master damaged_macro_1
  }
  bank_row {
    [$block findInst u_bank2] setPlacementStatus PLACED
    [$block findInst u_bank2] setOrient MY
  }
  channels {
    set bank [$block findInst u_bank3]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + 6 * $dbu}] $y
  }
  outline {
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + ([$die yMax] - [$die yMin]) / 2}]]
  }
  cluster_pin {
    # A cluster pin of bank 1 under bank 0
    set bank [$block findInst u_bank0]
    set box [$bank getBBox]
    place_pin -pin_name clu1_ld_vld -layer M5 -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
  slvt {
    # Every third RVT or LVT cell swapped to its SLVT twin
    set index 0
    foreach inst [$block getInsts] {
      if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [incr index] % 3 == 0} {
        $inst swapMaster $twin
      }
    }
  }
  default {
    error "no damage $damage"
  }
}

write_db $::env(OUTPUT)
