# ============================================================================
# clock_report.tcl  -  port register skew and clock slew by corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/port_registers.tcl

set report_stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "cts"}]
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}

# Port registers and branches
# A register's branch is the net at the output of its clock gate, or the
# ungated tree. Partition clock pins are listed with the clock-tree path of
# their view, which is where their own registers are clocked.
set port_pins [dict create]
foreach name [port_register_pins] {
  dict set port_pins $name 1
}

proc clock_branch {pin} {
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
      }
    }
    if {$input eq ""} {
      return ungated
    }
    set net [$input getNet]
  }
  return ungated
}

set report [open $stage_dir/reports/${report_stage}_clock_arrival.txt w]
puts $report [format "%-6s %-8s %-34s %6s %8s %8s %8s" corner clock branch pins mean min max]
# One corner is loaded per session, as at sign-off.
foreach corner_name $corners {
  foreach clock_name {clk hclk} {
    set mean [expr {[mean_clock_arrival $clock_name $corner_name]}]
    set branches [dict create]
    set port_worst 0.0
    set port_worst_pin ""
    set port_over 0
    set port_count 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      dict lappend branches [clock_branch $pin] $arrival
      if {[dict exists $port_pins [get_full_name $pin]]} {
        incr port_count
        set skew [expr {abs($arrival - $mean)}]
        if {$skew > 0.05 * ($clock_name eq "clk" ? 909.0 : 2000.0)} {
          incr port_over
        }
        if {$skew > $port_worst} {
          set port_worst $skew
          set port_worst_pin [get_full_name $pin]
        }
      }
    }
    dict for {branch times} $branches {
      puts $report [format "%-6s %-8s %-34s %6d %8.1f %8.1f %8.1f" $corner_name $clock_name $branch \
        [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $report [format "%-6s %-8s %-34s %6d %8.1f" $corner_name $clock_name "all registers (mean)" \
      [tcl::mathop::+ {*}[lmap {branch times} $branches {llength $times}]] $mean]
    puts $report [format "%-6s %-8s port skew %.1f ps at %s, %d of %d port registers over 5%%" \
      $corner_name $clock_name $port_worst $port_worst_pin $port_over $port_count]
  }

  # Partitions by their clock pins and views
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm clk]
    if {$term eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    puts $report [format "%-6s %-8s %-34s %6s %8.1f  slew %.1f" $corner_name clk "[$inst getName]/clk" pin \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }

  # Clock pin slew
  set slew_worst 0.0
  set slew_over 0
  set slew_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      continue
    }
    if {$slew > 60.0} {
      incr slew_over
    }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
  puts $report [format "%-6s clock pin slew worst %.1f ps at %s, %d register pins over 60 ps" \
    $corner_name $slew_worst $slew_pin $slew_over]
}
close $report
puts [exec cat $stage_dir/reports/${report_stage}_clock_arrival.txt]
