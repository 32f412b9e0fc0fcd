# ============================================================================
# common.tcl
# Views, parasitics and constraints for OpenROAD stages
# ============================================================================

source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set build_dir build/$::env(DESIGN)

# A speed grade names its own constraints; a revision shares its level's
if {![info exists sdc_name]} {
  set sdc_name $top_module
}
file mkdir $build_dir/reports

# Pinned so that runs repeat
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global tech_lef cell_lefs macro_masters block_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }
  foreach {master view_dir} $block_views {
    read_lef $view_dir/$master.lef
  }
}

# Slow corner for setup, fast corner for hold. SS is read first, so that the
# constraints are taken in ps and fF.
proc read_timing_views {{corners {ss ff}}} {
  global macro_masters block_views
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {R L SL} {
      foreach lib [kit_libs $vt $kit_corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_lib $master $corner]
    }
    foreach {master view_dir} $block_views {
      read_liberty -corner $corner $view_dir/${master}_$corner.lib
    }
  }
  source $::platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when an SDC names an object that does not exist. Such a
# constraint silently does nothing, so every warning raised while the SDC is
# read stops the run.
proc read_constraints {sdc_file} {
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_reported $id $message
    error "STA-$id while reading constraints"
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {$failed} {
    error "$sdc_file: $message"
  }
}

# The flow times paths into a hardened block's pins with more uncertainty
# than sign-off does, since flat timing reads the block worse than its views
proc read_flow_constraints {sdc_file} {
  global block_views block_pin_uncertainty freeze_start freeze_end freeze_path_margin clock_period
  read_constraints $sdc_file
  if {![info exists block_pin_uncertainty] || $block_pin_uncertainty eq ""} return
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $block_views [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/$::clock_port]
    }
  }
  dict for {check value} $block_pin_uncertainty {
    set_clock_uncertainty -$check $value $pins
  }

  # Freeze paths keep their margin for the ECO
  if {$freeze_path_margin ne ""} {
    set_max_delay [expr {$clock_period - $freeze_path_margin}] -from [{*}$freeze_start] -to [{*}$freeze_end]
  }
}

proc check_constraints {} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  if {!$clean} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# check_placement judges the rows. Macros are held here to the die, the
# manufacturing grid and each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set die   [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "Macro [$inst getName] is not placed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "Macro [$inst getName] lies outside the die"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "Macro [$inst getName] is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        puts "Macros [$inst getName] and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "Macros: [llength $macros] placed, none overlapping"
}
