# ============================================================================
# write_netlist.tcl
# Verilog netlist of a database, without physical cells
# ============================================================================

set database_file $::env(ODB)
set netlist_file  $::env(NETLIST)
if {![file readable $database_file]} {
  error "cannot read $database_file"
}
read_db $database_file

# Taps, fill and decaps have no signal pin and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical $netlist_file
