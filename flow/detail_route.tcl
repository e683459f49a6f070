source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_1_global_route 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# The router prints its violation count at each iteration. A route that
# stops converging is cut off by the time limit, and its markers stay in
# the report.
detailed_route -output_drc [report_file 5_2_route.drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# ANTENNAS
# The technology LEF carries no antenna rules for this kit, so the check is
# expected to find nothing and no diode is needed.
set antennas [check_antennas -report_file [report_file 5_2_route.antenna.rpt]]
puts "route: $antennas antenna violations"

write_checkpoint 5_2_route
