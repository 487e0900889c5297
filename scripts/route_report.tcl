# ============================================================================
# route_report.tcl  -  clock tree and timing reports of a stage
# ============================================================================

set reports $stage_dir/reports

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${report_stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${report_stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_electrical.txt
report_clock_skew -setup -digits 1 > $reports/${report_stage}_clock_skew.txt
report_clock_skew -hold -digits 1 >> $reports/${report_stage}_clock_skew.txt
report_clock_latency -digits 1 > $reports/${report_stage}_clock_latency.txt

set clock_buffers 0
set hold_buffers 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

set summary [open $reports/${report_stage}_summary.txt w]
puts $summary [format "%-24s %s %s" level $level $report_stage]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %d" clock_buffers $clock_buffers]
puts $summary [format "%-24s %d" hold_buffers $hold_buffers]
foreach name $corners {
  puts $summary [format "%-24s %.1f" mean_clock_arrival_ps_$name [mean_clock_arrival clk $name]]
  set scene [sta::find_scene $name]
  puts $summary [format "%-24s %.1f" setup_wns_ps_$name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-24s %.1f" setup_tns_ps_$name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $summary [format "%-24s %.1f" hold_wns_ps_$name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $summary [format "%-24s %.1f" hold_tns_ps_$name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary
puts [exec cat $reports/${report_stage}_summary.txt]
puts [exec cat $reports/${report_stage}_clock_skew.txt]
