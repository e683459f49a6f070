# GRADE
# The core period and the port budgets in ps come from the configuration
# (flow settings or the sign-off mode's variables), so that every grade
# reads these same constraints.
set core_period $::env(CORE_PERIOD)
set core_port_budget $::env(CORE_PORT_BUDGET)
set gate_port_budget $::env(GATE_PORT_BUDGET)

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Scan is idle in functional mode, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mlb_common.sdc]

# CORE CLOCK PORTS
# Word ports, the sequencer handshake and the scan pins of the core chains.
set core_scan {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan scan_in\[$chain\] scan_out\[$chain\]
}
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" [concat {word_* seq_*} $core_scan]]
set core_outputs [get_ports -filter "direction == output" [concat {word_* seq_*} $core_scan]]
set_input_delay {*}$core_side -max $core_port_budget $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $core_port_budget $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# GATE-SIDE PORTS
set gate_inputs [get_ports -filter "direction == input" gate_*]
set gate_outputs [get_ports -filter "direction == output" gate_*]
set_input_delay {*}$core_side -max $gate_port_budget $gate_inputs
set_input_delay {*}$core_side -min 0 $gate_inputs
set_output_delay {*}$core_side -max $gate_port_budget $gate_outputs
set_output_delay {*}$core_side -min 0 $gate_outputs

# REGISTER PORT
# The front end's scan chain (scan_in[15] to scan_out[15]) is on reg_clk.
set reg_side [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$reg_side -max 4000 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 4000 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs
