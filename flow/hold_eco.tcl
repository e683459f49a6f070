source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_2_route 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# EXTRACTED TIMING
proc time_extracted {summary label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
  }
  foreach corner $::env(CORNERS) {
    puts $summary [format "%-6s %-5s setup wns %8.1f ps  hold wns %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

set summary [open [report_file 5_3_eco.txt] w]
time_extracted $summary before
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner fast
}
puts $summary $paths

# HOLD REPAIR
# Each end under the routed margin gets hold buffers in front of its pin,
# one at a time until it meets the margin. A general hold repair would also
# pad the many ends that meet the margin narrowly.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set margin $::env(ECO_HOLD_SLACK_MARGIN)
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set before [get_property $pin slack_min]
  for {set count 0} {$count < $::env(ECO_HOLD_BUFFERS) && [get_property $pin slack_min] < $margin} {incr count} {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  }
  puts $summary [format "eco %-60s %6.1f ps to %6.1f ps with %d buffers" [get_full_name $pin] $before \
    [get_property $pin slack_min] $count]
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new or resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc [report_file 5_3_eco.drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

write_checkpoint 5_3_eco

# CHECK
time_extracted $summary after
close $summary
