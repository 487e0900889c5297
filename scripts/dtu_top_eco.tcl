# ============================================================================
# dtu_top_eco.tcl  -  legalisation over macros, and hold margin at the
#                     partition outputs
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
# Hold margin at the partition outputs
# ============================================================================
# A partition's timing view holds one clock-to-output arc a pin, written from
# its longest path: on the fifth pass the top's sign-off read 194.6 ps from
# the slice clock pin to rsv_data[94] at FF where flat timing took 149.3 ps,
# and flat timing of the sixth pass read -15.5 ps of hold at FF from a slice
# 1 output to the merge branch where the top read none. ECO_BOUNDARY_HOLD
# (ps) is added as hold uncertainty at the clock pin of each top register
# with a hold path from a partition's clock pin, at a loaded corner, of less
# slack than that, so that the repair leaves room for the shorter paths
# inside the partition. Only this session's timing changes; the SDC does
# not.
if {[info exists ::env(ECO_BOUNDARY_HOLD)]} {
  set boundary_margin $::env(ECO_BOUNDARY_HOLD)
  set partition_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {dtu_slice dtu_setup}} {
      lappend partition_clocks [sta::find_pin [$inst getName]/clk]
    }
  }
  set ends [find_timing_paths -from $partition_clocks -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $boundary_margin]
  # The end instances are read out before any timing query, which would
  # free the paths.
  set clock_pins [dict create]
  foreach end $ends {
    set end_inst [[sta::sta_to_db_pin [$end pin]] getInst]
    if {![$end_inst isBlock] && [$end_inst findITerm CLK] ne "NULL"} {
      dict set clock_pins [$end_inst getName]/CLK 1
    }
  }
  foreach name [dict keys $clock_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "eco: no pin $name"
    }
    set_clock_uncertainty -hold $boundary_margin $pin
  }
  puts [format "eco: %d registers with hold paths from a partition under %.0f ps get that much hold margin" \
    [dict size $clock_pins] $boundary_margin]
}
