# ============================================================================
# macro_paths.tcl
# Flat paths from list pointers into the macros
# ============================================================================

# Setup at SS or hold at FF, one corner a session, in the func mode
set corner [string tolower $::env(CORNER)]
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff, not $corner"
}
set side  [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]

set top_netlist  $::env(TOP_NETLIST)
set bank_netlist $::env(BANK_NETLIST)
set top_spef     $::env(TOP_SPEF)
set bank_spef    $::env(BANK_SPEF)
set sdc_file     $::env(SDC)
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file] {
  if {![file readable $file]} {
    puts "macro_paths $corner: FAIL, cannot read $file"
    exit 1
  }
}

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner  [string toupper $corner]

foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
  lassign [split $family _] group date
  foreach vt {RVT LVT SLVT} {
    set stem $library_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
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

read_verilog $bank_netlist
read_verilog $top_netlist
link_design nxu_top

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# The top's nets at the bank pins are read with the banks' port nets joined
# in, as the flat timing check reads them
source scripts/boundary_nets.tcl
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/checks/macro_paths"}]
file mkdir $work_dir
set joined_spef $work_dir/nxu_top.$corner.joined.spef
stitch_spef $top_spef $bank_spef $banks $joined_spef
read_spef $joined_spef
file delete $joined_spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Worst path per group
# ============================================================================

# Launch registers of the top, by the register name of the RTL
set starts [dict create rx_ptr {} tx_ptr {} list_dim {}]
foreach cell [get_cells *] {
  if {[regexp {^(rx_ptr|tx_ptr|list_dim)\[\d+\]_reg$} [get_full_name $cell] -> group]} {
    dict lappend starts $group $cell
  }
}

# Macros by kind, in the banks and in the top
set kinds {
  "bank value"  fakeregfile_128x64
  "bank list"   fakeram_256x128
  "top list"    fakeram7_64x28
}
set macros [dict create]
set failures {}
foreach {kind master} $kinds {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $master" *]
  if {$cells eq ""} {
    lappend failures "no $master in the netlists"
    continue
  }
  dict set macros $kind $cells
}

puts "macro_paths: $check at [string toupper $corner], func mode"
dict for {group cells} $starts {
  if {$cells eq ""} {
    lappend failures "no register $group\[N\]_reg in the top"
    continue
  }
  set reached 0
  foreach {kind master} $kinds {
    if {![dict exists $macros $kind]} continue
    set ends [find_timing_paths -from $cells -to [dict get $macros $kind] -path_delay $side -sort_by_slack]
    if {$ends eq ""} continue
    incr reached
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "  %-9s %-11s %-5s %8.1f ps  %s to %s" $group $kind $check $slack \
            [get_full_name [[lindex [get_property $path_end points] 0] pin]] [get_full_name [$path_end pin]]]
    if {$slack < 0} {
      lappend failures [format "%s into the %s macros %.1f ps" $group $kind $slack]
    }
  }
  if {$reached == 0} {
    lappend failures "no path from $group into a macro"
  }
}

if {[llength $failures] > 0} {
  puts "macro_paths $corner: FAIL, [join $failures {; }]"
  exit 1
}
puts "macro_paths $corner: PASS, every group at 0 ps or more"
