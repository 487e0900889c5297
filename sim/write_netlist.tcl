# ============================================================================
# write_netlist.tcl  -  Verilog netlist of a flow database
# ============================================================================
read_db $::env(DESIGN_IN)
write_verilog $::env(NETLIST_OUT)
