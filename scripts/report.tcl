# ============================================================================
# report.tcl  -  placed timing, area and cell counts
# ============================================================================

set reports $stage_dir/reports

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %.3f x %.3f" core_um [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-24s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $reports/place_summary.txt]
