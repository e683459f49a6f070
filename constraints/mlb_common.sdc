# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports -filter "direction == output" gate_*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# CLOCK CROSSINGS
# The register port crosses between reg_clk and core_clk only through its
# request/acknowledge handshake, each level through a two-flop synchronizer,
# while the address, write data and read data are held still by the sending
# side. The held words are sampled two or more cycles after the handshake level
# that announces them, so their paths are bounded to one core period, which
# keeps their skew under the synchronizer delay, and have no hold check.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Each reset pin is asserted asynchronously and only feeds the first stage of
# its domain's reset synchronizer. The path is bounded to one core period so
# that the pin reaches the synchronizer within a cycle, and has no hold check
# because the second stage absorbs a late or early sample.
set reset_pins [get_ports {core_rst_n reg_rst_n}]
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# PORT BUDGET HELPER
source /opt/signoff/sdc.tcl
