# ============================================================================
# dtu_top_eco.tcl  -  the top's own ECO edits: slew at partition pins,
#                     legalisation over macros, the late west branch of the
#                     register tree, leaf flavours, hold at the partition
#                     outputs, hold buffer names
# ============================================================================
# Sourced by eco.tcl before the repair, in both rounds.

# ============================================================================
# Slew at partition pins
# ============================================================================
# A partition's timing view gives its input pins no slew limit, so neither
# the repair nor the top's sign-off sees the slew at them. Flat timing of the
# eighth pass, with the top's and the slice's networks joined at the slice
# pins, read 1,347 ps of slew at u_slice0's plane_data[67] on the broadcast
# net from u_broadcast, and the slice register behind it missed setup by
# 118.8 ps at SS, where the top's sign-off read the view's setup arc met.
# The design gets the cells' own limit (320 ps, the kit's
# default_max_transition), which then holds at the partition pins too, so
# that the slew repair below buffers those nets.
set_max_transition 320 [current_design]

# ============================================================================
# Legalisation over macros
# ============================================================================
# The repair buffers long nets along their Steiner routes, some of which
# cross a partition: on the sixth pass five of its wire buffers lay on a
# partition, beyond the legaliser's reach (DPL-0036). Before each
# legalisation, a cell that overlaps a macro is moved 1 um outside that
# macro's outline, and the legaliser may move a cell up to 2,000 sites and
# 400 rows (the stock reach is 500 and 100).
# A buffer goes to the macro's north or south side, any other cell to the
# nearest side. The top may cross a partition only on M7, which runs north
# and south, so a net across a partition from east to west goes round its
# north or south end: such a buffer goes to the end nearer to it, where the
# route turns, and splits the detour; one on a net from north to south goes
# to the end on its input's driver's side and drives the crossing on M7.
# Moved to the nearest side, a BUFx2 of the seventh pass's last round was
# left driving 96 ps of wire with 215 ps of slew on the worst setup path;
# moved to the side of its driver, a BUFx2 of the eighth pass's first try
# (wire14238, west of the setup partition) drove the whole detour round it,
# with 372 ps of slew at its load and -57.4 ps of setup. Once legalised,
# each moved buffer is sized up in its own flavour until the slew at its
# loads, on placement estimates, is within eco_moved_slew of the Liberty
# limit, and the cells are legalised again.
set eco_moved_slew 0.8
# A buffer whose driver and loads all lie within eco_edge_band (dbu) of a
# macro's west or east edge serves that edge's pins, and goes out of the
# macro at that edge, at its own height. Moved to a partition end, the
# buffers that the slew repair put on the broadcast nets to the slices'
# west edge piled up at four corners (148 at one, 555 moved in all, first
# round of the ninth pass), and their route stalled at over 300 faults.
set eco_edge_band 10000
if {[info commands dtu_stock_detailed_placement] eq ""} {
  rename detailed_placement dtu_stock_detailed_placement
}
# The input driver's location and the centre of the loads of a buffer, or
# an empty list for another cell.
proc eco_buffer_ends {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [[$output getNet] getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    lassign [$term getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list $driver_x $driver_y [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved_buffers {}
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
      set west  [list [expr {[$macro xMin] - $width - 1000}] $y]
      set east  [list [expr {[$macro xMax] + 1000}] $y]
      set south [list $x [expr {[$macro yMin] - $height - 1000}]]
      set north [list $x [expr {[$macro yMax] + 1000}]]
      set ends [eco_buffer_ends $inst]
      if {[llength $ends]} {
        lassign $ends driver_x driver_y load_x load_y
        set middle_y [expr {([$macro yMin] + [$macro yMax]) / 2.0}]
        set along_west [expr {abs($driver_x - [$macro xMin]) <= $::eco_edge_band
          && abs($load_x - [$macro xMin]) <= $::eco_edge_band}]
        set along_east [expr {abs($driver_x - [$macro xMax]) <= $::eco_edge_band
          && abs($load_x - [$macro xMax]) <= $::eco_edge_band}]
        if {$along_west || $along_east} {
          set side [expr {$along_west ? "west edge, along" : "east edge, along"}]
          set best [expr {$along_west ? $west : $east}]
          lappend moved_buffers [$inst getName]
        } elseif {abs($load_x - $driver_x) >= abs($load_y - $driver_y)} {
          set to_north [expr {$y + $height / 2.0 >= $middle_y}]
          set side [expr {$to_north ? "north end, across" : "south end, across"}]
          set best [expr {$to_north ? $north : $south}]
          lappend moved_buffers [$inst getName]
        } else {
          set to_north [expr {$driver_y >= $middle_y}]
          set side [expr {$to_north ? "north side, along" : "south side, along"}]
          set best [expr {$to_north ? $north : $south}]
          lappend moved_buffers [$inst getName]
        }
      } else {
        set side nearest
        set best ""
        set best_distance Inf
        foreach option [list $west $east $south $north] {
          lassign $option option_x option_y
          set distance [expr {abs($option_x - $x) + abs($option_y - $y)}]
          if {$distance < $best_distance} {
            set best $option
            set best_distance $distance
          }
        }
      }
      lassign $best new_x new_y
      $inst setLocation $new_x $new_y
      puts [format "eco: %s moved off a macro to (%.2f, %.2f), %s" [$inst getName] \
        [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] $side]
      break
    }
  }
  dtu_stock_detailed_placement -max_displacement {2000 400} {*}$args
  if {[llength $moved_buffers]} {
    eco_size_moved $moved_buffers
    dtu_stock_detailed_placement -max_displacement {2000 400} {*}$args
  }
}

# Worst slew at a net's loads (ps).
proc eco_load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$term getName]]
    if {$pin eq "NULL"} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

