# GATE NETLIST
# Reads a flat gate netlist of one module as synthesis writes it: port and
# wire declarations, cell instances with named pins and plain assigns. The
# result is a dict with the ports (name, direction, bits), the cells (name,
# master, pins) and the assigns as pairs of bit names.
proc read_gate_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set ports {}
  set cells {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    set statement [regsub {^endmodule\s*} $statement {}]
    if {$statement eq "" || [string match "module *" $statement]} {
      continue
    }
    if {[regexp {^(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind high low names]} {
      if {$kind eq "wire"} {
        continue
      }
      foreach name [split $names ,] {
        set name [string trim $name]
        set bits {}
        if {$high eq ""} {
          lappend bits $name
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
        }
        dict set ports $name [list $kind $bits]
      }
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      lappend assigns [list $left $right]
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        if {$net ne ""} {
          dict set pins $pin $net
        }
      }
      dict set cells [string trimleft $name \\] [list $master $pins]
    } else {
      error "netlist $path: cannot read '$statement'"
    }
  }
  foreach pair $assigns {
    if {[regexp {'} [lindex $pair 1]]} {
      error "netlist $path: constant in assign [join $pair { = }]"
    }
  }
  dict create ports $ports cells $cells assigns $assigns
}
