# ============================================================================
# flat_sta.tcl
# Flat timing of the top with its four banks
# ============================================================================

# One corner and one mode a session
set corner [string tolower $::env(CORNER)]
set mode   $::env(MODE)
if {$corner ni {ss ff} || $mode ni {func shift}} {
  error "CORNER must be ss or ff and MODE func or shift, not $corner and $mode"
}

proc from_env {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Sign-off views by default. A placed run names its netlists and reads no
# parasitics, and its figures are estimates.
set placed       [from_env PLACED 0]
set spef_corner  [string toupper $corner]
set top_netlist  [from_env TOP_NETLIST  build/signoff/nxu_top/layout/final.v]
set bank_netlist [from_env BANK_NETLIST build/signoff/nxu_bank/layout/final.v]
set top_spef     [from_env TOP_SPEF     build/signoff/nxu_top/parasitics/$spef_corner.spef]
set bank_spef    [from_env BANK_SPEF    build/signoff/nxu_bank/parasitics/$spef_corner.spef]
set sdc_file     [from_env SDC          constraints/nxu_top.$mode.sdc]

set inputs [list $top_netlist $bank_netlist $sdc_file]
if {!$placed} {
  lappend inputs $top_spef $bank_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set stage [expr {$placed ? "placed netlists without parasitics and with ideal clocks, an estimate that is not signed off" \
  : "final netlists and extracted parasitics"}]
puts "flat_sta: $corner $mode, $stage"

# ============================================================================
# Libraries
# ============================================================================

set library_dir [from_env PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lib/NLDM
set kit_corner  [string toupper $corner]

# The families and dates that the flow maps to. Sequential cells come from
# copies whose clock gates pass a rising edge when held open: with the kit's
# own files, shift mode disabled the clock arc of every open gate and left
# the gated registers untimed (hold 13.7 ps at FF in shift, +0.6 ps with the
# copies).
set sequential_dir [from_env SEQ_LIB_DIR ""]
if {$sequential_dir eq ""} {
  error "SEQ_LIB_DIR must name the mended copies of the sequential cells"
}
foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
  lassign [split $family _] group date
  set directory [expr {$group eq "SEQ" ? $sequential_dir : $library_dir}]
  foreach vt {RVT LVT SLVT} {
    set stem $directory/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
    if {[file readable $stem]} {
      read_liberty $stem
    } elseif {[file readable $stem.gz]} {
      read_liberty $stem.gz
    } else {
      error "no Liberty file $stem"
    }
  }
}

# The macros have a typical view only, which the SDC derates
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
}

# ============================================================================
# Netlists, parasitics and constraints
# ============================================================================

read_verilog $bank_netlist
read_verilog $top_netlist
link_design nxu_top

# Every port of every bank must meet a top net. A bus that the top connects
# by name while the bank netlist has one port a bit would stay open.
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  if {[get_cells -quiet $bank] eq ""} {
    error "the top has no instance $bank"
  }
  set pins [get_pins -quiet $bank/*]
  if {[llength $pins] == 0} {
    error "$bank is not linked to the bank netlist"
  }
  set open {}
  foreach pin $pins {
    if {[$pin net] eq "NULL"} {
      lappend open [get_name $pin]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] of [llength $pins] pins of $bank are open, such as [join [lrange $open 0 4] {, }]"
  }
}

# The timer takes a net's parasitics from its top net, and the top's
# extraction stops at each bank pin, so the bank's loads on such a net would
# see no wire. Each of these nets is written again with the bank's port net
# joined in.
if {!$placed} {
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }

  source scripts/boundary_nets.tcl
  set work_dir [from_env WORK_DIR build/checks/flat_sta]
  file mkdir $work_dir
  set joined_spef $work_dir/nxu_top.$corner.$mode.joined.spef
  set joined [stitch_spef $top_spef $bank_spef $banks $joined_spef]
  read_spef $joined_spef
  file delete $joined_spef

  # Annotation guard
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> bare listing partial]} {
    error "report_parasitic_annotation gave no driver counts"
  }

  # A driver without parasitics is allowed only where it drives no pin, as
  # the unused input ports do
  set loaded {}
  foreach name [split [string trim $listing] "\n"] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    set count 2
    if {$pin ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      set count 0
      while {[$connected has_next]} {
        $connected next
        incr count
      }
      $connected finish
    }
    if {$count > 1} {
      lappend loaded $name
    }
  }

  set holes {}
  if {$partial > 0} {
    lappend holes "$partial drivers partly annotated"
  }
  if {[llength $loaded] > 0} {
    lappend holes "[llength $loaded] drivers with loads and no parasitics, such as [join [lrange $loaded 0 4] {, }]"
  }
  if {[llength $holes] > 0} {
    puts [join [lrange [split $annotation "\n"] 0 60] "\n"]
    puts "flat_sta $corner $mode: FAIL, [join $holes {; }], after $joined top nets were joined to bank port nets"
    exit 1
  }
  puts "flat_sta: $joined top nets joined to bank port nets, no driver partly annotated, $bare unloaded drivers without parasitics"
}

# With a built tree the SDC takes its port budgets from the mean clock
# arrival at the registers, as signoff does
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {!$placed} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Reports
# ============================================================================

set failures {}

proc slack_ps {value} {
  return [expr {[sta::time_sta_ui $value]}]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_tns -digits 1

foreach {side name} {max setup min hold} {
  set worst [slack_ps [sta::worst_slack_cmd $side]]
  puts [format "worst %-5s slack %8.1f ps" $name $worst]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps" $name $worst]
  }
}

# Freeze path: from the flag registers of the top through each bank's frz
# pin to the clock-gate and macro enables behind it
# The shift mode times no path through frz, so the freeze path is judged in
# the func mode only
puts "\nFreeze path through each bank's frz pin"
set freeze_kept [from_env FREEZE_KEPT 40]
foreach bank [expr {$mode eq "func" ? $banks : {}}] {
  set pin [get_pins $bank/frz]
  report_checks -through $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -through $pin -path_delay min -format full_clock_expanded -digits 1

  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$ends eq ""} {
    lappend failures "no timed path through $bank/frz"
    continue
  }
  set kinds [dict create]
  foreach path_end $ends {
    set endpoint [$path_end pin]
    set cell     [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $endpoint]]]
    set pin_name [get_property $endpoint lib_pin_name]
    if {[string match */ICG* $cell]} {
      set kind "clock-gate enable"
    } elseif {[string match */fake* $cell]} {
      set kind "macro pin"
    } else {
      set kind "other"
    }
    set slack [slack_ps [$path_end slack]]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 $slack]
    }
    lassign [dict get $kinds $kind] count worst
    dict set kinds $kind [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  }
  dict for {kind figures} $kinds {
    lassign $figures count worst
    puts [format "  %-8s %-18s %5d endpoints, worst setup slack %8.1f ps" $bank $kind $count $worst]
  }
  set worst [tcl::mathfunc::min {*}[lmap {kind figures} $kinds {lindex $figures 1}]]
  if {![dict exists $kinds "clock-gate enable"]} {
    lappend failures "no clock-gate enable is reached through $bank/frz"
  }

  # The ECO spends part of the base revision's freeze slack. The grade keeps
  # none (FREEZE_KEPT=0).
  if {$worst < 0} {
    lappend failures [format "%s freeze path slack %.1f ps" $bank $worst]
  } elseif {$corner eq "ss" && $mode eq "func" && $worst < $freeze_kept} {
    lappend failures [format "%s freeze path slack %.1f ps, under the %s ps kept for the ECO" $bank $worst $freeze_kept]
  }
}

# Paths that end in a bank through one of its input pins, held to a margin
# over flat timing when BANK_MARGIN gives one in ps
set bank_margin [from_env BANK_MARGIN ""]
if {$bank_margin ne ""} {
  set bank_inputs {}
  foreach bank $banks {
    foreach pin [get_pins $bank/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend bank_inputs $pin
      }
    }
  }
  puts "\nPaths into the banks through their input pins"
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -through $bank_inputs -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

    # Sorted by slack, so the first end inside a bank is the worst
    set count 0
    set worst_end ""
    foreach path_end $ends {
      if {[lindex [split [get_full_name [$path_end pin]] /] 0] ni $banks} continue
      incr count
      if {$worst_end eq ""} {
        set worst_end $path_end
      }
    }
    if {$worst_end eq ""} {
      lappend failures "no $name path ends in a bank"
      continue
    }
    set worst [slack_ps [$worst_end slack]]
    puts [format "worst %-5s slack into the banks %8.1f ps, %d endpoints, %s to %s" $name $worst $count \
            [get_full_name [[lindex [get_property $worst_end points] 0] pin]] [get_full_name [$worst_end pin]]]
    if {$worst < $bank_margin} {
      lappend failures [format "%s slack into the banks %.1f ps, under %s ps" $name $worst $bank_margin]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set label [expr {$placed ? " (placed, not signed off)" : ""}]
if {[llength $failures] > 0} {
  puts "flat_sta $corner $mode$label: FAIL, [join $failures {; }]"
  exit 1
}
puts "flat_sta $corner $mode$label: PASS"
