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

# Worst path across each partition boundary: into the partition (through
# its input pins) and out of it (through its output pins), for setup and
# hold. A line each, FLAT boundary INSTANCE DIRECTION CHECK SLACK_NS START
# END, and the full paths in the .boundary.txt report. A boundary with no
# timed path prints "none", which the check does not accept.
set boundary_report $out.boundary.txt
file delete -force $boundary_report
foreach {instance master} $partitions {
  foreach direction {input output} {
    set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts "FLAT boundary $instance $direction $check none"
        continue
      }
      # The path's figures are read out before any other query, which
      # would free it.
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts [format "FLAT boundary %s %s %s %.4f %s %s" $instance $direction $check \
        [expr {$slack / 1000.0}] $start $finish]
      report_checks -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $boundary_report
    }
  }
}

# The sensor handshake, in the functional mode
if {[info exists ::env(CHECK_SENSOR)] && $::env(DTU_MODE) eq "func"} {
  source $::env(CHECK_SCRIPTS)/sensor_arrivals.tcl
}
puts "FLAT done"
