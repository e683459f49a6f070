source [file join [file dirname [info script]] common.tcl]

read_checkpoint 3_1_global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer between every port and its logic.
buffer_ports -inputs -outputs

# DESIGN RULES
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING
# Repair sees the slow and the fast corner together. Hold is left to the
# clock tree stage, where the skew that it depends on exists.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_checkpoint 3_2_place

# REPORTS
source [file join [file dirname [info script]] report.tcl]
report_stage 3_2_place

# CONGESTION
# This global route gives the congestion map only and is not saved.
global_route -allow_congestion -verbose -congestion_report_file [report_file 3_2_place.congestion.rpt]
