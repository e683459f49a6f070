source [file join [file dirname [info script]] common.tcl]

read_checkpoint 2_4_pdn
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffers from synthesis are rebuilt by placement-aware repair.
remove_buffers

# SPARE CELLS
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
}

# LOOP FENCES
source [file join [file dirname [info script]] loop_fences.tcl]

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

write_checkpoint 3_1_global_place
