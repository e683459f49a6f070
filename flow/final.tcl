source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_5_mesh 1
set block [ord::get_db_block]

# RESULTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_checkpoint 6_final
set fillers [lmap master $::env(FILL_CELLS) {string map {* {}} $master}]
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/6_final.v

# ROUTING CHECKS
detailed_route -check_only -output_drc [report_file 6_final.drc.rpt]
set faults [check_wiring]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] report.tcl]
report_stage 6_final
report_clocks 6_final
set summary [open [report_file 6_final.txt] a]
puts $summary "wiring faults $faults"
close $summary
