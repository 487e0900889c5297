# ============================================================================
# load.tcl  -  libraries, views and design for a flow stage
# ============================================================================

set level     $::env(LEVEL)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ============================================================================
# Liberty
# ============================================================================
# CORNERS names the corners of a repair session (SS FF for the clock tree and
# routing stages, so that hold is repaired at the fast corner too). Views and
# reports stay on one corner, CORNER. A macro's views for a corner come from
# MACRO_LIBS_<corner>, else from MACRO_LIBS (the kit's memories have one view).
source $platform/liberty_suppressions.tcl

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach lib_corner $corners {
  set corner_flag [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
      set name [string map [list * ${vt}_${lib_corner}_nldm] $group]
      read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_${name}.lib.gz
    }
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  set macro_libs [expr {[info exists ::env(MACRO_LIBS_$lib_corner)] \
    ? $::env(MACRO_LIBS_$lib_corner) : $::env(MACRO_LIBS)}]
  foreach view $macro_libs {
    read_liberty {*}$corner_flag $view
  }
}

# ============================================================================
# Design
# ============================================================================
if {[string match *.odb $::env(DESIGN_IN)]} {
  read_db $::env(DESIGN_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::env(MACRO_LEFS) {
    read_lef $view
  }
  read_verilog $::env(DESIGN_IN)
  link_design $level
}

set block [ord::get_db_block]

# A routed database is read with its extracted parasitics and its built
# clock tree, so that the SDC's port budgets count from the propagated mean
# arrival.
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  foreach spef_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $spef_corner] : {}}] $::env(SPEF)
  }
}

read_sdc $::env(SDC)
source $platform/setRC.tcl

# SIGNAL_WIRE_SCALE scales the platform's signal wire for the estimates of a
# level whose long nets detour. The top's placement estimate read +5.6 ps
# where the extracted route read -198 ps on the same database; with the wire
# scaled by 1.25 the estimate read -152 ps.
if {[info exists ::env(SIGNAL_WIRE_SCALE)]} {
  set scale $::env(SIGNAL_WIRE_SCALE)
  set_wire_rc -signal -resistance [expr {3.23151e-02 * $scale}] -capacitance [expr {1.73323e-01 * $scale}]
}
