source [file join [file dirname [info script]] common.tcl]

# The session loads one corner only. With several corners loaded, every view
# took the slow corner's clock-to-output.
read_checkpoint 6_final 1

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# TIMING VIEW
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIBERTY)
