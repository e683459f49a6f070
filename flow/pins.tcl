source [file join [file dirname [info script]] common.tcl]

read_checkpoint 2_2_macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double([um 1])}]
set core_height [expr {[$core dy] / double([um 1])}]

proc names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}
proc span {low high} {
  format "%.2f-%.2f" $low $high
}

# WORD PORTS
# West middle, the inputs at the centre beside the queue control and the
# outputs on either side of them.
set middle [expr {$core_y + $core_height / 2}]
set group 14.0
set_io_pin_constraint -pin_names [names word_out0_*] -region left:[span [expr {$middle - 2 * $group}] [expr {$middle - $group}]]
set_io_pin_constraint -pin_names [names word_in0_*] -region left:[span [expr {$middle - $group}] $middle]
set_io_pin_constraint -pin_names [names word_in1_*] -region left:[span $middle [expr {$middle + $group}]]
set_io_pin_constraint -pin_names [names word_out1_*] -region left:[span [expr {$middle + $group}] [expr {$middle + 2 * $group}]]

# GATE-SIDE PORTS
# East edge, port k in the k-th eighth from the south.
set slice [expr {$core_height / 8}]
for {set port 0} {$port < 8} {incr port} {
  set low [expr {$core_y + $port * $slice}]
  set_io_pin_constraint -pin_names [concat [names gate_out${port}_*] [names gate_in${port}_*]] \
    -region right:[span $low [expr {$low + $slice}]]
}

# CONTROL PORTS
# Register port, sequencer handshake, clocks, resets and scan on the north edge.
set north [concat [names reg_*] [names seq_*] [names core_*] [names scan_*]]
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_checkpoint 2_3_pins
