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
  # An uncertainty on a pin stands in for the clock's at that pin, so the
  # pin gets the SDC's setup uncertainty and its hold uncertainty plus the
  # margin.
  set file [open $::env(SDC)]
  set sdc_text [read $file]
  close $file
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side +(\[0-9.\]+)" $sdc_text -> sdc_uncertainty($side)]} {
      error "eco: no $side uncertainty in $::env(SDC)"
    }
  }
  foreach name [dict keys $clock_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "eco: no pin $name"
    }
    set_clock_uncertainty -setup $sdc_uncertainty(setup) $pin
    set_clock_uncertainty -hold [expr {$sdc_uncertainty(hold) + $boundary_margin}] $pin
  }
  puts [format "eco: %d registers with hold paths from a partition under %.0f ps get that much hold margin" \
    [dict size $clock_pins] $boundary_margin]
}

# ============================================================================
# Leaf buffers of late port registers
# ============================================================================
# The ingress lane registers at the west edge hang on leaves that come about
# 54 ps after the mean arrival at SS (sixth and seventh passes, tree stage),
# and no earlier leaf lies within 25 um of them. ECO_PORT_LEAF_VT (ps): the
# leaf buffer of each port register of clk more than that after the mean of
# the top's registers, at SS on the extracted parasitics, is swapped in place
# for its SLVT twin, of the same outline and pins, and that of each one more
# than that before the mean for its RVT twin. On the seventh pass's tree
# (placement estimates) nine such leaves at 40 ps took the port skew at SS
# from 53.8 ps (26 registers over 45.5 ps) to 44.6 ps (none over).
if {[info exists ::env(ECO_PORT_LEAF_VT)]} {
  source $::env(SCRIPTS_DIR)/port_registers.tcl
  proc eco_port_offsets {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]
    set offsets [dict create]
    foreach name [port_register_pins] {
      set arrival [get_property [sta::find_pin $name] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set offsets $name [expr {$arrival - $mean}]
      }
    }
    return $offsets
  }
  proc eco_offset_range {offsets} {
    set values [dict values $offsets]
    return [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set offsets [eco_port_offsets]
  set leaves [dict create]
  dict for {name offset} $offsets {
    if {abs($offset) <= $::env(ECO_PORT_LEAF_VT)} {
      continue
    }
    set driver [[[sta::sta_to_db_pin [sta::find_pin $name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [[$driver getInst] getName] [list [$driver getInst] [expr {$offset > 0 ? "SL" : "R"}]]
    }
  }
  set swapped 0
  dict for {name entry} $leaves {
    lassign $entry inst flavour
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF.*_ASAP7_75t_L$} $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_75t_L$} $master _75t_$flavour]]
    if {$twin eq "NULL"} {
      error "eco: no twin of $master"
    }
    $inst swapMaster $twin
    incr swapped
    puts "eco: $name $master to [$twin getName]"
  }
  puts "eco: port registers of clk from [eco_offset_range $offsets] of the mean at SS before, $swapped leaf buffers swapped, [eco_offset_range [eco_port_offsets]] after"
}
