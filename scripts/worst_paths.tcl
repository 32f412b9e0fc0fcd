# ============================================================================
# worst_paths.tcl
# Worst setup or hold paths of one level
# ============================================================================

# One level, corner and mode a session, as signoff times them: setup at SS,
# hold at FF
set level   $::env(LEVEL)
set corner  [string tolower $::env(CORNER)]
set mode    $::env(MODE)
set build   $::env(BUILD)
set excerpt $::env(EXCERPT)
if {$level ni {nxu_bank nxu_top} || $corner ni {ss ff} || $mode ni {func shift}} {
  error "LEVEL, CORNER and MODE must name a level, ss or ff, and func or shift"
}
set side        [expr {$corner eq "ss" ? "max" : "min"}]
set check       [expr {$corner eq "ss" ? "setup" : "hold"}]
set path_count  5
set stage_count 4

# ============================================================================
# Views
# ============================================================================

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner  [string toupper $corner]

# Sequential cells from the copies whose clock gates pass a rising edge
# when held open
foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
  lassign [split $family _] group date
  set directory [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : $library_dir}]
  foreach vt {RVT LVT SLVT} {
    set stem $directory/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
    if {[file readable $stem]} {
      read_liberty $stem
    } else {
      read_liberty $stem.gz
    }
  }
}

# The macros have a typical view only, which the SDC derates
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
}

# The top sees each bank through the bank's own timing view
set inputs [list $build/$level/final.odb]
if {$level eq "nxu_top"} {
  set bank_view $build/nxu_bank/views/nxu_bank_$corner.lib
  lappend inputs $bank_view
}

# Signoff's extraction of the same database where it exists, else the flow's
set spef $build/signoff/$level/parasitics/$kit_corner.spef
if {![file readable $spef]} {
  set spef $build/$level/final.spef
}
lappend inputs $spef

foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {$level eq "nxu_top"} {
  read_liberty $bank_view
}
read_db $build/$level/final.odb
read_spef $spef

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asked for arrivals before its loads were set, and the timer keeps
# the nets it reduced then until the parasitics are read again.
read_spef $spef

# ============================================================================
# Paths
# ============================================================================

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc master_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Clock arrival at the clock pin of the instance that launched a path
proc launch_arrival {pin side} {
  if {[sta::is_clock $pin]} {
    set clock_pin $pin
  } else {
    set clock_pin ""
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[sta::is_clock $other] && [get_property $other direction] eq "input"} {
        set clock_pin $other
        break
      }
    }
    if {$clock_pin eq ""} {
      return ""
    }
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

set out [open $excerpt w]
set worst [ps [sta::worst_slack_cmd $side]]
puts $out [format "%s  %s at %s, mode %s: worst %s ps" $level $check [string toupper $corner] $mode $worst]

set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set number 0
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
  incr number
  set points [get_property $end points]
  set start  [[lindex $points 0] pin]
  set finish [$end pin]

  # Each point's increment over the one before it: cell arcs at outputs,
  # wires at inputs. A port's first increment is its arrival, the input
  # delay after the mean clock arrival of the SDC's reference pin.
  set launch ""
  if {![$start is_top_level_port]} {
    set launch [launch_arrival $start $side]
  }
  set previous $launch
  set stages {}
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous eq ""} {
      set kind [expr {[$pin is_top_level_port] ? "port" : "start"}]
      set previous 0
    } elseif {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
      set kind wire
    } else {
      set kind cell
    }
    lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin] [master_name $pin] $kind]
    set previous $arrival
  }
  set data  [expr {[$end data_arrival_time] - ($launch eq "" ? 0 : $launch)}]
  set cells [llength [lsearch -all -index 3 $stages cell]]

  set clocks "launch [expr {$launch eq "" ? "at port" : [ps $launch]}]"
  if {[$end target_clk_path] ne "NULL"} {
    append clocks ", capture [ps [$end target_clk_delay]]"
  }
  append clocks ", library $check [ps [$end margin]]"

  puts $out [format "  %d  slack %s ps" $number [ps [$end slack]]]
  puts $out "     from [get_full_name $start] ([master_name $start])"
  puts $out "     to   [get_full_name $finish] ([master_name $finish])"
  puts $out "     data [ps $data] ps through [expr {$cells == 1 ? "1 cell" : "$cells cells"}], clock $clocks"
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$stage_count - 1}]] {
    lassign $stage delay name master kind
    puts $out [format "     %7s  %-5s %-46s %s" [ps $delay] $kind $name $master]
  }
}
close $out
puts "worst_paths: $level $check [string toupper $corner] $mode, worst $worst ps"
