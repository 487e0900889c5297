# ============================================================================
# idle_power.tcl  -  cell power of one bench window
# ============================================================================

source $::env(CHECK_SCRIPTS)/flat_load.tcl

# Activity by net
# Each pin takes the activity of its net in the trace, in toggles per second
# and the share of time high.
set activity_file [open $::env(CHECK_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  lassign [split $line \t] key density duty
  set activity($key) [list $density $duty]
}
close $activity_file

set pins 0
set annotated 0
set unmatched 0
foreach inst [sta::network_leaf_instances] {
  set standard [string match *_ASAP7_75t_* [get_property $inst ref_name]]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set key [get_full_name [$pin net]]
    incr pins $standard
    if {[info exists activity($key)]} {
      sta::set_power_pin_activity $pin {*}$activity($key)
      incr annotated $standard
    } elseif {$standard && [incr unmatched] <= 20} {
      puts "FLAT unmatched [get_full_name $pin] $key"
    }
  }
}
foreach port [get_ports -filter "direction == input"] {
  set key [get_full_name $port]
  if {[info exists activity($key)]} {
    sta::set_power_input_port_activity $port {*}$activity($key)
  }
}
puts "FLAT pins $pins"
puts "FLAT annotated $annotated"

report_power -digits 6 > $::env(CHECK_OUT).power.txt

# Power by kind and level
# Standard cells are the kit's cells. Partition cells count under their
# partition instance, all others under the top.
set scene [sta::cmd_scene]
set sums {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match *_ASAP7_75t_* $cell]} {
    set kind standard
  } elseif {[string match *fakeram* $cell]} {
    set kind memory
  } else {
    set kind $cell
  }
  set level top
  set first [lindex [split $name /] 0]
  if {$first ne $name && [dict exists $partitions $first]} {
    set level $first
  }
  set key "$kind $level"
  set power [sta::instance_power $inst $scene]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0 0 0}
  }
  dict set sums $key [lmap sum [dict get $sums $key] part $power {expr {$sum + $part}}]
}
dict for {key power} $sums {
  puts "FLAT power $key $power"
}
puts "FLAT done"
