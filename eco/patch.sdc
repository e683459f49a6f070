# CORE CLOCK
# Arrivals and requirements follow the routed base: flop outputs come about
# 110 ps after the edge and the next-state nets of the base much later.
create_clock -name core_clk -period 900 [get_ports clk]
set_input_delay 110 -clock core_clk [all_inputs]

# REGISTER CORE
set_input_delay 750 -clock core_clk [get_ports -quiet read_base*]
set_output_delay 50 -clock core_clk [get_ports -quiet read_data*]
set_output_delay 600 -clock core_clk [get_ports -quiet {threshold_next*}]
set_output_delay 500 -clock core_clk [get_ports -quiet {threshold_n*}]

# CROSSBAR
# The next threshold crosses the core from the register core, and the skip
# crosses it back to the pops.
set_input_delay 400 -clock core_clk [get_ports -quiet threshold_next*]
set_input_delay 150 -clock core_clk [get_ports -quiet threshold_n*]
set_output_delay 540 -clock core_clk [get_ports -quiet skip*]

# OVERFLOW ARRAY
# The base's write address reaches the array's pins about 760 ps after the
# edge, and the array wants it 45 ps before the next.
set_input_delay 760 -clock core_clk [get_ports -quiet row_base*]
set_output_delay 50 -clock core_clk [get_ports -quiet row_data*]
