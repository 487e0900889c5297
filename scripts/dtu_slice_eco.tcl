# ============================================================================
# dtu_slice_eco.tcl  -  busy register leaf and high-fanout nets
# ============================================================================

# quad_valid arrives at 70% of the period and passes three AND5 gates to the
# busy register, which missed setup by 0.9 ps at SS after sizing, while the
# register's path to the busy port kept 11.6 ps. The register is moved to a
# nearby clock leaf about 6 ps later, which also brings it nearer the mean
# arrival that the port registers are held to.
set busy [$block findInst {busy$_SDFF_PN0_}]
set clock_pin [$busy findITerm CLK]
set current [get_property [get_pins {busy$_SDFF_PN0_/CLK}] arrival_max_rise]
lassign [$busy getLocation] busy_x busy_y

set chosen ""
set chosen_error Inf
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || $net eq [$clock_pin getNet]} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  if {abs($driver_x - $busy_x) + abs($driver_y - $busy_y) > 25000} {
    continue
  }
  set arrivals {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
      set name [[$term getInst] getName]/CLK
      lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $current}]
  if {$lead >= 4.0 && $lead <= 10.0 && abs($lead - 6.0) < $chosen_error} {
    set chosen $net
    set chosen_error [expr {abs($lead - 6.0)}]
    set chosen_lead $lead
  }
}
if {$chosen eq ""} {
  error "slice eco: no clock leaf within 25 um is 4 to 10 ps later than busy's ([format %.1f $current] ps)"
}

$clock_pin disconnect
$clock_pin connect $chosen
puts [format "slice eco: busy moved from %.1f ps to leaf %s, %.1f ps later" $current [$chosen getName] $chosen_lead]

# ============================================================================
# High-fanout nets
# ============================================================================
# One tile-state select net of 110 loads read 0.342 ns of slew at FF from its
# BUFx24, and a slew repair split it with a single buffer that then drove 82
# loads at 268 ps of slew. Nets of more than 96 loads are split into groups
# of at most 24 by halving along the wider side, each group driven by a
# BUFx12f at its centre.
proc location_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [location_groups [lrange $sorted $half end] $size]]
}

set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] - x y
      lappend loads [list [$term getInst] $x $y [[$term getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 96} {
    continue
  }
  set net_name [$net getName]
  set index 0
  foreach group [location_groups $loads 24] {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group] / 1000.0}]
    set pins [lmap pin $group {get_pins "[[lindex $pin 0] getName]/[lindex $pin 3]"}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name ${net_name}_split_$index -net_name ${net_name}_split_$index
    incr index
  }
  incr split_nets
  puts "slice eco: $net_name, [llength $loads] loads in $index groups"
}
