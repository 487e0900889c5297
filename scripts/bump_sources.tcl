# ============================================================================
# bump_sources.tcl  -  bump feed points on the M9 mesh for sign-off
# ============================================================================

# Writes the [power] sources of the top to SOURCES_OUT. The bumps of a rail
# stand 50 um apart both ways, each on the M9 strap of its rail nearest that
# grid, and feeds the strap at three points
# over the 12 um under its pad, since one point alone overstates the drop.
# Points beyond a strap's ends are left out, since sign-off rejects them.
read_db $::env(DESIGN_IN)
set block [ord::get_db_block]
set bump_pitch 50.0
set output [open $::env(SOURCES_OUT) w]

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
  set last_x -Inf
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x low high
    if {$x < $last_x + $bump_pitch - 0.001} {
      continue
    }
    set last_x $x
    for {set y [expr {$low + $bump_pitch / 2}]} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y > $low + 1.0 && $point_y < $high - 1.0} {
          lappend points [format {  ["M9", %.3f, %.3f],} $x $point_y]
        }
      }
    }
  }
  puts $output "sources.$net_name = \["
  puts $output [join $points \n]
  puts $output "\]"
}
close $output
