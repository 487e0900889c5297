# ============================================================================
# mode_sdc.tcl  -  one mode's constraints resolved on the routed database
# ============================================================================

# The routed database is read with its parasitics at SS, TT and FF, so the
# port budgets count from the register nearest the mean clock arrival at
# every corner, and the written file needs neither the mode variable nor the
# sign-off command's own Tcl procedures.
if {![info exists ::env(SPEF)]} {
  error "mode sdc: no SPEF given, so the clock arrival is not that of the routed tree"
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/checks/check_common.tcl

# Root gate test enables
# The written file holds each root gate's SE at 0 as the flat session does,
# so that it times the registers behind the gates as it stands.
if {$::env(DTU_MODE) eq "shift"} {
  puts "mode sdc: [hold_test_enables] root gate test enables held at 0"
}

set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

# Repeated derates
# The memories' one Liberty view is read at every corner, so their derates
# come out once a corner.
set stream [open $::env(SDC_OUT)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set seen [dict create]
set stream [open $::env(SDC_OUT) w]
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  puts $stream $line
}

# Memory derates
# MEMORIES names the memories inside a level's partitions. They are absent
# from the session, where the partitions are Liberty views, and write_sdc
# drops a derate on absent lib cells, so their lines are appended.
if {[info exists ::env(MEMORIES)] && [llength $::env(MEMORIES)]} {
  puts $stream ""
  puts $stream "# Memories with a typical view only, where the partitions are read as netlists"
  foreach line [memory_derates $::env(MEMORIES)] {
    puts $stream $line
  }
}
close $stream
puts "mode sdc: $::env(DTU_MODE) mode of $level written to $::env(SDC_OUT)"
