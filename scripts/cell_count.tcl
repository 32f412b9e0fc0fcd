# ============================================================================
# cell_count.tcl
# Placed cells of the bank and the top
# ============================================================================

set bank_file   $::env(BANK_ODB)
set top_file    $::env(TOP_ODB)
set expected    96000
set bank_copies 4

foreach file [list $bank_file $top_file] {
  if {![file readable $file]} {
    puts "cell_count: FAIL, cannot read $file"
    exit 1
  }
}

# Counted as signoff counts placed_cells: standard cells with a signal pin,
# without taps, fill, decaps, macros and banks
proc placed_cells {file} {
  set block [[[odb::read_db [odb::dbDatabase_create] $file] getChip] getBlock]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr cells
        break
      }
    }
  }
  return [list [$block getName] $cells]
}

lassign [placed_cells $bank_file] bank_name bank_cells
lassign [placed_cells $top_file]  top_name  top_cells
if {$bank_cells == 0 || $top_cells == 0} {
  puts "cell_count: FAIL, $bank_file or $top_file holds no standard cell"
  exit 1
}

set total [expr {$top_cells + $bank_copies * $bank_cells}]
puts [format "  %-8s %7d  %s" $bank_name $bank_cells $bank_file]
puts [format "  %-8s %7d  %s" $top_name $top_cells $top_file]
puts [format "  %-8s %7d  top and %d banks, against about %d" all $total $bank_copies $expected]
puts [format "cell_count: PASS, %d cells, %+.1f%% from about %d" $total \
  [expr {100.0 * ($total - $expected) / $expected}] $expected]
