# ============================================================================
# stage_report.tcl
# Timing and size figures after a layout stage
# ============================================================================

# Slack per corner in ps, then size; one summary line goes to the log
proc report_stage_timing {stage} {
  global build_dir
  set report $build_dir/reports/${stage}_timing.txt
  set channel [open $report w]
  set summary [list $stage]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $channel [format "%-6s %-3s  WNS %8.1f ps  TNS %10.1f ps" $name $corner $worst $total]
      lappend summary [format "%s_%s %.1f/%.1f" $name $corner $worst $total]
    }
  }

  set block [ord::get_db_block]
  set cells 0
  set area  0.0
  set slvt  0
  set buffers 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts $channel [format "Cells %d, area %.0f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
  lappend summary "cells $cells" [format "area %.0f" $area]
  close $channel

  report_design_area
  report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "Stage [join $summary {, }]"
}
