# ============================================================================
# handoff_clocks.tcl  -  clocks behind the root gates under one SDC
# ============================================================================

sta::set_thread_count $::env(CHECK_THREADS)
suppress_msg 1212
source $::env(CHECK_SCRIPTS)/check_common.tcl

# ============================================================================
# Design
# ============================================================================
read_cell_libraries $::env(CHECK_CORNER)
foreach view $::env(CHECK_MACRO_LIBS) {
  read_liberty $view
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# ============================================================================
# Pins behind the root gates
# ============================================================================
# Each gate's output is followed through buffers and inverters to the pins
# that it clocks, before the SDC's constants can stop the search.
proc clock_sinks {driver} {
  set sinks {}
  set drivers [list $driver]
  while {[llength $drivers]} {
    set drivers [lassign $drivers pin]

    # The tree's dummy loads (clkload*) leave their outputs unconnected.
    set net [get_nets -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

set sinks [dict create]
foreach gate [root_gates] {
  dict set sinks [get_full_name $gate] [clock_sinks [get_pins -of_objects $gate -filter "direction == output"]]
}

# ============================================================================
# Constraints
# ============================================================================
read_sdc $::env(CHECK_SDC)

# A pin's arrival is read only after a search, without which the timer
# crashes.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Every flop takes the rising edge (Integration notes, section 4). A gate
# whose SE is held at 1 passes only the falling edge, and the pins behind it
# still list clk among their clocks, so a pin counts as clocked only with a
# rising arrival, early and late.
proc rising_arrival {pin} {
  foreach property {arrival_max_rise arrival_min_rise} {
    if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} [get_property $pin $property]]} {
      return 0
    }
  }
  return 1
}

# A line each gate, HANDOFF root_gate GATE PINS UNCLOCKED, and the unclocked
# pins in the .unclocked report.
set report [open $::env(CHECK_OUT).unclocked w]
dict for {gate pins} $sinks {
  set unclocked [lmap pin $pins {
    if {[rising_arrival $pin]} continue
    get_full_name $pin
  }]
  puts "HANDOFF root_gate $gate [llength $pins] [llength $unclocked]"
  foreach name $unclocked {
    puts $report "$gate $name"
  }
}
close $report
puts "HANDOFF done"
