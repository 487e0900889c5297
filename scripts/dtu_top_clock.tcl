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
# Crowded branches
# ============================================================================
# The tree builder hung up to 36 leaf buffers on one last-level branch, and
# on the fifth pass's placement a branch at the setup partition's south-west
# corner drove 27 of them over 45 um (67 fF): its farthest leaf arrived
# 160 ps after the branch, and a lane register to crossbar path read
# -160 ps at SS. The leaves of a branch with more than branch_leaf_limit are
# split by halving along the longer side of their bounding box, and every
# group but the one nearest the branch buffer gets a copy of that buffer at
# its centre, driven from the same parent net, so that no level is added.
set branch_leaf_limit 10
proc leaf_groups {leaves limit} {
  if {[llength $leaves] <= $limit} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex [$leaf getLocation] 0}]
  set ys [lmap leaf $leaves {lindex [$leaf getLocation] 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $leaves]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sorted $half end] $limit]]
}
set split_count 0
set copy_count 0
foreach net [$block getNets] {
  if {[last_branch_root [$net getName]] eq "" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set branch_buffer [[$net getFirstOutput] getInst]
  set leaves {}
  foreach term [$net getITerms] {
    if {[string match clkbuf_leaf_* [[$term getInst] getName]]} {
      lappend leaves [$term getInst]
    }
  }
  if {[llength $leaves] <= $branch_leaf_limit} {
    continue
  }
  lassign [$branch_buffer getLocation] branch_x branch_y
  set groups {}
  set nearest_index 0
  set nearest_distance Inf
  foreach group [leaf_groups $leaves $branch_leaf_limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap leaf $group {lindex [$leaf getLocation] 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap leaf $group {lindex [$leaf getLocation] 1}]] / double([llength $group]))}]
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest_index [llength $groups]
    }
    lappend groups [list $x $y $group]
  }
  set parent [[$branch_buffer findITerm A] getNet]
  set index 0
  foreach entry $groups {
    lassign $entry x y group
    if {$index != $nearest_index} {
      set name [$branch_buffer getName]_split_$index
      set copy [odb::dbInst_create $block [$branch_buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach leaf $group {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copy_count
    }
    incr index
  }
  incr split_count
  puts [format "top clock: %s split, %d leaves in %d groups" [$net getName] [llength $leaves] [llength $groups]]
}
puts "top clock: $split_count crowded branches split with $copy_count buffer copies"

# ============================================================================
# Far registers
# ============================================================================
# The tree builder clustered one egress register of the resolve branch with
# the slice 0 relay registers, 140 um away, and the clock net repair put a
# buffer on that wire: the register came 200 ps after the mean at SS, and
# the gate buffer counts, chosen for the least port register skew, followed
# it. A register more than far_register_limit from the leaf buffer that
# clocks it (through any repair buffers) moves to the nearest leaf net of the
# same root. A repair buffer left without loads is removed.
set far_register_limit 40000
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaf_nets $root [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
  }
}
proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks $term
    } elseif {[string match wire* [$inst getName]]} {
      foreach sink [clock_sinks [[$inst findITerm Y] getNet]] {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}
set far_count 0
dict for {root entries} $leaf_nets {
  foreach entry $entries {
    lassign $entry net leaf_x leaf_y
    foreach term [clock_sinks $net] {
      lassign [[$term getInst] getLocation] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $far_register_limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $entries {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance - 10000} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        continue
      }
      set old_net [$term getNet]
      $term disconnect
      $term connect $best
      incr far_count
      puts [format "top clock: %s from %.1f um to %.1f um of its leaf" [[$term getInst] getName] \
        [expr {$distance / 1000.0}] [expr {$best_distance / 1000.0}]]
      set driver [[$old_net getFirstOutput] getInst]
      if {[llength [$old_net getITerms]] == 1 && [string match wire* [$driver getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }
  }
}
# Registers that the builder hung on a last-level branch net itself, among
# its leaf buffers, go to the nearest leaf of that root: once leaf buffers
# moved off that branch, such a register (sensor_ack) read 155 ps of clock
# slew at SS at the end of its long net.
foreach net [$block getNets] {
  set root [last_branch_root [$net getName]]
  if {$root eq "" || ![dict exists $leaf_nets $root]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    set best ""
    set best_distance Inf
    foreach entry [dict get $leaf_nets $root] {
      lassign $entry leaf_net leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $term disconnect
    $term connect $best
    incr far_count
    puts [format "top clock: %s from a branch net to a leaf %.1f um away" [[$term getInst] getName] \
      [expr {$best_distance / 1000.0}]]
  }
}
puts "top clock: $far_count far registers moved to their nearest leaf"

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

# ============================================================================
# Port registers off the mean
# ============================================================================
# Once the gate buffers are in, a port register more than 35 ps from the
# mean arrival moves to the leaf net of its root within 30 um whose registers arrive
# nearest the mean, where that gains at least 10 ps. A leaf takes at most
# four such registers, so that its slew stays low. On the fifth pass the
# lane registers at the west edge came up to 41 ps after the mean at SS,
# with leaves 50 ps earlier within 30 um. Hanging a register on its leaf
# buffer's input instead, where no such leaf was near, gave it 138 ps of
# clock slew at the end of the leaf's long feed.
# A register keeps the root of its own branch, gated or not.
proc branch_root {net} {
  for {set level 0} {$level < 6} {incr level} {
    if {[regexp {^clknet_.*_(clk_regs|merge_clk|resolve_clk)(_split_[0-9]+)?$} [$net getName] -> root]} {
      return $root
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match wire* [[$driver getInst] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
detailed_placement
estimate_parasitics -placement
set arrival_sum 0.0
set register_count 0
set leaf_arrival [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[$db_pin getInst] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set arrival_sum [expr {$arrival_sum + $arrival}]
  incr register_count
  dict set leaf_arrival [[$db_pin getNet] getName] $arrival
}
set mean [expr {$arrival_sum / $register_count}]
set moved_ports 0
set port_taken [dict create]
foreach name [dict keys $port_pins] {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival - $mean) <= 35.0} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  set root [branch_root [$term getNet]]
  if {$root eq ""} {
    continue
  }
  lassign [[$term getInst] getLocation] x y
  set best ""
  set best_offset [expr {abs($arrival - $mean) - 10.0}]
  dict for {net_name net_arrival} $leaf_arrival {
    set offset [expr {abs($net_arrival - $mean)}]
    if {$offset >= $best_offset || ([dict exists $port_taken $net_name] && [dict get $port_taken $net_name] >= 4)} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]
        || [branch_root $net] ne $root} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 30000} {
      continue
    }
    set best $net
    set best_offset $offset
  }
  if {$best eq ""} {
    continue
  }
  $term disconnect
  $term connect $best
  dict incr port_taken [$best getName]
  incr moved_ports
  puts [format "top clock: %s from %+.1f ps to about %+.1f ps of the mean" $name \
    [expr {$arrival - $mean}] [expr {[dict get $leaf_arrival [$best getName]] - $mean}]]
}
puts "top clock: $moved_ports port registers moved to leaves nearer the mean"

# ============================================================================
# Partition insertion
# ============================================================================
# The tree builder skips the one-sink nets from the partition gates to the
# partitions' clock pins, and the balancing leaves the partitions' registers
# early: on the fifth pass the slice 0 registers were clocked at 442 ps at
# SS in flat timing, against 649 ps at the top's resolve registers that
# capture them, and the slice-to-top paths missed hold by 82.4 ps there.
# Each partition's clock pin gets the clock buffers that bring its
# registers, the pin arrival plus the mean of the minimum and maximum
# clock-tree paths of its SS timing view, nearest the mean arrival of the
# top's registers. The SDC counts every partition's port budgets from that
# mean too.
proc view_insertion {master} {
  foreach name {MACRO_LIBS_SS MACRO_LIBS} {
    if {![info exists ::env($name)]} {
      continue
    }
    foreach view $::env($name) {
      if {[file tail $view] ne "${master}_SS.lib"} {
        continue
      }
      set file [open $view]
      set text [read $file]
      close $file
      set paths {}
      foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" \
              $text -> value]} {
          error "top clock: no $kind clock-tree path in $view"
        }
        lappend paths $value
      }
      return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    }
  }
  error "top clock: no SS timing view of $master"
}

detailed_placement
estimate_parasitics -placement
set arrival_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr register_count
  }
}
set top_mean [expr {$arrival_sum / $register_count}]
set insertion_step 22.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {dtu_slice dtu_setup}} {
    continue
  }
  set name [$inst getName]
  set insertion [view_insertion $master]
  set pin [get_pins $name/clk]
  set count 0
  while {1} {
    set arrival [get_property $pin arrival_max_rise]
    set gap [expr {$top_mean - $arrival - $insertion}]
    if {$gap < $insertion_step / 2 || $count >= 12} {
      break
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
      -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
      -buffer_name ${name}_insertion_$count -net_name ${name}_insertion_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "top clock: %s registers at about %.1f ps, %d buffers, top mean %.1f ps at SS" \
    $name [expr {$arrival + $insertion}] $count $top_mean]
}

unset_propagated_clock [all_clocks]
