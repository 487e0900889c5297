# ============================================================================
# eco.tcl  -  timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set reports $stage_dir/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The routed database's parasitics come from the extraction stage (SPEF).
set report_stage eco_in
source $::env(SCRIPTS_DIR)/route_report.tcl

proc worst_slack {} {
  set worst Inf
  foreach name $::corners {
    set scene [sta::find_scene $name]
    foreach side {max min} {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
  }
  return $worst
}

# Buffers in front of the pins whose hold slack is below the margin (ps),
# where their setup slack is at least ten times the margin.
proc hold_buffers {cell margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin]
    # The path ends are read out before any other query, which would free
    # them.
    set names [lsort -unique [lmap end $ends {get_full_name [$end pin]}]]
    set pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 10 * $margin} {
        continue
      }
      lappend pins $name
    }
    if {![llength $pins]} {
      break
    }
    # insert_buffer stopped with a segmentation fault here, so the buffer
    # is made in the database, on the endpoint cell's location.
    foreach name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set buffer [odb::dbInst_create $block $master eco_hold_$added]
      set net [odb::dbNet_create $block eco_hold_net_$added]
      set driver_net [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "eco: hold round $round, [llength $pins] endpoints buffered"
  }
  puts "eco: $added hold buffers in front of endpoints"
}

# The ECO's detailed route can stop with DRT-1231 (a pin without an access
# point) on a net that the repair did not touch. The wires of the nets named
# are destroyed and the route runs again, up to six times.
proc eco_route {route_args} {
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || ![llength $names]} {
      error $message
    }
    foreach {- name} $names {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: route attempt $attempt stopped at $name; [$net getName] loses its wire"
    }
  }
  error "eco: detailed route stopped with DRT-1231 six times"
}

# Rail stacks
source $::env(SCRIPTS_DIR)/grid_vias.tcl
set stacks [add_rail_stacks $block]
puts "eco: $stacks rail via stacks added"

# Repair
# Only cells that the repair adds or changes move in legalisation, and only
# nets whose pins changed or moved lose their wires, so the router keeps the
# rest of the routed block.
set repair_args [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) \
  : "-setup -hold -setup_margin 2 -hold_margin 4 -repair_tns 100 -max_passes 10000"}]
# ECO_TRIGGER (ps) repairs a level whose worst slack is under it, so that a
# partition can keep the margin that flat timing takes off its hold.
set trigger [expr {[info exists ::env(ECO_TRIGGER)] ? $::env(ECO_TRIGGER) : 0.0}]
set repair [expr {[llength $repair_args] && [worst_slack] < $trigger}]
set level_eco $::env(SCRIPTS_DIR)/${level}_eco.tcl
# ECO_LEVEL_EDITS=0 leaves the level's own edits out, for a second round on
# a database that has them already.
set edits [expr {[file exists $level_eco]
  && !([info exists ::env(ECO_LEVEL_EDITS)] && !$::env(ECO_LEVEL_EDITS))}]
if {$repair || $edits} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {$edits} {
    source $level_eco
  }
  # Buffering can stop on a net whose global route reaches only some of its
  # pins (RSZ-0074); the repair then goes on by sizing alone.
  # ECO_DESIGN repairs slew and capacitance first, on the extracted
  # parasitics of the nets that it does not touch.
  if {[info exists ::env(ECO_DESIGN)] && [llength $::env(ECO_DESIGN)]} {
    repair_design {*}$::env(ECO_DESIGN)
  }
  if {$repair && [catch {repair_timing {*}$repair_args} message]} {
    puts "eco: repair stopped ($message), continued without buffering"
    repair_timing {*}$repair_args -skip_buffering -skip_gate_cloning
  }
  # Hold misses that the repair leaves (RSZ-0064) get a buffer of
  # ECO_HOLD_CELL in front of the endpoint pin, where that pin's setup slack
  # allows, for up to six rounds.
  if {$repair && [info exists ::env(ECO_HOLD_CELL)]} {
    hold_buffers $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_MARGIN)
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap term [$net getITerms] {$term getName}]]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
      dict set touched $name $net
    }
  }
  # ECO_FULL_REROUTE takes every signal net's wire off, so that the router
  # starts again from the global routes. An ECO's route over the kept wires
  # stopped with DRT-1231 on pins that the repair did not touch, in both
  # partitions.
  # ECO_KEEP_CLOCK keeps the wires of the clock nets that the repair did not
  # touch: the top's port registers were placed on the extracted tree of the
  # routed database, and after a full reroute they read up to 63 ps from the
  # mean where the ECO's extraction had read 1 ps (sixth pass).
  if {[info exists ::env(ECO_FULL_REROUTE)] && $::env(ECO_FULL_REROUTE)} {
    set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK)] && $::env(ECO_KEEP_CLOCK)}]
    set kept 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      if {$keep_clock && [$net getSigType] eq "CLOCK"} {
        incr kept
        continue
      }
      dict set touched [$net getName] $net
    }
    puts "eco: $kept clock nets keep their wires"
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $touched]
  puts [format "eco: %d nets rerouted" $rerouted]
} else {
  set rerouted 0
  puts "eco: no repair (no miss at any loaded corner, or none asked for)"
}

# The router clears what the new stacks and cells touch. A cell that only
# changed its threshold flavour in place still has its nets rerouted: kept
# wires left two of them open at sign-off.
if {$rerouted > 0 || $stacks > 0} {
  set route_args [expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : {}}]
  eco_route [concat -output_drc $reports/eco_drc.rpt -verbose 1 $route_args]
  check_antennas -report_file $reports/eco_antennas.rpt
  if {![$block designIsRouted 0]} {
    error "eco: the design has unrouted nets"
  }
}

write_db $stage_dir/eco.odb
