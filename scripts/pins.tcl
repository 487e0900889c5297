# ============================================================================
# pins.tcl  -  spread ports along an edge on free tracks
# ============================================================================

# Places the named ports in order along one die edge between low and high
# (um), on tracks of the layer that no supply wire of that layer covers.
proc place_edge_pins {edge layer names low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $tech_layer]
  set vertical_edge [expr {$edge in {left right}}]

  if {$vertical_edge} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  # Supply wires on this layer block the tracks they cover, with the
  # spacing that the layer's table asks for a wire of the supply's width, and
  # one pin width, as margin. With the layer's default spacing a pin next to
  # a 0.288 um M6 strap lay 0.059 um from it, where the table asks 0.072 um,
  # and the router at the level above flagged it.
  set pin_width [$tech_layer getWidth]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        set wide [expr {min([$box getDX], [$box getDY])}]
        set long [expr {max([$box getDX], [$box getDY])}]
        set margin [expr {[$tech_layer getSpacing $wide $long] + $pin_width}]
        if {$vertical_edge} {
          lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }

  set low_dbu  [expr {round($low * 1000)}]
  set high_dbu [expr {round($high * 1000)}]
  set free {}
  foreach track $tracks {
    if {$track < $low_dbu || $track > $high_dbu} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  if {[llength $free] < [llength $names]} {
    error "pins: [llength $names] ports but [llength $free] free $layer tracks on the $edge edge"
  }

  set step [expr {double([llength $free]) / [llength $names]}]
  set width [expr {[$tech_layer getWidth] / 1000.0}]
  set index 0
  foreach name $names {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set position [expr {$track / 1000.0}]
    switch $edge {
      left   { set location "[expr {[$die xMin] / 1000.0}] $position" }
      right  { set location "[expr {[$die xMax] / 1000.0}] $position" }
      bottom { set location "$position [expr {[$die yMin] / 1000.0}]" }
      top    { set location "$position [expr {[$die yMax] / 1000.0}]" }
    }
    if {$vertical_edge} {
      set size "0.400 $width"
    } else {
      set size "$width 0.400"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Port names of a direction that match any of the patterns, in bus order.
proc port_names {direction patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction ne "any" && [$bterm getIoType] ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
