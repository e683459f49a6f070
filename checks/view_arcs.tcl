source [file join [file dirname [info script]] .. flow common.tcl]

# ROUTED BLOCK FROM ITS VIEWS
set views $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)
load_libraries
read_verilog $views/$name.v
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${name}_$::env(VIEWS_CORNER).spef

# FIGURES
# Times in ps. A setup or hold arc is the data delay from the port set against
# the capture register's clock delay from the clock port, with the library
# check, on the worst path. An output arc is the arrival at the port after
# the launching edge. Slews and loads give the point at which the view's
# tables are read.
set out [open $::env(VIEWS_FIGURES) w]
set clock_arrivals {}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc write_slews {out pin} {
  foreach transition {rise fall} {
    puts $out "slew [get_full_name $pin] $transition [format %.2f [get_property $pin slew_max_$transition]]"
  }
}

proc external_load {port} {
  with_output_to_variable text {report_net $port}
  if {![regexp -line "^ *[string map {[ \\[ ] \\]} $port] output port pin +(\[0-9.\]+)" $text -> load]} {
    error "no load found on $port"
  }
  return $load
}

foreach clock [all_clocks] {
  write_slews $out [lindex [get_property $clock sources] 0]
}

foreach port $::env(VIEWS_CHECK_PORTS) {
  set pin [get_ports $port]
  if {$pin eq ""} {
    puts $out "missing port $port"
    continue
  }
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    write_slews $out $pin
  } else {
    puts $out "load $port [external_load $port]"
  }

  foreach side {max min} {
    foreach transition {rise fall} {
      if {$direction eq "input"} {
        set end [lindex [find_timing_paths -${transition}_from $pin -path_delay $side -group_path_count 1] 0]
      } else {
        set end [lindex [find_timing_paths -${transition}_to $pin -path_delay $side -group_path_count 1] 0]
      }
      if {$end eq "" || [$end is_unconstrained]} {
        puts $out "missing $port $side $transition"
        continue
      }
      set clock [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
      set source_arrival [[[$end target_clk_path] start_path] arrival]
      dict set clock_arrivals $clock [expr {$source_arrival - [$end target_clk_time]}]

      if {$direction eq "input"} {
        set launch [[lindex [$end points] 0] arrival]
        set data [expr {[$end data_arrival_time] - $launch}]
        if {$side eq "max"} {
          set arc setup
          set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set arc hold
          set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
      } else {
        set arc [expr {$side eq "max" ? "late" : "early"}]
        set edge [expr {[$end target_clk_time] - ($side eq "max" ? [[$end target_clk] period] : 0)}]
        set value [expr {[$end data_arrival_time] - $edge}]
      }
      puts $out "arc $port $clock $arc $transition [ps $value]"
    }
  }
}

# The views SDC leaves the ports ideal, so a clock port with an arrival of its
# own means that a driving cell came back into the constraints.
dict for {clock arrival} $clock_arrivals {
  puts $out "clock $clock [ps $arrival]"
}
close $out
