# ============================================================================
# dtu_top_clock.tcl  -  gated branches of the top's tree
# ============================================================================

# The tree builder takes the root gates as sinks and does not balance the
# registers behind them, so the merge branch came out 50 ps ahead of the
# ungated registers. Each register branch of a root gate is delayed here
# by clock buffers at the gate's clock pin, to the ungated registers' mean.
proc branch_mean_arrival {pattern} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $pattern [get_full_name [get_nets -of_objects $pin]]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    error "top clock: no register clocked from $pattern"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [branch_mean_arrival *clk_regs*]
set buffer_delay 25.0

foreach {gate pattern} {u_gate_merge *merge_clk* u_gate_resolve *resolve_clk*} {
  set lead [expr {$target - [branch_mean_arrival $pattern]}]
  set count [expr {max(0, int(round($lead / $buffer_delay)))}]
  set icg [$block findInst $gate.u_gate.u_icg]
  lassign [$icg getLocation] icg_x icg_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $gate.u_gate.u_icg/CLK] \
      -location [list [expr {$icg_x / 1000.0}] [expr {$icg_y / 1000.0}]] \
      -buffer_name ${gate}_delay_$index -net_name ${gate}_delay_$index
  }
  puts [format "top clock: %s %.1f ps ahead of %.1f ps, %d buffers" $gate $lead $target $count]
}

# ============================================================================
# Port registers near the mean arrival
# ============================================================================
# Sign-off holds the registers on port paths within 5% of the period
# (45.5 ps) of the mean clock arrival at every corner, since the port budgets
# count from that mean; the second routed top had 19 of its 760 port
# registers outside it at SS, the latest 67.9 ps after the mean. Each port
# register of clk more than 30 ps from the mean at SS moves to the clock leaf
# of its own root within 40 um whose registers arrive nearest the mean, if
# they arrive within 20 ps of it. This is no useful skew: it brings a port
# register to the arrival that its budget counts from.

# Registers of clk that a port reaches through logic, or that reach a port,
# by a walk of the netlist (this timer has no all_fanout). The walk stops at
# registers, the partitions and the sensor.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set controls {clk hclk rst_n hresetn scan_en test_mode}
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    # The bus ports are on hclk, and the scan ports idle in func mode.
    set name [$bterm getName]
    if {$name in $controls || [string match ahb_* $name] || [string match scan_* $name]
        || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  return $clock_pins
}

# Mean arrival at SS of the registers on a clock leaf
proc leaf_mean {net arrivals} {
  set times {}
  foreach term [$net getITerms] {
    set key [[$term getInst] getName]/[[$term getMTerm] getName]
    if {[dict exists $arrivals $key]} {
      lappend times [dict get $arrivals $key]
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : "Inf"}]
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk SS]
set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set term [sta::sta_to_db_pin $pin]
    dict set register_arrivals [[$term getInst] getName]/[[$term getMTerm] getName] $arrival
  }
}
# A register moves only between leaves of one root (clknet_leaf_N_ROOT), so
# that no register changes its clock or its clock gate.
proc leaf_root {name} {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> root]} {
    return $root
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[leaf_root [$net getName]] ne "" && [$net getFirstOutput] ne "NULL"} {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    lappend leaves [list $net $leaf_x $leaf_y [leaf_mean $net $register_arrivals]]
  }
}
set port_pins [port_register_pins]
set moved 0
set outside 0
foreach name $port_pins {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival - $mean) <= 30.0} {
    continue
  }
  incr outside
  set term [sta::sta_to_db_pin $pin]
  set root [leaf_root [[$term getNet] getName]]
  if {[[$term getInst] isBlock] || $root eq ""} {
    continue
  }
  lassign [[$term getInst] getLocation] reg_x reg_y
  set best ""
  set best_error [expr {abs($arrival - $mean)}]
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_arrival
    if {abs($leaf_x - $reg_x) + abs($leaf_y - $reg_y) > 40000 || $net eq [$term getNet]
        || [leaf_root [$net getName]] ne $root} {
      continue
    }
    if {abs($leaf_arrival - $mean) <= 20.0 && abs($leaf_arrival - $mean) < $best_error - 5.0} {
      set best $net
      set best_error [expr {abs($leaf_arrival - $mean)}]
    }
  }
  if {$best ne ""} {
    $term disconnect
    $term connect $best
    incr moved
    puts [format "top clock: %s at %.1f ps moves to %s (%.1f ps from the mean)" $name $arrival \
      [$best getName] $best_error]
  }
}
puts [format "top clock: %d port registers, %d more than 30 ps from the mean of %.1f ps, %d moved" \
  [llength $port_pins] $outside $mean $moved]

unset_propagated_clock [all_clocks]
