# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Shift holds every scan flop on its chain input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mlb_common.sdc]

# CORE CLOCK PORTS
# Every port but the register port, the resets and the front end's scan
# chain, at 4 ns in shift.
set core_scan {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan scan_in\[$chain\] scan_out\[$chain\]
}
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" [concat {word_* seq_* gate_*} $core_scan]]
set core_outputs [get_ports -filter "direction == output" [concat {word_* seq_* gate_*} $core_scan]]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# REGISTER PORT
# The scan chain through the front end shifts on reg_clk.
set reg_side [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$reg_side -max 4000 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 4000 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs
