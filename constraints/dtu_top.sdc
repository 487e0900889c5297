# ============================================================================
# dtu_top.sdc  -  top level constraints, func and shift modes
# ============================================================================

# The mode comes from DTU_MODE: func and shift for sign-off, and flow for the
# build, which uses the func clocks.
set mode flow
if {[info exists ::env(DTU_MODE)]} {
  set mode $::env(DTU_MODE)
}

# ============================================================================
# Clocks
# ============================================================================
set core_period [expr {$mode eq "shift" ? 5000.0 : 909.0}]
set bus_period  [expr {$mode eq "shift" ? 5000.0 : 2000.0}]

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period  [get_ports hclk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk hclk}]

# ============================================================================
# Test controls
# ============================================================================
# Functional mode holds scan and test off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# The flow holds test_mode off so that rst_n reaches only its synchronizer.
# scan_en stays free, so that shift paths get hold repair.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds test_mode on, which also opens every root gate. scan_en is
# left free and timed as an input of the shift clock with the test ports'
# 2.0 ns budget (Core ports below), so that the change from shift to capture
# and back is signed off at the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Electrical
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside  [at_mean_arrival hclk]

# ============================================================================
# Core ports (clk)
# ============================================================================
if {$mode eq "shift"} {
  set core_inputs  [get_ports {rast_* prim_* cov_* rsv_* scan_en test_mode} -filter "direction == input"]
  set core_outputs [get_ports {rast_* prim_* cov_* rsv_* pm_flag} -filter "direction == output"]
  set_input_delay  {*}$core_outside -max 2000.0 $core_inputs
  set_input_delay  {*}$core_outside -min 0.0    $core_inputs
  set_output_delay {*}$core_outside -max 2000.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0    $core_outputs
} else {
  foreach {group budget} {
    rast_* 410.0
    prim_* 455.0
    cov_*  365.0
    rsv_*  500.0
    pm_*   455.0
  } {
    set inputs  [get_ports $group -filter "direction == input"]
    set outputs [get_ports $group -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay  {*}$core_outside -max $budget $inputs
      set_input_delay  {*}$core_outside -min 0.0     $inputs
    }
    set_output_delay {*}$core_outside -max $budget $outputs
    set_output_delay {*}$core_outside -min 0.0     $outputs
  }
}

# ============================================================================
# Bus ports (hclk)
# ============================================================================
set bus_budget [expr {$mode eq "shift" ? 2000.0 : 900.0}]

set_input_delay  {*}$bus_outside -max $bus_budget [get_ports ahb_* -filter "direction == input"]
set_input_delay  {*}$bus_outside -min 0.0         [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$bus_outside -max $bus_budget [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$bus_outside -min 0.0         [get_ports ahb_* -filter "direction == output"]

# ============================================================================
# Scan chains
# ============================================================================
# Scan ports idle in functional mode, where they get a fifth of the period.
# Chains 0 to 22 shift on clk and chain 23 on hclk.
set chain_budget [expr {$mode eq "shift" ? 2000.0 : 180.0}]
set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chain_in  [get_ports "scan_in\[$chain\]"]
  lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}

if {$mode ne "shift"} {
  set_input_delay  {*}$core_outside -max $chain_budget [get_ports {scan_en test_mode}]
  set_input_delay  {*}$core_outside -min 0.0           [get_ports {scan_en test_mode}]
}

# The flow times scan_en as in shift mode, without a multicycle: there it
# has the 5 ns shift period less its 2.0 ns budget (3,000 ps) to reach its
# registers, and here an input delay of the core period less those 3,000 ps
# (-2,091 ps) gives it the same time at the core clock. Its hold check is the
# same in both.
if {$mode eq "flow"} {
  set scan_en_time [expr {5000.0 - 2000.0}]
  set_input_delay {*}$core_outside -max [expr {$core_period - $scan_en_time}] [get_ports scan_en]
  # The flow times scan_en against clk only. The hclk chain's registers are
  # timed from it in shift mode, where both clocks share one period.
  set_false_path -from [get_ports scan_en] -to [all_registers -clock hclk]
}

set_input_delay  {*}$core_outside -max $chain_budget $core_chain_in
set_input_delay  {*}$core_outside -min 0.0           $core_chain_in
set_output_delay {*}$core_outside -max $chain_budget $core_chain_out
set_output_delay {*}$core_outside -min 0.0           $core_chain_out
set_input_delay  {*}$bus_outside  -max $chain_budget [get_ports {scan_in[23]}]
set_input_delay  {*}$bus_outside  -min 0.0           [get_ports {scan_in[23]}]
set_output_delay {*}$bus_outside  -max $chain_budget [get_ports {scan_out[23]}]
set_output_delay {*}$bus_outside  -min 0.0           [get_ports {scan_out[23]}]

# ============================================================================
# Asynchronous inputs
# ============================================================================
# In shift mode the tester drives rst_n as a clocked input, which test_mode
# hands past the synchronizer.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 2000.0 [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0.0    [get_ports rst_n]
} else {
  # rst_n is asserted without a clock and released through the reset
  # synchronizer, so it gets a bound instead of a clocked budget.
  set_max_delay 900.0 -ignore_clock_latency -from [get_ports rst_n]

  # No hold relation exists for rst_n, whose release is resampled in clk.
  # The flow keeps shift mode's removal check at the synchronizer instead,
  # which the first routed top missed by 143 ps.
  if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
  } else {
    set_false_path -hold -from [get_ports rst_n]
  }
}

