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

# BASE PINS
# A grade that drops into the base's floorplan takes every signal pin's
# layer, shape and place from the base's pin stage instead.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  set tech [[ord::get_db] getTech]
  set file [open $::env(PIN_SOURCE_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units
  set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of the base has no port here"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {$bterm getSigType}] POWER]]
  set signal_ports [expr {$signal_ports - [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getSigType}] GROUND]]}]
  if {$copied != $signal_ports} {
    error "pins: $copied pins copied for $signal_ports signal ports"
  }
  puts "pins: $copied pins copied from $::env(PIN_SOURCE_DEF)"
} else {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

write_checkpoint 2_3_pins
