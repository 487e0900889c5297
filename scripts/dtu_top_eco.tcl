# ============================================================================
# dtu_top_eco.tcl  -  legalisation over macros, and port registers on the
#                     extracted tree
# ============================================================================
# Sourced by eco.tcl before the repair. The repair buffers long nets along
# their Steiner routes, some of which cross a partition: on the sixth pass
# five of its wire buffers lay on a partition, beyond the legaliser's reach
# (DPL-0036). Before each legalisation, a cell that overlaps a macro is moved
# to the nearest point 1 um outside that macro's outline, and the legaliser
# may move a cell up to 2,000 sites and 400 rows (the stock reach is 500
# and 100).
if {[info commands dtu_stock_detailed_placement] eq ""} {
  rename detailed_placement dtu_stock_detailed_placement
}
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]
          || [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
        continue
      }
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [$box xMin]
      set y [$box yMin]
      set options [list \
        [list [expr {[$macro xMin] - $width - 1000}] $y [expr {$x + $width - [$macro xMin] + 1000}]] \
        [list [expr {[$macro xMax] + 1000}] $y [expr {[$macro xMax] - $x + 1000}]] \
        [list $x [expr {[$macro yMin] - $height - 1000}] [expr {$y + $height - [$macro yMin] + 1000}]] \
        [list $x [expr {[$macro yMax] + 1000}] [expr {[$macro yMax] - $y + 1000}]]]
      lassign [lindex [lsort -integer -index 2 $options] 0] new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      puts [format "eco: %s moved off a macro to (%.2f, %.2f)" [$inst getName] \
        [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
      break
    }
  }
  dtu_stock_detailed_placement -max_displacement {2000 400} {*}$args
}

# ============================================================================
# Port registers on the extracted tree
# ============================================================================
# ECO_PORT_SKEW (ps): a port register of clk further than this from the mean
# arrival of the top's registers at SS, on the extracted parasitics, moves to
# the clock leaf of its own root within 25 um whose registers arrive nearest
# the mean, where that gains at least 8 ps; a leaf takes at most three. The
# tree stage places the same moves on placement estimates, and sign-off then
# read registers up to 52.7 ps from the mean on the fifth pass. On that
# pass's routed database, at 38 ps, each of the 20 registers over had such a
# leaf (u_ingress.lane_valid[0] from +55.1 to about -0.5 ps).
if {[info exists ::env(ECO_PORT_SKEW)]} {
  source $::env(SCRIPTS_DIR)/port_registers.tcl
  proc eco_branch_root {net} {
    for {set level 0} {$level < 6} {incr level} {
      if {[regexp {^clknet_.*_(clk_regs|merge_clk|resolve_clk)(_split_[0-9]+)?$} [$net getName] -> root]} {
        return $root
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match wire* [[$driver getInst] getName]]} {
        return ""
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
  }
  set limit $::env(ECO_PORT_SKEW)
  set arrival_sum 0.0
  set register_count 0
  set leaf_sum [dict create]
  set leaf_count [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getInst] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr register_count
    set net_name [[$db_pin getNet] getName]
    dict set leaf_sum $net_name [expr {[dict exists $leaf_sum $net_name] ? [dict get $leaf_sum $net_name] + $arrival : $arrival}]
    dict incr leaf_count $net_name
  }
  set mean [expr {$arrival_sum / $register_count}]
  set moved 0
  set taken [dict create]
  foreach name [port_register_pins] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival - $mean) <= $limit} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set root [eco_branch_root [$term getNet]]
    if {$root eq ""} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    set best ""
    set best_offset [expr {abs($arrival - $mean) - 8.0}]
    dict for {net_name sum} $leaf_sum {
      set net_arrival [expr {$sum / [dict get $leaf_count $net_name]}]
      set offset [expr {abs($net_arrival - $mean)}]
      if {$offset >= $best_offset || ([dict exists $taken $net_name] && [dict get $taken $net_name] >= 3)} {
        continue
      }
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]
          || [eco_branch_root $net] ne $root} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > 25000} {
        continue
      }
      set best $net
      set best_offset $offset
      set best_arrival $net_arrival
    }
    if {$best eq ""} {
      puts [format "eco: %s %+.1f ps from the mean, no nearer leaf" $name [expr {$arrival - $mean}]]
      continue
    }
    $term disconnect
    $term connect $best
    dict incr taken [$best getName]
    incr moved
    puts [format "eco: %s from %+.1f ps to about %+.1f ps of the mean, on %s" $name \
      [expr {$arrival - $mean}] [expr {$best_arrival - $mean}] [$best getName]]
  }
  puts "eco: $moved port registers moved to leaves nearer the mean"
}
