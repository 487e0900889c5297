# ============================================================================
# check_floorplan.tcl  -  placed design against floorplan and scan targets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set failures 0
proc fail {text} {
  global failures
  puts "check_floorplan: FAIL $text"
  incr failures
}
proc note {text} {
  puts "check_floorplan: $text"
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

set die [$block getDieArea]
set tech [ord::get_db_tech]

# ============================================================================
# Targets by level
# ============================================================================
# Each level has its starting utilization of the core less macros and halos,
# its highest signal and supply layers, its chains by clock, and its pin
# sides by port pattern, where the first match binds.
set targets [dict create \
  dtu_slice [dict create utilization 52 signal_layer M6 supply_layer M6 chains {clk 4} \
    sides {{* INPUT left} {* OUTPUT right}}] \
  dtu_setup [dict create utilization 54 signal_layer M6 supply_layer M6 chains {clk 4} \
    sides {{plane_retired* INPUT right} {* OUTPUT right} {* INPUT left}}] \
  dtu_top [dict create utilization 0 signal_layer M7 supply_layer M9 chains {clk 3 hclk 1} \
    sides {{rast_* * left} {prim_* * left} {clk * left} {rst_n * left} {cov_* * right} \
           {rsv_* * right} {ahb_* * top} {pm_flag * top} {hclk * top} {hresetn * top} \
           {scan_* * bottom} {test_mode * bottom}}]]
set target [dict get $targets $level]
set macro_halo [expr {round(2.0 * 1000)}]

# ============================================================================
# Utilization
# ============================================================================
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set low_x  [expr {max([$box xMin] - $macro_halo, [$core xMin])}]
    set low_y  [expr {max([$box yMin] - $macro_halo, [$core yMin])}]
    set high_x [expr {min([$box xMax] + $macro_halo, [$core xMax])}]
    set high_y [expr {min([$box yMax] + $macro_halo, [$core yMax])}]
    set blocked [expr {$blocked + [um [expr {$high_x - $low_x}]] * [um [expr {$high_y - $low_y}]]}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
note [format "utilization %.1f%% of %.0f um2 free (target %d%% at the floorplan)" \
  $utilization [expr {$core_area - $blocked}] [dict get $target utilization]]
# Repair adds cells after the outline is sized, so placement may reach 18
# points over the start. More than 2 points under it means an oversized core.
if {[dict get $target utilization] && ($utilization < [dict get $target utilization] - 2 \
    || $utilization > [dict get $target utilization] + 18)} {
  fail [format "utilization %.1f%% is outside %d%% -2/+18" $utilization [dict get $target utilization]]
}

# ============================================================================
# Pin sides and layers
# ============================================================================
set signal_layer [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach rule [dict get $target sides] {
    lassign $rule pattern direction side
    if {[string match $pattern $name] && ($direction eq "*" || $direction eq [$bterm getIoType])} {
      set expected $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $signal_layer} {
        fail "pin $name is on [$layer getName], above [dict get $target signal_layer]"
      }
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side left }
      if {[$box xMax] >= [$die xMax]} { set side right }
      if {[$box yMin] <= [$die yMin]} { set side bottom }
      if {[$box yMax] >= [$die yMax]} { set side top }
      if {$expected ne "" && $side ne $expected} {
        fail "pin $name is on the '$side' edge, not $expected"
      }
    }
  }
}

# ============================================================================
# Routing layers
# ============================================================================
set routing_top [$block getMaxRoutingLayer]
note "signal routing up to level $routing_top"
if {$routing_top != $signal_layer} {
  fail "signal routing reaches level $routing_top, not [dict get $target signal_layer]"
}

# At the top, M7 carries signals only over the partitions.
if {$level eq "dtu_top"} {
  set obstructed 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      set obstructed [expr {$obstructed + double([$box getDX]) * [$box getDY]}]
    }
  }
  set open_area [expr {double([$die dx]) * [$die dy]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {dtu_slice dtu_setup}} {
      set box [$inst getBBox]
      set open_area [expr {$open_area - double([$box getDX]) * [$box getDY]}]
    }
  }
  if {$obstructed < 0.99 * $open_area} {
    fail [format "M7 is obstructed over %.0f%% of the area outside the partitions" \
      [expr {100 * $obstructed / $open_area}]]
  }
}

