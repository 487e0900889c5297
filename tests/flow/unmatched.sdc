# ============================================================================
# unmatched.sdc  -  slice constraints with two deliberate faults
# ============================================================================

# Deliberate faults for the flow checks: the output delays name a bus that
# does not exist, so every output port is left unconstrained.
create_clock -name clk -period 909.0 [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

set_input_delay  -clock clk -max 636.3 [all_inputs -no_clocks]
set_input_delay  -clock clk -min 0.0   [all_inputs -no_clocks]
set_output_delay -clock clk -max 636.3 [get_ports resolve_data*]
set_output_delay -clock clk -min 0.0   [get_ports resolve_data*]
