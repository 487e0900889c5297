# ============================================================================
# dtu_top_anchors.tcl  -  port registers held beside their pins in placement
# ============================================================================
# Sourced by floorplan.tcl once the pins are placed and the flops swapped. Registers whose port
# path has less than half the cycle are placed beside their pins and kept
# FIRM, so that the global placer draws their logic to the pins and not to
# their other fanin across the die. The flops are never resized (SDF* is
# barred from repair). On the fourth pass the placer put them far from
# their pins:
#   u_prim.port_open and u_prim.ready_q (fed by prim_data[108] and
#   prim_valid) at x = 91 um, 91 um from their pins: setup -25.7 ps at SS,
#   and u_prim.ready_q to prim_ready -37.2 ps in flat timing;
#   u_resolve.u_egress.read_pointer (fed by rsv_ready) 50 um from its pin:
#   -5.7 ps;
#   stat_bin_resolved (fed by rsv_ready) at the west end of the sensor
#   channel, on a leaf 59 ps after the mean port register arrival.
# u_prim.pending was anchored on the fifth pass too, and its loads lie east
# of the setup partition: the path out and back over two wire buffers (205
# and 157 ps of slew) set the worst setup slack, -133.0 ps at SS. It is
# free again.

# Each entry: register, port, distance from the die edge (um), offset along
# the edge (um).
set anchors {
  {u_prim.port_open$_SDFF_PN0_                  prim_valid 6.0  0.0}
  {u_prim.ready_q$_SDFF_PN0_                    prim_valid 6.0  1.08}
  {u_resolve.u_egress.read_pointer$_SDFF_PN0_   rsv_ready  6.0  0.0}
  {stat_bin_resolved$_SDFF_PN0_                 rsv_ready  8.0  1.08}
}

# The row under the point, and the first free sites in it at or after x.
proc anchor_site {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set site [$row getSpacing]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    set taken {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other getPlacementStatus] ne "NONE" && [$other getPlacementStatus] ne "UNPLACED"
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
          && ![[$other getMaster] isBlock]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    while {$x + $width <= [$box xMax]} {
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} {
        return [list $x [$box yMin] [$row getOrient]]
      }
    }
  }
  error "anchors: no free site for [$inst getName] near ($x, $y)"
}

set die [$block getDieArea]
foreach anchor $anchors {
  lassign $anchor inst_name port_name inset offset
  set inst [$block findInst $inst_name]
  set bterm [$block findBTerm $port_name]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    error "anchors: $inst_name or $port_name not found"
  }
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {$pin_y + round($offset * 1000)}]
  if {[$pin xMin] <= [$die xMin]} {
    set x [expr {[$die xMin] + round($inset * 1000)}]
  } elseif {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$die xMax] - round($inset * 1000) - [[$inst getMaster] getWidth]}]
  } else {
    error "anchors: $port_name is not on the west or east edge"
  }
  lassign [anchor_site $inst $x $y] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "anchors: %s at (%.3f, %.3f) beside %s" $inst_name [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] $port_name]
}
