# ============================================================================
# freeze_path.tcl
# Flat freeze path by segment against its budget
# ============================================================================

set build   $::env(BUILD)
set excerpt $::env(EXCERPT)

proc from_env {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Signoff's netlists and extraction where they exist, else the flow's.
# Files named in the environment, such as the grade's, come first.
set sdc_file [from_env SDC constraints/nxu_top.func.sdc]
set inputs   [list $sdc_file]
foreach {level prefix} {nxu_top TOP nxu_bank BANK} {
  set netlist($level) $build/signoff/$level/layout/final.v
  set spef($level)    $build/signoff/$level/parasitics/SS.spef
  if {![file readable $spef($level)]} {
    set netlist($level) $build/$level/final.v
    set spef($level)    $build/$level/final.spef
  }
  set netlist($level) [from_env ${prefix}_NETLIST $netlist($level)]
  set spef($level)    [from_env ${prefix}_SPEF $spef($level)]
  lappend inputs $netlist($level) $spef($level)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Another budget table, such as the grade's, as pairs of key and figure in ps
set budget [from_env FREEZE_BUDGET ""]
set keys   {flag top inside setup clock slack}
if {$budget ne "" && ([llength $budget] != 2 * [llength $keys] || [lsort [dict keys $budget]] ne [lsort $keys]
    || [lsearch -not [lmap value [dict values $budget] {string is double -strict $value}] 1] >= 0)} {
  error "FREEZE_BUDGET must give a figure for each of $keys once, not '$budget'"
}
set min_slack [from_env MIN_SLACK ""]
if {$min_slack ne "" && ![string is double -strict $min_slack]} {
  error "MIN_SLACK must be a figure in ps, not '$min_slack'"
}

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
  lassign [split $family _] group date
  foreach vt {RVT LVT SLVT} {
    set stem $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
    if {[file readable $stem]} {
      read_liberty $stem
    } else {
      read_liberty $stem.gz
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
}

read_verilog $netlist(nxu_bank)
read_verilog $netlist(nxu_top)
link_design nxu_top

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  read_spef -path $bank $spef(nxu_bank)
}

# The top's nets at the bank pins are read with the banks' port nets joined
# in, as the flat timing check reads them
source scripts/boundary_nets.tcl
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/checks/freeze_path"}]
file mkdir $work_dir
set joined_spef $work_dir/nxu_top.joined.spef
stitch_spef $spef(nxu_top) $spef(nxu_bank) $banks $joined_spef
read_spef $joined_spef
file delete $joined_spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Helpers
# ============================================================================

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc master_name {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc endpoint_kind {pin} {
  set master [master_name $pin]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match fake* $master]} {
    return macro
  }
  return other
}

proc repeater {pin} {
  set cell [[$pin instance] liberty_cell]
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

# Clock arrival at the clock pin of the register that launched a path
proc launch_arrival {pin} {
  if {![sta::is_clock $pin]} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[sta::is_clock $other] && [get_property $other direction] eq "input"} {
        set pin $other
        break
      }
    }
  }
  return [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival]
}

# ============================================================================
# Worst path into each bank's gates and macros
# ============================================================================

# The SDC's setup uncertainty, which no path end reports apart
set period      [[sta::find_clock xclk] period]
set uncertainty 30e-12
set rows {}
set or_pins {}
foreach bank $banks {
  set worst [dict create]
  foreach end [find_timing_paths -through [get_pins $bank/frz] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set kind [endpoint_kind [$end pin]]
    if {![dict exists $worst $kind] || [$end slack] < [[dict get $worst $kind] slack]} {
      dict set worst $kind $end
    }
  }
  foreach kind {gate macro} {
    if {![dict exists $worst $kind]} {
      error "no $kind is reached through $bank/frz"
    }
    set end    [dict get $worst $kind]
    set points [get_property $end points]

    # Segment ends: the last logic output in the top is the OR, and the top's
    # distribution ends at the first pin inside the bank
    set launch [launch_arrival [[lindex $points 0] pin]]
    set or_arrival ""
    set bank_arrival ""
    foreach point $points {
      set pin [$point pin]
      set name [get_full_name $pin]
      if {[string match $bank/* $name]} {
        set bank_arrival [$point arrival]
        break
      }
      if {[get_property $pin direction] eq "output" && ![repeater $pin]} {
        set or_arrival [$point arrival]
        set or_pin $pin
      }
    }
    if {$or_arrival eq "" || $bank_arrival eq ""} {
      error "cannot split the path through $bank/frz"
    }
    lappend or_pins $or_pin

    # Cell by cell, each with the wire ahead of it. The wires into the bank
    # and into the endpoint have rows of their own.
    set cells {}
    set segment flag
    set previous $launch
    foreach point $points {
      set pin [$point pin]
      if {$segment ne "bank" && [string match $bank/* [get_full_name $pin]]} {
        lappend cells [list top [get_full_name $pin] [master_name $pin] [expr {[$point arrival] - $previous}]]
        set previous [$point arrival]
        set segment bank
      }
      if {[get_property $pin direction] ne "output"} continue
      lappend cells [list $segment [get_full_name $pin] [master_name $pin] [expr {[$point arrival] - $previous}]]
      set previous [$point arrival]
      if {$pin eq $or_pin} {
        set segment top
      }
    }
    lappend cells [list bank [get_full_name [$end pin]] [master_name [$end pin]] [expr {[$end data_arrival_time] - $previous}]]

    set arrival  [$end data_arrival_time]
    set capture  [$end target_clk_delay]
    set setup    [$end margin]
    set slack    [$end slack]
    set required [$end data_required_time]
    set crpr     [expr {$required - ($period + $capture - $uncertainty - $setup)}]
    set row      {}
    dict set row start   [get_full_name [[lindex $points 0] pin]]
    dict set row end     [get_full_name [$end pin]]
    dict set row flag    [expr {$or_arrival - $launch}]
    dict set row top     [expr {$bank_arrival - $or_arrival}]
    dict set row inside  [expr {$arrival - $bank_arrival}]
    dict set row setup   $setup
    dict set row clock   [expr {$launch - $capture - $crpr}]
    dict set row launch  $launch
    dict set row capture $capture
    dict set row crpr    $crpr
    dict set row slack   $slack
    dict set row or      [get_full_name $or_pin]
    dict set row cells   $cells
    lappend rows [list $bank $kind $row]
  }
}

# The top's own gates and macros behind the same OR. Path ends live only
# until the next search, so their figures are kept as text.
set top_end ""
set top_line ""
foreach end [find_timing_paths -through [lsort -unique $or_pins] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[string match u_bank* [get_full_name [$end pin]]] || [endpoint_kind [$end pin]] eq "other"} continue
  if {$top_end eq "" || [$end slack] < [$top_end slack]} {
    set top_end $end
  }
}
if {$top_end ne ""} {
  set top_line [format "  %-7s %-5s slack %6s ps  %s to %s" top [endpoint_kind [$top_end pin]] [ps [$top_end slack]] \
                [get_full_name [[lindex [get_property $top_end points] 0] pin]] [get_full_name [$top_end pin]]]
}

# ============================================================================
# Excerpt
# ============================================================================

set out [open $excerpt w]
puts $out "Flat freeze path at SS, mode func, 5% derate, propagated clocks"
puts $out ""

# Registers that launch into freeze, with their clock arrival
puts $out "Registers that launch into the banks' frz pins"
set starts [get_fanin -to [get_pins u_bank0/frz] -startpoints_only -flat]
foreach start [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $starts] {
  if {[$start is_top_level_port]} {
    puts $out [format "  %-40s port" [get_full_name $start]]
    continue
  }
  set slack [sta::time_sta_ui [[lindex [find_timing_paths -from $start -through [get_pins u_bank*/frz] -path_delay max] 0] slack]]
  puts $out [format "  %-40s clock %6s ps, worst slack into the banks %6.1f ps" [get_full_name $start] [ps [launch_arrival $start]] $slack]
}
puts $out ""

