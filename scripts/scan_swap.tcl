# ============================================================================
# scan_swap.tcl  -  replace DFFHQN flops by SDFH scan flops
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    lappend kept "[$inst getName] $name"
    continue
  }

  # The instance is rebuilt under its own name, because the scan master has
  # two pins more and odb swaps only masters with the same pins.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops that are not swapped, such as the reset synchronizer's, stay off the
# chains and are listed for the scan check.
set report [open $stage_dir/reports/scan_excluded.txt w]
foreach entry [lsort $kept] {
  puts $report $entry
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains"
