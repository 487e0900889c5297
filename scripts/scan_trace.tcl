# ============================================================================
# scan_trace.tcl  -  clock sources and first stages of scan flops
# ============================================================================

# Clock port that reaches a register clock pin, through buffers, inverters
# and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A first stage is a register whose data comes straight from another clock,
# a macro or a port, so a chain must not end on it.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      return 1
    }
    set clock_pin [$driver findITerm CLK]
    if {[[$driver getMaster] isSequential] && $clock_pin ne "NULL" \
        && [clock_source $clock_pin] ne $domain} {
      return 1
    }
  }
  return 0
}
