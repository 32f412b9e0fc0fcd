# ============================================================================
# layout_boxes.tcl
# Instance outlines of a database for the layout picture
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "nxu_bank" ? "bank" : "macro"}]
  } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  } elseif {[string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]} {
    set kind flop
  } elseif {[string match "ICG*" [$master getName]]} {
    set kind gate
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
