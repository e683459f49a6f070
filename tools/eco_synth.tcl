set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The base's libraries, tie cells and don't-use list.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# REGISTERS
# Names and polarity as in the patched RTL, so that the new flops pair with
# its registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# PATCH MODULE
read_rtl -top $::env(PATCH_TOP) $::env(PATCH_SOURCE)
read_sdc $::env(PATCH_SDC)
synthesize
write_netlist $::env(PATCH_NETLIST)
report_cell_usage
