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
set repair [expr {[llength $repair_args] && [worst_slack] < 0.0}]
set level_eco $::env(SCRIPTS_DIR)/${level}_eco.tcl
set edits [file exists $level_eco]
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
  if {$repair && [catch {repair_timing {*}$repair_args} message]} {
    puts "eco: repair stopped ($message), continued without buffering"
    repair_timing {*}$repair_args -skip_buffering -skip_gate_cloning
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %d nets rerouted" [dict size $touched]]
} else {
  puts "eco: no repair (no miss at any loaded corner, or none asked for)"
}

# The router clears what the new stacks and cells touch.
if {$repair || $edits || $stacks > 0} {
  set route_args [expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : {}}]
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$route_args
  check_antennas -report_file $reports/eco_antennas.rpt
  if {![$block designIsRouted 0]} {
    error "eco: the design has unrouted nets"
  }
}

write_db $stage_dir/eco.odb
