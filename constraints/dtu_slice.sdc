# ============================================================================
# dtu_slice.sdc  -  depth slice constraints, func and shift modes
# ============================================================================

# The mode comes from DTU_MODE: func and shift for sign-off, flow for the
# build (func clocks with scan_en and test_mode free, so shift paths get hold
# repair), and view for abstracts (func without a driving cell).
set mode flow
if {[info exists ::env(DTU_MODE)]} {
  set mode $::env(DTU_MODE)
}

# ============================================================================
# Clocks
# ============================================================================
set period [expr {$mode eq "shift" ? 5000.0 : 909.0}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ============================================================================
# Test controls
# ============================================================================
# Functional mode holds scan and test off; shift mode holds them on.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds test_mode on. scan_en is left free and timed as an input
# of the shift clock (Partition ports below), so that the change from shift
# to capture and back is signed off at the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Electrical
# ============================================================================
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 $outputs

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The depth banks have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Partition ports
# ============================================================================
# Inputs arrive at 70% of the period and outputs must leave by 30%, both
# counted from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set port_budget  [expr {0.70 * $period}]

set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0.0          $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0.0          $outputs

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair. test_mode is static and is timed from the clock edge. scan_en is
# timed as in shift mode, without an exception: there it has the 5 ns shift
# period less its 70% budget (1,500 ps) to reach its registers, and here an
# input delay of the core period less those 1,500 ps (-591 ps) gives it the
# same time at the core clock. Its hold check is the same in both.
if {$mode eq "flow"} {
  set scan_en_time [expr {5000.0 - 0.70 * 5000.0}]
  set_input_delay {*}$outside -max 0.0 [get_ports test_mode]
  set_input_delay {*}$outside -max [expr {$period - $scan_en_time}] [get_ports scan_en]
}
