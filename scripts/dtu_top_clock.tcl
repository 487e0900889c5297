# ============================================================================
# dtu_top_clock.tcl  -  partition clock nets and gated branches of the tree
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Partition clock nets
# ============================================================================
# A partition's root gate is placed among the logic that drives its enable,
# up to 150 um from the partition's clock pin, and the gated net reached
# 190 ps of slew at TT there. Long nets get clock buffers along the straight
# line from the gate to the pin, one each 70 um.
set clock_buffer BUFx12_ASAP7_75t_L
set buffer_pitch 70000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {dtu_slice dtu_setup}} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  lassign [[$net getFirstOutput] getAvgXY] - gate_x gate_y
  set length [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
  set count [expr {int($length / $buffer_pitch)}]
  set load [get_pins [$inst getName]/clk]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {($pin_x + ($gate_x - $pin_x) * $fraction) / 1000.0}]
    set y [expr {($pin_y + ($gate_y - $pin_y) * $fraction) / 1000.0}]
    set name [$inst getName]_clock_$index
    insert_buffer -buffer_cell $clock_buffer -load_pins $load -location [list $x $y] \
      -buffer_name $name -net_name $name
    set load [get_pins $name/A]
  }
  puts [format "top clock: %s/clk %.1f um from its gate, %d buffers" [$inst getName] \
    [expr {$length / 1000.0}] $count]
}

# ============================================================================
# Gated branches
# ============================================================================
# The tree builder balances the branches behind the merge and resolve gates
# against the ungated registers on its own delay estimate, which left the
# merge branch 38 ps ahead of them at SS. Each gated branch that is more than half a
# buffer ahead of the ungated registers' mean gets clock buffers at its
# gate's clock pin.
proc branch_mean_arrival {pattern} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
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

# Timing in the session that built the tree read the merge branch 11 ps
# ahead where a fresh session on the saved tree read 38 ps. Legalising and
# estimating again first read 32 ps.
detailed_placement
estimate_parasitics -placement
set target [branch_mean_arrival *clk_regs*]
set buffer_delay 25.0
foreach {gate pattern} {u_gate_merge *merge_clk* u_gate_resolve *resolve_clk*} {
  set lead [expr {$target - [branch_mean_arrival $pattern]}]
  set count [expr {max(0, int(round($lead / $buffer_delay)))}]
  set icg [$block findInst $gate.u_gate.u_icg]
  lassign [$icg getLocation] icg_x icg_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $gate.u_gate.u_icg/CLK] \
      -location [list [expr {$icg_x / 1000.0}] [expr {$icg_y / 1000.0}]] \
      -buffer_name ${gate}_delay_$index -net_name ${gate}_delay_$index
  }
  puts [format "top clock: %s %.1f ps ahead of %.1f ps, %d buffers" $gate $lead $target $count]
}

unset_propagated_clock [all_clocks]