# hresetn is asserted without a clock, so its paths into the bus registers
# are bounded instead of timed against hclk. Its path through the slave to
# ahb_hreadyout gets no bound, because OpenSTA would take the port's 900 ps
# output budget off this 900 ps bound. That path is live only when hresetn
# is asserted in the first cycle of an ERROR response, and ahb_hreadyout
# stays high across every release (make formal, bus reset).
set_max_delay 900.0 -ignore_clock_latency -from [get_ports hresetn] -to [all_registers -clock hclk]

# No hold relation exists for the unclocked assertion of hresetn.
set_false_path -hold -from [get_ports hresetn] -to [all_registers -clock hclk]

# ============================================================================
# Sensor handshake
# ============================================================================
# The sensor drives code and req without a clock and holds code until ack,
# so the paths to the req synchronizer and the capture register are bounded.
# OpenSTA takes a macro pin without arcs as neither a start nor an end
# point, so the sensor pins are named by -through.
set_max_delay 900.0 -ignore_clock_latency -through [get_pins {u_sensor/req u_sensor/code[*]}]

# No hold relation exists for the unclocked sensor outputs. A code is
# captured one edge before ack rises, from a code held since before req rose
# and until after the capture edge. The loop from the ack register through
# the sensor back to the capture register needs no hold check, because the
# capture enable is low in every cycle with ack high and in the cycle whose
# edge raises ack (make formal, sensor handshake).
set_false_path -hold -through [get_pins {u_sensor/req u_sensor/code[*]}]

# The sensor samples ack without a clock, so its path is bounded.
set_max_delay 900.0 -ignore_clock_latency -through [get_pins u_sensor/ack]

# No hold relation exists at the unclocked ack input.
set_false_path -hold -through [get_pins u_sensor/ack]

# ============================================================================
# Configuration and status crossings
# ============================================================================
set bus_registers  [all_registers -clock hclk]
set core_registers [all_registers -clock clk]

# The configuration image is held by a four-phase handshake whose request
# passes a two-flop synchronizer, so each path into clk is bounded.
set_max_delay 900.0 -ignore_clock_latency -from $bus_registers -to $core_registers

# The acknowledge, status snapshots and core state reach hclk through the
# same handshake and synchronizers, so each path into hclk is bounded.
set_max_delay 900.0 -ignore_clock_latency -from $core_registers -to $bus_registers

# Held data has no hold relation between the unrelated clocks.
set_false_path -hold -from $bus_registers -to $core_registers

# Held data has no hold relation between the unrelated clocks.
set_false_path -hold -from $core_registers -to $bus_registers
