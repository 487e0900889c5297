# ============================================================================
# check_flow.tcl  -  constraints, macros and supplies of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set failures 0
proc fail {text} {
  global failures
  puts "check_flow: $text"
  incr failures
}

# ============================================================================
# Constraints
# ============================================================================
set setup_report $stage_dir/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  fail "timing setup is not clean, see $setup_report"
  puts [join [lrange [split $findings \n] 0 20] \n]
}

# ============================================================================
# Macros
# ============================================================================
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr floating
      if {$floating <= 10} {
        puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$floating} {
  fail "$floating supply pins are not connected"
}

# Global placement leaves cells off the rows, so they are legalized in this
# session only, where the grid check can see them on the rails.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "check_flow: FAIL ($failures findings)"
  exit 1
}
puts "check_flow: PASS"
