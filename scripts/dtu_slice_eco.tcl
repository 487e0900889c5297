# ============================================================================
# dtu_slice_eco.tcl  -  busy register onto a later clock leaf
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
