source [file join [file dirname [info script]] common.tcl]

read_checkpoint 4_2_cts_repair 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
global_route -congestion_report_file [report_file 5_1_global_route.congestion.rpt] -verbose
estimate_parasitics -global_routing

# TIMING ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_global_route.congestion.rpt]
check_placement -verbose
estimate_parasitics -global_routing

write_checkpoint 5_1_global_route

# REPORTS
source [file join [file dirname [info script]] report.tcl]
report_stage 5_1_global_route
report_clocks 5_1_global_route
