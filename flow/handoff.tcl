# ============================================================================
# handoff.tcl
# Timing model, abstract, netlist and constraints for hand-off
# ============================================================================

source flow/common.tcl

# The ECO revision keeps the unit's settings but has its own build folder
set source_dir $::env(HANDOFF_SOURCE)
read_db $source_dir/final.odb

if {[info exists ::env(HANDOFF_CORNER)]} {

  # ==========================================================================
  # Timing model and abstract
  # ==========================================================================

  # One corner a session, because with several loaded every model gets the
  # slow clock to output. The banks enter by their own timing views.
  set corner $::env(HANDOFF_CORNER)
  set view_dir $source_dir/views
  file mkdir $view_dir

  read_timing_views $corner
  set ::clock_tree_built 1
  set timing_model_session 1
  read_constraints constraints/$sdc_name.func.sdc

  # The level above brings its own load to each output. OpenSTA reduces the
  # parasitics with the loads present when the SPEF is read, so the SDC's
  # 5 fF, which write_timing_model sets aside only later, would stay in every
  # clock-to-output arc. The loads are cleared before the SPEF is read.
  set_load 0 [all_outputs]
  read_spef $source_dir/final.spef

  write_timing_model -library_name ${top_module}_$corner $view_dir/${top_module}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
  }

} else {

  # ==========================================================================
  # Netlist and constraints of one mode
  # ==========================================================================

  set mode $::env(HANDOFF_MODE)
  set out_dir $::env(HANDOFF_DIR)
  file mkdir $out_dir

  if {$mode eq "func"} {
    write_verilog $out_dir/$top_module.v
  }

  # Every port budget takes as reference pin the register nearest the mean
  # clock arrival at all three corners
  read_timing_views {ss tt ff}
  foreach corner {ss tt ff} {
    read_spef -corner $corner $source_dir/final.spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/$sdc_name.$mode.sdc

  set sdc_file $out_dir/$top_module.$mode.sdc
  write_sdc -no_timestamp $sdc_file

  # The macros' derates come out once for each corner's copy of their view,
  # named after the flow's own library names, and in an order that changes
  # from run to run. The hand-off copy keeps one of each, finds the cell in
  # any library, and sorts those on cells, so that the file repeats exactly.
  set channel [open $sdc_file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set kept {}
  set derate_at -1
  set plain_derates {}
  set cell_derates {}
  foreach line $lines {
    regsub {get_lib_cells \{[^/\}]+_(ss|tt|ff)/} $line "get_lib_cells \{*/" line
    if {![string match set_timing_derate* $line]} {
      lappend kept $line
      continue
    }
    if {$derate_at < 0} {
      set derate_at [llength $kept]
    }
    if {[string match {*\[get_*} $line]} {
      lappend cell_derates $line
    } elseif {$line ni $plain_derates} {
      lappend plain_derates $line
    }
  }
  if {$derate_at >= 0} {
    set derates [concat $plain_derates [lsort -unique $cell_derates]]
    set kept [linsert $kept $derate_at {*}$derates]
  }
  set channel [open $sdc_file w]
  puts $channel [join $kept "\n"]
  close $channel
}
