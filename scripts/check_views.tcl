# ============================================================================
# check_views.tcl
# Top Liberty view against flat timing at its ports
# ============================================================================

# One corner a session
set corner [string tolower $::env(CORNER)]
if {$corner ni {ss tt ff}} {
  error "CORNER must be ss, tt or ff, not $corner"
}

proc from_env {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set handoff_dir  [from_env HANDOFF_DIR  build/handoff/base]
set view_lib     [from_env VIEW_LIB     $handoff_dir/nxu_top/nxu_top_$corner.lib]
set top_netlist  [from_env TOP_NETLIST  $handoff_dir/nxu_top/nxu_top.v]
set bank_netlist [from_env BANK_NETLIST $handoff_dir/nxu_bank/nxu_bank.v]
set top_spef     [from_env TOP_SPEF     $handoff_dir/nxu_top/nxu_top_$corner.spef]
set bank_spef    [from_env BANK_SPEF    $handoff_dir/nxu_bank/nxu_bank_$corner.spef]
set sdc_file     [from_env SDC          constraints/nxu_top.func.sdc]
set bank_view    [from_env BANK_VIEW    build/nxu_bank/views/nxu_bank_$corner.lib]
set bank_sdc     constraints/nxu_bank.sdc
set bank_derated [from_env BANK_VIEW_DERATED 0]
set work_dir     [from_env WORK_DIR     build/checks/views]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

foreach file [list $view_lib $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file $bank_view $bank_sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$bank_derated ni {0 1}} {
  error "BANK_VIEW_DERATED must be 0 or 1, not $bank_derated"
}
file mkdir $work_dir

# ============================================================================
# Tolerance
# ============================================================================

# The view and the flat run share netlists, parasitics and libraries, and
# neither counts derates or uncertainty. The view's figure is expected to be
# the flat one moved by what the view leaves out, each part measured for the
# path at hand, and to agree with it within a tolerance:
#
#   latency     The bank's views were written with an ideal edge on xclk.
#               Each bank register's latency from the bank's clock buffer is
#               read flat and in a session of the bank alone.
#   5 fF        The bank's views kept the SDC's 5 fF in the reduced
#               parasitics, so every clock-to-output arc of the bank carries
#               it. The bank-alone session times each output with it and
#               with the parasitics read again at no load.
#   drive       The bank's views count the SDC's BUFx2 at each input: its
#               delay, and the slew that the first cell inside sees. The
#               bank-alone session gives both, the flat run the first cell's
#               delay at the top's own slew.
#   table       The view's output tables are linear between their points. The
#               second divided difference of the neighbouring points bounds
#               the error at the load compared (tolerance).
#   rounding    0.05 ps for the five decimals of the view (tolerance).
#   boundary    At a bank pin the view lumps the pin's capacitance at the
#               top's driver and gives the bank's port net no wire, and the
#               bank's capture clock is read a little apart. On clu0_ul_rdy
#               setup at SS these were +0.33 ps at the driver, -0.83 ps of
#               wire (about 308 ohm) and about -0.4 ps of clock, and no arc
#               through a bank differed from its terms by more than 1.8 ps
#               at any corner. An arc through a bank pin is allowed 2.0 ps
#               for them (tolerance).
#
# A bank view written with view_derates (BANK_VIEW_DERATED=1) holds each
# setup and hold value as a table over the slew at the pin and at xclk,
# measured with the bank's derates and without the BUFx2. On arcs into such
# a bank the drive and latency terms fall away, and these take their place:
#
#   derates     Every input's arcs are timed a second time with the bank
#               SDC's derates on the bank's own cells and nets, and the
#               figure expected of the view comes from that run. Each wire
#               across a bank pin has the top's driver and keeps a derate
#               of 1.
#   pin load    The view gives each bank pin one capacitance, the top of the
#               first cell's range, where the flat hold run takes the bottom.
#               On a hold arc the top's driver is thus slower in the view,
#               and the bank's table is read at a higher slew. Both are taken
#               as the flat max run has them, from the driver's arc delays
#               and the pin's slews. On clu1_ul_rdy hold rise at SS these
#               were 0.59 fF, -2.20 ps at the driver and -0.70 ps in the
#               table.
#   bank table  The bank's check tables are linear between their points. The
#               second divided differences along each slew bound the error
#               at the flat slews of the pin and of the bank's clock buffer
#               (tolerance).
#
# Clock-to-output arcs of such a view are written as before and keep their
# terms. On the base layouts of release 1.0 with derated bank views, no arc
# through a bank differed from its terms by more than 0.73 ps at any corner.
#
# A path that enters or leaves a bank is found from the launch and the
# capture side alike, by the cells it passes. Up to paths_per_arc paths are
# moved for each arc, and the largest is the figure expected of the view.
set rounding_ps 0.05
set boundary_ps 2.0
set paths_per_arc 30

# Each line must be one of the forms that write_timing_model writes, so a
# damaged or hand-edited line fails the check rather than being skipped
proc read_view {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set pins [dict create]
  set stack {}
  set pin ""
  set arc {}
  set table ""
  set in_comment 0
  set number 0
  set unparsed {}
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$in_comment} {
      if {[string match "*\*/" $text]} {
        set in_comment 0
      }
      continue
    }
    if {$text eq ""} continue
    if {[regexp {^/\*.*\*/$} $text]} continue
    if {[string match "/\**" $text]} {
      set in_comment 1
      continue
    }

    if {[regexp {^([a-z_0-9]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> kind name]} {
      lappend stack $kind
      switch -- $kind {
        pin {
          set pin $name
          dict set pins $pin direction ""
          dict set pins $pin capacitance ""
          dict set pins $pin arcs {}
        }
        timing {
          set arc [dict create related "" type "" tables {}]
        }
        rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
          set table $kind
          dict set arc tables $table [dict create index {} values {}]
        }
      }
    } elseif {$text eq "\}"} {
      if {![llength $stack]} {
        lappend unparsed "$number: one \} too many"
        continue
      }
      set kind [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$kind eq "timing" && $pin ne ""} {
        dict with pins $pin {
          lappend arcs $arc
        }
      } elseif {$kind eq "pin"} {
        set pin ""
      } elseif {$kind eq $table} {
        set table ""
      }
    } elseif {[regexp {^([a-z_0-9]+)\s*:\s*"?([^";]*)"?\s*;?$} $text -> key value]} {
      if {[lindex $stack end] eq "pin" && $key in {direction capacitance}} {
        dict set pins $pin $key $value
      } elseif {[lindex $stack end] eq "timing" && $key eq "related_pin"} {
        dict set arc related $value
      } elseif {[lindex $stack end] eq "timing" && $key eq "timing_type"} {
        dict set arc type $value
      }
    } elseif {[regexp {^([a-z_0-9]+)\s*\((.*)\)\s*;$} $text -> key value]} {
      if {$table ne "" && $key in {index_1 values}} {
        set numbers [split [string map {\" "" " " ""} $value] ,]
        foreach figure $numbers {
          if {![string is double -strict $figure]} {
            lappend unparsed "$number: $text"
          }
        }
        dict set arc tables $table [dict replace [dict get $arc tables $table] \
          [expr {$key eq "index_1" ? "index" : "values"}] $numbers]
      }
    } else {
      lappend unparsed "$number: $text"
    }
  }
  if {[llength $stack]} {
    lappend unparsed "end of file inside [join $stack { }]"
  }
  return [list $pins $unparsed]
}

# A table at a load, linear between its points and beyond its ends
proc table_at {table load} {
  set index  [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set at 0
  while {$at < $last && $load > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  lassign [lrange $index $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Error bound of linear interpolation at a load, from the second divided
# difference of each three neighbouring points around its segment
proc table_error {table load} {
  set index  [dict get $table index]
  set values [dict get $table values]
  set count [llength $index]
  if {$count < 3} {
    return 0.0
  }
  set at 0
  while {$at < $count - 2 && $load > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set worst 0.0
  foreach first [list [expr {$at - 1}] $at] {
    if {$first < 0 || $first + 2 >= $count} continue
    lassign [lrange $index $first [expr {$first + 2}]] xa xb xc
    lassign [lrange $values $first [expr {$first + 2}]] ya yb yc
    set second [expr {(($yc - $yb) / ($xc - $xb) - ($yb - $ya) / ($xb - $xa)) / ($xc - $xa)}]
    set worst [expr {max($worst, abs($second * ($load - $x0) * ($load - $x1)))}]
  }
  return $worst
}

# A view written with view_derates holds its setup and hold values as
# tables of one template, rows over the data slew and columns over the xclk
# slew. Returns the two slew lists and the values by pin, kind and edge, all
# empty for a view without that template.
proc read_derated_checks {file} {
  set channel [open $file]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel

  set checks [dict create]
  set template {lu_table_template\(derated_check\) \{[^\}]*index_1\("([^"]*)"\);[^\}]*index_2\("([^"]*)"\);}
  if {![regexp $template $text -> rows columns]} {
    return [list {} {} $checks]
  }
  set data_slews  [split [string map {" " ""} $rows] ,]
  set clock_slews [split [string map {" " ""} $columns] ,]

  set pin ""
  set kind ""
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set kind [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    } elseif {$kind ne "" && [regexp {(rise|fall)_constraint\(derated_check\)} $line -> edge]} {
      continue
    } elseif {$edge ne "" && [regexp {values\((.*)\);} $line -> numbers]} {
      set values [split [string map {\" "" " " ""} $numbers] ,]
      if {[llength $values] != [llength $data_slews] * [llength $clock_slews]} {
        error "$file: $pin $kind $edge has [llength $values] values for [llength $data_slews] by [llength $clock_slews] slews"
      }
      dict set checks $pin $kind $edge $values
      set edge ""
    }
  }
  return [list $data_slews $clock_slews $checks]
}

# The segment of an index that holds a value, the end ones beyond its ends
proc segment_of {index value} {
  set at 0
  while {$at < [llength $index] - 2 && $value > [lindex $index $at+1]} {
    incr at
  }
  return $at
}

# A derated check table at a pair of slews, bilinear between its points
proc check_at {values data_slews clock_slews data_slew clock_slew} {
  set width [llength $clock_slews]
  set row [segment_of $data_slews $data_slew]
  set column [segment_of $clock_slews $clock_slew]
  lassign [lrange $data_slews $row $row+1] x0 x1
  lassign [lrange $clock_slews $column $column+1] y0 y1
  set along_data  [expr {($data_slew - $x0) / ($x1 - $x0)}]
  set along_clock [expr {($clock_slew - $y0) / ($y1 - $y0)}]
  set first [expr {$row * $width + $column}]
  lassign [lrange $values $first $first+1] v00 v01
  set next [expr {$first + $width}]
  lassign [lrange $values $next $next+1] v10 v11
  return [expr {(1 - $along_data) * ((1 - $along_clock) * $v00 + $along_clock * $v01)
                + $along_data * ((1 - $along_clock) * $v10 + $along_clock * $v11)}]
}

# Error bound of the bilinear lookup in a derated check table, the bound
# along each slew taken at both neighbouring rows or columns
proc check_error {values data_slews clock_slews data_slew clock_slew} {
  set width [llength $clock_slews]
  set row [segment_of $data_slews $data_slew]
  set column [segment_of $clock_slews $clock_slew]

  set along_data 0.0
  foreach at [list $column [expr {$column + 1}]] {
    set curve [dict create index $data_slews values {}]
    for {set first 0} {$first < [llength $data_slews]} {incr first} {
      dict lappend curve values [lindex $values [expr {$first * $width + $at}]]
    }
    set along_data [expr {max($along_data, [table_error $curve $data_slew])}]
  }

  set along_clock 0.0
  foreach at [list $row [expr {$row + 1}]] {
    set curve [dict create index $clock_slews values [lrange $values [expr {$at * $width}] [expr {$at * $width + $width - 1}]]]
    set along_clock [expr {max($along_clock, [table_error $curve $clock_slew])}]
  }
  return [expr {$along_data + $along_clock}]
}

# ============================================================================
# Liberty view
# ============================================================================

# The view's arc of a pin to a clock, or an empty dict
proc view_arc {pin clock type} {
  foreach arc [dict get $::view_pins $pin arcs] {
    if {[dict get $arc related] eq $clock && [dict get $arc type] eq $type} {
      return $arc
    }
  }
  return {}
}

puts "check_views: $corner, $view_lib against final netlists and extracted parasitics"
lassign [read_view $view_lib] view_pins unparsed
if {[llength $unparsed]} {
  foreach line [lrange $unparsed 0 9] {
    puts "unparsed line $line"
  }
  puts "check_views $corner: FAIL, [llength $unparsed] lines of $view_lib are not understood"
  exit 1
}
puts "view: [dict size $view_pins] pins"

# The bank's view and BANK_VIEW_DERATED must agree, because each calls for
# its own terms
lassign [read_derated_checks $bank_view] bank_data_slews bank_clock_slews bank_checks
if {$bank_derated && ![dict size $bank_checks]} {
  puts "check_views $corner: FAIL, BANK_VIEW_DERATED is set, but $bank_view has no derated checks"
  exit 1
}
if {!$bank_derated && [dict size $bank_checks]} {
  puts "check_views $corner: FAIL, $bank_view has derated checks, so BANK_VIEW_DERATED=1 is needed"
  exit 1
}
if {$bank_derated} {
  puts "bank view: derated checks on [dict size $bank_checks] pins"
}

# ============================================================================
# Libraries
# ============================================================================

set library_dir [from_env PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lib/NLDM
set kit_corner  [string toupper $corner]

# The families and dates that the flow maps to
foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
  lassign [split $family _] group date
  foreach vt {RVT LVT SLVT} {
    set stem $library_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
    if {[file readable $stem]} {
      read_liberty $stem
    } elseif {[file readable $stem.gz]} {
      read_liberty $stem.gz
    } else {
      error "no Liberty file $stem"
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
}

proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

# ============================================================================
# Bank alone
# ============================================================================

# A second session of this script, as the bank's views were written:
# constraints before parasitics, the clock pin without a driver
set bank_file $work_dir/bank_$corner.tcl
if {[info exists ::env(CHECK_VIEWS_BANK)]} {
  read_verilog $bank_netlist
  link_design nxu_bank
  set ::timing_model_session 1
  create_clock -name xclk -period 1000 [get_ports xclk]
  set_case_analysis 0 [get_ports scan_en]
  source $bank_sdc
  read_spef $bank_spef
  set_propagated_clock [all_clocks]
  unset_timing_derate

  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock xclk $inputs
  set_output_delay 0 -clock xclk [all_outputs]

  set channel [open $bank_file w]

  # Output arrivals with the 5 fF in the parasitics, as the view counts them,
  # then with the parasitics read again at no load. The view's session timed
  # the bank before write_timing_model set the loads aside, which reduced
  # every net with the 5 fF in place, and so does this one.
  sta::worst_slack_cmd max
  set_load 0 [all_outputs]
  set loaded {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay max]
      if {$ends ne ""} {
        dict set loaded [get_name $port] $edge [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
  read_spef $bank_spef
  dict for {port edges} $loaded {
    dict for {edge loaded_arrival} $edges {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
      set free [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      puts $channel [list dict set bank_load $port $edge [expr {$loaded_arrival - $free}]]
    }
  }

  # Drive at each input, read at the first pin after the port so that it
  # holds the wire up to that pin, and the delay of the first cell, which
  # sees the BUFx2's slew here and the top's own in the flat run
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side]
        if {$ends eq ""} continue
        lassign [lrange [get_property [lindex $ends 0] points] 1 2] first second
        set name [get_name $port]
        set stage [expr {[get_property $second arrival] - [get_property $first arrival]}]
        puts $channel [list dict set bank_drive $name $edge $side [get_property $first arrival]]
        puts $channel [list dict set bank_stage $name $edge $side [list [get_full_name [get_property $first pin]] $stage]]
      }
    }
  }

  # Clock arrivals at every register, clock gate and macro from the clock
  # pin's own buffer
  set entry [get_pins -of_objects [get_nets xclk] -filter "direction == input"]
  if {[llength $entry] != 1} {
    error "xclk should drive one cell in the bank, not [llength $entry]"
  }
  foreach clock_pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
    foreach side {max min} {
      set latency [expr {[arrival $clock_pin $side] - [arrival $entry $side]}]
      puts $channel [list dict set bank_latency [get_full_name $clock_pin] $side $latency]
    }
  }
  close $channel
  exit 0
}

set ::env(CHECK_VIEWS_BANK) 1
if {[catch {exec [info nameofexecutable] -no_init -exit [info script] > $work_dir/bank_$corner.log 2>@1} message]} {
  error "bank-alone session failed, see $work_dir/bank_$corner.log"
}
unset ::env(CHECK_VIEWS_BANK)
set bank_load    [dict create]
set bank_drive   [dict create]
set bank_stage   [dict create]
set bank_latency [dict create]
source $bank_file
puts "bank alone: [dict size $bank_load] outputs, [dict size $bank_drive] inputs, [dict size $bank_latency] registers"

# ============================================================================
# Parasitics across the bank boundary
# ============================================================================

# The bank's port nets are joined into the top's nets at each bank pin
source scripts/boundary_nets.tcl

# ============================================================================
# Flat design
# ============================================================================

read_verilog $bank_netlist
read_verilog $top_netlist
link_design nxu_top

# The view is written without drivers on the clocks, and the port delays
# are replaced below, so the SDC is read as for the view and before the
# clocks are propagated, which keeps its input delays free of reference pins
set ::timing_model_session 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# write_timing_model sets the derates aside, so the flat run does too
unset_timing_derate

# ============================================================================
# Ports
# ============================================================================

# Each interface by its first and last bit and its controls, every link
# dimension and every bank. The invalid-word flags have paths only in the
# ECO revision.
set inputs {ahb_haddr[0] ahb_haddr[15] ahb_hwdata[0] ahb_hwdata[31] ahb_htrans[1] ahb_hwrite
            ahb_hsel ahb_hready ahb_hsize[0] lnk_start scan_in[0] scan_in[16] scan_in[23]}
set outputs {ahb_hrdata[0] ahb_hrdata[31] ahb_hreadyout ahb_hresp ahb_irq scan_out[0] scan_out[16] scan_out[23]}
foreach dimension {0 1 2 3} {
  lappend inputs  lnk${dimension}_rx_data\[0\] lnk${dimension}_rx_data\[63\] lnk${dimension}_rx_vld lnk${dimension}_rx_inv
  lappend outputs lnk${dimension}_tx_data\[0\] lnk${dimension}_tx_data\[63\] lnk${dimension}_tx_vld
}
foreach bank {0 1 2 3} {
  lappend inputs  clu${bank}_ld_data\[0\] clu${bank}_ld_data\[63\] clu${bank}_ld_vld clu${bank}_ul_rdy
  lappend outputs clu${bank}_ul_data\[0\] clu${bank}_ul_data\[63\] clu${bank}_ul_vld clu${bank}_ld_rdy
}

proc port_clock {port} {
  if {[string match ahb_* $port] || $port in {hrst_n scan_in[23] scan_out[23]}} {
    return hclk
  }
  return xclk
}

# Input arrival at the port edge itself, as the view takes it
foreach port $inputs {
  set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}

# Outputs are compared at no external load, the condition the view was
# written at. The view adds a load through its driver's lumped table, while
# the flat run sees it through the port's wire, which at the SDC's 5 fF
# alone moves the top's own outputs by 0.2 to 1.0 ps. The load is set ahead
# of the parasitics, since a load set later is timed as if absent.
set load 0.0
set_load $load [get_ports $outputs]

foreach bank $banks {
  read_spef -path $bank $bank_spef
}
set joined_spef $work_dir/nxu_top_$corner.joined.spef
set joined [stitch_spef $top_spef $bank_spef $banks $joined_spef]
read_spef $joined_spef
file delete $joined_spef

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  puts $annotation
  puts "check_views $corner: FAIL, nets across the bank pins are not fully annotated"
  exit 1
}
puts "parasitics: $joined top nets joined to bank port nets, no driver partially annotated"

# ============================================================================
# Bank terms
# ============================================================================

# Flat arrival at each bank's clock buffer
set entries [dict create]
foreach bank $banks {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $bank/xclk]] {
    if {[string match $bank/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
        && [get_property $pin direction] eq "input"} {
      lappend entry $pin
    }
  }
  if {[llength $entry] != 1} {
    error "$bank/xclk should drive one cell inside the bank, not [llength $entry]"
  }
  dict set entries $bank [lindex $entry 0]
}

# Flat latency of a bank register from its clock buffer, less the bank-alone
# one, or 0 for a register of the top
proc latency_change {clock_pin side} {
  global bank_latency entries
  if {$clock_pin eq "" || ![regexp {^(u_bank[0-3])/(.*)$} [get_full_name $clock_pin] -> bank inner]} {
    return 0.0
  }
  if {![dict exists $bank_latency $inner $side]} {
    error "no bank-alone latency for $inner"
  }
  set flat [expr {[arrival $clock_pin $side] - [arrival [dict get $entries $bank] $side]}]
  return [expr {$flat - [dict get $bank_latency $inner $side]}]
}

# The clock pin of a path's register, clock gate or macro (CLK in the kit,
# clk on the macros), or "" where the path starts or ends at a port
proc clock_pin_of {pin} {
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] in {CLK clk}} {
      return $other
    }
  }
  error "no clock pin on the cell of [get_full_name $pin]"
}

# The bank pin on the net of a leaf pin inside a bank. Each port net of the
# bank netlist carries the port's name.
proc bank_port {pin bank} {
  global bank_load bank_drive
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![regexp "^$bank/(.*)$" $net -> port]
      || (![dict exists $bank_load $port] && ![dict exists $bank_drive $port])} {
    error "no pin of $bank on the net of [get_full_name $pin]"
  }
  return $port
}

proc edges_range {figures} {
  set values [dict values $figures]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The edge of a path point, from its tag
proc point_edge {point} {
  regexp {^\S+ \S+ ([v^])} [$point tag] -> mark
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# A path's entry into a derated bank at point "at": the pin load term of a
# hold path and the error bound of the bank's check table at the flat slews
# of the pin and of the bank's clock buffer
proc derated_entry {kind bank port pins edges at} {
  global bank_checks bank_data_slews bank_clock_slews entries
  set pin [lindex $pins $at]
  set edge [lindex $edges $at]
  if {![dict exists $bank_checks $port $kind $edge]} {
    error "the bank's view has no derated $kind check for $port $edge"
  }
  set values [dict get $bank_checks $port $kind $edge]
  set data_side  [expr {$kind eq "hold" ? "min" : "max"}]
  set clock_side [expr {$kind eq "hold" ? "max" : "min"}]
  set data_slew  [get_property $pin slew_${data_side}_$edge]
  set clock_slew [get_property [dict get $entries $bank] slew_${clock_side}_rise]
  set error [check_error $values $bank_data_slews $bank_clock_slews $data_slew $clock_slew]
  if {$kind ne "hold"} {
    return [list 0.0 $error]
  }

  # The driver's delay and the pin's slew as the setup run has them, with
  # the first cell at the top of its range
  set driver [lindex $pins $at-1]
  if {[get_cells -quiet -of_objects $driver] eq ""} {
    set delay [expr {[get_property $driver arrival_max_$edge] - [get_property $driver arrival_min_$edge]}]
  } else {
    set stage [get_timing_edges -from [lindex $pins $at-2] -to $driver]
    set delay [expr {[get_property $stage delay_max_$edge] - [get_property $stage delay_min_$edge]}]
  }
  set top_slew [get_property $pin slew_max_$edge]
  set table [expr {[check_at $values $bank_data_slews $bank_clock_slews $top_slew $clock_slew]
                   - [check_at $values $bank_data_slews $bank_clock_slews $data_slew $clock_slew]}]
  return [list [expr {$table - $delay}] $error]
}

# View less flat on one path, from its points, the bank terms in it and the
# error bound of the bank tables that it reads
proc path_terms {kind pins arrivals edges} {
  global bank_load bank_drive bank_stage bank_derated
  set total 0.0
  set bound 0.0
  set names {}
  set side [expr {$kind eq "hold" ? "min" : "max"}]
  set sign [expr {$kind eq "hold" ? -1.0 : 1.0}]
  set previous_bank ""
  for {set at 0} {$at < [llength $pins]} {incr at} {
    set pin [lindex $pins $at]
    set bank ""
    regexp {^(u_bank[0-3])/} [get_full_name $pin] -> bank
    if {$at > 0 && $bank ne $previous_bank} {

      # Leaving a bank: the 5 fF in its clock-to-output arc
      if {$previous_bank ne ""} {
        set port [bank_port [lindex $pins $at-1] $previous_bank]
        set edge [lindex $edges $at-1]
        set term [dict get $bank_load $port $edge]
        set total [expr {$total + $term}]
        lappend names [format "%s/%s %s 5 fF %+.2f" $previous_bank $port $edge $term]
      }

      # Entering a bank: the BUFx2 drive and the first cell's delay, or
      # with derated views the error of the bank's check table
      if {$bank ne "" && $bank_derated} {
        set port [bank_port $pin $bank]
        set edge [lindex $edges $at]
        lassign [derated_entry $kind $bank $port $pins $edges $at] load error
        set total [expr {$total + $load}]
        set bound [expr {$bound + $error}]
        if {$kind eq "hold"} {
          lappend names [format "%s/%s %s derated, pin load %+.2f, table %.2f" $bank $port $edge $load $error]
        } else {
          lappend names [format "%s/%s %s derated, table %.2f" $bank $port $edge $error]
        }
      } elseif {$bank ne ""} {
        set port [bank_port $pin $bank]
        set edge [lindex $edges $at]
        set drive [dict get $bank_drive $port $edge $side]
        lassign [dict get $bank_stage $port $edge $side] first stage
        if {"$bank/$first" ne [get_full_name $pin] || $at + 1 >= [llength $pins]} {
          error "$bank/$port enters the bank at [get_full_name $pin], not at $first as alone"
        }
        set flat_stage [expr {[lindex $arrivals $at+1] - [lindex $arrivals $at]}]
        set term [expr {$sign * ($drive + $stage - $flat_stage)}]
        set total [expr {$total + $term}]
        lappend names [format "%s/%s %s drive %+.2f first cell %+.2f" $bank $port $edge \
          [expr {$sign * $drive}] [expr {$sign * ($stage - $flat_stage)}]]
      }
    }
    set previous_bank $bank
  }

  # Launch clock of an output arc, capture clock of a setup or hold arc.
  # Derated checks hold the bank's latency at the slew of its clock pin.
  switch -- $kind {
    output { set change [expr {-[latency_change [clock_pin_of [lindex $pins 0]] max]}] }
    setup  { set change [latency_change [clock_pin_of [lindex $pins end]] min] }
    hold   { set change [expr {-[latency_change [clock_pin_of [lindex $pins end]] max]}] }
  }
  if {$bank_derated && $kind ne "output"} {
    set change 0.0
  }
  if {$change != 0.0} {
    lappend names [format "latency %+.2f" $change]
  }
  return [list [expr {$total + $change}] $names $bound]
}

# ============================================================================
# Comparison
# ============================================================================

set compared 0
set missing {}
set beyond {}
set worst 0.0
set worst_arc ""
set closest ""
set closest_arc ""

# The flat figure of an arc, as write_timing_model defines it
proc flat_figure {kind path_end} {
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin  [sta::time_sta_ui [$path_end margin]]
  switch -- $kind {
    setup  { return [expr {$arrival - $latency + $margin}] }
    hold   { return [expr {$latency - $arrival + $margin}] }
    output { return $arrival }
  }
}

# The view's figure expected from the flat paths of one arc: each path's
# figure moved by its bank terms, the largest of them. The paths are read out first, because a pin's arrival
# asked for later clears the filtered search that they belong to.
proc flat_window {kind ends clock} {
  set paths {}
  foreach path_end $ends {
    if {$kind eq "output"} {
      if {![$path_end is_output_delay]} continue
      if {[get_name [get_property $path_end startpoint_clock]] ne $clock} continue
    } else {
      if {![$path_end is_check]} continue
      if {[get_name [$path_end target_clk]] ne $clock} continue
    }
    set points [get_property $path_end points]
    lappend paths [flat_figure $kind $path_end] \
      [lmap point $points {get_property $point pin}] \
      [lmap point $points {get_property $point arrival}] \
      [lmap point $points {point_edge $point}]
  }
  if {![llength $paths]} {
    return {}
  }
  set flat {}
  set moved {}
  foreach {figure pins arrivals edges} $paths {
    lassign [path_terms $kind $pins $arrivals $edges] term names bound
    if {$flat eq "" || $figure > $flat} {
      set flat $figure
    }
    if {$moved eq "" || $figure + $term > $moved} {
      set moved [expr {$figure + $term}]
      set crossings $names
      set table_bound $bound
    }
  }
  return [list $flat $moved $crossings $table_bound]
}

proc compare {port kind edge window view extra} {
  global compared beyond worst worst_arc closest closest_arc rounding_ps boundary_ps
  lassign $window flat expected crossings table_bound
  set tolerance [expr {$rounding_ps + $extra + $table_bound}]
  if {[llength $crossings]} {
    set tolerance [expr {$tolerance + $boundary_ps}]
  }
  set difference [expr {$view - $flat}]
  set margin [expr {$tolerance - abs($view - $expected)}]
  incr compared
  set mark ""
  if {$margin < 0} {
    lappend beyond "$port $kind $edge"
    set mark "  BEYOND"
  }
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_arc "$port $kind $edge"
  }
  if {$closest eq "" || $margin < $closest} {
    set closest $margin
    set closest_arc "$port $kind $edge"
  }
  set through [expr {[llength $crossings] ? ", [join $crossings {, }]" : ""}]
  puts [format "%-18s %-6s %-4s view %8.2f  flat %8.2f  difference %6.2f  bank terms %+6.2f  tolerance %4.2f  margin %6.2f%s%s" \
    $port $kind $edge $view $flat $difference [expr {$expected - $flat}] $tolerance $margin $mark $through]
}

# ============================================================================
# Derated bank checks
# ============================================================================

# One of the bank SDC's derates on the banks' own cells or nets. Without
# objects the derate would also reach the drive at the top's ports.
proc derate_banks {args} {
  global bank_cells bank_nets
  set flags {}
  set value ""
  set objects {}
  foreach arg $args {
    if {[string match -* $arg] && ![string is double -strict $arg]} {
      lappend flags $arg
    } elseif {$value eq ""} {
      set value $arg
    } else {
      set objects $arg
    }
  }
  if {"-net_delay" in $flags} {
    if {[llength $objects]} {
      error "set_timing_derate -net_delay on objects is not carried to the banks"
    }
    set targets $bank_nets
  } elseif {[llength $objects]} {
    set names [lmap cell $objects {get_name $cell}]
    set targets {}
    foreach cell $bank_cells {
      if {[get_property $cell ref_name] in $names} {
        lappend targets $cell
      }
    }
  } else {
    set targets $bank_cells
  }
  set_timing_derate {*}$flags $value $targets
}

# With derated bank views each input's arcs are timed first with the bank
# SDC's derates in force, for the figure expected of the view, and then
# without them. Derates on library cells are set last, so that on those
# cells they replace the plain ones as in the SDC.
set derated_windows [dict create]
if {$bank_derated} {
  set bank_cells {}
  set bank_nets {}
  foreach bank $banks {
    lappend bank_cells {*}[get_cells $bank/*]
    lappend bank_nets {*}[get_nets $bank/*]
  }
  set channel [open $bank_sdc]
  set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*set_timing_derate\s}]
  close $channel
  if {![llength $derates]} {
    error "$bank_sdc sets no derates"
  }
  set derates [concat [lsearch -all -inline -not $derates {*\[*}] [lsearch -all -inline $derates {*\[*}]]
  foreach line $derates {
    eval [regsub {^\s*set_timing_derate} $line derate_banks]
  }
  puts "bank derates: [llength $derates] lines of $bank_sdc on [llength $bank_cells] cells and [llength $bank_nets] nets"

  foreach port $inputs {
    set clock [port_clock $port]
    foreach {kind side} {setup max hold min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                    -group_path_count $paths_per_arc -endpoint_path_count 1]
        set window [flat_window $kind $ends $clock]
        if {[llength $window]} {
          dict set derated_windows [list $port $kind $edge] [lrange $window 1 end]
        }
      }
    }
  }
  unset_timing_derate
}

# Setup and hold from each input, for an edge at the port
foreach port $inputs {
  set clock [port_clock $port]
  foreach {kind side type} {setup max setup_rising hold min hold_rising} {
    set arc [view_arc $port $clock $type]
    foreach {edge table} {rise rise_constraint fall fall_constraint} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                  -group_path_count $paths_per_arc -endpoint_path_count 1]
      set window [flat_window $kind $ends $clock]
      if {$bank_derated && [llength $window]} {
        set window [list [lindex $window 0] {*}[dict get $derated_windows [list $port $kind $edge]]]
      }
      if {![llength $window] && $arc eq {}} continue
      if {$arc eq {} || ![dict exists $arc tables $table]} {
        lappend missing "$port $kind $edge"
        puts [format "%-18s %-6s %-4s no arc in the view" $port $kind $edge]
        continue
      }
      if {![llength $window]} {
        lappend missing "$port $kind $edge"
        puts [format "%-18s %-6s %-4s no flat path for the view's arc" $port $kind $edge]
        continue
      }
      compare $port $kind $edge $window [table_at [dict get $arc tables $table] 0] 0.0
    }
  }
}

# Clock to output
foreach port $outputs {
  set clock [port_clock $port]
  set arc [view_arc $port $clock rising_edge]
  foreach {edge table} {rise cell_rise fall cell_fall} {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                -group_path_count $paths_per_arc -endpoint_path_count $paths_per_arc]
    set window [flat_window output $ends $clock]
    if {![llength $window] && $arc eq {}} continue
    if {$arc eq {} || ![dict exists $arc tables $table]} {
      lappend missing "$port output $edge"
      puts [format "%-18s %-6s %-4s no arc in the view" $port output $edge]
      continue
    }
    if {![llength $window]} {
      lappend missing "$port output $edge"
      puts [format "%-18s %-6s %-4s no flat path for the view's arc" $port output $edge]
      continue
    }
    set at [expr {$load + [dict get $view_pins $port capacitance]}]
    set curve [dict get $arc tables $table]
    compare $port output $edge $window [table_at $curve $at] [table_error $curve $at]
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "worst difference %.2f ps (%s), closest margin %.2f ps (%s), %d arcs compared" \
  $worst $worst_arc [expr {$closest eq "" ? 0.0 : $closest}] $closest_arc $compared]
set failures {}
if {$compared == 0} {
  lappend failures "no arc compared"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] arcs missing, such as [join [lrange $missing 0 2] {, }]"
}
if {[llength $beyond]} {
  lappend failures "[llength $beyond] arcs beyond tolerance, such as [join [lrange $beyond 0 2] {, }]"
}
if {[llength $failures]} {
  puts "check_views $corner: FAIL, [join $failures {; }]"
  exit 1
}
puts "check_views $corner: PASS"
