# ============================================================================
# grid_vias.tcl  -  rail via stacks under the M6 straps
# ============================================================================

# Stacks from the M2 rails to the M5 straps that lie within reach of a
# signal pin are removed before detailed routing, because their M3 and M4
# pads sit against the M4 edge pins where the router can neither reach the
# pin nor clear the fault. A rail keeps its stacks at the other straps.
# Supply pins are no signal pins: taking the M6 supply pins for such pins
# once removed every stack under an M6 strap, and left two rails in ten of
# each supply floating, so add_rail_stacks puts back any stack that is
# missing away from the signal pins, with the grid's own vias.

# Pin boxes of the level and of its hardened blocks, widened along the pin
proc pin_windows {block} {
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set rect [$iterm getBBox]
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  set along  600
  set across 100
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      lappend windows [list [expr {$x0 - $along}] [expr {$y0 - $across}] [expr {$x1 + $along}] [expr {$y1 + $across}]]
    } else {
      lappend windows [list [expr {$x0 - $across}] [expr {$y0 - $along}] [expr {$x1 + $across}] [expr {$y1 + $along}]]
    }
  }
  return $windows
}

proc in_window {windows x0 y0 x1 y1} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      return 1
    }
  }
  return 0
}

proc add_rail_stacks {block} {
  set windows [pin_windows $block]
  set added 0
  foreach net_name {VDD VSS} {
    set rails {}
    set straps {}
    set stacked [dict create]
    set template {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || ![string match {VIA[234][345]_*} [$via getName]]} {
            continue
          }
          lassign [$sbox getViaXY] x y
          set key [string range [$via getName] 0 4]
          dict set stacked "$key $x $y" 1
          if {![dict exists $template $key]} {
            dict set template $key $via
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
          lappend rails [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    if {[dict size $template] != 3} {
      error "grid_vias: $net_name has no complete M2 to M5 stack to copy"
    }

    foreach rail $rails {
      lassign $rail swire rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x [expr {($sx0 + $sx1) / 2}]
        if {$sx0 < $rx0 || $sx1 > $rx1 || $ry0 < $sy0 || $ry1 > $sy1} {
          continue
        }
        if {[dict exists $stacked "VIA23 $x $y"] || [in_window $windows $sx0 $ry0 $sx1 $ry1]} {
          continue
        }
        foreach key {VIA23 VIA34 VIA45} {
          odb::dbSBox_create $swire [dict get $template $key] $x $y STRIPE
        }
        incr added
      }
    }
  }
  return $added
}

proc remove_pin_stacks {block} {
  set windows [pin_windows $block]
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"
            || ![string match {VIA[234][345]_*} [[$sbox getBlockVia] getName]]} {
          continue
        }
        if {[in_window $windows [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  return $removed
}
