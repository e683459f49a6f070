set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Slow corner, LVT only: gatesyn cannot cap the SLVT share, so SLVT is left
# to timing repair in placement, where the share is counted.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the
# equivalence and sign-off checks pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The inner stages change nothing in the netlist. They let the equivalence
# check pair the registers, which the reference names only by number.
set stages $results/1_synth_stages
file delete -force $stages
synthesize -stages $stages
write_netlist $results/1_synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
