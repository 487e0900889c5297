# ============================================================================
# flat_load.tcl  -  whole hierarchy at one corner, with parasitics
# ============================================================================

puts "FLAT started [clock seconds]"
puts "FLAT inputs $::env(CHECK_DIGEST)"
set corner $::env(CHECK_CORNER)
set top    $::env(CHECK_TOP)
sta::set_thread_count $::env(CHECK_THREADS)
suppress_msg 1212
source $::env(CHECK_SCRIPTS)/check_common.tcl

# ============================================================================
# Liberty
# ============================================================================
read_cell_libraries $corner
foreach view $::env(CHECK_MACRO_LIBS) {
  read_liberty $view
}

# ============================================================================
# Netlists
# ============================================================================
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Every hardened partition gets its own level's parasitics under its path.
set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[info exists ::env(CHECK_SPEF_$master)]} {
    lappend partitions [get_full_name $cell] $master
    puts "FLAT partition [get_full_name $cell] $master"
  }
}

# Networks are read whole and joined at the partition pins. A net that
# crosses a partition pin has one part in the top's SPEF and one in the
# partition's; reduced as they were read (read_spef -reduce), each driver
# kept only the part from its own level's SPEF. On the eighth pass's files
# the net from slice 1's cov_data[18] buffer then carried 0.96 fF in place
# of 13.1 fF, the top's wire to the merge branch was lost, and hold there
# read -14.8 ps at FF where the joined networks read +46.8 ps; 2,265 drivers
# at partition pins were partly annotated, and none are now.
proc read_parasitics {partitions} {
  read_spef $::env(CHECK_SPEF_TOP)
  foreach {instance master} $partitions {
    read_spef -path $instance $::env(CHECK_SPEF_$master)
  }
}

# ============================================================================
# Parasitics
# ============================================================================
read_parasitics $partitions
puts "FLAT parasitics_read [clock seconds]"

# ============================================================================
# Constraints
# ============================================================================
# The SDC's port budgets need the propagated tree on its parasitics. Its
# port loads are timed wrongly until the parasitics are read again. A power
# session takes only the port drivers and loads, because a clock of the SDC
# would run ungated over the gated trees.
if {[info exists ::env(CHECK_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)

  # Memory derates
  # The top's SDC holds the global 5% only, and the memories' 10% stands in
  # the partitions' SDC, which the flat session does not read.
  foreach line [memory_derates $::env(CHECK_MEMORIES)] { eval $line }
  set memory_counts {}
  foreach memory $::env(CHECK_MEMORIES) {
    set count [llength [get_cells -hierarchical -quiet -filter "ref_name == $memory"]]
    if {!$count} {
      error "flat session: no instance of the memory $memory"
    }
    lappend memory_counts $memory=$count
  }
  puts "FLAT memory_instances $memory_counts"

  # Root gate test enables
  puts "FLAT icg_test_enables [hold_test_enables]"
} else {
  source $::env(CHECK_PORTS)
}
puts "FLAT constraints_read [clock seconds]"
# The top's SPEF alone, read again here, replaced the joined networks at the
# partition pins with its own part.
read_parasitics $partitions

# Parasitic annotation
# A driver whose net has no load has no network in the SPEF either, so only
# drivers with loads count as unannotated.
report_parasitic_annotation -report_unannotated > $::env(CHECK_OUT).annotation
set annotation [open $::env(CHECK_OUT).annotation]
set counts {unannotated 0 partially_unannotated 0 without_load 0}
set section ""
foreach line [split [read $annotation] \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> found]} {
    set section [string map {" " _} $found]
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} continue
  set object [get_ports -quiet $name]
  if {[llength $object]} {
    set net [get_nets -quiet $name]
  } else {
    set object [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $object]
  }
  set ends 0
  if {[llength $net] && $net ne "NULL"} {
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {[llength $object] && $ends < 2} {
    dict incr counts without_load
  } else {
    dict incr counts $section
  }
}
close $annotation
dict for {key count} $counts {
  puts "FLAT $key $count"
}

# A session without parasitics, whole or in part, for a loaded driver stops
# here.
if {[dict get $counts unannotated] || [dict get $counts partially_unannotated]} {
  puts "FLAT stopped"
  exit
}

puts "FLAT loaded [clock seconds]"
