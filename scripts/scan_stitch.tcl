# ============================================================================
# scan_stitch.tcl  -  stitch scan chains by location, one clock each
# ============================================================================

# Chains of each level by clock, with the scan port bit of each chain.
set chain_ports [dict create \
  dtu_slice {clk {0 1 2 3}} \
  dtu_setup {clk {0 1 2 3}} \
  dtu_top   {clk {20 21 22} hclk {23}}]
set column_width 10.0

source $::env(SCRIPTS_DIR)/scan_trace.tcl

# Removes the tie and buffer cells left with nothing to drive.
proc sweep_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# ============================================================================
# Flops by clock
# ============================================================================
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  dict lappend flops $domain $inst
}
foreach domain [dict keys $flops] {
  if {![dict exists $chain_ports $level $domain]} {
    error "scan stitch: [llength [dict get $flops $domain]] flops on '$domain', which has no chain"
  }
}

# ============================================================================
# Chains
# ============================================================================
set report [open $stage_dir/reports/scan_chains.txt w]
dict for {domain bits} [dict get $chain_ports $level] {
  if {![dict exists $flops $domain]} {
    error "scan stitch: no flops on $domain"
  }

  # Horizontal bands of equal count, then columns west to east inside each
  # band, up and down in turn, so every chain runs from west to east.
  set members [lmap inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]
  }]
  set members [lsort -real -index 2 $members]
  set count [llength $bits]
  set size  [expr {int(ceil([llength $members] / double($count)))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed [lmap member $band {
      set column [expr {int([lindex $member 1] / $column_width)}]
      set rank [expr {$column % 2 ? -[lindex $member 2] : [lindex $member 2]}]
      list {*}$member $column $rank
    }]
    set ordered [lsort -integer -index 3 [lsort -real -index 4 $keyed]]
    set order [lmap member $ordered {lindex $member 0}]

    # Move a first stage away from the end of the chain.
    if {[first_stage [lindex $order end] $domain]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set bit [lindex $bits $chain]
    set source [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }

    set output [$block findBTerm "scan_out\[$bit\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $source
    sweep_driver $tied

    puts $report [format "chain %2d  %-5s %5d flops  first %s  last %s" $bit $domain \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
