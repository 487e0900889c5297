# ============================================================================
# check_common.tcl  -  libraries, memory derates and root gate enables
# ============================================================================

# ============================================================================
# Cell libraries
# ============================================================================
proc read_cell_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
      set name [string map [list * ${vt}_${corner}_nldm] $group]
      read_liberty $lib_dir/asap7sc7p5t_${name}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# ============================================================================
# Memory derates
# ============================================================================
# The memories have a typical view only, so their cells carry 10% in place of
# the global 5% at every corner, as in the partitions' own SDC. Their lib
# cells exist only where the partitions are read as netlists, and an empty
# object list sets no derate, so each line matches quietly and is harmless
# in a session of the top on the partitions' views.
proc memory_derates {memories} {
  set lines {}
  foreach memory $memories {
    lappend lines "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells -quiet */$memory\]"
    lappend lines "set_timing_derate -late  1.10 -cell_delay \[get_lib_cells -quiet */$memory\]"
  }
  return $lines
}

# ============================================================================
# Root gate test enables
# ============================================================================
# The flow bars ICG cells from synthesis, so the only ones are the root gates
# that the top instantiates.
proc root_gates {} {
  return [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
}

# The root gates (ICGx4_ASAP7_75t_R) take test_mode on SE. Shift mode holds
# test_mode at 1, and OpenSTA passes no rising edge through an ICG whose SE
# is held at 1, so every register behind the gates, the partitions' among
# them, goes untimed without a warning. Each SE is held at 0 instead: the
# gate then passes the clock under its enable, through the same CLK to GCLK
# arc, and the enable's gating check is timed in shift mode too. Func mode
# holds test_mode at 0 already. Returns the number of gates.
proc hold_test_enables {} {
  set gates [root_gates]
  foreach gate $gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  return [llength $gates]
}
