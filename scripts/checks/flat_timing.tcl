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

# Memory arcs
# The worst late and early path through the outputs of one instance of each
# memory, and on it the arc to the memory's output as timed and as its
# Liberty view gives it. A line each, FLAT memory_arc MEMORY SIDE
# LIBERTY_PS TIMED_PS FROM TO, or "none" where no path is timed. The arc
# is read from the report, because expanding paths from Tcl crashes the
# timer.
foreach memory $::env(CHECK_MEMORIES) {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $memory"]
  set names [lmap cell $cells {get_full_name $cell}]
  set cell [lindex $cells [lsearch -exact $names [lindex [lsort $names] 0]]]
  set pins [dict create]
  foreach pin [get_pins -of_objects $cell] {
    dict set pins [get_full_name $pin] $pin
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach {side path_delay} {late max early min} {
    set report $out.memory_$memory.$side.txt
    report_checks -through $outputs -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 \
      -format full -digits 4 > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    set from ""
    set arc ""
    foreach line $lines {
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> delay arrival mark name]} {
        continue
      }
      if {$from ne "" && [dict exists $pins $name] && [dict exists $pins $from]} {
        set arc [list $from $name $delay [expr {$mark eq "^" ? "rise" : "fall"}]]
        break
      }
      set from $name
    }
    if {$arc eq ""} {
      puts "FLAT memory_arc $memory $side none"
      continue
    }
    lassign $arc from to timed transition
    set edge [get_timing_edges -from [dict get $pins $from] -to [dict get $pins $to]]
    set liberty [get_property $edge delay_${path_delay}_$transition]
    puts [format "FLAT memory_arc %s %s %.4f %.4f %s %s" $memory $side $liberty $timed $from $to]
  }
}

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
