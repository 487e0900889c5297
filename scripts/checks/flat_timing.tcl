# ============================================================================
# flat_timing.tcl  -  setup and hold of the whole hierarchy
# ============================================================================

source $::env(CHECK_SCRIPTS)/flat_load.tcl

set out $::env(CHECK_OUT)

# Worst and total slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "FLAT %s_wns_ns %.4f" $check [expr {$worst * 1e9}]]
  puts [format "FLAT %s_tns_ns %.4f" $check [expr {$total * 1e9}]]
}

# Slew at every pin against its cell's limit. The partitions' timing views
# give their input pins no limit, so only the joined networks of the flat
# hierarchy show the slew at the first cell behind a partition pin.
puts "FLAT slew_violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators -digits 1 > $out.slew.txt

# Paths for the record
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3 > $out.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3 > $out.hold_paths.txt
report_tns -digits 4 > $out.tns.txt
report_worst_slack -max -digits 4 >> $out.tns.txt
report_worst_slack -min -digits 4 >> $out.tns.txt

# The sensor handshake, in the functional mode
if {[info exists ::env(CHECK_SENSOR)] && $::env(DTU_MODE) eq "func"} {
  source $::env(CHECK_SCRIPTS)/sensor_arrivals.tcl
}
puts "FLAT done"