# Budget of the specification's freeze path table, in ps
set columns {
  flag   "Flag, OR"  130
  top    "Top"       130
  inside "Bank"      220
  setup  "Setup"     110
  clock  "Clock"     110
  slack  "Slack"     270
}

if {$budget ne ""} {
  set columns [concat {*}[lmap {key label value} $columns {list $key $label [dict get $budget $key]}]]
}

puts $out "Segments in ps as timed, with the 5% derate inside them: flag launch and OR"
puts $out "(clock pin to the OR output), top distribution (to the first cell pin behind"
puts $out "frz), bank distribution (with the merge gate), library setup, clock (launch less"
puts $out "capture arrival, less the common path credit) and slack. The budget's setup row"
puts $out "also holds the derate, and its slack is the target at placement. Period less"
puts $out "setup uncertainty: [ps [expr {$period - $uncertainty}]] ps."
puts $out ""
set header [format "  %-14s" Path]
set line   [format "  %-14s" Budget]
foreach {key label value} $columns {
  append header [format " %9s" $label]
  append line   [format " %9s" $value]
}
puts $out $header
puts $out $line
foreach item $rows {
  lassign $item bank kind row
  set line [format "  %-14s" "$bank $kind"]
  foreach {key label value} $columns {
    append line [format " %9s" [ps [dict get $row $key]]]
  }
  puts $out $line
}
puts $out ""

puts $out "Worst paths"
foreach item $rows {
  lassign $item bank kind row
  puts $out [format "  %-7s %-5s slack %6s ps  %s to %s" $bank $kind [ps [dict get $row slack]] \
             [dict get $row start] [dict get $row end]]
  puts $out [format "  %-13s OR at %s, launch clock %s, capture clock %s, common path %s" "" \
             [dict get $row or] [ps [dict get $row launch]] [ps [dict get $row capture]] [ps [dict get $row crpr]]]
}
if {$top_line ne ""} {
  puts $out $top_line
}
puts $out ""

# The worst of them cell by cell
set worst_row [lindex [lsort -real -index 1 [lmap item $rows {list $item [dict get [lindex $item 2] slack]}]] 0 0]
lassign $worst_row bank kind row
puts $out "Worst path ($bank $kind) by cell in ps, each with the wire ahead of it"
puts $out "except at the first pin in the bank and at the endpoint"
foreach cell [dict get $row cells] {
  lassign $cell segment name master delay
  puts $out [format "  %-7s %6s  %-50s %s" $segment [ps $delay] $name $master]
}
close $out

set worst [tcl::mathfunc::min {*}[lmap item $rows {dict get [lindex $item 2] slack}]]
puts "freeze_path: worst slack into the banks [ps $worst] ps"

# Verdict at sign-off, where the budget's slack target of placement is shown
# and not held
if {$min_slack ne ""} {
  set target [lindex $columns end]
  if {[sta::time_sta_ui $worst] < $min_slack} {
    puts "freeze_path: FAIL, slack [ps $worst] ps, under $min_slack ps (target at placement $target ps)"
    exit 1
  }
  puts "freeze_path: PASS, slack [ps $worst] ps, at least $min_slack ps (target at placement $target ps)"
}
