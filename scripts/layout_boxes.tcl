# ============================================================================
# layout_boxes.tcl
# Instance outlines of a database for the layout picture
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ----------------------------------------------------------------------------
# Bank cell groups
# ----------------------------------------------------------------------------

# Synthesis flattens the bank. Registers and gates keep their hierarchy in
# their names, or the name of the bank net that they drive, while most
# logic cells are numbered. A numbered cell joins the group of the nearest
# named register or gate in its fan-out.
set group_patterns {
  nxu_bank {
    gather  {u_gather.* gth_bits*}
    scatter {u_scatter.* scatter_data* scatter_mask*}
    cluster {u_cluster.* clu_*}
    config  {u_cfg.* cfg_*}
  }
}
set patterns [expr {[dict exists $group_patterns [$block getName]] ? [dict get $group_patterns [$block getName]] : {}}]

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}]
}

proc clock_cell {inst} {
  return [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]
}

set group [dict create]
set frontier {}
foreach inst [$block getInsts] {
  dict for {name globs} $patterns {
    foreach glob $globs {
      if {[string match $glob [$inst getName]]} {
        dict set group $inst $name
        lappend frontier $inst
        break
      }
    }
    if {[dict exists $group $inst]} break
  }
}

# Breadth first through the fan-in of data pins
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set name [dict get $group $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $group $source] || [sequential [$source getMaster]] || [clock_cell $source]} continue
        dict set group $source $name
        lappend next $source
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set outline "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "nxu_bank" ? "bank" : "macro"}]
    puts $out "$kind $outline [$inst getOrient] [$inst getName]"
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match "ICG*" [$master getName]]} {
    set kind gate
  } elseif {[dict exists $group $inst]} {
    set kind [dict get $group $inst]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind $outline"
}
close $out
