# ============================================================================
# vt_mix.tcl
# SLVT share of the standard cells of a level
# ============================================================================

set database_file $::env(ODB)
if {![file readable $database_file]} {
  error "cannot read $database_file"
}
read_db $database_file
set block [ord::get_db_block]

# Cells as signoff counts placed_cells: standard cells with a signal pin,
# so taps, fill and decaps are left out, and so are macros and banks
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName] has the master [$master getName] of no known Vt"
  }
  dict incr counts $flavour
  incr cells
}
if {$cells == 0} {
  error "$database_file holds no standard cell"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s (%s): %d cells, RVT %d, LVT %d, SLVT %d" $database_file [$block getName] $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
if {$share > 25.0} {
  puts [format "vt_mix [$block getName]: FAIL, SLVT %.2f%% of cells (at most 25%%)" $share]
  exit 1
}
puts [format "vt_mix [$block getName]: PASS, SLVT %.2f%% of cells (at most 25%%)" $share]
