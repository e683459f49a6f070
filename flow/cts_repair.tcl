source [file join [file dirname [info script]] common.tcl]

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure once the tree is built.
read_checkpoint 4_1_cts 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again ahead of hold repair, which would otherwise
# buffer the SI pins of the first stitch.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# TIMING
# Setup and hold at both corners.
repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_checkpoint 4_2_cts_repair

# REPORTS
source [file join [file dirname [info script]] report.tcl]
report_stage 4_2_cts_repair
report_clocks 4_2_cts_repair
