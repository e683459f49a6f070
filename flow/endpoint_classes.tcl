source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] loops.tcl]

# TIMING ON GLOBAL ROUTES
# The routes are found again from the saved placement, as the stage found
# them, and every setup endpoint at the slow corner is classed by where its
# worst path starts and ends.
read_checkpoint 5_1_global_route 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
estimate_parasitics -global_routing
set block [ord::get_db_block]

# CLASSES
set loop_patterns {}
foreach {loop pattern sides} [loop_definitions $block] {
  dict set loop_patterns $loop $pattern
}
set classes {
  {in word_}    {input pins word_* into registers}
  {in seq_}     {input pins seq_* into registers}
  {in gate_}    {input pins gate_* into registers}
  {in reg_}     {input pins reg_* and resets into registers}
  {out word_}   {registers to output pins word_*}
  {out seq_}    {registers to output pins seq_*}
  {out gate_}   {registers to output pins gate_*}
  {out reg_}    {registers to output pins reg_* and scan}
  {select}      {select loop, loop register to loop register}
  {into select} {other registers into the select loop}
  {merge}       {merge loops, run register to run register}
  {into merge}  {other registers into a merge loop's run registers}
  {macro}       {from or to SRAM macro pins}
  {internal}    {other register to register paths}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc port_class {direction name} {
  foreach prefix {word_ seq_ gate_} {
    if {[string match $prefix* $name]} {
      return "$direction $prefix"
    }
  }
  return "$direction reg_"
}

proc loop_of {patterns name} {
  dict for {loop pattern} $patterns {
    if {[regexp $pattern $name]} {
      return $loop
    }
  }
  return ""
}

proc endpoint_class {patterns start end start_macro end_macro} {
  if {[string first / $start] < 0} {
    return [port_class in $start]
  }
  if {[string first / $end] < 0} {
    return [port_class out $end]
  }
  if {$start_macro || $end_macro} {
    return macro
  }
  set start_loop [loop_of $patterns [file dirname $start]]
  set end_loop [loop_of $patterns [file dirname $end]]
  if {$end_loop eq "select"} {
    return [expr {$start_loop eq "select" ? "select" : "into select"}]
  }
  if {[string match merge_* $end_loop]} {
    return [expr {$start_loop eq $end_loop ? "merge" : "into merge"}]
  }
  return internal
}

proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && [string match fake* [get_name $cell]]}
}

set counts {}
set worst {}
set failing {}
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [plain [get_full_name $start_pin]]
  set end [plain [get_full_name $end_pin]]
  set class [endpoint_class $loop_patterns $start $end [is_macro_pin $start_pin] [is_macro_pin $end_pin]]
  dict incr counts $class 0
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  if {$slack < 0} {
    dict incr counts $class
    lappend failing [format "%8.1f  %-12s %s -> %s" $slack $class $start $end]
  }
}

# REPORT
set out [open [report_file 5_1_global_route.classes.txt] w]
puts $out [format "setup at slow on global routes: worst %.1f ps, %d endpoints" [worst_slack -max -corner slow] \
  [llength $paths]]
puts $out ""
puts $out [format "%-12s %8s %10s  %s" class failing "worst ps" paths]
foreach {class meaning} $classes {
  if {[dict exists $worst $class]} {
    puts $out [format "%-12s %8d %10.1f  %s" $class [dict get $counts $class] [dict get $worst $class] $meaning]
  } else {
    puts $out [format "%-12s %8s %10s  %s" $class 0 - $meaning]
  }
}
puts $out ""
puts $out "failing endpoints"
puts $out [join $failing \n]
close $out
