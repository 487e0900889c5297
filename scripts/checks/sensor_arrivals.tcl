# ============================================================================
# sensor_arrivals.tcl  -  sensor output paths to their capture flops
# ============================================================================

# The sensor's outputs have arcs only from ack, so every path through them
# starts at the ack register, and that launch is common to all endpoints.
# The worst path to each endpoint is written as JSON. Path points are read
# from the report, because expanding them from Tcl crashes the timer.
set sensor_pins [get_pins "$::env(CHECK_SENSOR)/req $::env(CHECK_SENSOR)/code\[*\]"]
puts "FLAT sensor_pins [llength $sensor_pins]"
report_checks -through $sensor_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format json > $::env(CHECK_OUT).sensor_paths.json
report_checks -through $sensor_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full_clock_expanded -digits 4 > $::env(CHECK_OUT).sensor_paths.txt
