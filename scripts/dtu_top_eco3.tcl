# ============================================================================
# dtu_top_eco3.tcl  -  the third round's own edits: buffers halfway along
#                      detours, and a clock buffer at a sink on a trunk
# ============================================================================
# Sourced by eco3.tcl once eco.tcl has opened its incremental global route,
# ahead of the top's own edits (dtu_top_eco.tcl) and the repair.

# ============================================================================
# Buffers halfway along detours
# ============================================================================
# The second round of the ninth pass left two nets over the slew limit at
# sign-off, each from a BUFx24 to one load on the far side of slice 3:
# wire14857, at the slice's south end, to the output buffer of
# ahb_hrdata[28] on the north edge (340 ps at the load), and wire14859, on
# the north edge, to wire8007 at the south end (333 ps). Their routes go
# round the slice on M2 and M3 through the channel west of it, about 175
# and 230 um, where the repair's estimates took the straight line across.
# ECO_DETOUR_SLEW (ps): each routed signal net with one driver and one load
# whose slew there is over that, on the extracted parasitics, gets a buffer
# (ECO_DETOUR_CELL) at the point of its routed wire that lies furthest from
# both ends, which halves the detour.
if {[info exists ::env(ECO_DETOUR_SLEW)]} {
  set detour_master [[ord::get_db] findMaster $::env(ECO_DETOUR_CELL)]
  set detours {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set load [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}] 0]
    set pin [sta::find_pin [$load getName]]
    if {$load eq "" || $pin eq "NULL"} {
      continue
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $::env(ECO_DETOUR_SLEW)} {
      lappend detours [list $net $driver $load $slew]
    }
  }
  set added 0
  foreach detour $detours {
    lassign $detour net driver load slew
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$load getAvgXY] - load_x load_y
    set best_x $driver_x
    set best_y $driver_y
    set best 0
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    # The wire's points are its corners; each straight piece between two of
    # them is walked in steps of 1 um.
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT} {
        set last {}
        continue
      }
      lassign [$decoder getPoint] x y
      if {![llength $last]} {
        set last [list $x $y]
      }
      lassign $last last_x last_y
      set steps [expr {max(1, (abs($x - $last_x) + abs($y - $last_y)) / 1000)}]
      for {set step 0} {$step <= $steps} {incr step} {
        set point_x [expr {$last_x + ($x - $last_x) * $step / $steps}]
        set point_y [expr {$last_y + ($y - $last_y) * $step / $steps}]
        set reach [expr {min(abs($point_x - $driver_x) + abs($point_y - $driver_y),
                             abs($point_x - $load_x) + abs($point_y - $load_y))}]
        if {$reach > $best} {
          set best $reach
          set best_x $point_x
          set best_y $point_y
        }
      }
      set last [list $x $y]
    }
    set name eco_detour_$added
    set buffer [odb::dbInst_create $block $detour_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $load connect $new_net
    # The route hugs a partition's edge: a buffer that would overlap the
    # partition steps out of it by the shortest way.
    set width [$detour_master getWidth]
    set height [$detour_master getHeight]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set macro [$inst getBBox]
      if {$best_x + $width <= [$macro xMin] || $best_x >= [$macro xMax]
          || $best_y + $height <= [$macro yMin] || $best_y >= [$macro yMax]} {
        continue
      }
      set options [list \
        [list [expr {[$macro xMin] - $width - 500}] $best_y] [list [expr {[$macro xMax] + 500}] $best_y] \
        [list $best_x [expr {[$macro yMin] - $height - 500}]] [list $best_x [expr {[$macro yMax] + 500}]]]
      set nearest Inf
      foreach option $options {
        lassign $option option_x option_y
        set distance [expr {abs($option_x - $best_x) + abs($option_y - $best_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set step_to $option
        }
      }
      lassign $step_to best_x best_y
    }
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    incr added
    puts [format "eco: %s (%.0f ps at %s) buffered at (%.2f, %.2f) um by %s" [$net getName] $slew \
      [$load getName] [expr {$best_x / 1000.0}] [expr {$best_y / 1000.0}] $name]
  }
  puts "eco: $added detours buffered halfway"
}

# ============================================================================
# Clock sinks on a trunk
# ============================================================================
# The sign-off of the second round read 74.4 ps of clock slew at TT (limit
# 60 ps) at u_control.u_ahb.region_origin[1][2], the one register that the
# tree hung on a level-3 net of the hclk tree (clkbuf_3_1_0_hclk, 79.3 ps at
# SS on the flow's extraction; the next clock pin read 59.3 ps).
# ECO_CLOCK_SLEW (ps): each clock pin with more slew than that, on the
# extracted parasitics, gets a buffer of its driver's cell beside it.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set sinks {}
  foreach inst [$block getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$term getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      lappend sinks [list $term $slew]
    }
  }
  set added 0
  foreach sink $sinks {
    lassign $sink term slew
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name eco_clock_$added
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $term connect $new_net
    $buffer setLocation {*}[[$term getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr added
    puts [format "eco: %s (%.1f ps on %s) gets its own clock buffer %s" [$term getName] $slew [$net getName] $name]
  }
  puts "eco: $added clock pins buffered"
}
