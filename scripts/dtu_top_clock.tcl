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
# Leaf buffers
# ============================================================================
# The tree builder hangs some leaf clusters on last-level branches up to
# 100 um away, and their registers came 50 to 65 ps after the mean at SS:
# the leaf buffer at the west edge of the primitive registers was driven
# from 78 um away, 143 ps after its branch, where a near one takes 33 ps.
# A leaf buffer more than 30 um from its driver is moved to the input of
# the last-level branch of its own root that is nearest by the wire from
# that branch's own driver to the leaf, when that is at least 10 um
# shorter, and that branch has taken fewer than three such leaves. Moved
# onto one branch without a limit, ten leaves made it the latest of all.
# The registers stay on their short leaf.
proc last_branch_root {name} {
  if {[regexp {^clknet_[0-9]+_[0-9]+__leaf_(.+)$} $name -> root]} {
    return $root
  }
  return ""
}
proc driver_location {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}
set branches {}
foreach net [$block getNets] {
  set root [last_branch_root [$net getName]]
  if {$root eq "" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set branch_buffer [[$net getFirstOutput] getInst]
  lassign [$branch_buffer getLocation] branch_x branch_y
  lassign [driver_location [[$branch_buffer findITerm A] getNet]] parent_x parent_y
  set feed [expr {abs($parent_x - $branch_x) + abs($parent_y - $branch_y)}]
  lappend branches [list $net $root $branch_x $branch_y $feed]
}
set moved_leaves 0
set taken [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {[last_branch_root [$net getName]] ne $root} {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  lassign [driver_location $net] driver_x driver_y
  set distance [expr {abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y)}]
  if {$distance <= 30000} {
    continue
  }
  set best $net
  set best_length Inf
  foreach branch $branches {
    lassign $branch branch_net branch_root branch_x branch_y feed
    set length [expr {$feed + abs($branch_x - $leaf_x) + abs($branch_y - $leaf_y)}]
    if {$branch_net eq $net} {
      set current_length $length
    }
    set full [expr {[dict exists $taken [$branch_net getName]] && [dict get $taken [$branch_net getName]] >= 3}]
    if {$branch_root eq $root && !$full && $length < $best_length} {
      set best $branch_net
      set best_length $length
    }
  }
  if {$best ne $net && $best_length < $current_length - 10000} {
    $input disconnect
    $input connect $best
    dict incr taken [$best getName]
    incr moved_leaves
    puts [format "top clock: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
      [expr {$current_length / 1000.0}] [$best getName] [expr {$best_length / 1000.0}]]
  }
}
puts "top clock: $moved_leaves leaf buffers moved to nearer branches"

# ============================================================================
# Gated branches
# ============================================================================
# The tree builder balances the branches behind the merge and resolve gates
# against the ungated registers on its own delay estimate, which left the
# merge branch 38 ps ahead of them at SS. Sign-off holds the port registers
# within 5% of the period (45.5 ps) of the mean arrival of all registers, so
# each gate gets the number of clock buffers at its clock pin, none to three,
# that brings the port registers nearest the mean, the mean moving with the
# delayed branches. Timing in the session that built the tree read the merge
# branch 11 ps ahead where a fresh session on the saved tree read 38 ps;
# legalising and estimating again first read 32 ps.
source $::env(SCRIPTS_DIR)/port_registers.tcl
detailed_placement
estimate_parasitics -placement

set port_pins [dict create]
foreach name [port_register_pins] {
  dict set port_pins $name 1
}
set gates {u_gate_merge merge_clk u_gate_resolve resolve_clk}
set arrival_sum 0.0
set register_count 0
set branch_count [dict create]
set port_arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set branch ungated
  set net_name [get_full_name [get_nets -of_objects $pin]]
  foreach {gate pattern} $gates {
    if {[string match *$pattern* $net_name]} {
      set branch $gate
    }
  }
  set arrival_sum [expr {$arrival_sum + $arrival}]
  incr register_count
  dict incr branch_count $branch
  if {[dict exists $port_pins [get_full_name $pin]]} {
    dict lappend port_arrivals $branch $arrival
  }
}

set buffer_delay 25.0
set best_skew Inf
foreach merge_count {0 1 2 3} {
  foreach resolve_count {0 1 2 3} {
    set delays [dict create ungated 0.0 u_gate_merge [expr {$merge_count * $buffer_delay}] \
      u_gate_resolve [expr {$resolve_count * $buffer_delay}]]
    set mean $arrival_sum
    dict for {branch count} $branch_count {
      set mean [expr {$mean + $count * [dict get $delays $branch]}]
    }
    set mean [expr {$mean / $register_count}]
    set skew 0.0
    dict for {branch arrivals} $port_arrivals {
      foreach arrival $arrivals {
        set skew [expr {max($skew, abs($arrival + [dict get $delays $branch] - $mean))}]
      }
    }
    if {$skew < $best_skew - 0.5} {
      set best_skew $skew
      set best_counts [dict create u_gate_merge $merge_count u_gate_resolve $resolve_count]
    }
  }
}

foreach {gate pattern} $gates {
  set count [dict get $best_counts $gate]
  set icg [$block findInst $gate.u_gate.u_icg]
  lassign [$icg getLocation] icg_x icg_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $gate.u_gate.u_icg/CLK] \
      -location [list [expr {$icg_x / 1000.0}] [expr {$icg_y / 1000.0}]] \
      -buffer_name ${gate}_delay_$index -net_name ${gate}_delay_$index
  }
  puts [format "top clock: %s %d buffers" $gate $count]
}
puts [format "top clock: port register skew %.1f ps expected at SS" $best_skew]

unset_propagated_clock [all_clocks]
