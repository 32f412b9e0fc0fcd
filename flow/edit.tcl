# ============================================================================
# edit.tcl
# Helpers of the stages that edit a routed database
# ============================================================================

# The fix stage (flow/fix.tcl) and the ECO stage (flow/eco.tcl) both change
# a routed database in place: they add or reconnect cells, take up the
# wires of the nets whose pins changed and route those again. They source
# this file for the parts that are the same in both. Each stage keeps its
# own rules for what it adds, such as the length of a hold chain.
#
# A stage that sources this file sets, as globals:
#   block      the database's block
#   build_dir  the level's build folder
#   touched    a dict of the nets whose pins changed, by name

# Names in the database carry escaped brackets, as the netlist's do
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A net whose pins change loses its wires and is routed again
proc touch_net {net} {
  global touched
  dict set touched [$net getName] $net
}

# Detailed routing of the changed nets. It can stop on a pin of a net that
# was not changed, which has no access point left (DRT-1231; on the base of
# layout T13 the scan input of a link entry register whose neighbours were
# all base cells, and on the grade top's first fix). The wires of every
# signal net of that pin's cell are then taken up as well and routed again
# with the changed nets, at most three times.
proc detailed_route_changed {stage} {
  global build_dir block
  for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$round >= 3 || [llength $pins] == 0} {
      error "$stage: $message"
    }
    global_route -start_incremental
    foreach {match pin} $pins {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        error "$stage: cannot split $pin"
      }
      # The router prints the database's name, brackets escaped as they are
      # kept there
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "$stage: no instance $inst_name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "$stage: [$net getName] of $inst_name routed again for $pin"
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_retry_congestion.rpt
  }
}
