# ============================================================================
# cts.tcl  -  clock tree, timing repair and legalisation
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The platform's clock wire is 51 ohm/um; the tree runs on M5, at 19.
# CLOCK_WIRE = platform keeps the platform's figure, which the top's
# extracted leaf nets matched (a 95 um leaf net read 132 ps in both).
if {![info exists ::env(CLOCK_WIRE)] || $::env(CLOCK_WIRE) ne "platform"} {
  set_wire_rc -clock -layer M5
}

# Memory clock pins
# The tree builder gives the memories a macro tree of their own, clocked
# apart from the registers. They are taken off the clock here and hung on
# the nearest register leaf once the tree is built. The partitions at the top
# stay on the tree, which balances them by the clock-tree latency that their
# timing views give.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend memory_clocks $pin
  }
}

# Clock tree
# CTS_ARGS adds level arguments to the tree builder.
set clock_buffer BUFx12_ASAP7_75t_L
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets {*}$tree_args

# Memories on register leaves
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] - pin_x pin_y
  set nearest ""
  set nearest_distance Inf
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set masters [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]
    if {[lsearch -glob $masters SDFH*] < 0} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $pin connect $nearest
  puts [format "cts: %s clocked from %s, %.1f um away" [[$pin getInst] getName] \
    [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

# CLOCK_NET_LENGTH buffers clock nets longer than it (um). The top's tree
# left 100 um nets to its root gates (230 ps of slew), and buffering them at
# 80 um took its mean arrival from 648 to 587 ps and the latest from 743 to
# 686 ps at SS.
if {[info exists ::env(CLOCK_NET_LENGTH)]} {
  repair_clock_nets -max_wire_length $::env(CLOCK_NET_LENGTH)
}

# Level's own tree steps
set level_clock $::env(SCRIPTS_DIR)/${level}_clock.tcl
if {[file exists $level_clock]} {
  source $level_clock
}

detailed_placement

# Port budgets on the built tree
# Nets of an ideal clock get no parasitics, so the clock is propagated ahead
# of the estimate that the mean arrival is measured on.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Slew and load on the scaled wire (SIGNAL_WIRE_SCALE, scripts/load.tcl).
if {[info exists ::env(SIGNAL_WIRE_SCALE)]} {
  repair_design -slew_margin 20 -cap_margin 20
}

# Setup and hold repair
# The hold margin covers flat timing at the top, which read block hold 4 to
# 6 ps worse than the block alone. SS and FF are loaded together (CORNERS),
# so that hold is repaired at the fast corner, where the memories' write-data
# pins failed by 18 to 20 ps when the slow corner alone was loaded.
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -max_passes 10000

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $stage_dir/cts.odb

# Reports, per corner in the summary
estimate_parasitics -placement
report_design_area
set report_stage cts
source $::env(SCRIPTS_DIR)/route_report.tcl

