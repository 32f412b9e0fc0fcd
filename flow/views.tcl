# ============================================================================
# views.tcl
# Abstract and timing model of a hardened level
# ============================================================================

source flow/common.tcl

# One corner a session, because with several loaded every model gets the
# slow clock to output
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

set view_source $::env(VIEW_SOURCE)
read_db $build_dir/$view_source.odb
read_timing_views $corner
set timing_model_session 1
if {$view_source eq "placed"} {
  read_constraints constraints/$sdc_name.func.sdc
  estimate_parasitics -placement
} elseif {$view_source eq "final"} {
  set ::clock_tree_built 1
  read_constraints constraints/$sdc_name.func.sdc
  read_spef $build_dir/final.spef
} else {
  set ::clock_tree_built 1
  read_constraints constraints/$sdc_name.func.sdc
  estimate_parasitics -placement
}

# Mean clock arrival at the registers, to which the level above balances
# its own tree
set channel [open $view_dir/${top_module}_$corner.latency w]
puts $channel [format "%.1f" [mean_clock_arrival $clock_port]]
close $channel

set lib_file $view_dir/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner $lib_file

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
}

# ----------------------------------------------------------------------------
# Derated checks
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside and takes every setup and
# hold value at the slew of the SDC's BUFx2, so the level above reads paths
# into this one better than flat timing does. A level that sets
# view_derates has those values measured again with the derates in force,
# from an ideal edge at each input, and written as tables over the slew at
# the input and at the clock pin. Clock-to-output arcs and the latency stay
# as written.
if {[info exists view_derates] && $view_derates} {
  set data_slews  {5 10 20 40 80 160 320}
  set clock_slews {5 15 30 60}

  # The values are read from slacks at the inputs, which would take in
  # paths to outputs as well
  set channel [open $lib_file]
  set lib_lines [split [read -nonewline $channel] "\n"]
  close $channel
  if {[lsearch -regexp $lib_lines {timing_type : (combinational|.*_falling)}] >= 0} {
    error "view_derates: $lib_file has an input-to-output or falling-edge arc, which the derated checks do not measure"
  }

  # Inputs with checks in the view
  set checked [dict create]
  set pin ""
  foreach line $lib_lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
      dict set checked $pin 1
    }
  }
  set inputs [get_ports [dict keys $checked]]

  # A virtual clock launches every input far outside the SDC's own input
  # delays, so that the worst path at each input starts at it
  set period [get_property [get_clocks $clock_port] period]
  create_clock -name view_launch -period $period -waveform [list 0 [expr {$period / 2}]]
  set launch_offset [expr {4 * $period}]
  set_input_delay -add_delay -clock view_launch -max $launch_offset $inputs
  set_input_delay -add_delay -clock view_launch -min -$launch_offset $inputs

  # OpenSTA has no command that removes a driving cell. A driving cell
  # without a cell leaves each input to its input transition alone.
  foreach port $inputs {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }

  # Every value lies the same distance from its slack, read here from one
  # path of each kind
  set_input_transition [lindex $data_slews 0] $inputs
  set_input_transition [lindex $clock_slews 0] [get_ports $clock_port]
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -from [get_clocks view_launch] -path_delay $side] 0]
    set arrival [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - ($side eq "max" ? $launch_offset : -$launch_offset)}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin  [sta::time_sta_ui [$path_end margin]]
    set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    set zero_slack($side) [expr {[sta::time_sta_ui [$path_end slack]] + $value}]
  }

  # Values at each pair of slews. An edge without a path reads an infinite
  # slack, or the launch offset itself, and gets none.
  set derated [dict create]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew [get_ports $clock_port]
      foreach port $inputs {
        foreach {side edge kind} {max rise setup max fall setup min rise hold min fall hold} {
          set slack [get_property $port slack_${side}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e20 || abs(abs($slack) - $launch_offset) < 0.001} continue
          dict lappend derated [list [get_name $port] $kind $edge] [format "%.5f" [expr {$zero_slack($side) - $slack}]]
        }
      }
    }
  }

  # Tables in place of the scalar values
  set table_width [llength $clock_slews]
  set template [list \
    "  lu_table_template(derated_check) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"[join [lmap slew $data_slews {format %.5f $slew}] {, }]\");" \
    "    index_2(\"[join [lmap slew $clock_slews {format %.5f $slew}] {, }]\");" \
    "  \}"]
  set written {}
  set pin ""
  set kind ""
  set skip 0
  foreach line $lib_lines {
    if {$skip} {
      set skip 0
      continue
    }
    if {[string match "*lu_table_template(template_1)*" $line]} {
      lappend written {*}$template
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    }
    if {[regexp {timing_type : (\S+);} $line -> type]} {
      set kind [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    }
    if {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      set key [list $pin $kind $edge]
      if {![dict exists $derated $key]} {
        error "view_derates: no derated $kind value for $pin $edge"
      }
      set values [dict get $derated $key]
      set rows {}
      for {set first 0} {$first < [llength $values]} {incr first $table_width} {
        lappend rows "\"[join [lrange $values $first [expr {$first + $table_width - 1}]] {, }]\""
      }
      lappend written "$indent${edge}_constraint(derated_check) \{"
      lappend written "$indent  values([join $rows ", \\\n$indent         "]);"
      dict unset derated $key
      set skip 1
      continue
    }
    lappend written $line
  }
  if {[dict size $derated]} {
    error "view_derates: [dict size $derated] derated values have no arc in $lib_file, such as [lindex [dict keys $derated] 0]"
  }
  set channel [open $lib_file w]
  puts $channel [join $written "\n"]
  close $channel
}