# The kit's cells limit slew to 320 ps (their Liberty's max_transition, and
# sign-off's 0.32 ns).
proc eco_size_moved {names} {
  set block [ord::get_db_block]
  set sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  set target [expr {$::eco_moved_slew * 320.0}]
  estimate_parasitics -placement
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set from [[$inst getMaster] getName]
    set before [eco_load_slew $net]
    set slew $before
    foreach candidate [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      if {$slew <= $target} {
        break
      }
      set master BUF${candidate}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        continue
      }
      replace_cell $name $master
      set slew [eco_load_slew $net]
    }
    puts [format "eco: moved buffer %s %s to %s, slew at its loads %.0f to %.0f ps (target %.0f)" \
      $name $from [[$inst getMaster] getName] $before $slew $target]
  }
}

# ============================================================================
# Hold buffer names
# ============================================================================
# eco.tcl names its hold buffers eco_hold_N from 0 in each round, and the
# seventh pass's last round stopped when dbInst_create returned NULL on a
# name of the first round. Before a later round adds its own, the top's
# earlier hold buffers and their nets are renamed ecoK_hold_N, K the first
# free round number.
if {[info procs dtu_stock_hold_buffers] eq ""} {
  rename hold_buffers dtu_stock_hold_buffers
}
proc hold_buffers {cell margin} {
  set block [ord::get_db_block]
  set round 1
  while {[$block findInst eco${round}_hold_0] ne "NULL"} {
    incr round
  }
  set renamed 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_hold_([0-9]+)$} [$inst getName] -> number]} {
      $inst rename eco${round}_hold_$number
      set net [$block findNet eco_hold_net_$number]
      if {$net ne "NULL"} {
        $net rename eco${round}_hold_net_$number
      }
      incr renamed
    }
  }
  if {$renamed} {
    puts "eco: $renamed hold buffers of an earlier round renamed eco${round}_hold_N"
  }
  dtu_stock_hold_buffers $cell $margin
}

# ============================================================================
# Port register offsets
# ============================================================================
# Each port register's clock arrival less the mean of the top's registers,
# at SS on this session's parasitics, as sign-off counts port skew.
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

