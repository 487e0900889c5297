# ============================================================================
# port_registers.tcl  -  registers on the top's port paths
# ============================================================================

# Registers of clk that a port reaches through logic, or that reach a port,
# by a walk of the netlist (this timer has no all_fanout). The walk stops at
# registers, the partitions and the sensor. The bus ports are on hclk, and
# the scan ports idle in func mode.
proc port_walk {nets forward registers} {
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net isSpecial]} {
          continue
        }
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets $next_net
        }
      }
    }
  }
  return $registers
}

proc port_register_pins {} {
  set block [ord::get_db_block]
  set controls {clk hclk rst_n hresetn scan_en test_mode}
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $controls || [string match ahb_* $name] || [string match scan_* $name]
        || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  set registers [port_walk $inputs 1 [dict create]]
  set registers [port_walk $outputs 0 $registers]
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  return $clock_pins
}
