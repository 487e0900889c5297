# ============================================================================
# dtu_top_eco4.tcl  -  the fourth round's own buffer sizing
# ============================================================================
# Sourced by eco4.tcl once eco.tcl has opened its incremental global route,
# ahead of the top's own edits (dtu_top_eco.tcl) and the repair.
#
# A partition's timing view holds one scalar setup value a pin, written at
# an ideal input slew. Flat timing of the ninth pass, on the joined
# networks, read func setup at SS of -32.4 ps from scan_in[19] to the first
# register of a slice 3 chain and -24.2 ps from scan_in[16], where the top's
# sign-off read +30.9 and +41.8 ps at the slice pins. Each comes up the
# west column over about 450 um of BUFx3 to BUFx6f wire buffers and reaches
# the slice pin with 143 to 150 ps of slew, which makes the slice's first
# buffer about 45 ps slower than the view allows; the rest of the gap is
# flat timing's mean arrival over every register (588.8 ps at SS, against
# the top's 571.9 ps), from which the input budgets count. In flat timing
# with every buffer of the two chains swapped for BUFx12f, the two paths
# read +9.9 and +12.9 ps.
#
# ECO_PIN_SLACK (ps), ECO_PIN_SLEW (ps), ECO_PIN_CELL: for each input pin of
# a partition whose setup slack, at the loaded corners on the extracted
# parasitics, is under ECO_PIN_SLACK and whose slew is over ECO_PIN_SLEW,
# every top buffer on the worst setup path to that pin becomes
# ECO_PIN_CELL, except hold buffers (hold*, eco*_hold_*), which the hold
# repair placed there. On the third round's database, 70 ps and 100 ps
# select those two pins and no other (every other partition input with
# less than 90 ps of slack has less than 60 ps of slew).
if {[info exists ::env(ECO_PIN_SLACK)]} {
  set pin_master [[ord::get_db] findMaster $::env(ECO_PIN_CELL)]
  if {$pin_master eq "NULL"} {
    error "eco: no cell $::env(ECO_PIN_CELL)"
  }
  set slow_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL" || [[$term getNet] isSpecial]} {
        continue
      }
      set pin [sta::find_pin [$term getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack >= $::env(ECO_PIN_SLACK)} {
        continue
      }
      set slew 0.0
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
      if {$slew > $::env(ECO_PIN_SLEW)} {
        lappend slow_pins [list [$term getName] $slack $slew]
      }
    }
  }
  set sized 0
  foreach entry $slow_pins {
    lassign $entry name slack slew
    # The path's cells are read out before any other query, which would
    # free the path.
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $point_pin]]
      }
    }
    set swapped {}
    foreach cell $cells {
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst isBlock] || [string match */* $cell]
          || [string match hold* $cell] || [string match eco*_hold_* $cell]} {
        continue
      }
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] || [$master getName] eq [$pin_master getName]} {
        continue
      }
      lappend swapped "$cell [$master getName]"
      $inst swapMaster $pin_master
      incr sized
    }
    puts [format "eco: %s (setup %.1f ps, slew %.1f ps): %s become %s" $name $slack $slew \
      [join $swapped ", "] [$pin_master getName]]
  }
  puts "eco: [llength $slow_pins] slow partition inputs, $sized buffers sized up"
}

# ============================================================================
# Drivers of nets over the slew limit
# ============================================================================
# The second round's slew repair judges the nets of the buffers that it
# inserts on estimates. On the eleventh pass one of them, wire14878
# (BUFx2_ASAP7_75t_L), moved off a partition to its west edge, drove loads on
# both sides of it over 269 um of routed wire for a 75 um span, and
# its four eastern loads read 370 ps at SS on the extraction of the third
# round (0.32 ns is the limit); the round's setup sizing left them at 337 ps
# at sign-off. On that extraction, with the wire kept, the loads read 305 ps
# behind BUFx4, 290 ps behind BUFx6f, 277 ps behind BUFx12f and 271 ps
# behind BUFx24 (all SLVT): the wire, not the driver, sets the rest.
# ECO_SLEW_LIMIT (ps), ECO_SLEW_CELL: each signal net one of whose load pins
# reads more slew than ECO_SLEW_LIMIT, at the loaded corners on the
# extracted parasitics, has its driver swapped for ECO_SLEW_CELL where that
# driver is a weaker buffer. A net whose driver is not a buffer, or is one
# at least as strong, is listed and left as it is.
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set slew_master [[ord::get_db] findMaster $::env(ECO_SLEW_CELL)]
  if {$slew_master eq "NULL"} {
    error "eco: no cell $::env(ECO_SLEW_CELL)"
  }
  # The drive strength of a buffer: the number after "BUFx" in its name.
  proc buffer_strength {name} {
    if {[regexp {^BUFx(\d+)} $name - strength]} {
      return $strength
    }
    return 0
  }
  set slow_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set worst_term NULL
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
        if {[string is double -strict $value] && $value > $worst} {
          set worst $value
          set worst_term $term
        }
      }
    }
    if {$worst > $::env(ECO_SLEW_LIMIT)} {
      dict set slow_nets [$net getName] [list $driver $worst $worst_term]
    }
  }
  set sized 0
  set split 0
  dict for {name entry} $slow_nets {
    lassign $entry driver worst load
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]

    # A strong driver still leaves a long branch slow, since the branch's own
    # resistance sets the slew at its end. Its slowest load gets a buffer
    # halfway along the straight line from the driver, on a net of its own.
    if {![$inst isBlock] && [buffer_strength $master] >= [buffer_strength [$slew_master getName]]
        && [$load getInst] ne "NULL" && ![[[$load getInst] getMaster] isBlock]} {
      lassign [$driver getAvgXY] - driver_x driver_y
      lassign [$load getAvgXY] - load_x load_y
      set buffer_name eco_split_$split
      set buffer [odb::dbInst_create $block $slew_master $buffer_name]
      set branch [odb::dbNet_create $block ${buffer_name}_net]
      set net [$driver getNet]
      $load disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $load connect $branch
      set buffer_x [expr {($driver_x + $load_x) / 2}]
      set buffer_y [expr {($driver_y + $load_y) / 2}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      incr split
      puts [format "eco: %s (%.1f ps at %s): driver %s is %s, the load is buffered at (%.2f, %.2f) um by %s" \
        $name $worst [$load getName] [$inst getName] $master [expr {$buffer_x / 1000.0}] \
        [expr {$buffer_y / 1000.0}] $buffer_name]
      continue
    }
    if {[$inst isBlock] || [buffer_strength $master] == 0
        || [buffer_strength $master] >= [buffer_strength [$slew_master getName]]} {
      puts [format "eco: %s (%.1f ps) left as it is: its driver %s is %s" $name $worst [$inst getName] $master]
      continue
    }
    $inst swapMaster $slew_master
    incr sized
    puts [format "eco: %s (%.1f ps): driver %s %s becomes %s" $name $worst [$inst getName] $master \
      [$slew_master getName]]
  }
  puts "eco: [dict size $slow_nets] nets over $::env(ECO_SLEW_LIMIT) ps, $sized drivers sized up, $split loads buffered"
}

# ============================================================================
# Buffers on slow register paths
# ============================================================================
# The configuration apply enables some 400 registers from u_prim.port_open,
# through a chain of BUFx2 route buffers and two fanout trees, which the
# sizing repair leaves in place. After the first round's full reroute of
# the thirteenth pass those paths read -33.0 ps at SS.
# ECO_PATH_SLACK (ps), ECO_PATH_CELL: every top buffer on the worst setup
# path to each endpoint under ECO_PATH_SLACK, at the loaded corners on the
# extracted parasitics, becomes ECO_PATH_CELL where it is a weaker buffer,
# except hold buffers.
if {[info exists ::env(ECO_PATH_SLACK)]} {
  set path_master [[ord::get_db] findMaster $::env(ECO_PATH_CELL)]
  if {$path_master eq "NULL"} {
    error "eco: no cell $::env(ECO_PATH_CELL)"
  }
  set path_strength [regsub {^BUFx(\d+).*$} [$path_master getName] {\1}]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_PATH_SLACK)]
  # The paths' output pins are read out before any other query, which would
  # free the paths.
  set path_pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output"} {
        lappend path_pins [get_full_name $point_pin]
      }
    }
  }
  set path_cells [dict create]
  foreach name [lsort -unique $path_pins] {
    dict set path_cells [file dirname $name] 1
  }
  set sized 0
  foreach cell [dict keys $path_cells] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst isBlock] || [string match hold* $cell] || [string match eco*_hold_* $cell]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)} $master - strength] || $strength >= $path_strength} {
      continue
    }
    $inst swapMaster $path_master
    incr sized
    puts "eco: path buffer $cell $master becomes [$path_master getName]"
  }
  puts "eco: [llength $paths] endpoints under $::env(ECO_PATH_SLACK) ps, $sized path buffers sized up"
}
