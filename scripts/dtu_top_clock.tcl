# ============================================================================
# dtu_top_clock.tcl  -  gated branches of the top's tree
# ============================================================================

# The tree builder takes the root gates as sinks and does not balance the
# registers behind them, so the merge branch came out 50 ps ahead of the
# ungated registers. Each register branch of a root gate is delayed here
# by clock buffers at the gate's clock pin, to the ungated registers' mean.
proc mean_clock_arrival {pattern} {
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
set target [mean_clock_arrival *clk_regs*]
set buffer_delay 25.0

foreach {gate pattern} {u_gate_merge *merge_clk* u_gate_resolve *resolve_clk*} {
  set lead [expr {$target - [mean_clock_arrival $pattern]}]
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
unset_propagated_clock [all_clocks]
