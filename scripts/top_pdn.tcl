# ============================================================================
# top_pdn.tcl  -  top grid to M7, M8 and M9 mesh from bumps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid and mesh
# ============================================================================
# The mesh ends on M9, where the bump array feeds it. M8 and M9 carry only
# supply, and at a 25 um pitch the routed top dropped 2.1% of VDD, most of it
# along the M9 straps between bumps (M9 has 0.4 ohm a square in sign-off), so
# their pitch is 10 um. M8 may be at most 2 um wide.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so these cuts
# get explicit pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions and sensor
# ============================================================================
# A partition brings its supply on M6 straps, which the top M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dtu_slice dtu_setup} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The sensor brings its supply on M5 straps, which the M6 straps cross.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {thermal_droop_sensor} \
  -halo {4.0 4.0 4.0 4.0}
add_pdn_connect -grid sensor -layers {M5 M6}

# The core grid's M5 straps would run over the sensor, where pdngen cuts only
# those that meet the sensor's own M5 pins, and one pair then lay over its
# req pin, whose via up to M5 broke spacing to both straps. A temporary M5
# obstruction over the sensor and its halo cuts them all.
set sensor_box [[[ord::get_db_block] findInst u_sensor] getBBox]
set sensor_halo 4000
set sensor_cut [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] \
  [expr {[$sensor_box xMin] - $sensor_halo}] [expr {[$sensor_box yMin] - $sensor_halo}] \
  [expr {[$sensor_box xMax] + $sensor_halo}] [expr {[$sensor_box yMax] + $sensor_halo}]]

pdngen

odb::dbObstruction_destroy $sensor_cut
