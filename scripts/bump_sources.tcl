# ============================================================================
# bump_sources.tcl  -  bump feed points on the M9 mesh for sign-off
# ============================================================================

# Prints the [power] sources of the top: one point for each bump, on every
# second M9 strap of each rail, every 50 um along it.
read_db $::env(DESIGN_IN)
set block [ord::get_db_block]
set bump_pitch 50.0

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
          [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }
  set points {}
  foreach strap [lsort -real -index 0 $straps] index [lsearch -all [lsort -real -index 0 $straps] *] {
    if {$index % 2} {
      continue
    }
    lassign $strap x low high
    for {set y [expr {$low + $bump_pitch / 2}]} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
