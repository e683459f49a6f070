source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_3_eco 1

# FILL
# Fillers close every gap in the rows and the taps stay. No decap cell goes
# in after routing, where it could break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_checkpoint 5_4_fill