# ============================================================================
# Supply layers
# ============================================================================
set supply_layer [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
note "supply wires reach routing level $highest"
if {$highest != $supply_layer} {
  fail "supply grid ends on level $highest, not on [dict get $target supply_layer]"
}

# ============================================================================
# Macros
# ============================================================================
proc edge_of {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inner
}

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

if {$level eq "dtu_slice"} {
  # Bank pins are on the west edge of the master: MY turns them east.
  set faces [dict create west MY east R0]
  foreach inst $macros {
    set edge [edge_of $inst]
    if {$edge eq "inner"} {
      fail "bank [$inst getName] is not flush with the west or east edge"
    } elseif {[$inst getOrient] ne [dict get $faces $edge]} {
      fail "bank [$inst getName] on the $edge edge is [$inst getOrient], not [dict get $faces $edge]"
    }
  }
}

if {$level eq "dtu_setup"} {
  foreach inst $macros {
    if {[edge_of $inst] ne "east" || [$inst getOrient] ne "R0"} {
      fail "memory [$inst getName] is not flush east in R0 with its pins facing west"
    }
  }
}

if {$level eq "dtu_top"} {
  # Slice order, channels and the sensor keep-out.
  set slices {}
  foreach index {0 1 2 3} {
    lappend slices [$block findInst u_slice$index]
  }
  set setup  [$block findInst u_setup]
  set sensor [$block findInst u_sensor]

  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$height / $width}]
  note [format "die %.1f x %.1f um, aspect %.2f" $width $height $aspect]
  if {$aspect < 2.0 || $aspect > 2.3} {
    fail [format "aspect ratio %.2f is outside 2.0 to 2.3" $aspect]
  }

  foreach lower [lrange $slices 0 2] upper [lrange $slices 1 3] {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    note [format "channel %s to %s: %.2f um" [$lower getName] [$upper getName] $gap]
    if {$gap < 0} {
      fail "[$upper getName] is not north of [$lower getName]"
    } elseif {$gap > 12.0 && $lower ne [lindex $slices 1]} {
      fail [format "channel between %s and %s is %.2f um, over 12" [$lower getName] [$upper getName] $gap]
    }
  }
  set column_gap [um [expr {[[[lindex $slices 0] getBBox] xMin] - [[$setup getBBox] xMax]}]]
  note [format "channel setup to slices: %.2f um" $column_gap]
  if {$column_gap > 12.0 || $column_gap < 0} {
    fail [format "channel between the setup and the slices is %.2f um" $column_gap]
  }

  # Sensor between u_slice1 and u_slice2, centred, with 4 um free of cells.
  set sensor_box [$sensor getBBox]
  set low  [[[lindex $slices 1] getBBox] yMax]
  set high [[[lindex $slices 2] getBBox] yMin]
  if {[$sensor_box yMin] < $low || [$sensor_box yMax] > $high} {
    fail "u_sensor is not in the channel between u_slice1 and u_slice2"
  }
  set offset [um [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2 \
    - ([[[lindex $slices 1] getBBox] xMin] + [[[lindex $slices 1] getBBox] xMax]) / 2}]]
  if {abs($offset) > 1.0} {
    fail [format "u_sensor is %.2f um off the slices' centre line" $offset]
  }
  set halo 4000
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$sensor_box xMin] - $halo && [$box xMin] < [$sensor_box xMax] + $halo \
        && [$box yMax] > [$sensor_box yMin] - $halo && [$box yMin] < [$sensor_box yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells lie within 4 um of u_sensor"
  }

  # M1 to M4 must be obstructed over the sensor body.
  set master [$sensor getMaster]
  set body [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach layer_name {M1 M2 M3 M4} {
    set covered 0.0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
      }
    }
    if {$covered < 0.85 * $body} {
      fail [format "u_sensor body is only %.0f%% obstructed on %s" [expr {100 * $covered / $body}] $layer_name]
    }
  }

  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================
source $::env(SCRIPTS_DIR)/scan_trace.tcl

# Driver of a net, through any buffers that repair put on the chain.
proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Input port that drives a net, through buffers.
proc chain_head {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each chain is walked back from its scan_out through QN and SI.
set chained [dict create]
set chain_count [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set inst [chain_driver [$bterm getNet]]
  if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set last $inst
  set clocks {}
  set length 0
  while {$inst ne ""} {
    dict set chained [$inst getName] 1
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni $clocks} {
      lappend clocks $source
    }
    incr length
    set net [[$inst findITerm SI] getNet]
    set inst [chain_driver $net]
    if {$inst ne "" && ![string match SDFH* [[$inst getMaster] getName]]} {
      fail "chain $bit passes through [$inst getName]"
      break
    }
  }
  if {[chain_head $net] ne "scan_in\[$bit\]"} {
    fail "chain $bit does not start at scan_in\[$bit\]"
  }
  if {[llength $clocks] != 1} {
    fail "chain $bit mixes clocks: $clocks"
  }
  if {[first_stage $last [lindex $clocks 0]]} {
    fail "chain $bit ends on the first stage [$last getName]"
  }
  dict incr chain_count [lindex $clocks 0]
  note "chain $bit: $length flops on [lindex $clocks 0]"
}

dict for {clock count} [dict get $target chains] {
  set found [expr {[dict exists $chain_count $clock] ? [dict get $chain_count $clock] : 0}]
  if {$found != $count} {
    fail "$found chains on $clock, expected $count"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are on no chain"
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "check_floorplan: FAIL ($failures findings)"
  exit 1
}
puts "check_floorplan: PASS"