# ============================================================================
# Late west branch of the register tree
# ============================================================================
# The register tree's upper levels stand east of the setup partition, near
# (93, 280) um, and the ingress lane and primitive registers at the west edge
# hang on one of its level-3 branches, whose nets cross west past the
# partition. They cannot cross it below M7, and the routed nets detour round
# it: on the seventh pass clknet_4_13_0_clk_regs ran 145 um for 76 um between
# its pins, clknet_5_24 and clknet_5_25 131 and 135 um, and all 106 port
# registers below clkbuf_3_6_0_clk_regs read +48.5 to +72.6 ps of the mean at
# SS on the routed extraction, against +1.6 to +60.9 ps on the tree stage's
# placement estimates, which do not see the detour. ECO_LATE_BRANCH (ps): a
# clock buffer all of whose port registers come more than that after the
# mean, on the extracted parasitics and after the leaf swaps above, and
# whose parent's do not, is hung on
# its parent's input net, one level nearer the root, where that leaves its
# earliest port register no more than that before the mean. Its registers
# then gain the parent's stage (about 30 ps). The registers of that branch
# with the least setup slack take data with hold buffers that its late clock
# called for; the repair that follows sizes them.
if {[info exists ::env(ECO_LATE_BRANCH)]} {
  set limit $::env(ECO_LATE_BRANCH)
  set offsets [eco_port_offsets]
  set low [dict create]
  set parent_of [dict create]
  dict for {name offset} $offsets {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set buffer_name [$buffer getName]
      if {![dict exists $low $buffer_name] || [dict get $low $buffer_name] > $offset} {
        dict set low $buffer_name $offset
      }
      set net [[$buffer findITerm A] getNet]
      set parent [$net getFirstOutput]
      if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        dict set parent_of $buffer_name [[$parent getInst] getName]
      }
    }
  }
  set raised 0
  dict for {buffer_name offset} $low {
    if {$offset <= $limit || ![dict exists $parent_of $buffer_name]} {
      continue
    }
    set parent_name [dict get $parent_of $buffer_name]
    if {[dict exists $low $parent_name] && [dict get $low $parent_name] > $limit} {
      continue
    }
    set stage [expr {[get_property [sta::find_pin $parent_name/Y] arrival_max_rise] \
      - [get_property [sta::find_pin $parent_name/A] arrival_max_rise]}]
    if {$offset - $stage < -$limit} {
      puts [format "eco: %s not raised, its earliest port register would come %.1f ps before the mean" \
        $buffer_name [expr {$stage - $offset}]]
      continue
    }
    set parent [$block findInst $parent_name]
    set input [[$block findInst $buffer_name] findITerm A]
    set new_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    incr raised
    puts [format "eco: %s (port registers from %+.1f ps of the mean) moved from the output of %s to its input net %s, about %.1f ps earlier" \
      $buffer_name $offset $parent_name [$new_net getName] $stage]
  }
  puts "eco: $raised late branches of the register tree raised one level"
}

# ============================================================================
# Shortest arcs of the partition outputs
# ============================================================================
# ECO_BOUNDARY_ARCS lists files of scripts/boundary_arcs.tcl, one a partition
# and corner (LEVEL_CORNER.tsv). For each partition instance and each loaded
# corner, the earliest arrival at each output replaces the view's arc from
# the clock pin in the hold timing of this session (set_assigned_delay
# -min), so that the hold repair sees the partition's shortest paths. The
# view's arc stays for setup, and sign-off times the views as written.
if {[info exists ::env(ECO_BOUNDARY_ARCS)]} {
  set assigned 0
  foreach file $::env(ECO_BOUNDARY_ARCS) {
    if {![regexp {^(dtu_[a-z]+)_(SS|TT|FF)\.tsv$} [file tail $file] -> arc_master arc_corner]} {
      error "eco: no level and corner in the name of $file"
    }
    if {$arc_corner ni $corners} {
      continue
    }
    set corner_flag [expr {[llength $corners] > 1 ? [list -corner $arc_corner] : {}}]
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $arc_master} {
        continue
      }
      set inst_name [$inst getName]
      foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} {
          continue
        }
        if {[llength $line] != 3} {
          error "eco: unparsed line in $file: $line"
        }
        lassign $line port rise fall
        set to [get_pins $inst_name/$port]
        set from [get_pins $inst_name/clk]
        set_assigned_delay -cell -min -rise {*}$corner_flag -from $from -to $to $rise
        set_assigned_delay -cell -min -fall {*}$corner_flag -from $from -to $to $fall
        incr assigned
      }
    }
  }
  puts "eco: $assigned partition output arcs take their shortest path for hold"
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

