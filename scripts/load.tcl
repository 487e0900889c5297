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
source $platform/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
    set name [string map [list * ${vt}_${corner}_nldm] $group]
    read_liberty $lib_dir/asap7sc7p5t_${name}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

foreach view $::env(MACRO_LIBS) {
  read_liberty $view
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

read_sdc $::env(SDC)
source $platform/setRC.tcl
