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
# Every port but the register port and the resets, at 4 ns in shift.
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {word_* seq_* gate_* scan_*}]
set core_outputs [get_ports -filter "direction == output" {word_* seq_* gate_* scan_*}]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# REGISTER PORT
set reg_side [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_side -max 4000 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 4000 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs
