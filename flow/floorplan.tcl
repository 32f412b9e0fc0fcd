# ============================================================================
# floorplan.tcl
# Outline, scan flops, macros, pins, taps and power grid
# ============================================================================

source flow/common.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Queries
# ============================================================================

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc insts_of {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}


proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Places pins in the order given, one every pitch from start along the edge.
# Positions fall on the layer's routing tracks.
proc place_pin_row {names edge start pitch} {
  global die_width die_height
  if {$edge in {north south}} {
    set layer M5
    set offset 0.012
    set track 0.048
    set size {0.024 0.240}
  } else {
    set layer M4
    set offset 0.012
    set track 0.048
    set size {0.240 0.024}
  }
  set step [expr {round($pitch / $track)}]
  set index [expr {round(($start - $offset) / $track)}]
  foreach name $names {
    set position [expr {$offset + $index * $track}]
    switch $edge {
      north   { set location [list $position $die_height] }
      south   { set location [list $position 0] }
      west    { set location [list 0 $position] }
      east    { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

# ============================================================================
# Scan flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has the same
# QN function and two more pins, so odb cannot swap the master in place,
# and the flop is rebuilt under its own name. SE goes to scan_en, and SI stays open
# until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [insts_of DFFHQNx*] {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster ${scan_flop}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr scan_flops
}
puts "Scan flops: $scan_flops"

# Clock gates move to the Vt that the settings name, in place, since the
# gated registers' enables reach them a clock branch early
if {[info exists clock_gate_vt]} {
  set gates 0
  foreach inst [insts_of ICGx*] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$clock_gate_vt target
    if {$target ne $master} {
      $inst swapMaster [$db findMaster $target]
      incr gates
    }
  }
  puts "Clock gates moved to $clock_gate_vt: $gates"
}

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width  0.054
set row_height  0.270

if {$top_module eq "nxu_bank"} {
  # Width from the area at the start utilization, taps included, unless the
  # settings keep the outline of an earlier release
  set core_height [expr {$core_rows * $row_height}]
  if {[info exists fixed_core_width]} {
    set core_width $fixed_core_width
  } else {
    set core_width [expr {ceil(($cell_area + $macro_area) / ($utilization - $tap_fraction) / $core_height / $site_width) * $site_width}]
  }
} else {
  # Banks in a row with channels between them, over the port band and under
  # the strip
  set bank_master [$db findMaster nxu_bank]
  set bank_width  [microns [$bank_master getWidth]]
  set bank_height [microns [$bank_master getHeight]]
  set core_width  [expr {ceil((4 * $bank_width + 3 * $channel_width) / $site_width) * $site_width}]
  set own_area    [expr {$cell_area + $macro_area - 4 * $bank_width * $bank_height}]
  set strip_rows  [expr {max($strip_min_rows, int(ceil($own_area / $strip_utilization / $core_width / $row_height)))}]
  set bank_rows   [expr {int(ceil($bank_height / $row_height))}]
  set core_height [expr {($south_rows + $bank_rows + $strip_rows) * $row_height}]
  puts [format "Strip %d rows, %.2f um" $strip_rows [expr {$strip_rows * $row_height}]]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area]

# ============================================================================
# Macros and pins
# ============================================================================

if {$top_module eq "nxu_bank"} {

  # Value macros in the north half, two a side, stacked down from the north edge.
  # Pins are on the left edge, so the west column is mirrored to face the
  # crossbars in the centre column.
  set value_macros [insts_of fakeregfile_128x64]
  set west_count   [expr {([llength $value_macros] + 1) / 2}]
  set index 0
  foreach inst $value_macros {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$index < $west_count} {
      set x      $core_llx
      set y      [expr {$core_ury - ($index + 1) * $height}]
      set orient MY
    } else {
      set x      [expr {$core_urx - $width}]
      set y      [expr {$core_ury - ($index - $west_count + 1) * $height}]
      set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr index
  }

  # List macros in the south half, the gather list west and the scatter list east
  set gather [insts_of fakeram_256x128 *gather*]
  place_macro -macro_name [[lindex $gather 0] getName] -location [list $core_llx $core_lly] -orientation MY
  set scatter [insts_of fakeram_256x128 *scatter*]
  set list_width [microns [[[lindex $scatter 0] getMaster] getWidth]]
  place_macro -macro_name [[lindex $scatter 0] getName] -location [list [expr {$core_urx - $list_width}] $core_lly] -orientation R0

  # Schedule, configuration and clock pins at the north edge centre, with
  # xclk in the middle, and the cluster port at the south edge
  set centre [expr {$die_width / 2}]
  set north_west [ports_matching $north_west_ports]
  set north_east [ports_matching $north_east_ports]
  place_pin_row $north_west north [expr {$centre - $north_pin_pitch * [llength $north_west]}] $north_pin_pitch
  place_pin_row xclk north $centre $north_pin_pitch
  place_pin_row $north_east north [expr {$centre + $north_pin_pitch}] $north_pin_pitch

  set south [ports_matching $south_ports]
  place_pin_row $south south [expr {$centre - $south_pin_pitch * [llength $south] / 2}] $south_pin_pitch

} else {

  # Banks in a row over the port band, west to east, all R0
  set bank_y [expr {$core_lly + $south_rows * $row_height}]
  set index 0
  foreach inst [insts_of nxu_bank] {
    set x [expr {$core_llx + $index * ($bank_width + $channel_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0
    incr index
  }

  # Address lists at the strip centre, send lists on the north edge over
  # the receive lists, dimensions 0 and 1 west of the sequencer mirrored to
  # face it, dimensions 2 and 3 east of it
  set centre [expr {$die_width / 2}]
  foreach kind {send recv} row {1 2} {
    set index 0
    foreach inst [insts_of fakeram7_64x28 *${kind}*] {
      set master [$inst getMaster]
      set width  [microns [$master getWidth]]
      set height [microns [$master getHeight]]
      set y      [expr {$core_ury - $row * $height - ($row - 1) * $list_row_gap}]
      switch $index {
        0 { set x [expr {$centre - $list_centre_gap / 2 - 2 * $width - $list_pin_gap}]; set orient MY }
        1 { set x [expr {$centre - $list_centre_gap / 2 - $width}];                     set orient MY }
        2 { set x [expr {$centre + $list_centre_gap / 2}];                              set orient R0 }
        3 { set x [expr {$centre + $list_centre_gap / 2 + $width + $list_pin_gap}];     set orient R0 }
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      incr index
    }
  }

  # Each link in its quarter of the north edge, in dimension order, with xclk
  # and lnk_start at the centre
  for {set dim 0} {$dim < 4} {incr dim} {
    set names [ports_matching [list lnk${dim}_rx_data* lnk${dim}_rx_vld lnk${dim}_rx_inv lnk${dim}_tx_vld lnk${dim}_tx_data*]]
    set quarter [expr {$die_width * (2 * $dim + 1) / 8}]
    place_pin_row $names north [expr {$quarter - $link_pin_pitch * [llength $names] / 2}] $link_pin_pitch
  }
  place_pin_row xclk north $centre $link_pin_pitch
  place_pin_row lnk_start north [expr {$centre + $link_pin_pitch}] $link_pin_pitch

  # Each cluster port on the south edge, straight under its bank pin. The
  # handshake outputs pass a reset gate, so the pin is found by name.
  foreach name [ports_matching clu*] {
    regexp {^clu([0-9])_(.*)$} $name -> bank pin
    set iterm [[$block findInst u_bank$bank] findITerm clu_$pin]
    set box [$iterm getBBox]
    place_pin_row [list $name] south [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0
  }

  # AHB, then the test ports, from the strip's north end down the west edge
  set ahb [ports_matching $ahb_ports]
  set ahb_start [expr {$die_height - $core_margin - $ahb_pin_pitch * [llength $ahb]}]
  place_pin_row $ahb west $ahb_start $ahb_pin_pitch
  set test [ports_matching $test_ports]
  place_pin_row $test west [expr {$ahb_start - $test_pin_pitch * [llength $test]}] $test_pin_pitch

}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ============================================================================
# Power grid
# ============================================================================

# pdngen's default V6 arrays stand 34 nm apart, under the 45 nm spacing of
# the kit's rules
proc via_rule {lower upper} {
  if {$lower eq "M6" && $upper eq "M7"} {
    return {-cut_pitch {0.078 0.078}}
  }
  return {}
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set lower M2
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $lower $layer] {*}[via_rule $lower $layer]
  set lower $layer
}
add_pdn_connect -grid core -layers {M1 M2}

# Macros reach the grid from their M4 rails, banks from their M6 pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid macros -layers {M4 M5}
if {$macro_grid_straps ne ""} {
  add_pdn_stripe -grid macros -layer M5 {*}$macro_grid_straps
  add_pdn_connect -grid macros -layers {M5 M6}
}
if {$block_views ne ""} {
  define_pdn_grid -name banks -macro -cells [dict keys $block_views] -voltage_domains CORE
  add_pdn_connect -grid banks -layers {M6 M7} {*}[via_rule M6 M7]
}

pdngen

# ============================================================================
# Checks and database
# ============================================================================

check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set tap_area 0.0
foreach inst [insts_of $tap_cell] {
  set master [$inst getMaster]
  set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
puts [format "Utilization at start %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]

write_db $build_dir/floorplan.odb
