source [file join [file dirname [info script]] common.tcl]

# The mode's constraints are written out as read on the routed block, so the
# port budgets name their reference register and need no helper.
read_checkpoint 6_final 1
write_sdc $::env(VIEWS_MODE_SDC)
