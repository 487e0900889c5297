# ============================================================================
# finish.tcl  -  fill, extraction and the final database, netlist and SPEF
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set reports $stage_dir/reports

# Loose grid pads
# A rail stack removed beside a pin leaves its M3 pad behind, unconnected.
set pads 0
foreach net_name {VDD VSS} {
  set cuts [dict create]
  set candidates {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict set cuts [$sbox getViaXY] 1
      } elseif {[[$sbox getTechLayer] getName] eq "M3"} {
        lappend candidates $sbox
      }
    }
  }
  foreach sbox $candidates {
    set center [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    if {![dict exists $cuts $center]} {
      odb::dbSBox_destroy $sbox
      incr pads
    }
  }
}
puts "finish: $pads loose grid pads removed"

# Fill and decap
# Decap cells fill the white space of every row, the largest first, and
# plain fill the gaps under the smallest decap. They carry only the rails.
# Each gap takes the flavour of its neighbours' implant, so every flavour is
# offered.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
# Placement blockages that lie on rows alone (the top's row ends) take fill
# too, or the n-wells beyond them reach no tap. One round a macro stays.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set on_macro 0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin]
        && [$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
      set on_macro 1
      break
    }
  }
  if {!$on_macro} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

set decaps 0
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master]} {
    incr decaps
  } elseif {[string match FILLER* $master]} {
    incr fillers
  }
}
puts [format "finish: %d decap and %d fill cells" $decaps $fillers]

write_db $stage_dir/final.odb

# Hand-off files
# Routing blockages stay in the database and leave the DEF, from which the
# GDS is streamed.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $stage_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {FILLER*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/final.v
write_sdc -no_timestamp $stage_dir/final.sdc

# Extraction
# The kit's extraction rules have one corner; its SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
file delete $level.totCap
foreach spef_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $spef_corner] : {}}] $stage_dir/final.spef
}

# Reports on extracted parasitics, each corner in the summary
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_design_area
set report_stage final
source $::env(SCRIPTS_DIR)/route_report.tcl
